# ----------------------------------------------------------------
# floorplan.tcl
# Port partition outline, pins, taps and scan flops
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_kit_rc
report_cell_mix synth

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# The outline is that of the released abstract, which the top's column
# of partitions and its pin plan are built around. It was sized once,
# for the netlist of release 1.1 with scan flops at the target
# utilization and the aspect of setup.tcl, and stays fixed so that a
# new netlist keeps the abstract's outline. The floorplan check holds
# each netlist's utilization to the target.
set row_height  0.27
set site_width  0.054
set cell_area   [expr {[design_area] + [scan_area_delta]}]

set margin      $core_margin
lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2" \
          $die_width $die_height $core_width $core_height $cell_area]

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# West edge: each direction's mirror word, clock and reset, transmit in
# the north half and receive in the south half, each in bit order.
# East edge: the rest. The pins stand where the released abstract has
# them, so that the top and its partition column need no change. The
# plan is written from the released layout by scripts/pin_plan.py.
source [file join [file dirname [info script]] pin_plan.tcl]
set half [expr {$die_height / 2.0}]

# ----------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------

puts "scan flops: [scan_swap $scan_enable]"

# ----------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------

# The read multiplexer of a store is flattened by synthesis and keeps
# no module name. Its gates (the logic cone of the popped word, back
# to the store flops) join the store's region: left outside, they
# piled up at the region's east edge, where every store output and
# multiplexer output crossed it on the two horizontal layers, and
# global routing overflowed by 13,000 tracks.
proc read_mux_cells {register_pattern} {
    set found [dict create]
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$register_pattern*" [$inst getName]]} {
            lappend front $inst
        }
    }
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set cell [$driver getInst]
                    if {![$driver isOutputSignal] || [[$cell getMaster] isSequential]
                        || [dict exists $found [$cell getName]]} {
                        continue
                    }
                    dict set found [$cell getName] $cell
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    return [dict values $found]
}

# Elastic-buffer stores and their write side sit at the west edge,
# each in the half of its mirror pins. The strip is sized for half
# density of the registers, so that the read multiplexer fits beside
# them.
set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$margin + $core_width}]
set core_y2 [expr {$margin + $core_height}]

foreach {direction y1 y2} [list tx $half $core_y2 rx $core_y1 $half] {
    set insts [insts_under u_elastic_$direction]
    set width [expr {[insts_area $insts] / (0.5 * ($y2 - $y1))}]
    set width [snap [expr {min($width, 0.45 * $core_width)}] $site_width]
    make_region elastic_$direction \
        [list $core_x1 $y1 [expr {$core_x1 + $width}] $y2] \
        [lsort -unique [concat $insts [read_mux_cells u_elastic_$direction.pop_data_q]]]
}

# The record register lies along the east edge, beside its pins.
set record {}
foreach port [port_names {rec_valid rec_data*}] {
    set register [port_register $port]
    if {$register ne ""} {
        lappend record $register
    }
}
set width [snap [expr {max(2.0, [insts_area $record] / (0.5 * $core_height))}] $site_width]
make_region record [list [expr {$core_x2 - $width}] $core_y1 $core_x2 $core_y2] $record

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

report_design_area
write_stage floorplan
