# ----------------------------------------------------------------
# cfm_common.sdc
# Variation, port drivers and loads of both levels
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------

# The timing views of a partition are written with ::clock_port_drivers
# at 0, because a driver on a clock port would be counted into every
# arc of the view and skew the top's balance.
if {[info exists ::clock_port_drivers] && !$::clock_port_drivers} {
    set driven_ports [all_inputs -no_clocks]
} else {
    set driven_ports [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_ports
set_load 5.0 [all_outputs]
