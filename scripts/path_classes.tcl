# ----------------------------------------------------------------
# path_classes.tcl
# Worst setup path of each path class, one level
# ----------------------------------------------------------------

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "missing input $path"
    }
    return $path
}

# ----------------------------------------------------------------
# Level
# ----------------------------------------------------------------

# Both corners are loaded, as in the stage that wrote the database,
# because the port budgets' reference pins are chosen over all corners
# loaded. Only the slow corner is reported.
read_db [need_file [env_value DATABASE]]
define_corners ss ff
foreach lib [env_value LIB_FILES] {
    read_liberty -corner ss [need_file $lib]
}
foreach lib [env_value LIB_FILES_FF] {
    read_liberty -corner ff [need_file $lib]
}
set ::clock_tree_built 1
read_sdc [need_file [env_value SDC_FILE]]
set_propagated_clock [all_clocks]

source [need_file [env_value PLATFORM_DIR]/setRC.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The port budgets' reference pins are chosen by the arrivals at the
# time the constraints are read. They are read again on the estimated
# wires, as the clock-tree stage does before its last report.
read_sdc [env_value SDC_FILE]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
# Endpoint groups
# ----------------------------------------------------------------

# The partitions' views and the SRAMs count as registers to the timer,
# so they are taken out of the level's own flops.
set macro_masters {cfm_port fakeram_256x64}

proc own_registers {clock} {
    set flops {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[get_property $cell ref_name] ni $::macro_masters} {
            lappend flops $cell
        }
    }
    return $flops
}

proc cells_of {master} {
    return [get_cells -quiet -filter "ref_name == $master" *]
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

set output [open [env_value OUTPUT] w]
puts $output [format "%-22s %10s  %s" class setup_ss_ps "startpoint -> endpoint"]

proc report_class {name args} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts $::output [format "%-22s %10s" $name none]
        return
    }
    set path [lindex $paths 0]
    puts $::output [format "%-22s %10.1f  %s -> %s" $name [get_property $path slack] \
                        [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -corner ss -digits 1 -fields {slew cap fanout} {*}$args \
        >> [env_value OUTPUT].paths
}

file delete [env_value OUTPUT].paths
set level [env_value LEVEL]
set core_flops [own_registers clk_core]

if {$level eq "cfm_port"} {
    set core_inputs  [get_ports {rec_sample cfg_valid cfg_addr* cfg_data*}]
    set core_outputs [get_ports {rec_valid rec_data* vc_stall* sts_*}]
    set recovered_flops [concat [own_registers rck_tx] [own_registers rck_rx]]

    report_class core_reg_to_reg  -from $core_flops -to $core_flops
    report_class core_inputs      -from $core_inputs
    report_class core_outputs     -to $core_outputs
    report_class recovered_to_reg -from $recovered_flops -to $recovered_flops
    report_class scan_inputs      -from [get_ports scan_in*]
    report_class scan_outputs     -to [get_ports scan_out*]
    report_class reset_bounds     -from [get_ports rst_*]
} elseif {$level eq "cfm_top"} {
    set srams      [cells_of fakeram_256x64]
    set partitions [cells_of cfm_port]
    set event_outputs [get_ports {evt_tdata* evt_tvalid vc_stall*}]

    report_class core_reg_to_reg   -from $core_flops -to $core_flops
    report_class into_sram         -to $srams
    report_class out_of_sram       -from $srams
    report_class event_outputs     -to $event_outputs
    report_class event_ready       -from [get_ports evt_tready]
    report_class into_partitions   -from $core_flops -to $partitions
    report_class out_of_partitions -from $partitions -to $core_flops
    report_class scan_inputs       -from [get_ports scan_in*]
    report_class scan_outputs      -to [get_ports scan_out*]
    report_class reset_bounds      -from [get_ports rst_*]
} else {
    error "LEVEL is $level, not cfm_port or cfm_top"
}

puts $output [format "%-22s %10.1f" whole_level [worst_slack -max -corner ss]]
close $output
puts [exec cat [env_value OUTPUT]]
