# ----------------------------------------------------------------
# place.tcl
# Port partition placement, scan chains and timing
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

set lengths [scan_stitch $scan_chains 0 $::env(BUILD_DIR)/scan_chains.txt]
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

# ----------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------

# The RTL ties scan_out low, so the check compares a copy without the
# scan outputs, with scan_en held at 0.
foreach port [get_ports scan_out*] {
    odb::dbBTerm_destroy [[ord::get_db_block] findBTerm [get_name $port]]
}
write_verilog -remove_cells [list $tap_cell] $::env(BUILD_DIR)/place_equiv.v
