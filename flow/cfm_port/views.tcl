# ----------------------------------------------------------------
# views.tcl
# Abstract and timing view of the routed partition
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The routed partition, its tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

# Layers up to M5 are closed over the outline but for a band along the
# edges, so the top routes across the partition on M6 and M7 only and
# reaches the pins on M4. Closed up to the pins, the top's router found
# no access to any of them.
if {$::env(VIEW) eq "lef"} {
    set lef_file $::env(BUILD_DIR)/views/$design.lef
    write_abstract_lef {*}$::env(ABSTRACT_ARGS) $lef_file

    # The band's obstructions can run over the pins of the east and west
    # edges on their own layer. There the top's router found no way in
    # along M4 and reached the pin through M5, inside the partition's M5
    # obstruction (four shorts, run 17). Each obstruction on a signal
    # pin's layer that meets the pin is cut back to pin_clearance from
    # the edge.
    set pin_clearance 0.2
    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel

    set width 0.0
    set pin_spans {}
    set section ""
    set use ""
    foreach line $lines {
        if {[regexp {^\s*USE (\S+) ;} $line -> use]} {
            continue
        }
        if {[regexp {^\s*SIZE (\S+) BY} $line -> width]} {
            continue
        }
        if {[regexp {^\s*(PORT|OBS)\s*$} $line -> section]} {
            continue
        }
        if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
            continue
        }
        if {$section eq "PORT" && $use in {SIGNAL CLOCK} && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
            lappend pin_spans [list $layer $y1 $y2]
        }
    }

    set output {}
    set section ""
    set cut 0
    foreach line $lines {
        regexp {^\s*(PORT|OBS)\s*$} $line -> section
        regexp {^\s*LAYER (\S+)} $line -> layer
        if {$section eq "OBS" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x1 y1 x2 y2 tail]} {
            set meets 0
            foreach span $pin_spans {
                lassign $span pin_layer pin_y1 pin_y2
                if {$pin_layer eq $layer && $pin_y1 < $y2 && $pin_y2 > $y1} {
                    set meets 1
                }
            }
            if {$meets && $x1 < $pin_clearance && $x2 > $pin_clearance} {
                set x1 $pin_clearance
                incr cut
            }
            if {$meets && $x2 > $width - $pin_clearance && $x1 < $width - $pin_clearance} {
                set x2 [format %.3f [expr {$width - $pin_clearance}]]
                incr cut
            }
            set line "$head$x1 $y1 $x2 $y2$tail"
        }
        lappend output $line
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    puts "abstract: $cut obstructions cut back from the edge pins"
    exit
}

# ----------------------------------------------------------------
# Timing view, one corner
# ----------------------------------------------------------------

# The constraints read here have no set_driving_cell, because
# write_timing_model would count the clock ports' driver into every arc.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design \
    $::env(BUILD_DIR)/views/${design}_$::env(VIEW).lib
