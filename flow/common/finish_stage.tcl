# ----------------------------------------------------------------
# finish_stage.tcl
# Fill, final database, netlist and parasitics of a level
# ----------------------------------------------------------------

source $flow_dir/common/corners.tcl

load_timed_stage eco
set_layers
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

# Plain fillers only, in each threshold so that a gap takes the
# implant of its neighbours. Decap cells placed after routing can
# break spacing to the wires over them.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# The cell mix is counted ahead of the fillers.
report_cell_mix final

filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------
# Router's check
# ----------------------------------------------------------------

# The count is checked by make once the GDS is written, so that a
# layout with markers can still be looked at and judged.
drt::check_drc -output_file $reports/final.drc.rpt
set markers [llength [regexp -all -inline {violation type} [exec cat $reports/final.drc.rpt]]]
puts "router check: $markers markers"

# ----------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops
# the router's patches.
write_stage final
write_verilog -remove_cells [concat $tap_cell $fillers] $::env(BUILD_DIR)/final.v
write_sdc $::env(BUILD_DIR)/final.sdc

extract_routed
write_spef $::env(BUILD_DIR)/final.spef
report_corner_timing final
