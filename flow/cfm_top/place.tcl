# ----------------------------------------------------------------
# place.tcl
# Monitor top placement, scan chains and timing
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage power
set_layers
set_dont_use $::env(DONT_USE)
set_clock_latency $recovered_insertion \
    [all_registers -clock_pins -clock [get_clocks $recovered_clocks]]

# ----------------------------------------------------------------
# First placement
# ----------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

set first 0
foreach name $partitions {
    scan_route_block $name $first $partition_chains
    incr first $partition_chains
}
set lengths [scan_stitch $scan_chains $top_chain_first $::env(BUILD_DIR)/scan_chains.txt]
puts "scan chains: $lengths"

# ----------------------------------------------------------------
# Ports and final placement
# ----------------------------------------------------------------

buffer_ports
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
detailed_placement
puts "spare cells fixed: [fix_spare_cells]"

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

global_connect
check_placement -verbose
check_supplies
check_constrained place

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

report_stage_timing place
report_cell_mix place
write_stage place
write_verilog -remove_cells [list $tap_cell] $::env(BUILD_DIR)/place.v
