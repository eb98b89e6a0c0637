# ----------------------------------------------------------------
# cts.tcl
# Monitor top clock trees, SRAM taps and repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl

read_db $::env(BUILD_DIR)/place.odb
read_corner_timing
read_sdc $::env(SDC_FILE)
set_kit_rc
set_layers
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# ----------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the
# partitions, well ahead of the registers around them. They are taken
# off here and tapped from the register tree below.
set sram_clock_pin clk
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set iterm [$inst findITerm $sram_clock_pin]
        lappend srams [list $inst [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------
# Trees
# ----------------------------------------------------------------

# The partitions' clock pins are sinks with the latency of their
# timing views, so their registers are balanced with the top's. The
# trunks cross the partitions and SRAMs, where no buffer can stand, so
# the strongest buffers are allowed: with BUFx12 at most, the top's
# registers spread from 430 to 590 ps at global route.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
                   BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_R \
    {*}[env_list CTS_ARGS]

# ----------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival (ps) of the rising clk_core edge at a pin, slow corner.
proc core_arrival {pin} {
    with_output_to_variable text {report_arrival -scene ss -digits 1 $pin}
    foreach line [split $text "\n"] {
        if {[scan $line "(clk_core ^) r %s f %s" rise fall] == 2} {
            return [lindex [split $rise :] 1]
        }
    }
    error "no clk_core arrival at [get_full_name $pin]"
}

proc iterm_arrival {iterm} {
    set inst [$iterm getInst]
    return [core_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc tree_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# The clk_core tree below a net, as the node (buffer or gate) that
# drives each buffer and gate.
proc walk_tree {net driver} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
            dict set ::tree_driver $inst $driver
            set output [tree_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                walk_tree [$output getNet] $inst
            }
        }
    }
}

proc read_tree {} {
    set ::tree_driver [dict create]
    walk_tree [[[ord::get_db_block] findBTerm clk_core] getNet] ""
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------

# An SRAM clock pin (25 fF) loads its net like some fifty register
# pins. Hung straight on a leaf or trunk net, it held back every
# register behind that net, by 60 ps for the register block and up to
# 130 ps for the address gates in the SRAM channels. Each SRAM
# therefore gets a buffer of its own at its pin, fed from the ungated
# tree net nearby whose arrival brings the pin closest to the mean of
# its wrapper's registers less the lead. The lead covers the macro's
# 50 ps hold without delay cells.
set sram_lead         60.0
set sram_buffer_delay 25.0
set sram_tap_radius   60.0
set sram_tap_rounds   3
set sram_buffer       BUFx8_ASAP7_75t_R

read_tree
set tap_nets {}
dict for {node parent} $::tree_driver {
    set gated 0
    for {set up $parent} {$up ne ""} {set up [dict get $::tree_driver $up]} {
        if {![is_buffer $up]} {
            set gated 1
        }
    }
    if {[is_buffer $node] && !$gated} {
        set output [tree_output $node]
        lappend tap_nets [list [$output getNet] $node [iterm_arrival $output]]
    }
}

proc nearest_tap {x y aim} {
    set best ""
    set best_error 1e12
    foreach candidate $::tap_nets {
        lassign $candidate net driver arrival
        lassign [$driver getLocation] driver_x driver_y
        if {[microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $::sram_tap_radius} {
            continue
        }
        if {abs($arrival - $aim) < $best_error} {
            set best $candidate
            set best_error [expr {abs($arrival - $aim)}]
        }
    }
    if {$best eq ""} {
        error "no clock net within $::sram_tap_radius um of ($x, $y)"
    }
    return $best
}

proc tree_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock net [$net getName] has no driver"
}

# The first net is chosen with an assumed delay of buffer and wire,
# and each later round moves the buffer's input by the error measured
# at the pin.
set taps {}
set index 0
foreach entry $srams {
    lassign $entry inst net_name
    set pin [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] placed x y
    set wrapper [lindex [split [$inst getName] .] 0]
    set registers {}
    foreach flop [insts_under $wrapper] {
        set clock [$flop findITerm CLK]
        if {[[$flop getMaster] isSequential] && $clock ne "NULL" && ![string match ICG* [[$flop getMaster] getName]]} {
            lappend registers [iterm_arrival $clock]
        }
    }
    set aim [expr {[mean $registers] - $sram_lead}]
    lassign [nearest_tap $x $y [expr {$aim - $sram_buffer_delay}]] net driver arrival
    $pin connect $net
    set cell [insert_buffer -buffer_cell $sram_buffer -load_pins [list "[$inst getName]/$sram_clock_pin"] \
                  -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
    set buffer [[ord::get_db_block] findInst [get_full_name $cell]]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend taps [list $inst $buffer $x $y $aim]
    incr index
}

for {set round 0} {$round < $sram_tap_rounds} {incr round} {
    estimate_parasitics -placement
    foreach tap $taps {
        lassign $tap inst buffer x y aim
        set input [$buffer findITerm A]
        set error [expr {[iterm_arrival [$inst findITerm $sram_clock_pin]] - $aim}]
        if {abs($error) < 10.0} {
            continue
        }
        set driver_arrival [iterm_arrival [tree_driver_of [$input getNet]]]
        lassign [nearest_tap $x $y [expr {$driver_arrival - $error}]] net driver arrival
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
    }
}

estimate_parasitics -placement
foreach tap $taps {
    lassign $tap inst buffer x y aim
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "sram %-24s tapped on %-30s clock at %.1f ps, aim %.1f ps" [$inst getName] \
              [[[$buffer findITerm A] getNet] getName] [iterm_arrival [$inst findITerm $sram_clock_pin]] $aim]
}

# ----------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------

# The register block's modules have their plain flop on the register
# clock.
source $flow_dir/common/spare_cells.tcl
set spare_flops [hang_spare_flops {
    spare_regs*_dff  clk_reg
    spare_*          clk_core
}]
puts "spare flops hung on leaves: $spare_flops"

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

read_constraints_again
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing cts
report_cell_mix cts
write_stage cts
