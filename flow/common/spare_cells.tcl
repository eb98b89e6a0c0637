# ----------------------------------------------------------------
# spare_cells.tcl
# Spare modules for metal-only changes
# ----------------------------------------------------------------

# Cells of one module in placing order, each as name suffix and master.
# The module is laid out in two rows from its origin.
set spare_module_cells {
    tie   TIELOx1_ASAP7_75t_R
    inv0  INVx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nand1 NAND2x1_ASAP7_75t_R
    nor0  NOR2x1_ASAP7_75t_R
    nor1  NOR2x1_ASAP7_75t_R
    and   AND2x2_ASAP7_75t_R
    or    OR2x2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    xor   XOR2x1_ASAP7_75t_R
    dff   DFFHQNx1_ASAP7_75t_R
    sdff  SDFHx1_ASAP7_75t_R
}
set spare_first_row_cells 8
set spare_prefix spare_

# ----------------------------------------------------------------
# Sites
# ----------------------------------------------------------------

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {[string first $::spare_prefix [$inst getName]] != 0}]
}

proc spare_in_box {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# Centres (microns) of the placed flops inside a box and outside the
# excluded ones.
proc spare_flop_points {box exclude} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_logic $inst] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set bbox [$inst getBBox]
        set x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        if {![spare_in_box $x $y $box]} {
            continue
        }
        set outside 1
        foreach other $exclude {
            if {[spare_in_box $x $y $other]} {
                set outside 0
            }
        }
        if {$outside} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Splits a box into columns and rows of squares, and gives the centroid
# of the flops in each square that holds at least min_flops of them.
proc spare_sites {box columns rows min_flops exclude} {
    lassign $box x1 y1 x2 y2
    set width [expr {($x2 - $x1) / double($columns)}]
    set height [expr {($y2 - $y1) / double($rows)}]
    set points [spare_flop_points $box $exclude]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set sx [expr {$x1 + $column * $width}]
            set sy [expr {$y1 + $row * $height}]
            set count 0
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                lassign $point x y
                if {$x >= $sx && $x < $sx + $width && $y >= $sy && $y < $sy + $height} {
                    incr count
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
            }
            if {$count >= $min_flops} {
                lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    return $sites
}

# ----------------------------------------------------------------
# Modules
# ----------------------------------------------------------------

proc spare_clock_net {clock} {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL"} {
        error "spare cells: no clock port $clock"
    }
    return [$port getNet]
}

# Creates one module with its origin near (x, y), ties every data input
# low and hangs the two flops on the roots of their clocks, so that the
# tree builder takes them as sinks.
proc insert_spare_module {name x y dff_clock sdff_clock} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set origin_x [expr {[dbu $x] / $site_width * $site_width}]
    set origin_y [expr {[dbu $y] / $row_height * $row_height}]
    set tie_net [odb::dbNet_create $block ${name}_low]
    set clocks [dict create dff [spare_clock_net $dff_clock] sdff [spare_clock_net $sdff_clock]]

    # The legalizer keeps cells outside a placement region unless they
    # belong to it.
    set home NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$origin_x >= [$box xMin] && $origin_x < [$box xMax]
                && $origin_y >= [$box yMin] && $origin_y < [$box yMax]} {
                set home $region
            }
        }
    }

    set index 0
    set cursor $origin_x
    foreach {suffix master_name} $::spare_module_cells {
        if {$index == $::spare_first_row_cells} {
            set cursor $origin_x
        }
        set row_y [expr {$index < $::spare_first_row_cells ? $origin_y : $origin_y + $row_height}]
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        if {$home ne "NULL"} {
            $home addInst $inst
        }
        set cursor [expr {$cursor + [$master getWidth]}]
        incr index

        foreach mterm [$master getMTerms] {
            set iterm [$inst findITerm [$mterm getName]]
            set type [$mterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$suffix eq "tie"} {
                    $iterm connect $tie_net
                }
                continue
            }
            if {$type eq "CLOCK"} {
                $iterm connect [dict get $clocks $suffix]
            } else {
                $iterm connect $tie_net
            }
        }

        # The tree builder stops on a flop that is dont_touch.
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}

# Modules of one region, named <prefix><region><n>, at the flop
# centroids of its squares. Flops in the excluded boxes are left to
# the modules of their own regions.
proc insert_spare_region {region box columns rows min_flops dff_clock sdff_clock {exclude {}}} {
    set sites [spare_sites $box $columns $rows $min_flops $exclude]
    set number 0
    foreach site $sites {
        lassign $site x y
        insert_spare_module $::spare_prefix$region$number $x $y $dff_clock $sdff_clock
        puts [format "spare module %-16s at %7.2f %7.2f  flops on %s, %s" \
                  $::spare_prefix$region$number $x $y $dff_clock $sdff_clock]
        incr number
    }
    return $number
}

# After legalization the spares are fixed, so that no later stage
# moves them.
proc fix_spare_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $::spare_prefix [$inst getName]] == 0} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}

proc spare_region_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        error "spare cells: no region $name"
    }
    set box [lindex [$region getBoundaries] 0]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc spare_core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}
