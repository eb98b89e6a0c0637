# ----------------------------------------------------------------
# clock_tree.tcl
# Clock arrival at every sink, both levels flat
# ----------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# Arrivals are always propagated here, so a design without a tree
# shows its unbuffered nets instead of ideal zeros.
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------

# Register clock pins and the SRAMs' clock pins, the latter in a group
# of their own. Clock gates are no sinks. The arrival is that of the
# edge the sink is triggered by, taken late, less the time of that edge
# at the clock's port.
set sram_clock_pins {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "fakeram_256x64"} {
        lappend sram_clock_pins [get_pins [get_full_name $cell]/clk]
    }
}
set sram_pin_names [lmap pin $sram_clock_pins {get_full_name $pin}]
if {[llength $sram_clock_pins] != 8} {
    error "expected 8 SRAMs at the top, found [llength $sram_clock_pins]"
}

proc sink_pins {clock} {
    set pins [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        dict set pins [get_full_name $pin] $pin
    }
    foreach pin $::sram_clock_pins {
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] [get_name $clock]] >= 0} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set groups [dict create]
    dict for {name pin} [sink_pins $clock] {
        set master [get_property [get_property $pin instance] ref_name]
        set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "v" : "^"}]
        set arrival [edge_arrival $pin $clock_name $edge]
        set group top
        if {[regexp {^(u_port[0-3])/} $name -> partition]} {
            set group $partition
        } elseif {[lsearch -exact $::sram_pin_names $name] >= 0} {
            set group sram
        }
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 1e30 "" -1e30 ""]
        }
        lassign [dict get $groups $group] count low low_pin high high_pin
        incr count
        if {$arrival < $low} {
            set low $arrival
            set low_pin $name
        }
        if {$arrival > $high} {
            set high $arrival
            set high_pin $name
        }
        dict set groups $group [list $count $low $low_pin $high $high_pin]
    }
    if {[dict size $groups] == 0} {
        puts "CHECK $clock_name none"
        continue
    }
    dict for {group values} $groups {
        lassign $values count low low_pin high high_pin
        puts [format "CHECK %s %s %d %.1f %.1f %s %s" $clock_name $group $count $low $high $low_pin $high_pin]
    }
}

puts "CHECK done"
