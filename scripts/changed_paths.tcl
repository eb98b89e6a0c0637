# ----------------------------------------------------------------
# changed_paths.tcl
# Slack through the nets that a metal change rerouted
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
extract_parasitics -for_timing -ext_model_file [need_file [env_value PLATFORM_DIR]/rcx_patterns.rules]

# ----------------------------------------------------------------
# Nets
# ----------------------------------------------------------------

# The nets come from the change stage's summary, one 'net NAME' a line.
# A net that the level does not hold (one that the change created, in
# the level before it) prints as absent.
proc path_slack {net corner delay} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set output [open [env_value OUTPUT] w]
puts $output [format "%-28s %10s %10s %10s" net setup_ss_ps setup_ff_ps hold_ff_ps]
set channel [open [need_file [env_value SUMMARY]]]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] ne "net"} {
        continue
    }
    set net [lindex $line 1]
    if {[[ord::get_db_block] findNet $net] eq "NULL"} {
        puts $output [format "%-28s %10s %10s %10s" $net absent absent absent]
        continue
    }
    puts $output [format "%-28s %10s %10s %10s" $net [path_slack $net ss max] [path_slack $net ff max] \
                      [path_slack $net ff min]]
}
close $channel
close $output
