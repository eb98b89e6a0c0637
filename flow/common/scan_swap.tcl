# ----------------------------------------------------------------
# scan_swap.tcl
# Replace plain flip-flops by their scan twins
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Flops left out of scan
# ----------------------------------------------------------------

# Synchronizer and reset-synchronizer stages (cfm_sync, cfm_reset_sync)
# must keep plain flops, because a scan mux there would add delay to
# the metastability window and an unlisted path into the crossing.
proc scan_excluded {inst_name} {
    return [regexp {(^|[./])stage[12]_q(\[|\$|$)} $inst_name]
}

# ----------------------------------------------------------------
# Plain flops and their twins
# ----------------------------------------------------------------

set scan_twins {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}

# Returns the scan master for a flop that takes part in scan, else "".
proc scan_twin {inst} {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
        return ""
    }
    if {[scan_excluded [$inst getName]]} {
        return ""
    }
    return [[ord::get_db] findMaster "[dict get $::scan_twins $base]_ASAP7_75t_$vt"]
}

# Area in um2 that the swap will add, so that the floorplan can be
# sized for the netlist that is placed.
proc scan_area_delta {} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set delta 0
    foreach inst [[ord::get_db_block] getInsts] {
        set twin [scan_twin $inst]
        if {$twin eq ""} {
            continue
        }
        set master [$inst getMaster]
        set delta [expr {$delta + [$twin getWidth] * [$twin getHeight]
                                - [$master getWidth] * [$master getHeight]}]
    }
    return [expr {double($delta) / $dbu / $dbu}]
}

# ----------------------------------------------------------------
# Swap
# ----------------------------------------------------------------

# The scan flop has more pins than the plain one, so the instance is
# made again under its own name (odb cannot swap unlike masters).
# Returns the number of flops swapped.
proc scan_swap {scan_enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set count 0

    foreach inst [$block getInsts] {
        set twin [scan_twin $inst]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]

        set pins {}
        foreach term {D CLK QN} {
            lappend pins $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {term net} $pins {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $term] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    return $count
}
