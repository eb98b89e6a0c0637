# ----------------------------------------------------------------
# cfm_port.common.sdc
# Crossing and reset bounds of the port partition
# ----------------------------------------------------------------

# Every crossing below is bounded from its source flop to the first
# synchronizer stage, without clock latency, and has no hold check.
# The bound is the specification's longest crossing delay.
set crossing_ps 800

# ----------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------

foreach {pin synchronizer} {
    rst_core_n u_reset_sync_core
    rst_tx_n   u_reset_sync_tx
    rst_rx_n   u_reset_sync_rx
} {
    set reset_pin   [get_ports $pin]
    set first_stage [get_pins $synchronizer.stage1_q*/D]

    # The reset pin is asynchronous and reaches only the first stage of
    # its synchronizer, so it is bounded there instead of by a budget.
    set_max_delay $crossing_ps -ignore_clock_latency -from $reset_pin -to $first_stage
    # No hold check on an asynchronous reset pin: the synchronizer
    # absorbs an edge that lands in any phase of the clock.
    set_false_path -hold -from $reset_pin -to $first_stage
}

# ----------------------------------------------------------------
# Elastic buffers, recovered clock to clk_core
# ----------------------------------------------------------------

foreach direction {tx rx} {
    set buffer u_elastic_$direction

    set gray_source [get_cells $buffer.wr_gray_q*]
    set gray_stage  [get_pins $buffer.gen_wr_gray_sync*.u_sync.stage1_q*/D]
    # Write pointer, Gray-coded: one bit changes per word, so a bound
    # that keeps the bits within one core cycle of each other keeps the
    # synchronized pointer at most one word old.
    set_max_delay $crossing_ps -ignore_clock_latency -from $gray_source -to $gray_stage
    # Asynchronous clocks, so no hold relation exists on the pointer.
    set_false_path -hold -from $gray_source -to $gray_stage

    set level_source [get_cells [list $buffer.wr_in_reset_q* $buffer.rd_reset_seen_q* $buffer.ovf_toggle_q*]]
    set level_stage  [get_pins [list $buffer.u_sync_wr_in_reset.stage1_q*/D \
                                     $buffer.u_sync_rd_reset_seen.stage1_q*/D \
                                     $buffer.u_sync_ovf_toggle.stage1_q*/D]]
    # In-reset level, echo of the core's level and overflow toggle: each
    # holds until the far side has seen it, and is bounded like the
    # pointer so that the reset round trip keeps its specified length.
    set_max_delay $crossing_ps -ignore_clock_latency -from $level_source -to $level_stage
    # Asynchronous clocks, so no hold relation exists on these levels.
    set_false_path -hold -from $level_source -to $level_stage

    set store_words [get_cells $buffer.gen_store*.store_q*]
    set popped_word [get_pins $buffer.pop_data_q*/D]
    # Store words are read in the core only once the synchronized write
    # pointer covers them, two core cycles after their write at least.
    # The bound keeps their path well inside that wait.
    set_max_delay $crossing_ps -ignore_clock_latency -from $store_words -to $popped_word
    # A stored word is stable while it is read, so it has no hold check.
    set_false_path -hold -from $store_words -to $popped_word
}

# ----------------------------------------------------------------
# Elastic buffers, clk_core to recovered clock
# ----------------------------------------------------------------

foreach direction {tx rx} {
    set buffer u_elastic_$direction

    set gray_source [get_cells $buffer.rd_gray_q*]
    set gray_stage  [get_pins $buffer.gen_rd_gray_sync*.u_sync.stage1_q*/D]
    # Read pointer, Gray-coded, back to the write side for the full
    # test: the same bound as the write pointer.
    set_max_delay $crossing_ps -ignore_clock_latency -from $gray_source -to $gray_stage
    # Asynchronous clocks, so no hold relation exists on the pointer.
    set_false_path -hold -from $gray_source -to $gray_stage

    set level_source [get_cells [list $buffer.rd_in_reset_q* $buffer.wr_reset_seen_q*]]
    set level_stage  [get_pins [list $buffer.u_sync_rd_in_reset.stage1_q*/D \
                                     $buffer.u_sync_wr_reset_seen.stage1_q*/D]]
    # Core in-reset level and echo of the write side's level, held
    # until seen, bounded like the pointer.
    set_max_delay $crossing_ps -ignore_clock_latency -from $level_source -to $level_stage
    # Asynchronous clocks, so no hold relation exists on these levels.
    set_false_path -hold -from $level_source -to $level_stage
}
