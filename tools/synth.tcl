# ----------------------------------------------------------------
# synth.tcl
# Synthesis of one level to ASAP7 gates
# ----------------------------------------------------------------

# Make passes the design, sources, constraints, libraries and output
# folder in the environment.

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------

# Registers pair by name with the RTL, and constant or equal ones
# stay, so that the sign-off's register-by-register check can
# follow every bit of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------

set read_options [list -top $::env(DESIGN) -include $::env(RTL_INCLUDE) \
                      -define CFM_ASAP7_CELLS=1]
foreach box $::env(BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPERS) $::env(SDC_FILE)

# ----------------------------------------------------------------
# Build
# ----------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------
# Results
# ----------------------------------------------------------------

write_netlist $out_dir/synth.v
report_results              > $out_dir/reports/synth_results.rpt
report_cell_usage -flat     > $out_dir/reports/synth_cells.rpt
report_estimate             > $out_dir/reports/synth_estimate.rpt
report_checks -path_count 4 > $out_dir/reports/synth_paths.rpt
