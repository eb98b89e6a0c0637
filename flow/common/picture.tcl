# ----------------------------------------------------------------
# picture.tcl
# Placed layout rendered to a small PNG
# ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply straps and rails would hide the cells, so only instances,
# macros and pins are drawn.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {Tracks/Non\ Pref false} \
    $::env(IMAGE)
