# ----------------------------------------------------------------
# flat_design.tcl
# Both levels read flat for one corner and mode
# ----------------------------------------------------------------

set partitions {u_port0 u_port1 u_port2 u_port3}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "missing input $path"
    }
    return $path
}

# ----------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------

foreach lib [env_value LIB_FILES] {
    read_liberty [need_file $lib]
}
read_verilog [need_file [env_value PORT_NETLIST]]
read_verilog [need_file [env_value TOP_NETLIST]]
link_design cfm_top

foreach name $partitions {
    if {[get_cells -quiet $name] eq ""} {
        error "partition $name is missing from the top netlist"
    }
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# The top's clock tree is built when the netlists come from the
# clock-tree stage or later, and the port budgets then count from the
# mean register arrival. The top's constraints are named apart from
# the folder of the partition's crossing bounds, which every speed
# grade shares.
set ::clock_tree_built [env_value CLOCK_TREE_BUILT]
read_sdc [need_file [env_value TOP_SDC_FILE]]
set constraint_dir [env_value CONSTRAINT_DIR]

# The partition's crossing bounds are set inside each copy. Its cell
# and pin names are taken below the copy, and its reset ports are the
# top's ports that reach them.
rename get_cells flat_get_cells
rename get_pins  flat_get_pins
rename get_ports flat_get_ports

proc partition_names {patterns} {
    return [lmap pattern $patterns {string cat $::partition_prefix $pattern}]
}
proc get_cells {args} {
    return [flat_get_cells {*}[lrange $args 0 end-1] [partition_names [lindex $args end]]]
}
proc get_pins {args} {
    return [flat_get_pins {*}[lrange $args 0 end-1] [partition_names [lindex $args end]]]
}
proc get_ports {args} {
    set names {}
    foreach pattern [lindex $args end] {
        if {![dict exists $::partition_resets $pattern]} {
            error "partition constraint names port $pattern, which has no top port"
        }
        lappend names [dict get $::partition_resets $pattern]
    }
    return [flat_get_ports {*}[lrange $args 0 end-1] $names]
}

foreach name $partitions {
    set index [string index $name end]
    set ::partition_prefix "$name/"
    set ::partition_resets [dict create \
        rst_core_n rst_core_n rst_tx_n "rst_tx_n\[$index\]" rst_rx_n "rst_rx_n\[$index\]"]
    source [need_file [file join $constraint_dir cfm_port.common.sdc]]
}

rename get_cells {}
rename get_pins  {}
rename get_ports {}
rename flat_get_cells get_cells
rename flat_get_pins  get_pins
rename flat_get_ports get_ports

# Without a tree, the recovered clocks' registers get the least
# insertion that their tree must give, as in the placement stage.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} elseif {[env_value IDEAL_RECOVERED_LATENCY] > 0} {
    set_clock_latency [env_value IDEAL_RECOVERED_LATENCY] \
        [all_registers -clock_pins -clock [get_clocks {rck_tx* rck_rx*}]]
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

read_spef [need_file [env_value TOP_SPEF]]
foreach name $partitions {
    read_spef -path $name [need_file [env_value PORT_SPEF]]
}

# ----------------------------------------------------------------
# Arrival of one clock edge
# ----------------------------------------------------------------

# Late arrival (ps) at a pin of what the given edge of a clock
# launches, less the time of that edge at the clock's port. The pin
# properties mix in every other tag, such as a clock gate's enable,
# so the edge's own line of report_arrival is read instead.
proc edge_arrival {pin clock_name edge} {
    set clock [get_clocks $clock_name]
    set edge_time [expr {$edge eq "^" ? 0.0 : [get_property $clock period] / 2.0}]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set late {}
    foreach line [split $text "\n"] {
        set head "($clock_name $edge) "
        if {[string first $head $line] == 0 && [scan [string range $line [string length $head] end] "r %s f %s" rise fall] == 2} {
            foreach pair [list $rise $fall] {
                set times [split $pair :]
                if {[string is double -strict [lindex $times 1]]} {
                    lappend late [lindex $times 1]
                }
            }
        }
    }
    if {[llength $late] == 0} {
        error "no arrival of ($clock_name $edge) at [get_full_name $pin]"
    }
    return [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]
}

puts "flat design: [llength [get_cells *]] top cells, [llength [get_cells -hierarchical *]] cells in all"
