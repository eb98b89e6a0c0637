# ----------------------------------------------------------------
# gray_bus.tcl
# Arrival of every Gray pointer bit at its synchronizer
# ----------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# Arrivals at the synchronizers count the launch clock's tree, so
# clocks are propagated once a tree is built.

proc bits_of {pattern expression} {
    set found [dict create]
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[regexp $expression $name -> bit]} {
            if {[dict exists $found $bit]} {
                error "two cells for bit $bit: [dict get $found $bit] and $name"
            }
            dict set found $bit $name
        }
    }
    return $found
}

# ----------------------------------------------------------------
# Sixteen buses
# ----------------------------------------------------------------

foreach partition $partitions {
    foreach direction {tx rx} {
        set buffer $partition/u_elastic_$direction
        set index [string index $partition end]
        foreach pointer {wr rd} {
            set clock_name [expr {$pointer eq "wr" ? "rck_$direction$index" : "clk_core"}]
            set sources [bits_of $buffer.${pointer}_gray_q* \
                             "^[string map {. \\.} $buffer].${pointer}_gray_q\\\[(\\d+)\\\]"]
            set stages  [bits_of $buffer.gen_${pointer}_gray_sync*.u_sync.stage1_q* \
                             "gen_${pointer}_gray_sync\\\[(\\d+)\\\]\\.u_sync\\.stage1_q"]
            if {[dict size $sources] != 5 || [dict size $stages] != 5} {
                error "$buffer $pointer pointer: [dict size $sources] source flops and [dict size $stages] first stages, expected 5 each"
            }
            foreach bit [lsort -integer [dict keys $sources]] {
                if {![dict exists $stages $bit]} {
                    error "$buffer $pointer pointer bit $bit has no first stage"
                }
                set source_cell [dict get $sources $bit]
                set clock_pin [get_pins $source_cell/CLK]
                set data_pin  [get_pins [dict get $stages $bit]/D]
                set launch  [edge_arrival $clock_pin $clock_name ^]
                set arrival [edge_arrival $data_pin $clock_name ^]
                puts [format "CHECK %s %s %s %d %.1f %.1f %s" $partition $direction $pointer $bit \
                          $launch $arrival $source_cell]
            }
        }
    }
}

puts "CHECK done"
