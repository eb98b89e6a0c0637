# ----------------------------------------------------------------
# power.tcl
# Monitor top power grid, rails to M9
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
# Core grid
# ----------------------------------------------------------------

# The M2 rails carry the cells' current to the nearest M5 strap, so M5
# runs at the partition's pitch: at 10.8 um the rails alone dropped
# 5 to 7 mV over the logic east of the partitions. M6 and M7 stay
# sparse, so that signals keep most of those tracks (the SRAM channels
# are reached over the western SRAM on them). M8 and M9 carry the
# supply from the bumps, which are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 0.96  -spacing 0.5   -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 0.96  -spacing 0.5   -pitch 21.6 -offset 5.0

# Via arrays above M6 get an explicit cut pitch: the default spacing of
# pdngen breaks the kit's via spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.1 0.1}

# ----------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------

# SRAM supply pins run across the macro on M4. Two M5 straps a side
# reach them, and the core grid's M6 takes the straps up.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions bring their supply out on M5 straps; the M6 straps of the
# core grid cross them.
define_pdn_grid -name partition -macro -cells cfm_port -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_stage power
