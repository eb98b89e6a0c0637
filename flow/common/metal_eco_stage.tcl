# ----------------------------------------------------------------
# metal_eco_stage.tcl
# Metal-only change of a routed level on its spare cells
# ----------------------------------------------------------------

# The patch holds one command a line ('#' starts a comment):
#   net     NAME              creates a net
#   connect CELL PIN NET      moves a pin from its net onto NET
#   move    CELL X Y          moves a cell (microns); no metal-only
#                             change has one, and the frozen check
#                             refuses it
# Only the nets whose pins change lose their wires and are routed
# again. No cell is placed, legalized or filled here.

source $flow_dir/common/corners.tcl
source $flow_dir/common/eco_round.tcl

set started [clock milliseconds]
read_db $::env(START_DB)
read_corner_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_kit_rc
set_propagated_clock [all_clocks]
set_layers
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------
# Before
# ----------------------------------------------------------------

extract_routed
report_corner_timing metal_eco_before

# ----------------------------------------------------------------
# Patch
# ----------------------------------------------------------------

proc patch_object {kind name number} {
    set block [ord::get_db_block]
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
        error "patch line $number: no $kind $name"
    }
    return $object
}

proc apply_patch {path} {
    set block [ord::get_db_block]
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel

    set number 0
    set commands 0
    foreach line $lines {
        incr number
        set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
        if {[llength $words] == 0} {
            continue
        }
        lassign $words command first second third
        switch -- "$command [llength $words]" {
            "net 2" {
                if {[$block findNet $first] ne "NULL"} {
                    error "patch line $number: net $first exists"
                }
                odb::dbNet_create $block $first
            }
            "connect 4" {
                set iterm [[patch_object cell $first $number] findITerm $second]
                if {$iterm eq "NULL"} {
                    error "patch line $number: no pin $second on $first"
                }
                set net [patch_object net $third $number]
                set old_net [$iterm getNet]
                set cell [$iterm getInst]

                # Spare cells and their tie nets are dont_touch, which
                # bars the edit itself; the flags are put back after it.
                set flags [list $cell [$cell isDoNotTouch] $net [$net isDoNotTouch]]
                if {$old_net ne "NULL"} {
                    lappend flags $old_net [$old_net isDoNotTouch]
                }
                foreach {object flag} $flags {
                    $object setDoNotTouch 0
                }
                if {$old_net ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
                foreach {object flag} $flags {
                    $object setDoNotTouch $flag
                }
            }
            "move 4" {
                set cell [patch_object cell $first $number]
                set status [$cell getPlacementStatus]
                $cell setPlacementStatus PLACED
                $cell setLocation [dbu $second] [dbu $third]
                $cell setPlacementStatus $status
            }
            default {
                error "patch line $number: cannot read '$line'"
            }
        }
        puts "patch: [join $words { }]"
        incr commands
    }
    if {$commands == 0} {
        error "patch $path holds no command"
    }
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set places_before [cell_places]
set nets_before [net_signatures]

global_route -start_incremental
apply_patch $::env(PATCH)
set changed [changed_nets $nets_before [net_signatures]]
destroy_wires $changed
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco.drc.rpt -verbose 1

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# The stage reports a moved cell and leaves the verdict to the frozen
# check of the sign-off.
set moved 0
dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        puts "metal eco: cell $name differs from the start"
        incr moved
    }
}

# A failed placement check is reported, not fatal, so that a bad patch
# still leaves a layout for the frozen check to judge. make refuses
# the result.
global_connect
set legal [expr {![catch {check_placement -verbose} message]}]
if {!$legal} {
    puts "metal eco: placement check failed: $message"
}
drt::check_drc -output_file $reports/final.drc.rpt
set markers [llength [regexp -all -inline {violation type} [exec cat $reports/final.drc.rpt]]]
puts "router check: $markers markers"

# ----------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

write_stage final
write_verilog -remove_cells [concat $tap_cell $fillers] $::env(BUILD_DIR)/final.v

extract_routed
write_spef $::env(BUILD_DIR)/final.spef
report_corner_timing metal_eco

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "metal eco: %d nets rerouted, %d cells differ, placement legal %d, %d markers, %.1f s" \
          [llength $changed] $moved $legal $markers $seconds]
set summary [open $reports/metal_eco.summary.rpt w]
puts $summary [format "%-16s %s" nets_rerouted [llength $changed]]
puts $summary [format "%-16s %s" cells_differ $moved]
puts $summary [format "%-16s %s" markers $markers]
puts $summary [format "%-16s %s" legal $legal]
puts $summary [format "%-16s %.1f" seconds $seconds]
foreach name $changed {
    puts $summary [format "%-16s %s" net $name]
}
close $summary
