# ----------------------------------------------------------------
# setup.tcl
# Port partition settings shared by every stage
# ----------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/guides.tcl
source $flow_dir/common/scan_swap.tcl
source $flow_dir/common/scan_stitch.tcl

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

set design          cfm_port
set utilization     0.58
set aspect          0.5
set core_margin     1.08
set die_size        {103.032 51.84}
set tap_distance    25
set place_density   0.68

set tap_cell        TAPCELL_ASAP7_75t_R
set scan_enable     scan_en

# Chains by clock domain, in the order of the scan ports:
# scan_in[0] rck_tx, scan_in[1] rck_rx, scan_in[5:2] clk_core.
set scan_chains {
    rck_tx   1
    rck_rx   1
    clk_core 4
}

# Before the clock tree the registers of the recovered clocks are timed
# with the least insertion that the tree must give them (ps), set on
# their clock pins. The mirror words are timed against the clock at the
# pin and captured on its falling edge, so that insertion is what
# centres their window.
set recovered_clocks    {rck_tx rck_rx}
set recovered_insertion 150

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

proc set_layers {} {
    set_routing_layers -signal M2-M5 -clock M4-M5
}
