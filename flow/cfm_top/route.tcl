# ----------------------------------------------------------------
# route.tcl
# Monitor top global and detailed routing
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl

load_timed_stage cts
set_layers
set_dont_use $::env(DONT_USE)
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------

# The partitions' abstracts keep their real shapes along the edges, so
# that the M4 pins can be reached. The router then dropped vias to M3
# inside that band next to the partition's own wires, and left spacing
# markers it could not clear. The layers under M4 are closed over each
# partition, so that its pins are met along their M4 tracks.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cfm_port"} {
        continue
    }
    set box [$inst getBBox]
    set region [list [microns [$box xMin]] [microns [$box yMin]] \
                     [microns [$box xMax]] [microns [$box yMax]]]
    foreach layer {M1 M2 M3} {
        create_obstruction -region $region -layer $layer
    }
}

set_global_routing_layer_adjustment M2-M7 0.25

source $flow_dir/common/route_stage.tcl
