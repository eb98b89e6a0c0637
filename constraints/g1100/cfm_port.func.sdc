# ----------------------------------------------------------------
# cfm_port.func.sdc
# Port partition constraints, functional mode, 1.1 GHz grade
# ----------------------------------------------------------------

set constraint_dir [file dirname [file dirname [info script]]]

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# Recovered clocks at 781.25 MHz + 200 ppm, as in the 1.0 GHz part.
set core_period      909.0
set recovered_period 1279.7

create_clock -name clk_core -period $core_period      [get_ports clk_core]
create_clock -name rck_tx   -period $recovered_period [get_ports rck_tx]
create_clock -name rck_rx   -period $recovered_period [get_ports rck_rx]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 40  [get_clocks {rck_tx rck_rx}]
set_clock_uncertainty -hold  8   [get_clocks {clk_core rck_tx rck_rx}]

# The recovered clocks have a duty cycle of 45 to 55%, so their falling
# edge moves by 64 ps either way from the 50% waveform. That is added to
# the setup uncertainty of every transfer between opposite edges (mirror
# capture and capture to store). Hold keeps the plain 8 ps, because the
# half-cycle paths have over 500 ps of hold margin.
foreach recovered {rck_tx rck_rx} {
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

# The top's budget is 550 ps max and 60 ps min against the recovered
# clock at the top's pin. The top spends up to 30 ps on its input
# buffer and wire to this pin at SS, and the clock reaches this pin
# unbuffered, 0 to 10 ps after the top's pin. So the partition sees
# 550 + 30 = 580 ps max and 60 + 0 - 10 = 50 ps min against its own
# clock pin. The words are captured on the falling edge.
set_input_delay -clock rck_tx -max 580 [get_ports {mir_tx_valid mir_tx_data*}]
set_input_delay -clock rck_tx -min 50  [get_ports {mir_tx_valid mir_tx_data*}]
set_input_delay -clock rck_rx -max 580 [get_ports {mir_rx_valid mir_rx_data*}]
set_input_delay -clock rck_rx -min 50  [get_ports {mir_rx_valid mir_rx_data*}]

# ----------------------------------------------------------------
# Core interface, east edge
# ----------------------------------------------------------------

# Every port here meets a register of the top. The top takes 500 ps of
# the cycle for its own register, up to 280 um of wire to the register
# block and the east edge, and setup. That share is gate and wire delay,
# so it stays at 500 ps in this grade, and the whole cut in the cycle
# falls on the partition. Its own part of each path, after the 30 ps
# setup uncertainty, is 909 - 500 - 30 = 379 ps, where the 1.0 GHz part
# has 1000 - 500 - 30 = 470 ps.
#
# A register of the top may be clocked up to 60 ps from this
# partition's mean arrival (100 ps across the hierarchy, 80 ps within
# the partition), so inputs may come 30 ps early (its 30 ps
# clock-to-output at FF less 60) and outputs hold 60 ps. Neither
# depends on the period.
set top_share 500

set core_inputs  [get_ports {rec_sample cfg_valid cfg_addr* cfg_data*}]
set core_outputs [get_ports {rec_valid rec_data* vc_stall* sts_*}]

set_input_delay  {*}[at_mean_arrival clk_core] -max $top_share $core_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min -30        $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min -60        $core_outputs

# ----------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------

# Chain 0 is on rck_tx, chain 1 on rck_rx, chains 2 to 5 on clk_core.
# The scan inputs of scan flops are timed in this mode too, so the
# ports keep the tester's share of 30% of their clock's period.
foreach {bit clock period} [list \
    0 rck_tx   $recovered_period \
    1 rck_rx   $recovered_period \
    2 clk_core $core_period \
    3 clk_core $core_period \
    4 clk_core $core_period \
    5 clk_core $core_period \
] {
    set share [expr {0.3 * $period}]
    set_input_delay  {*}[at_mean_arrival $clock] -max $share [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}[at_mean_arrival $clock] -min 0      [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max $share [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0      [get_ports "scan_out\[$bit\]"]
}

# ----------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------

source [file join $constraint_dir cfm_port.common.sdc]
