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
# SRAM taps
# ----------------------------------------------------------------

# Each SRAM takes its clock from the net that feeds the leaf buffer
# nearest to its clock pin, one buffer up the tree, so that it is
# clocked about 60 ps ahead of its input registers, which covers its
# 50 ps hold without delay cells.
set sram_tap_levels 1

proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return "NULL"
}

foreach entry $srams {
    lassign $entry inst net_name
    set pin [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] placed x y

    # The leaf of this SRAM's clock whose buffer stands nearest its pin.
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$net_name" [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no leaf of $net_name near [$inst getName]"
    }

    set tap $best
    for {set level 0} {$level < $sram_tap_levels} {incr level} {
        set up [driver_input_net $tap]
        if {$up eq "NULL" || [llength [$up getBTerms]] > 0} {
            break
        }
        set tap $up
    }
    $pin connect $tap
    puts [format "sram %-28s tapped on %-32s %.1f um from its leaf" \
              [$inst getName] [$tap getName] [microns $best_distance]]
}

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
