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

# Each square of a region that holds at least 20 of its flops gets a
# module at their centroid.
#                                  region box        cols rows flops
set spare_modules 0
incr spare_modules [insert_spare_region tx   $tx_box    2    2    20]
incr spare_modules [insert_spare_region rx   $rx_box    2    2    20]
incr spare_modules [insert_spare_region core $logic_box 4    3    20]
puts "spare modules: $spare_modules"
