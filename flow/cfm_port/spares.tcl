# ----------------------------------------------------------------
# spares.tcl
# Port partition spare modules
# ----------------------------------------------------------------

source $flow_dir/common/spare_cells.tcl

# ----------------------------------------------------------------
# Regions
# ----------------------------------------------------------------

# The two elastic-buffer regions hold most of the recovered clocks'
# registers, and the rest of the core the core clock's.
set tx_box [spare_region_box elastic_tx]
set rx_box [spare_region_box elastic_rx]
lassign [spare_core_box] core_x1 core_y1 core_x2 core_y2
set logic_box [list [expr {max([lindex $tx_box 2], [lindex $rx_box 2])}] $core_y1 $core_x2 $core_y2]

# ----------------------------------------------------------------
# Modules
# ----------------------------------------------------------------

# A module in a recovered-clock region has its plain flop on that
# clock and its scan flop on the core clock, since the region also
# holds the core side of the buffer.
#                                  region box        cols rows flops  dff       sdff
set spare_modules 0
incr spare_modules [insert_spare_region tx   $tx_box    2    2    20     rck_tx    clk_core]
incr spare_modules [insert_spare_region rx   $rx_box    2    2    20     rck_rx    clk_core]
incr spare_modules [insert_spare_region core $logic_box 4    3    20     clk_core  clk_core]
puts "spare modules: $spare_modules"
