# ----------------------------------------------------------------
# corners.tcl
# Slow and fast corners for the stages after placement
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Loading
# ----------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, so every
# stage from the clock tree on has both loaded. The SRAM has one view,
# which serves both corners under the derates of the constraints.
proc read_corner_timing {} {
    define_corners ss ff
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(LIB_FILES_FF) {
        read_liberty -corner ff $lib
    }
    foreach lib [env_list MACRO_LIBS] {
        read_liberty -corner ss $lib
    }
    foreach lib [env_list MACRO_LIBS_FF] {
        read_liberty -corner ff $lib
    }
}

# The constraints are read with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
proc load_timed_stage {name} {
    read_db $::env(BUILD_DIR)/$name.odb
    read_corner_timing
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_kit_rc
    set_propagated_clock [all_clocks]
}

proc read_constraints_again {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc extract_routed {} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Worst slack and total negative slack by corner, then the clock
# arrivals and skew at each corner.
proc report_corner_timing {name} {
    set report $::env(BUILD_DIR)/reports/$name
    set summary [open $report.corners.rpt w]
    puts $summary [format "%-8s %12s %12s %12s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach corner {ss ff} {
        puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
                           [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                           [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $summary

    foreach corner {ss ff} {
        report_clock_latency -corner $corner > $report.latency.$corner.rpt
        report_clock_skew -corner $corner >> $report.latency.$corner.rpt
        report_checks -path_delay max -corner $corner -group_path_count 5 -sort_by_slack \
            -fields {slew cap fanout} -digits 1 > $report.setup.$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack \
            -digits 1 > $report.hold.$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
    report_design_area >> $report.corners.rpt
    puts [exec cat $report.corners.rpt]
}
