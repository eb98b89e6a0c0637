# ----------------------------------------------------------------
# guides.tcl
# Instance queries and placement regions
# ----------------------------------------------------------------

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron_value} {
    return [expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# ----------------------------------------------------------------
# Queries
# ----------------------------------------------------------------

# Standard cells whose flat name starts with an RTL instance path, such
# as u_elastic_tx (registers keep their path after synthesis).
proc insts_under {path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$path." [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc insts_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc design_area {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            lappend cells $inst
        }
    }
    return [insts_area $cells]
}

proc port_names {pattern} {
    return [lmap port [get_ports $pattern] {get_name $port}]
}

# The register behind an output port, through inverters and buffers.
proc port_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------
# Regions
# ----------------------------------------------------------------

# Keeps the instances inside a box (microns) during placement. Other
# cells may still use the free room in it.
proc make_region {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    foreach inst $insts {
        $region addInst $inst
    }
    puts [format "region %-14s %4d cells %7.1f um2  box %s" $name \
              [llength $insts] [insts_area $insts] $box]
}
