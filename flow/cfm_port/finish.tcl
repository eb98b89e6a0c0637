# ----------------------------------------------------------------
# finish.tcl
# Port partition fill, final database, netlist and parasitics
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/finish_stage.tcl
