# ----------------------------------------------------------------
# finish.tcl
# Monitor top fill, final database, netlist and parasitics
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/finish_stage.tcl

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/final.lef
