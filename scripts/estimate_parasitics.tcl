# ----------------------------------------------------------------
# estimate_parasitics.tcl
# Netlist and placement parasitics of an unrouted level
# ----------------------------------------------------------------

# Stands in for the final netlist and extracted parasitics while a
# level is placed or has its clock tree, so that the flat checks can
# run before routing.
if {![file isfile $::env(DATABASE)]} {
    error "missing input $::env(DATABASE)"
}
read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
if {![file isfile $::env(SPEF_FILE)]} {
    error "no SPEF written to $::env(SPEF_FILE)"
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_FILE)
