# ----------------------------------------------------------------
# cts.tcl
# Port partition clock trees, capture taps and repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl

read_db $::env(BUILD_DIR)/place.odb
read_corner_timing
read_sdc $::env(SDC_FILE)
set_kit_rc
set_layers

# ----------------------------------------------------------------
# Mirror capture flops
# ----------------------------------------------------------------

# The falling-edge capture flops are made SLVT before the scan flops
# go under dont_use. Their setup time is about 5 ps shorter than
# RVT's at FF, where the clock's insertion is least and the 580 ps
# input budget does not shrink with the corner (run 08). They are 584
# of the design's instances, 0.6% of the SLVT share.
foreach flop [get_cells u_elastic_*.capture_*] {
    set master [get_property [get_lib_cells -of_objects $flop] name]
    regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_SL slvt_master
    if {$slvt_master ne $master} {
        replace_cell $flop $slvt_master
    }
}

set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------
# Trees
# ----------------------------------------------------------------

# RVT buffers only, so that the tree tracks the registers' own
# threshold at both corners.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
    {*}[env_list CTS_ARGS]

# ----------------------------------------------------------------
# Gray pointers on one leaf
# ----------------------------------------------------------------

# Each pointer's flops are moved onto the leaf that clocks most of
# them, so that the bits leave their flops together and the spread at
# the synchronizers is that of the data paths alone.
proc share_leaf {pattern} {
    set flops [get_cells $pattern]
    set counts [dict create]
    foreach flop $flops {
        dict incr counts [get_name [get_nets -of_objects [get_pins [get_name $flop]/CLK]]]
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set leaf_net [[ord::get_db_block] findNet $leaf]
    set moved 0
    foreach flop $flops {
        set iterm [[[ord::get_db_block] findInst [get_name $flop]] findITerm CLK]
        if {[[$iterm getNet] getName] ne $leaf} {
            $iterm disconnect
            $iterm connect $leaf_net
            incr moved
        }
    }
    puts [format "leaf %-28s %-24s %d flops, %d moved" $pattern $leaf [llength $flops] $moved]
}

foreach direction {tx rx} {
    share_leaf u_elastic_$direction.wr_gray_q*
    share_leaf u_elastic_$direction.rd_gray_q*
}

# ----------------------------------------------------------------
# Mirror capture taps
# ----------------------------------------------------------------

# The falling-edge capture flops sit next to the clock pins and come
# out of the tree earliest. Their leaves get delay stages so that they
# are clocked after the domain's mean arrival, which gives the mirror
# words and the first scan bit (a half-cycle path from the east edge)
# their setup margin. Hold is not at risk, since every path into or
# out of them spans half a cycle.
set capture_stages 1
set capture_buffer BUFx2_ASAP7_75t_R

foreach direction {tx rx} {
    set loads [dict create]
    foreach pin [get_pins u_elastic_$direction.capture_*/CLK] {
        set net [get_name [get_nets -of_objects $pin]]
        dict lappend loads $net [get_full_name $pin]
    }
    set index 0
    dict for {net pins} $loads {
        for {set stage 0} {$stage < $capture_stages} {incr stage} {
            set buffer [insert_buffer -buffer_cell $capture_buffer -load_pins $pins \
                            -buffer_name capture_delay_${direction}_${index}_$stage \
                            -net_name capture_clk_${direction}_${index}_$stage]
            set_dont_touch $buffer
        }
        incr index
    }
    puts "capture flops of $direction: [dict size $loads] leaves delayed by $capture_stages stages"
}

# ----------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------

# A module in a recovered-clock region has its plain flop on that
# clock and its scan flop on the core clock, since the region also
# holds the core side of the buffer.
source $flow_dir/common/spare_cells.tcl
set spare_flops [hang_spare_flops {
    spare_tx*_dff  rck_tx
    spare_rx*_dff  rck_rx
    spare_*        clk_core
}]
puts "spare flops hung on leaves: $spare_flops"

# ----------------------------------------------------------------
# Early leaves of the recovered clocks
# ----------------------------------------------------------------

# The ungated flops of a recovered clock (pointers, synchronizers and
# reset flops) sit on a few lightly loaded leaves, which the tree
# builder brings in 15 to 20 ps ahead of the gated store leaves that
# hold most of the domain. They, not the store, set the low end of the
# domain's skew. Each ungated leaf whose earliest rising-edge flop
# arrives more than early_limit ahead of the domain's median gets a
# delay stage for its flops. The capture flops' stages stay as they
# are.
set early_limit  8.0
set early_buffer BUFx2_ASAP7_75t_R

read_constraints_again
estimate_parasitics -placement

proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene ss -digits 2 $pin}
    foreach line [split $text "\n"] {
        if {[scan $line "($clock ^) r %s f %s" rise fall] == 2} {
            return [lindex [split $rise :] 1]
        }
    }
    error "no $clock arrival at [get_full_name $pin]"
}

foreach clock {rck_tx rck_rx} {
    set leaves [dict create]
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set arrival [rise_arrival $pin $clock]
        lappend arrivals $arrival
        dict lappend leaves [get_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $arrival]
    }
    set ungated [spare_ungated_nets $clock]
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set index 0
    dict for {net sinks} $leaves {
        if {![dict exists $ungated $net]} {
            continue
        }
        set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
        if {$earliest > $median - $early_limit} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $early_buffer -load_pins [lmap sink $sinks {lindex $sink 0}] \
                        -buffer_name early_delay_${clock}_$index -net_name early_clk_${clock}_$index]
        set_dont_touch $buffer
        puts [format "early leaf %-8s %-28s %2d flops at %6.1f ps, median %6.1f ps" $clock $net \
                  [llength $sinks] $earliest $median]
        incr index
    }
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

read_constraints_again
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing cts
report_cell_mix cts
write_stage cts
