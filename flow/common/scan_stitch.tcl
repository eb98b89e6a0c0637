# ----------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by clock domain, ordered by location
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------

# Follows the clock pin back through clock gates, buffers and
# inverters to the port that clocks it.
proc scan_clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------

# Falling-edge flops come first, so that each bit moves one place a
# cycle, and each group is taken row by row, in alternate directions.
# Where a chain holds both edges, the rising-edge flop nearest its scan
# input leads it, so that the scan input has a full cycle to cross the
# level. A lockup latch then stands between that flop and the first
# falling-edge one (scan_lockup below).
proc scan_order {flops port_x port_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set row_pitch [expr {round(2.16 * $dbu)}]
    set keyed {}
    set lead ""
    set lead_distance 0
    set falling_count 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set falling [string match SDFL* [[$inst getMaster] getName]]
        set band [expr {$y / $row_pitch}]
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list [expr {$falling ? 0 : 1}] $band $along $inst]
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$falling} {
            incr falling_count
        } elseif {$lead eq "" || $distance < $lead_distance} {
            set lead $inst
            set lead_distance $distance
        }
    }
    # lsort is stable, so the last key sorted is the first that counts.
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set ordered [lmap entry $ordered {lindex $entry 3}]
    if {$falling_count == 0 || $lead eq ""} {
        return $ordered
    }
    set position [lsearch -exact $ordered $lead]
    return [linsert [lreplace $ordered $position $position] 0 $lead]
}

# ----------------------------------------------------------------
# Lockup latch
# ----------------------------------------------------------------

# A rising-edge flop that feeds a falling-edge one directly hands its
# bit on half a cycle later, so both would hold the same bit after every
# shift cycle. A latch that is open while the clock is low holds the
# bit through the high phase, and the falling-edge flop takes it one
# cycle later. The latch sits on the leading flop and shares its clock.
proc scan_lockup {flop input_net} {
    set block [ord::get_db_block]
    set suffix [lindex [split [[$flop getMaster] getName] _] end]
    set master [[ord::get_db] findMaster "DLLx1_ASAP7_75t_$suffix"]
    if {$master eq "NULL"} {
        error "no lockup latch for threshold $suffix"
    }
    set name "scan_lockup_[incr ::scan_lockup_count]"
    set latch [odb::dbInst_create $block $master $name]
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $input_net
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    return [list $latch $output]
}

set scan_lockup_count 0

# ----------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------

proc scan_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan port $port is missing"
    }
    return [$bterm getNet]
}

# Moves an output port off its tie cell onto a net, and removes the
# tie cell once it drives nothing.
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    if {$old_net eq $net} {
        return
    }
    $bterm disconnect
    $bterm connect $net
    if {$old_net eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old_net
    }
}

set scan_net_count 0

# The net on a flop's output, made if the flop drives nothing else.
proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}

# A pin of a placed partition, and the net on it (made if needed).
proc scan_block_pin_net {inst_name pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}_[string map {[ _ ] {}} $pin]"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------

# chains: domain and count pairs, in the order of the scan ports,
# starting at scan_in[first]. Writes the chains to a file and
# returns their lengths.
proc scan_stitch {chains first report} {
    set block [ord::get_db_block]

    set by_domain [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend by_domain [scan_clock_domain $inst] $inst
    }
    foreach domain [dict keys $by_domain] {
        if {![dict exists $chains $domain]} {
            error "scan flops on clock $domain have no chain"
        }
    }

    set channel [open $report w]
    set index $first
    set lengths {}
    foreach {domain count} $chains {
        if {![dict exists $by_domain $domain]} {
            error "no scan flops on clock $domain"
        }

        # Split the domain into columns of equal size, west to east.
        set flops [lsort -command scan_compare_x [dict get $by_domain $domain]]
        set total [llength $flops]
        for {set part 0} {$part < $count} {incr part} {
            set begin [expr {$part * $total / $count}]
            set end   [expr {($part + 1) * $total / $count - 1}]
            set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
            set chain [scan_order [lrange $flops $begin $end] \
                           [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
                           [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

            set previous [scan_port_net "scan_in\[$index\]"]
            set previous_falling 1
            set lines {}
            foreach inst $chain {
                set falling [string match SDFL* [[$inst getMaster] getName]]
                if {$falling && !$previous_falling} {
                    lassign [scan_lockup $previous_inst $previous] latch previous
                    lappend lines "  lockup [$latch getName]"
                }
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $inst]
                set previous_inst $inst
                set previous_falling $falling
                lappend lines "  [$inst getName]"
            }
            scan_drive_port "scan_out\[$index\]" $previous

            puts $channel "chain $index $domain [llength $chain]"
            puts $channel [join $lines \n]
            lappend lengths [llength $chain]
            incr index
        }
    }
    close $channel
    return $lengths
}

# Brings the chains of a placed partition to the top's scan ports,
# scan_in[first] upwards.
proc scan_route_block {inst_name first count} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    for {set chain 0} {$chain < $count} {incr chain} {
        set input [$inst findITerm "scan_in\[$chain\]"]
        set port_net [scan_port_net "scan_in\[[expr {$first + $chain}]\]"]
        if {[$input getNet] ne $port_net} {
            $input disconnect
            $input connect $port_net
        }
        scan_drive_port "scan_out\[[expr {$first + $chain}]\]" \
            [scan_block_pin_net $inst_name "scan_out\[$chain\]"]
    }
}

proc scan_compare_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
