# ----------------------------------------------------------------
# kit.tcl
# Kit views, stage outputs, reports and checks
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Views of the kit and of the macros
# ----------------------------------------------------------------

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lef [env_list MACRO_LEFS] {
        read_lef $lef
    }
    read_kit_timing
}

proc read_kit_timing {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    foreach lib [env_list MACRO_LIBS] {
        read_liberty $lib
    }
}

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# ----------------------------------------------------------------
# Parasitics estimate
# ----------------------------------------------------------------

# The kit's clock wire value (51 ohm/um) is that of thin layers. Clock
# trees are routed from M4 up, so they are estimated with M5 instead.
proc set_kit_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------
# Stage outputs
# ----------------------------------------------------------------

proc write_stage {name} {
    set base $::env(BUILD_DIR)/$name
    write_db  $base.odb
    write_def $base.def
}

proc load_stage {name} {
    read_db $::env(BUILD_DIR)/$name.odb
    read_kit_timing
    read_sdc $::env(SDC_FILE)
    set_kit_rc
}

proc report_stage_timing {name} {
    set report $::env(BUILD_DIR)/reports/$name
    estimate_parasitics -placement

    set summary [open $report.summary.rpt w]
    puts $summary [format "%-12s %10s" clock slack_ps]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set paths [find_timing_paths -path_delay max -to $clock -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $summary [format "%-12s %10s" $clock_name none]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $summary [format "%-12s %10.1f" $clock_name $slack]
        report_checks -path_delay max -to $clock -group_path_count 3 -sort_by_slack \
            -fields {slew cap fanout} -digits 1 > $report.setup.$clock_name.rpt
    }
    close $summary

    report_worst_slack -max -digits 1 >> $report.summary.rpt
    report_tns -digits 1 >> $report.summary.rpt
    report_design_area >> $report.summary.rpt
    report_checks -path_delay min -group_path_count 2 -digits 1 > $report.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
}

# Cells by threshold voltage and flops, without taps and macros; the
# SLVT share is the specification's limit on the mix. Spare cells are
# counted apart.
proc report_cell_mix {name} {
    set counts [dict create R 0 L 0 SL 0]
    set flops 0
    set total 0
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
            continue
        }
        if {[string first spare_ [$inst getName]] == 0} {
            incr spares
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
        if {[$master isSequential]} {
            incr flops
        }
        incr total
    }
    set report [open $::env(BUILD_DIR)/reports/$name.cells.rpt w]
    puts $report [format "%-8s %8d" cells $total]
    puts $report [format "%-8s %8d" flops $flops]
    puts $report [format "%-8s %8d" spares $spares]
    foreach vt {R L SL} {
        puts $report [format "%-8s %8d %6.1f%%" ${vt}VT [dict get $counts $vt] \
                          [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
    }
    close $report
}

# ----------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------

# Every endpoint is timed: by a clock, or by a set_max_delay alone, as
# for the reset pins' first synchronizer stages.
proc check_constrained {name} {
    set report $::env(BUILD_DIR)/reports/$name.unconstrained.rpt
    check_setup -unconstrained_endpoints -verbose > $report
    set open {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [llength [find_timing_paths -path_delay max -through $pin]] == 0} {
            lappend open $pin_name
        }
    }
    close $channel
    if {[llength $open] > 0} {
        error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }
}

# Every supply pin of every cell is on a supply net.
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose] > 0} {
        error "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
