# ----------------------------------------------------------------
# route.tcl
# Port partition global and detailed routing
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl

load_timed_stage cts
set_layers
set_dont_use $::env(DONT_USE)
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------
# Pin bands
# ----------------------------------------------------------------

# The margin between the die edge and the rows holds only the M4 pins
# and the wires to them. M2, M3 and M5 are closed there, so that no
# wire runs along the edge beside the pins: at the top, such an M5 wire
# next to rec_data[52] left the top's router no legal access to it.
set die [[ord::get_db_block] getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set band       [expr {$core_margin - 0.3}]

foreach {x1 x2} [list 0 $band [expr {$die_width - $band}] $die_width] {
    foreach layer {M2 M3 M5} {
        create_obstruction -region [list $x1 0 $x2 $die_height] -layer $layer
    }
}

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------

set_global_routing_layer_adjustment M2-M5 0.25

source $flow_dir/common/route_stage.tcl
