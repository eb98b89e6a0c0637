# ----------------------------------------------------------------
# views.tcl
# Timing view of the routed top, one corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The routed top, its tree built, so that the port budgets count from
# the registers' mean clock arrival. The partitions are timed by their
# own view of this corner.
set ::clock_tree_built 1
load_stage final
set_layers
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------

set view_file $::env(BUILD_DIR)/views/${design}_$::env(VIEW).lib

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $view_file

# The SRAM has a typical view only, which the constraints derate at
# every corner, so the arcs through it are estimates. The library's
# comment says so.
set estimate "Estimate: the SRAMs (fakeram_256x64) are timed by their typical view,\
derated by 10% either way, and the partitions by their own $::env(VIEW) view."
set channel [open $view_file]
set text [read $channel]
close $channel
if {[regsub {comment : "[^"]*";} $text "comment : \"$estimate\";" text] != 1} {
    error "no library comment in $view_file"
}
set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
