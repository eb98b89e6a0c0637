# ----------------------------------------------------------------
# flat_timing.tcl
# Worst setup and hold per clock, both levels flat
# ----------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

set report_base [env_value REPORT_BASE]

# ----------------------------------------------------------------
# Worst slack per clock
# ----------------------------------------------------------------

# One line per clock and check, read by the check script. A clock
# without any path is printed as none, which the script counts as a
# miss.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to $clock -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "CHECK $clock_name $check none"
            continue
        }
        set path [lindex $paths 0]
        puts [format "CHECK %s %s %.1f %s" $clock_name $check [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]]]
    }
}

# ----------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------

puts [format "CHECK all setup %.1f" [sta::worst_slack -max]]
puts [format "CHECK all hold %.1f" [sta::worst_slack -min]]

report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap} > $report_base.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap} > $report_base.hold.rpt
puts "CHECK done"
