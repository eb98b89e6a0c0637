# ----------------------------------------------------------------
# power.tcl
# Port partition power grid, M1 rails to M5 pins
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set_layers

# ----------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Grid
# ----------------------------------------------------------------

# Rails on M1 and M2 follow the rows, since ASAP7 cells take their
# supply on M1 and the M2 copy carries the via stack. The M5 straps
# are the partition's supply pins, which the top reaches from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_stage power
