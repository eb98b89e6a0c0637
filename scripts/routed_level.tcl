# ----------------------------------------------------------------
# routed_level.tcl
# Written constraints and port timing of a routed level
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

# The written constraints load both corners, as the finishing stage
# does, because the port budgets' reference pins are chosen over all
# corners loaded.
read_db [need_file [env_value DATABASE]]
if {[info exists ::env(LIB_FILES_FF)]} {
    define_corners ss ff
    foreach lib [env_value LIB_FILES] {
        read_liberty -corner ss [need_file $lib]
    }
    foreach lib [env_value LIB_FILES_FF] {
        read_liberty -corner ff [need_file $lib]
    }
} else {
    foreach lib [env_value LIB_FILES] {
        read_liberty [need_file $lib]
    }
}

# Read as the finishing stage reads it: tree built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc [need_file [env_value SDC_FILE]]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------

if {[info exists ::env(OUTPUT_SDC)]} {
    write_sdc $::env(OUTPUT_SDC)
    if {![file isfile $::env(OUTPUT_SDC)]} {
        error "no SDC written to $::env(OUTPUT_SDC)"
    }
    exit
}

# ----------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------

read_spef [need_file [env_value SPEF_FILE]]
set ps 1e12

proc clock_port {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc edge_name {transition} {
    return [expr {$transition eq "^" || $transition eq "rise" ? "rise" : "fall"}]
}

# Slews in ps, and the load that the constraints put on an output (fF)
foreach port [concat [all_inputs] [all_outputs]] {
    set load 0.0
    if {[get_property $port direction] eq "output"} {
        set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    }
    set slews {}
    foreach name {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend slews [get_property $port $name]
    }
    puts "CHECK port [get_full_name $port] [get_property $port direction] $slews $load"
}

# Inputs: setup and hold against the clock at its own port, from the
# data delay to each register, that register's clock latency and its
# own check. A path that set_max_delay bounds gives the same three
# figures. The check is read with the constraints' derates, as the
# view writes it.
foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    foreach rf {rise fall} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -${rf}_from $port -path_delay $delay \
                          -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                set endpoint [get_full_name [get_property $end endpoint]]
                if {[$end is_path_delay] && [$end target_clk] eq "NULL"} {
                    puts "CHECK bound $port_name $rf $check $endpoint"
                    continue
                }
                if {![$end is_check] && ![$end is_path_delay]} {
                    puts "CHECK unread $port_name $rf $check $endpoint"
                    continue
                }
                set points [get_property $end points]
                set start  [lindex $points 0]
                if {[get_full_name [get_property $start pin]] ne $port_name} {
                    error "path from $port_name starts at [get_full_name [get_property $start pin]]"
                }
                set data [expr {[get_property [lindex $points end] arrival] - [get_property $start arrival]}]
                # A bound set with -ignore_clock_latency leaves the
                # latency out of the end's clock delay, so it is taken
                # from the clock's arrival there.
                if {[$end is_check]} {
                    set latency [expr {[$end target_clk_delay] * $ps}]
                } else {
                    set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * $ps}]
                }
                set margin  [expr {[$end margin] * $ps}]
                if {$check eq "setup"} {
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set value [expr {$latency - $data + $margin}]
                }
                puts [format "CHECK input %s %s %s %s %s %.3f %s" $port_name \
                          [clock_port [$end target_clk]] [edge_name [[$end target_clk_edge] transition]] \
                          $check $rf $value $endpoint]
            }
        }
    }
}

# Outputs: early and late arrival after each launching clock edge at
# its port. The view's delay arcs carry no derate, since the level
# that reads the view derates them as its own cells, so the derates
# are taken off here.
unset_timing_derate
foreach port [all_outputs] {
    set port_name [get_full_name $port]
    with_output_to_variable text {report_arrival -digits 3 $port}
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) (\^|v)\) r (\S+) f (\S+)} $line -> clock_name edge rise fall]} {
            continue
        }
        set clock [get_clocks $clock_name]
        set edge_time [expr {[lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]] * $ps}]
        foreach out_rf {rise fall} times [list $rise $fall] {
            set times [split $times :]
            if {[llength $times] != 2 || ![string is double -strict [lindex $times 0]]} {
                continue
            }
            puts [format "CHECK output %s %s %s %s %.3f %.3f" $port_name [clock_port $clock] \
                      [edge_name $edge] $out_rf [expr {[lindex $times 0] - $edge_time}] \
                      [expr {[lindex $times 1] - $edge_time}]]
        }
    }
}

puts "CHECK done"
