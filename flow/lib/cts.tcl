# Leaf trees below the clk_mc taps, trees of the other clocks, branch padding, then setup and
# hold repair at both corners

source flow/lib/common.tcl
source flow/lib/clock_groups.tcl
open_stage trunk both
set block [ord::get_db_block]

# Two-level leaf trees
# Each bank gate and the spine tap drive a few level-one buffers, and each of those drives the
# leaf buffers of its clusters of sinks. The tree builder would put a root buffer under the gate
# and a separate tree for the SRAM, two stages that the insertion budget has no room for.
proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# insert_buffer appends a number to the name it is given, so a new buffer is found from its loads.
proc driver_of {pin} {
    return [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
}

# k-means over {x y item} points, seeded evenly along x; returns the non-empty clusters
proc clusters {points count} {
    set points [lsort -integer -index 0 $points]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
        lappend centers [lrange $point 0 1]
    }
    for {set round 0} {$round < 10} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set nearest 1e30
            set index 0
            foreach center $centers {
                lassign $center cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centers {}
        foreach group $members {
            if {![llength $group]} { lappend centers {1e12 1e12}; continue }
            set sum_x 0
            set sum_y 0
            foreach point $group {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    set found {}
    foreach group $members center $centers {
        if {[llength $group]} { lappend found [list $center [lmap point $group {lindex $point 2}]] }
    }
    return $found
}

# Leaf and level-one buffers between a driver's net and the given sink pins
proc build_tree {net sinks prefix {leaf_sinks ""}} {
    global cts_leaf_sinks cts_level_one_fanout cts_tree_buffer
    if {$leaf_sinks eq ""} {
        set leaf_sinks $cts_leaf_sinks
    }
    set points [lmap pin $sinks {concat [pin_location $pin] [list $pin]}]
    set leaf_count [expr {max(1, int(ceil([llength $sinks] / double($leaf_sinks))))}]
    set leaves {}
    set index 0
    foreach cluster [clusters $points $leaf_count] {
        lassign $cluster center pins
        set name ${prefix}_leaf_$index
        insert_buffer -net $net -load_pins $pins -buffer_cell $cts_tree_buffer -buffer_name $name \
            -location [lmap value $center {ord::dbu_to_microns [expr {round($value)}]}]
        lappend leaves [list {*}$center [get_pins [[driver_of [lindex $pins 0]] getName]/A]]
        incr index
    }
    # Level-one buffers sit beside the driver, which then sees only a short net.
    set level_one {}
    if {[llength $leaves] > $cts_level_one_fanout} {
        set driver_location [pin_location [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
        set index 0
        set group_count [expr {int(ceil([llength $leaves] / double($cts_level_one_fanout)))}]
        foreach cluster [clusters $leaves $group_count] {
            lassign $cluster center pins
            insert_buffer -net $net -load_pins $pins -buffer_cell $cts_tree_buffer -buffer_name ${prefix}_level_one_$index \
                -location [lmap value $driver_location {ord::dbu_to_microns [expr {round($value)}]}]
            lappend level_one [[driver_of [lindex $pins 0]] getName]
            incr index
        }
    }
    puts "$prefix: [llength $sinks] sinks, [llength $leaves] leaves, [llength $level_one] level-one buffers"
    return $level_one
}

foreach pin [get_pins bank*.u_bank_queue.u_clock_gate.gate_cell/GCLK] {
    regexp {bank\[(\d)\]} [get_full_name $pin] -> bank
    set net [get_nets -of_objects $pin]
    build_tree $net [get_pins -of_objects $net -filter "direction==input"] clk_bank_$bank
}
# The spine's synthesis gates get a tap of their own beside the spine tap, so that the
# registers behind them are not a tap, a tree, a gate and a buffer late.
set spine_net [get_nets -of_objects [get_pins clk_mc_tap_spine/X]]
set spine_gates {}
set spine_registers {}
foreach pin [get_pins -of_objects $spine_net -filter "direction==input"] {
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend spine_gates $pin
    } else {
        lappend spine_registers $pin
    }
}
set trunk_net [get_nets -of_objects [get_pins clk_mc_tap_spine/A]]
insert_buffer -net $spine_net -load_pins $spine_gates -buffer_cell $cts_tree_buffer -buffer_name clk_mc_tap_spine_gates \
    -location [lmap value [pin_location [get_pins clk_mc_tap_spine/X]] {ord::dbu_to_microns $value}]
set gates_tap [driver_of [lindex $spine_gates 0]]
[$gates_tap findITerm A] disconnect
[$gates_tap findITerm A] connect [sta::sta_to_db_net $trunk_net]
build_tree [get_nets -of_objects [get_pins [$gates_tap getName]/X]] $spine_gates clk_spine_gates $cts_gate_leaf_sinks
build_tree $spine_net $spine_registers clk_spine_registers

# Synthesis gates
# Each gate drives one register group, which gets leaves of its own and level-one buffers
# only where it is large.
set index 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match *u_clock_gate.gate_cell $name]} continue
    set net [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
    build_tree $net [get_pins -of_objects $net -filter "direction==input"] clk_gate_$index
    incr index
}

# Trees of the other clocks
set tree_nets {}
foreach name {u_clock_mux_fab.output_nand u_clock_mux_ring.output_nand} {
    lappend tree_nets [[[$block findInst $name] findITerm Y] getNet]
}
lappend tree_nets [[$block findBTerm scan_clk] getNet]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none -repair_clock_nets
detailed_placement

# Insertion delay by group at ss
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc group_means {} {
    set sums {}
    foreach {pin group} [clock_sinks] {
        dict lappend sums $group [clock_arrival $pin]
    }
    set means {}
    dict for {group arrivals} $sums {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set means $group [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
        puts [format "  %-8s %5d sinks  mean %6.3f  min %6.3f  max %6.3f ns" $group [llength $arrivals] \
            $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $means
}
puts "clk_mc arrival by group after the leaf trees"
set means [group_means]

# Branch padding
# Delay lines go ahead of the spine and root taps until the registers below them reach the
# banks' mean arrival.
proc below {net pattern} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match $pattern [$inst getName]]} { return 1 }
        if {[string match clk_mc_t* [$inst getName]]} { return 0 }
        set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
        set net [$iterm getNet]
    }
    return 0
}

proc pad_ahead {inst name} {
    global pad_buffer
    lassign [$inst getLocation] x y
    set input [[$inst findITerm A] getNet]
    insert_buffer -net [get_nets [$input getName]] -load_pins [get_pins [$inst getName]/A] -buffer_cell $pad_buffer \
        -buffer_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    estimate_parasitics -placement
}

proc spine_split {} {
    set registers {}
    set gated {}
    foreach {pin group} [clock_sinks] {
        if {$group ne "spine"} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[below $net clk_spine_registers_leaf_*]} {
            lappend registers [clock_arrival $pin]
        } else {
            lappend gated [clock_arrival $pin]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}
set means [group_means]
set bank_means {}
dict for {group figures} $means {
    if {[string match bank* $group]} { lappend bank_means [lindex $figures 0] }
}
set target [expr {[tcl::mathop::+ {*}$bank_means] / [llength $bank_means]}]
lassign [spine_split] direct gated
puts [format "target %.3f ns, spine registers %.3f ns, gated %.3f ns" $target $direct $gated]
set inst [$block findInst clk_mc_tap_spine]
set pads 0
while {$direct < $target - $pad_tolerance && $pads < $pad_limit} {
    pad_ahead $inst clk_mc_pad_spine_$pads
    incr pads
    lassign [spine_split] direct gated
    puts [format "spine registers %.3f ns, gated %.3f ns" $direct $gated]
}
puts "clk_mc spine tap: $pads pad buffers"
if {[dict exists $means root]} {
    set inst [$block findInst clk_mc_tap_root]
    set pads 0
    while {[lindex [dict get $means root] 0] < $target - $pad_tolerance && $pads < $pad_limit} {
        pad_ahead $inst clk_mc_pad_root_$pads
        incr pads
        set means [group_means]
    }
    puts "clk_mc root tap: $pads pad buffers"
}
group_means
detailed_placement

# Port budgets and repair with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $cts_setup_margin -verbose
repair_timing -hold -hold_margin $cts_hold_margin -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "clk_mc arrival by group after repair"
group_means
report_design_area

global_connect
save_stage cts
