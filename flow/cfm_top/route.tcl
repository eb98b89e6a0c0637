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

global_route -congestion_report_file $reports/route.congestion.rpt

# ----------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.congestion.rpt

estimate_parasitics -global_routing
report_corner_timing route_global

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

detailed_route -output_drc $reports/route.drc.rpt -verbose 1

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

global_connect
check_placement -verbose
extract_routed
report_corner_timing route
write_stage route
