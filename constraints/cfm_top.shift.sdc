# ----------------------------------------------------------------
# cfm_top.shift.sdc
# Monitor top constraints, scan shift mode
# ----------------------------------------------------------------

set constraint_dir [file dirname [info script]]

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# The tester drives every clock port at 100 MHz, in phase.
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_reg  -period 10000.0 [get_ports clk_reg]
foreach port_index {0 1 2 3} {
    create_clock -name rck_tx$port_index -period 10000.0 [get_ports "rck_tx\[$port_index\]"]
    create_clock -name rck_rx$port_index -period 10000.0 [get_ports "rck_rx\[$port_index\]"]
}

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 40  [get_clocks {rck_tx* rck_rx*}]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [all_clocks]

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
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n rst_tx_n* rst_rx_n*}]

source [file join $constraint_dir cfm_common.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------

# The tester drives each input and strobes each output within 3 ns of
# the shift edge (30% of the period, for its own skew and the board)
# and changes nothing ahead of the edge. Every port counts from the
# mean arrival of the clock of the registers behind it. Scan bits 6p
# to 6p+5 are partition p's chains (rck_tx, rck_rx, then four on
# clk_core), 24 to 27 the top's clk_core chains and 28 its clk_reg
# chain.
set tester_ps 3000

# Recovered clocks: mirror words and chains 6p and 6p+1
foreach port_index {0 1 2 3} {
    foreach direction {tx rx} offset {0 1} {
        set bit     [expr {6 * $port_index + $offset}]
        set outside [at_mean_arrival rck_$direction$port_index]
        set inputs  [get_ports "mir${port_index}_${direction}_valid mir${port_index}_${direction}_data* scan_in\[$bit\]"]
        set outputs [get_ports "scan_out\[$bit\]"]
        set_input_delay  {*}$outside -max $tester_ps $inputs
        set_input_delay  {*}$outside -min 0          $inputs
        set_output_delay {*}$outside -max $tester_ps $outputs
        set_output_delay {*}$outside -min 0          $outputs
    }
}

# clk_core: event stream, stall flags and the other chains
set core_inputs  {evt_tready}
set core_outputs {evt_tdata* evt_tvalid vc_stall*}
foreach bit {2 3 4 5 8 9 10 11 14 15 16 17 20 21 22 23 24 25 26 27} {
    lappend core_inputs  "scan_in\[$bit\]"
    lappend core_outputs "scan_out\[$bit\]"
}
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $tester_ps [get_ports $core_inputs]
set_input_delay  {*}$outside -min 0          [get_ports $core_inputs]
set_output_delay {*}$outside -max $tester_ps [get_ports $core_outputs]
set_output_delay {*}$outside -min 0          [get_ports $core_outputs]

# clk_reg: register port and chain 28
set outside [at_mean_arrival clk_reg]
set inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[28]}]
set outputs [get_ports {reg_ack reg_rdata* scan_out[28]}]
set_input_delay  {*}$outside -max $tester_ps $inputs
set_input_delay  {*}$outside -min 0          $inputs
set_output_delay {*}$outside -max $tester_ps $outputs
set_output_delay {*}$outside -min 0          $outputs

# ----------------------------------------------------------------
# SRAM, crossings and resets
# ----------------------------------------------------------------

source [file join $constraint_dir cfm_top.common.sdc]
