# ----------------------------------------------------------------
# cfm_top.common.sdc
# SRAM derate, crossing and reset bounds of the top
# ----------------------------------------------------------------

# Every crossing below is bounded from its source flop to the first
# synchronizer stage, without clock latency, and has no hold check.
# The bound is the specification's longest crossing delay.
set crossing_ps 800

# ----------------------------------------------------------------
# SRAM timing view
# ----------------------------------------------------------------

set sram [get_lib_cells */fakeram_256x64]

# The SRAM has a typical timing view only, so its delays and its
# setup and hold checks are derated by 10% either way at every corner.
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late  1.10 $sram
set_timing_derate -cell_check -early 1.10 $sram
set_timing_derate -cell_check -late  1.10 $sram

# ----------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------

# rst_core_n and rst_reg_n reach the first stage of the top's own
# synchronizers, and rst_core_n, rst_tx_n and rst_rx_n also reach the
# partitions' pins, behind which each partition bounds them to its own
# synchronizers. So each pin is bounded on every path it takes.
set reset_pins [get_ports {rst_core_n rst_reg_n rst_tx_n* rst_rx_n*}]

# The reset pins are asynchronous, so they are bounded instead of
# timed against a clock.
set_max_delay $crossing_ps -ignore_clock_latency -from $reset_pins
# No hold check on an asynchronous reset pin: the synchronizers absorb
# an edge that lands in any phase of the clock.
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------
# Register port, clk_reg to clk_core
# ----------------------------------------------------------------

set level_source [get_cells {u_regs.req_level_q* u_regs.reg_in_reset_q* u_regs.reg_echo_core_reset_q*}]
set level_stage  [get_pins {u_regs.u_sync_req_level.stage1_q*/D
                            u_regs.u_sync_reg_in_reset.stage1_q*/D
                            u_regs.u_sync_reg_reset_echo.stage1_q*/D}]
# Request level, in-reset level and echo of the core's level: each is
# held until the far side has answered, through two-flop synchronizers.
set_max_delay $crossing_ps -ignore_clock_latency -from $level_source -to $level_stage
# Asynchronous clocks, so no hold relation exists on these levels.
set_false_path -hold -from $level_source -to $level_stage

set payload_source [get_cells {u_regs.hold_write_q* u_regs.hold_addr_q* u_regs.hold_wdata_q*}]
set payload_stage  [get_pins {u_regs.cmd_write_q*/D u_regs.cmd_addr_q*/D u_regs.cmd_wdata_q*/D}]
# The request payload is loaded a clk_reg cycle before the request
# level rises and held until the acknowledge returns, and the core
# takes it only after the synchronized level, so it is bounded like
# the level and not timed as a clk_reg to clk_core path.
set_max_delay $crossing_ps -ignore_clock_latency -from $payload_source -to $payload_stage
# The payload is stable while the core takes it, so it has no hold check.
set_false_path -hold -from $payload_source -to $payload_stage

# ----------------------------------------------------------------
# Register port, clk_core to clk_reg
# ----------------------------------------------------------------

set level_source [get_cells {u_regs.ack_level_q* u_regs.core_in_reset_q* u_regs.core_echo_reg_reset_q*}]
set level_stage  [get_pins {u_regs.u_sync_ack_level.stage1_q*/D
                            u_regs.u_sync_core_in_reset.stage1_q*/D
                            u_regs.u_sync_core_reset_echo.stage1_q*/D}]
# Acknowledge level, in-reset level and echo of the front end's level,
# each held until answered, through two-flop synchronizers.
set_max_delay $crossing_ps -ignore_clock_latency -from $level_source -to $level_stage
# Asynchronous clocks, so no hold relation exists on these levels.
set_false_path -hold -from $level_source -to $level_stage

set read_source [get_cells u_regs.rdata_q*]
set read_stage  [get_pins u_regs.reg_rdata_q*/D]
# Read data is written before the acknowledge level rises and holds
# until the next access, and the front end takes it only after the
# synchronized level, so it is bounded like the level.
set_max_delay $crossing_ps -ignore_clock_latency -from $read_source -to $read_stage
# The read data is stable while the front end takes it, so it has no
# hold check.
set_false_path -hold -from $read_source -to $read_stage
