# ----------------------------------------------------------------
# cfm_top.func.sdc
# Monitor top constraints, functional mode, 1.1 GHz grade
# ----------------------------------------------------------------

set constraint_dir [file dirname [file dirname [info script]]]

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# Recovered clocks at 781.25 MHz + 200 ppm, one pair per partition,
# as in the 1.0 GHz part. The port budgets below are in ps and are
# those of the 1.0 GHz part.
set core_period      909.0
set recovered_period 1279.7
set reg_period       10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]
foreach port_index {0 1 2 3} {
    create_clock -name rck_tx$port_index -period $recovered_period [get_ports "rck_tx\[$port_index\]"]
    create_clock -name rck_rx$port_index -period $recovered_period [get_ports "rck_rx\[$port_index\]"]
}
set recovered_clocks [get_clocks {rck_tx* rck_rx*}]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 40  $recovered_clocks
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [all_clocks]

# The recovered clocks have a duty cycle of 45 to 55%, so their falling
# edge moves by 64 ps either way from the 50% waveform. That is added to
# the setup uncertainty of every transfer between opposite edges (the
# falling-edge mirror capture in the partitions).
foreach recovered {rck_tx0 rck_rx0 rck_tx1 rck_rx1 rck_tx2 rck_rx2 rck_tx3 rck_rx3} {
    set_clock_uncertainty -setup 104 -rise_from [get_clocks $recovered] -fall_to [get_clocks $recovered]
    set_clock_uncertainty -setup 104 -fall_from [get_clocks $recovered] -rise_to [get_clocks $recovered]
    set_clock_uncertainty -hold  8   -rise_from [get_clocks $recovered] -fall_to [get_clocks $recovered]
    set_clock_uncertainty -hold  8   -fall_from [get_clocks $recovered] -rise_to [get_clocks $recovered]
}

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# Functional mode: scan shifting is off and the reset synchronizers
# are in use, which the tester sets only in shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_dir cfm_common.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Mirror inputs, west edge
# ----------------------------------------------------------------

# Timed against the recovered clock at its pin, which the PHY forwards
# beside the words. The partitions capture them on the falling edge.
foreach port_index {0 1 2 3} {
    foreach direction {tx rx} {
        set words [get_ports "mir${port_index}_${direction}_valid mir${port_index}_${direction}_data*"]
        set_input_delay -clock rck_$direction$port_index -max 550 $words
        set_input_delay -clock rck_$direction$port_index -min 60  $words
    }
}

# ----------------------------------------------------------------
# Event stream and stall flags, east edge
# ----------------------------------------------------------------

set_output_delay {*}[at_mean_arrival clk_core] -max 450 [get_ports {evt_tdata* evt_tvalid vc_stall*}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0   [get_ports {evt_tdata* evt_tvalid vc_stall*}]
set_input_delay  {*}[at_mean_arrival clk_core] -max 450 [get_ports evt_tready]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0   [get_ports evt_tready]

# ----------------------------------------------------------------
# Register port, north edge
# ----------------------------------------------------------------

set_input_delay  {*}[at_mean_arrival clk_reg] -max 4500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}[at_mean_arrival clk_reg] -min 0    [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}[at_mean_arrival clk_reg] -max 4500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}[at_mean_arrival clk_reg] -min 0    [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------
# Scan ports, south edge
# ----------------------------------------------------------------

# Bits 6p to 6p+5 are partition p's chains (rck_tx, rck_rx, then four
# on clk_core), 24 to 27 the top's clk_core chains and 28 its clk_reg
# chain. The scan inputs of scan flops are timed in this mode too, so
# the ports keep the tester's share of 30% of their clock's period.
set tester_share 0.3

# Recovered-clock chains 6p and 6p+1
foreach port_index {0 1 2 3} {
    foreach direction {tx rx} offset {0 1} {
        set bit     [expr {6 * $port_index + $offset}]
        set outside [at_mean_arrival rck_$direction$port_index]
        set share   [expr {$tester_share * $recovered_period}]
        set_input_delay  {*}$outside -max $share [get_ports "scan_in\[$bit\]"]
        set_input_delay  {*}$outside -min 0      [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$outside -max $share [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$outside -min 0      [get_ports "scan_out\[$bit\]"]
    }
}

# clk_core chains
set core_scan_in  {}
set core_scan_out {}
foreach bit {2 3 4 5 8 9 10 11 14 15 16 17 20 21 22 23 24 25 26 27} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set outside [at_mean_arrival clk_core]
set share   [expr {$tester_share * $core_period}]
set_input_delay  {*}$outside -max $share [get_ports $core_scan_in]
set_input_delay  {*}$outside -min 0      [get_ports $core_scan_in]
set_output_delay {*}$outside -max $share [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0      [get_ports $core_scan_out]

# clk_reg chain
set outside [at_mean_arrival clk_reg]
set share   [expr {$tester_share * $reg_period}]
set_input_delay  {*}$outside -max $share [get_ports {scan_in[28]}]
set_input_delay  {*}$outside -min 0      [get_ports {scan_in[28]}]
set_output_delay {*}$outside -max $share [get_ports {scan_out[28]}]
set_output_delay {*}$outside -min 0      [get_ports {scan_out[28]}]

# ----------------------------------------------------------------
# SRAM, crossings and resets
# ----------------------------------------------------------------

source [file join $constraint_dir cfm_top.common.sdc]
