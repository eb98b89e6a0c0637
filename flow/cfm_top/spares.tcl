# ----------------------------------------------------------------
# spares.tcl
# Monitor top spare modules
# ----------------------------------------------------------------

source $flow_dir/common/spare_cells.tcl

# ----------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------

# Each region of the floorplan gets its own modules: the record
# receive and detector column of each port, the channel between its
# SRAMs, the event output and the register block.
#                                  region    box                                cols rows flops
set spare_modules 0
set regions {}
foreach port {0 1 2 3} {
    set band [spare_region_box band_$port]
    set channel [spare_region_box channel_$port]
    incr spare_modules [insert_spare_region column$port  $band                           1    2    10]
    incr spare_modules [insert_spare_region channel$port $channel                        1    1    10]
    lappend regions $band $channel
}
set east [spare_region_box east_edge]
set registers [spare_region_box register_block]
incr spare_modules     [insert_spare_region event        $east                           1    3    10]
incr spare_modules     [insert_spare_region regs         $registers                      2    1    5]
lappend regions $east $registers

# ----------------------------------------------------------------
# Other logic
# ----------------------------------------------------------------

# The rest of the top's logic lies around the SRAMs and between the
# partitions. Its flops get modules in squares of about 48 um, where a
# square holds at least 16 of them. With 20, the release 1.3 placement
# left the square at about (134, 210) without the module that release
# 1.1 had there.
incr spare_modules [insert_spare_region logic [spare_core_box] 4 6 16 $regions]
puts "spare modules: $spare_modules"
