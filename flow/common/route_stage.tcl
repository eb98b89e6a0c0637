# ----------------------------------------------------------------
# route_stage.tcl
# Global route, repair and detailed route of a level
# ----------------------------------------------------------------

# Sourced by each level's route.tcl once its database is loaded and its
# own obstructions and layer adjustments are set.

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
