# ----------------------------------------------------------------
# floorplan.tcl
# Monitor top outline, partitions, SRAMs, pins and regions
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_kit_rc
report_cell_mix synth

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# Utilization counts the partitions and SRAMs at their full area. The
# core is 1.5 times taller than wide.
set row_height  0.27
set site_width  0.054

# Blocks stand on a multiple of 2.16 um in y, where a row pair meets an
# M4 track (0.048 um pitch), so that their M4 pins lie on the top's
# tracks. Off track, the router finds no access to them.
set block_step  2.16

set sram_insts {}
set block_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x64"} {
        lappend sram_insts $inst
    } elseif {[$master getName] eq "cfm_port"} {
        lappend block_insts $inst
    }
}
if {[llength $sram_insts] != 8 || [llength $block_insts] != 4} {
    error "expected 8 SRAMs and 4 partitions, found [llength $sram_insts] and [llength $block_insts]"
}

# The outline is that of the released top. It was sized once, for the
# netlist of release 1.1 with scan flops at the target utilization and
# the aspect of setup.tcl, and stays fixed so that a new netlist keeps
# the outline, ports and pins. The floorplan check holds each
# netlist's utilization to the target.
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

set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$margin + $core_width}]
set core_y2 [expr {$margin + $core_height}]

# ----------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------

# A column on the west edge, port 0 to the north, behind a strip for
# the top's input buffers, centred in height.
set block_master [[lindex $block_insts 0] getMaster]
set block_width  [microns [$block_master getWidth]]
set block_height [microns [$block_master getHeight]]
set column_height [expr {4 * $block_height + 3 * $partition_gap}]
if {$column_height > $core_height} {
    error "the partition column ($column_height um) is taller than the core"
}

set block_x [snap [expr {$core_x1 + $input_strip}] $site_width]
set column_top [expr {$core_y2 - ($core_height - $column_height) / 2.0}]
foreach name $partitions {
    set index [string index $name end]
    set y [expr {$column_top - ($index + 1) * $block_height - $index * $partition_gap}]
    set y [expr {floor($y / $block_step) * $block_step}]
    place_macro -macro_name $name -location [list $block_x $y] -orientation R0 -exact
    dict set block_bottom $index $y
}
set block_east [expr {$block_x + $block_width}]

# ----------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------

# Each port's pair faces across a channel that holds their address,
# data and prefetch registers: the occupancy SRAM to the west is
# mirrored (MY) and the retry SRAM to the east stays R0, so that both
# pin edges face the channel. Record receive and detector logic takes
# two fifths of the room west of the pair, the east strip the rest.
set sram_master [[lindex $sram_insts 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set pair_width  [expr {2 * $sram_width + $sram_channel}]
set free_width  [expr {$core_x2 - $block_east - $pair_width}]
if {$free_width < 10} {
    error "no room for logic beside the SRAMs ($free_width um)"
}
set sram_west_x [snap [expr {$block_east + 0.4 * $free_width}] $site_width]
set sram_east_x [snap [expr {$sram_west_x + $sram_width + $sram_channel}] $site_width]

foreach port {0 1 2 3} {
    set band_y [dict get $block_bottom $port]
    set y [expr {$band_y + ($block_height - $sram_height) / 2.0}]
    set y [expr {floor($y / $block_step) * $block_step}]
    place_macro -macro_name u_sram_occ$port.u_macro -location [list $sram_west_x $y] \
        -orientation MY -exact
    place_macro -macro_name u_sram_rty$port.u_macro -location [list $sram_east_x $y] \
        -orientation R0 -exact
    dict set sram_bottom $port $y
}

foreach inst [concat $sram_insts $block_insts] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# West: each top port on a partition's west pin sits at the same
# height, so that its band of pins lines up with the partition. North:
# core clock and reset at the middle, the register port and its clock
# on the east half above the register block. East: events and stall
# flags at mid-height. South: scan. The pins stand where the released
# top has them, so that the chip's floorplan needs no change. The plan
# is written from the released layout by scripts/pin_plan.py.
source [file join [file dirname [info script]] pin_plan.tcl]

# ----------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------

puts "scan flops: [scan_swap $scan_enable]"

# ----------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------

# Each port's band: record receive and detector west of its SRAMs, the
# SRAM wrappers' registers in the channel between them.
foreach port {0 1 2 3} {
    set y1 [dict get $block_bottom $port]
    set y2 [expr {$y1 + $block_height}]
    make_region band_$port \
        [list [expr {$block_east + $macro_halo}] $y1 [expr {$sram_west_x - $macro_halo}] $y2] \
        [concat [insts_under u_rec_rx$port] [insts_under u_detect$port]]

    set y1 [dict get $sram_bottom $port]
    set y2 [expr {$y1 + $sram_height}]
    make_region channel_$port \
        [list [expr {$sram_west_x + $sram_width + $macro_halo}] $y1 \
              [expr {$sram_east_x - $macro_halo}] $y2] \
        [concat [insts_under u_sram_occ$port] [insts_under u_sram_rty$port]]
}

# Event queue and stall flags along the east edge at mid-height, the
# register block at the north edge under its pins.
set east_x [expr {$sram_east_x + $sram_width + $macro_halo}]
make_region east_edge \
    [list $east_x [expr {$core_y1 + 0.3 * $core_height}] $core_x2 [expr {$core_y1 + 0.7 * $core_height}]] \
    [concat [insts_under u_event_queue] [insts_under u_stall_out]]

set regs [insts_under u_regs]
set regs_height [snap [expr {[insts_area $regs] / (0.5 * ($core_x2 - $sram_west_x))}] $row_height]
make_region register_block \
    [list $sram_west_x [expr {$core_y2 - max($regs_height, 5.0)}] $core_x2 $core_y2] $regs

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

report_design_area
write_stage floorplan
