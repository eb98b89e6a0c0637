# ----------------------------------------------------------------
# setup.tcl
# Monitor top settings shared by every stage
# ----------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/guides.tcl
source $flow_dir/common/scan_swap.tcl
source $flow_dir/common/scan_stitch.tcl

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

set design          cfm_top
set utilization     0.52
set aspect          1.5
set core_margin     2.16
set die_size        {196.884 293.22}
set tap_distance    25
set place_density   0.62

set tap_cell        TAPCELL_ASAP7_75t_R
set scan_enable     scan_en
set partitions      {u_port0 u_port1 u_port2 u_port3}

# Floorplan distances in microns.
set input_strip     5.0
set partition_gap   10.0
set sram_channel    12.0
set macro_halo      1.0

# The partitions' chains take scan ports 0 to 23, six each; the top's
# own chains follow: scan_in[27:24] clk_core, scan_in[28] clk_reg.
set partition_chains 6
set top_chain_first  24
set scan_chains {
    clk_core 4
    clk_reg  1
}

# Before the clock tree the registers of the recovered clocks are timed
# with the least insertion that the tree must give them (ps), set on
# their clock pins. The mirror words are timed against the clock at the
# pin and captured on its falling edge, so that insertion is what
# centres their window.
set recovered_clocks    {rck_tx* rck_rx*}
set recovered_insertion 150

# ----------------------------------------------------------------
# Repair targets
# ----------------------------------------------------------------

# The reset pins are bounded at 800 ps without clock latency, but the
# partition's timing view checks its reset pins against its clock and
# so credits them with the clock's insertion inside it, about 145 ps
# at SS. Repair read the path to u_port3 as 200 ps early, where flat
# timing found it 1.1 ps late. The ECO stage therefore ends these paths
# at the partition pins, 100 ps short of the bound, which leaves the
# partition's own part from pin to synchronizer (58 ps at SS). Set in
# the earlier stages as well, it made their repair rebuild so much of
# the top that a scan input path that the views cannot see failed flat
# timing by 47 ps. This sharpens the repair only: the constraints that
# are signed off stay as written, and no view or written constraint
# file holds it.
set partition_reset_ps 100

proc set_repair_targets {} {
    foreach {pin clock} {rst_core_n clk_core rst_tx_n rck_tx rst_rx_n rck_rx} {
        set_disable_timing -from $clock -to $pin [get_lib_cells */cfm_port]
    }
    set_max_delay [expr {$::crossing_ps - $::partition_reset_ps}] -ignore_clock_latency \
        -from [get_ports {rst_core_n rst_tx_n* rst_rx_n*}] \
        -to [get_pins {u_port*/rst_core_n u_port*/rst_tx_n u_port*/rst_rx_n}]
}

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry only the supply. The
# kit leaves M8 and M9 without resistance, which stops any drop
# analysis, so the extraction rules' values are set here.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
