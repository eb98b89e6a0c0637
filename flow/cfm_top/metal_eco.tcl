# ----------------------------------------------------------------
# metal_eco.tcl
# Monitor top metal-only change on its spare cells
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/metal_eco_stage.tcl

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/final.lef
