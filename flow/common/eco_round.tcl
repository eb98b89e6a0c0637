# ----------------------------------------------------------------
# eco_round.tcl
# Timing repair on a routed database, then rerouting
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Connectivity snapshot
# ----------------------------------------------------------------

# Each signal net as the sorted list of its pins, with the master and
# place of each instance on it. A net whose entry changes across the
# repair has its wires destroyed and is routed again.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc set_status {names status} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

proc changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# ----------------------------------------------------------------
# Nets at the router's markers
# ----------------------------------------------------------------

# Signal nets named in a violation report of the router.
proc marked_nets {report} {
    set names {}
    if {[file exists $report]} {
        set channel [open $report]
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
            lappend names $name
        }
        close $channel
    }
    return [lsort -unique $names]
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# ----------------------------------------------------------------
# Round
# ----------------------------------------------------------------

# Repairs setup, hold and electrical limits on extracted parasitics.
# Standing cells are locked while the new ones are legalized, so that
# only new and resized cells move. Returns the number of nets rerouted.
# The nets that the router left with markers are routed again too.
proc eco_round {setup_margin hold_margin reports} {
    set block [ord::get_db_block]
    set before [net_signatures]
    set marked [marked_nets $reports/route.drc.rpt]

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked [$inst getName]
        }
    }

    global_route -start_incremental

    # Electrical repair only where a limit is broken. Unasked, it also
    # buffers long wires over the partitions against crosstalk, which
    # cost the top's scan-out paths 44 ps of setup for no limit.
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    if {[string trim $limits] ne ""} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    set_status $locked LOCKED
    detailed_placement
    set_status $locked PLACED

    set changed [lsort -unique [concat [changed_nets $before [net_signatures]] $marked]]
    destroy_wires $changed
    global_route -end_incremental
    puts "eco: [llength $changed] nets changed, [llength $marked] of them at markers"
    if {[llength $changed] > 0} {
        detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
    }
    return [llength $changed]
}
