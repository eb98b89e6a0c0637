# ----------------------------------------------------------------
# spare_cells.tcl
# Spare modules for metal-only changes
# ----------------------------------------------------------------

# Cells of one module in placing order, each as name suffix and master.
# The module is laid out in two rows from its origin.
set spare_module_cells {
    tie   TIELOx1_ASAP7_75t_R
    inv0  INVx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nand1 NAND2x1_ASAP7_75t_R
    nor0  NOR2x1_ASAP7_75t_R
    nor1  NOR2x1_ASAP7_75t_R
    and   AND2x2_ASAP7_75t_R
    or    OR2x2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    xor   XOR2x1_ASAP7_75t_R
    dff   DFFHQNx1_ASAP7_75t_R
    sdff  SDFHx1_ASAP7_75t_R
}
set spare_first_row_cells 8
set spare_prefix spare_

# ----------------------------------------------------------------
# Sites
# ----------------------------------------------------------------

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {[string first $::spare_prefix [$inst getName]] != 0}]
}

proc spare_in_box {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# Centres (microns) of the placed flops inside a box and outside the
# excluded ones.
proc spare_flop_points {box exclude} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_logic $inst] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set bbox [$inst getBBox]
        set x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        if {![spare_in_box $x $y $box]} {
            continue
        }
        set outside 1
        foreach other $exclude {
            if {[spare_in_box $x $y $other]} {
                set outside 0
            }
        }
        if {$outside} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Splits a box into columns and rows of squares, and gives the centroid
# of the flops in each square that holds at least min_flops of them.
proc spare_sites {box columns rows min_flops exclude} {
    lassign $box x1 y1 x2 y2
    set width [expr {($x2 - $x1) / double($columns)}]
    set height [expr {($y2 - $y1) / double($rows)}]
    set points [spare_flop_points $box $exclude]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set sx [expr {$x1 + $column * $width}]
            set sy [expr {$y1 + $row * $height}]
            set count 0
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                lassign $point x y
                if {$x >= $sx && $x < $sx + $width && $y >= $sy && $y < $sy + $height} {
                    incr count
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
            }
            if {$count >= $min_flops} {
                lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    return $sites
}

# ----------------------------------------------------------------
# Modules
# ----------------------------------------------------------------

proc spare_clock_net {clock} {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL"} {
        error "spare cells: no clock port $clock"
    }
    return [$port getNet]
}

# Creates one module with its origin near (x, y) and ties every input
# low, the flops' clock pins included, so that the tree builder does
# not see them. hang_spare_flops gives the flops their clocks once the
# trees are built.
proc insert_spare_module {name x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set origin_x [expr {[dbu $x] / $site_width * $site_width}]
    set origin_y [expr {[dbu $y] / $row_height * $row_height}]
    set tie_net [odb::dbNet_create $block ${name}_low]

    # The legalizer keeps cells outside a placement region unless they
    # belong to it.
    set home NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$origin_x >= [$box xMin] && $origin_x < [$box xMax]
                && $origin_y >= [$box yMin] && $origin_y < [$box yMax]} {
                set home $region
            }
        }
    }

    set index 0
    set cursor $origin_x
    foreach {suffix master_name} $::spare_module_cells {
        if {$index == $::spare_first_row_cells} {
            set cursor $origin_x
        }
        set row_y [expr {$index < $::spare_first_row_cells ? $origin_y : $origin_y + $row_height}]
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        if {$home ne "NULL"} {
            $home addInst $inst
        }
        set cursor [expr {$cursor + [$master getWidth]}]
        incr index

        foreach mterm [$master getMTerms] {
            set iterm [$inst findITerm [$mterm getName]]
            set type [$mterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$suffix eq "tie"} {
                    $iterm connect $tie_net
                }
                continue
            }
            $iterm connect $tie_net
        }

        # The tree builder stops on a flop that is dont_touch.
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}

# Modules of one region, named <prefix><region><n>, at the flop
# centroids of its squares. Flops in the excluded boxes are left to
# the modules of their own regions.
proc insert_spare_region {region box columns rows min_flops {exclude {}}} {
    set sites [spare_sites $box $columns $rows $min_flops $exclude]
    set number 0
    foreach site $sites {
        lassign $site x y
        insert_spare_module $::spare_prefix$region$number $x $y
        puts [format "spare module %-16s at %7.2f %7.2f" $::spare_prefix$region$number $x $y]
        incr number
    }
    return $number
}

# After legalization the spares are fixed, so that no later stage
# moves them.
proc fix_spare_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $::spare_prefix [$inst getName]] == 0} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}

proc spare_region_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        error "spare cells: no region $name"
    }
    set box [lindex [$region getBoundaries] 0]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc spare_core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# ----------------------------------------------------------------
# Clocks of the spare flops
# ----------------------------------------------------------------

# Nets of a clock's tree that the port reaches through buffers alone,
# so neither through a clock gate nor through the capture flops' delay
# stages.
proc spare_ungated_nets {clock} {
    set nets [dict create]
    set queue [list [spare_clock_net $clock]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
                || [string match capture_delay_* [$inst getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Hangs each spare flop on the leaf net of the flop nearest to it among
# those on the ungated tree of its clock. It adds one clock pin to a
# leaf that is already balanced and builds no branch of its own, so the
# spares change neither the tree nor its skew. Release 1.1 hung them on
# the clock roots before the tree was built, and the tree builder gave
# them branches that raised the rck_rx skew from 66.3 to 75.9 ps.
# Each entry of the map is a pattern of spare flop names and a clock;
# the first pattern that matches a flop gives its clock.
proc hang_spare_flops {map} {
    set block [ord::get_db_block]
    set sinks [dict create]
    foreach {pattern clock} $map {
        if {[dict exists $sinks $clock]} {
            continue
        }
        set points {}
        dict for {name net} [spare_ungated_nets $clock] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
                    && ![string match ICG* [$master getName]] && [spare_is_logic $inst]} {
                    lassign [$iterm getAvgXY] placed x y
                    lappend points [list $x $y $net]
                }
            }
        }
        if {[llength $points] == 0} {
            error "spare cells: no ungated leaf on clock $clock"
        }
        dict set sinks $clock $points
    }

    set hung 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $::spare_prefix $name] != 0 || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock ""
        foreach {pattern candidate} $map {
            if {[string match $pattern $name]} {
                set clock $candidate
                break
            }
        }
        if {$clock eq ""} {
            error "spare cells: no clock for $name"
        }
        set pin [$inst findITerm CLK]
        lassign [$pin getAvgXY] placed x y
        set best ""
        set best_distance 0
        foreach point [dict get $sinks $clock] {
            lassign $point sink_x sink_y net
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set tie_net [$pin getNet]
        $tie_net setDoNotTouch 0
        $pin disconnect
        $tie_net setDoNotTouch 1
        $pin connect $best
        puts [format "spare flop %-20s on %-8s leaf %-28s %6.2f um" $name $clock [$best getName] \
                  [microns $best_distance]]
        incr hung
    }
    return $hung
}
