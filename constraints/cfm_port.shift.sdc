# ----------------------------------------------------------------
# cfm_port.shift.sdc
# Port partition constraints, scan shift mode
# ----------------------------------------------------------------

set constraint_dir [file dirname [info script]]

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# The tester drives every clock port at 100 MHz, in phase.
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name rck_tx   -period 10000.0 [get_ports rck_tx]
create_clock -name rck_rx   -period 10000.0 [get_ports rck_rx]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks {rck_tx rck_rx}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core rck_tx rck_rx}]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# Shift mode: the scan enable selects the scan inputs and opens every
# clock gate, and test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset released while the chains shift. The
# scan mux of each flop lies after its synchronous reset, so a reset
# could not reach the chains in this mode anyway.
set_case_analysis 1 [get_ports {rst_core_n rst_tx_n rst_rx_n}]

source [file join $constraint_dir cfm_common.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------

# The tester drives each input and strobes each output within 3 ns of
# the shift edge (30% of the period, for its own skew and the board)
# and changes nothing ahead of the edge. Every port counts from the
# mean arrival of the clock of the registers behind it.
set tester_ps 3000

foreach {clock ports} {
    rck_tx   {mir_tx_valid mir_tx_data* scan_in[0]}
    rck_rx   {mir_rx_valid mir_rx_data* scan_in[1]}
    clk_core {rec_sample cfg_valid cfg_addr* cfg_data* scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
} {
    set_input_delay {*}[at_mean_arrival $clock] -max $tester_ps [get_ports $ports]
    set_input_delay {*}[at_mean_arrival $clock] -min 0          [get_ports $ports]
}

foreach {clock ports} {
    rck_tx   {scan_out[0]}
    rck_rx   {scan_out[1]}
    clk_core {rec_valid rec_data* vc_stall* sts_* scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
} {
    set_output_delay {*}[at_mean_arrival $clock] -max $tester_ps [get_ports $ports]
    set_output_delay {*}[at_mean_arrival $clock] -min 0          [get_ports $ports]
}

# ----------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------

source [file join $constraint_dir cfm_port.common.sdc]
