# Leaf trees below the clk_mc taps, trees of the other clocks, branch padding, then setup and
# hold repair at both corners

source flow/lib/common.tcl
source flow/lib/clock_groups.tcl
source flow/lib/clusters.tcl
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

# Leaf and level-one buffers between a driver's net and the given sink pins
proc build_tree {net sinks prefix {leaf_sinks ""} {level_one_fanout ""} {leaf_cell ""} {leaf_at_driver 0} {leaf_span ""}} {
    global cts_leaf_sinks cts_level_one_fanout cts_tree_buffer cts_leaf_buffer
    if {$leaf_cell eq ""} {
        set leaf_cell $cts_leaf_buffer
    }
    if {$leaf_sinks eq ""} {
        set leaf_sinks $cts_leaf_sinks
    }
    if {$level_one_fanout eq ""} {
        set level_one_fanout $cts_level_one_fanout
    }
    set points [lmap pin $sinks {concat [pin_location $pin] [list $pin]}]
    set leaf_count [expr {max(1, int(ceil([llength $sinks] / double($leaf_sinks))))}]
    set leaves {}
    set index 0
    if {$leaf_span eq ""} {
        set found [bounded_clusters $points $leaf_count $leaf_sinks]
    } else {
        set found [spanned_clusters $points $leaf_sinks $leaf_span]
    }
    foreach cluster $found {
        lassign $cluster center pins
        set name ${prefix}_leaf_$index
        set place $center
        if {$leaf_at_driver} {
            set place [pin_location [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
        }
        insert_buffer -net $net -load_pins $pins -buffer_cell $leaf_cell -buffer_name $name \
            -location [lmap value $place {ord::dbu_to_microns [expr {round($value)}]}]
        lappend leaves [list {*}$center [get_pins [[driver_of [lindex $pins 0]] getName]/A]]
        incr index
    }
    # Level-one buffers sit beside the driver, which then sees only a short net.
    set level_one {}
    if {[llength $leaves] > $level_one_fanout} {
        set driver_location [pin_location [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
        set index 0
        set group_count [expr {int(ceil([llength $leaves] / double($level_one_fanout)))}]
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
# The spine's synthesis gates get a tap of their own on the trunk net beside the spine tap,
# so that a gate's registers are a tap, a leaf, the gate and at most a leaf below the trunk.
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

# Gates with leaves
# Each of the spine's gates drove a copy of itself per cluster of its registers (at most
# cts_gate_copy_sinks within cts_gate_copy_span um), and the tree that reached the copies,
# always running, was the largest part of the idle power: 346 copies of 79 gates, whose
# level-one buffers, leaves, pad cells and gate cells took 4.4 of 9.3 mW in run 029's idle
# run. A gate whose registers form more than one such cluster now stays single, at their
# centroid, and drives a leaf buffer at each cluster's center, with level-one buffers beside
# the gate where it has more than cts_level_one_fanout leaves; the always-running tree then
# ends at the gates, and the leaves stop with them. The enable also reaches one gate rather
# than copies spread over up to 800 um. A gate with one cluster drives it directly, as before.
proc gate_leaves {inst index} {
    global cts_gate_copy_sinks cts_gate_copy_span cts_leaf_buffer cts_tree_buffer cts_level_one_fanout cts_gate_direct_span
    set net [get_nets [[[$inst findITerm GCLK] getNet] getName]]
    set sinks [get_pins -of_objects $net -filter "direction==input"]
    set points [lmap pin $sinks {concat [pin_location $pin] [list $pin]}]
    set found [spanned_clusters $points $cts_gate_copy_sinks $cts_gate_copy_span]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set gate_x [expr {round($sum_x / [llength $points])}]
    set gate_y [expr {round($sum_y / [llength $points])}]
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    if {[llength $found] < 2} {
        return {}
    }
    set leaves {}
    set leaf_index 0
    foreach cluster $found {
        lassign $cluster center pins
        insert_buffer -net $net -load_pins $pins -buffer_cell $cts_leaf_buffer -buffer_name clk_spine_gate_${index}_leaf_$leaf_index \
            -location [lmap value $center {ord::dbu_to_microns [expr {round($value)}]}]
        lappend leaves [list {*}$center [get_pins [[driver_of [lindex $pins 0]] getName]/A]]
        incr leaf_index
    }
    # A gate drives its leaves itself only where they lie close together: on run 030's tree a
    # gate with leaves 150 um apart put 0.25 ns of slew on them at ss, and one with leaves
    # 900 um apart 1.13 ns, against 0.22, so wider leaves get level-one buffers beside the gate.
    if {[llength $leaves] > $cts_level_one_fanout || [span_of [concat $leaves [list [list $gate_x $gate_y {}]]]] > $cts_gate_direct_span} {
        set count [expr {int(ceil([llength $leaves] / double($cts_level_one_fanout)))}]
        set level_index 0
        foreach cluster [clusters $leaves $count] {
            lassign $cluster center pins
            insert_buffer -net $net -load_pins $pins -buffer_cell $cts_tree_buffer -buffer_name clk_spine_gate_${index}_level_one_$level_index \
                -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
            incr level_index
        }
    }
    return [lmap leaf $leaves {sta::sta_to_db_inst [get_cells -of_objects [lindex $leaf 2]]}]
}

set direct_gates [dict create]
set leaved_gates [dict create]
set gate_leaf_units {}
set leaved 0
set index 0
foreach pin $spine_gates {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set direct_gates [$inst getName] 1
    set leaves [gate_leaves $inst $index]
    if {[llength $leaves]} {
        incr leaved
        dict set leaved_gates [$inst getName] 1
        foreach leaf $leaves {
            lappend gate_leaf_units [list $leaf A X]
        }
    }
    incr index
}
puts "spine gates: [llength $spine_gates], $leaved with [llength $gate_leaf_units] leaves below them"

set trunk_net [get_nets -of_objects [get_pins clk_mc_tap_spine/A]]
insert_buffer -net $spine_net -load_pins $spine_gates -buffer_cell $cts_tree_buffer -buffer_name clk_mc_tap_spine_gates \
    -location [lmap value [pin_location [get_pins clk_mc_tap_spine/X]] {ord::dbu_to_microns $value}]
set gates_tap [driver_of [lindex $spine_gates 0]]
[$gates_tap findITerm A] disconnect
[$gates_tap findITerm A] connect [sta::sta_to_db_net $trunk_net]
# The gates' tap drives leaves beside it, each reaching up to cts_gate_leaf_sinks gates, with
# level-one buffers between only where the leaves outnumber cts_gate_level_one_fanout.
build_tree [get_nets -of_objects [get_pins [$gates_tap getName]/X]] $spine_gates clk_spine_gates \
    $cts_gate_leaf_sinks $cts_gate_level_one_fanout $cts_gate_leaf_buffer $cts_gate_leaf_at_driver
# The spine's ungated registers lie along the whole spine, and leaves of 16 of them spanned up
# to 903 um, which the rule round then split over four or five copies each in the routed
# database (run 031), so their leaves are bounded by span as well.
build_tree $spine_net $spine_registers clk_spine_registers "" "" "" 0 $cts_spine_leaf_span

# Other synthesis gates
# Each gate outside the spine drives one register group, which gets leaves of its own and
# level-one buffers only where it is large.
set index 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match *u_clock_gate.gate_cell $name]} continue
    if {[dict exists $direct_gates [$inst getName]]} continue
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

set_padding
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
# Every leaf of the spine's own registers and every spine gate that lies more than
# pad_tolerance below the banks' mean arrival gets delay cells ahead of its clock input, the
# longest that still fit, so that its registers come up to that mean. A padded gate also
# gives its enable more time. The root tap's branch is padded as a whole.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc pad_ahead {inst input name cell} {
    lassign [$inst getLocation] x y
    set net [[$inst findITerm $input] getNet]
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/$input] -buffer_cell $cell \
        -buffer_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Delay cells ahead of each unit's clock input, the longest that still fit, until its sinks'
# mean arrival is within pad_tolerance of the target
proc pad_units {units target prefix} {
    global pad_cells pad_tolerance pad_limit
    set padded 0
    set used 0
    foreach unit $units {
        lassign $unit inst input output
        set sinks [get_pins -of_objects [get_nets [[[$inst findITerm $output] getNet] getName]] -filter "direction==input"]
        set deficit [expr {$target - [mean_arrival $sinks]}]
        set added 0
        foreach {cell delay} $pad_cells {
            while {$deficit > $pad_tolerance && $delay <= $deficit + $pad_tolerance / 2 && $added < $pad_limit} {
                pad_ahead $inst $input ${prefix}_$used $cell
                set deficit [expr {$deficit - $delay}]
                incr used
                incr added
            }
        }
        if {$added} {
            incr padded
        }
    }
    estimate_parasitics -placement
    puts [format "%s: target %.3f ns, %d of %d units padded with %d cells" $prefix $target $padded [llength $units] $used]
}

# The longest delay cell that fits a deficit, or none
proc fitting_pad {deficit} {
    global pad_cells pad_tolerance
    foreach {cell delay} $pad_cells {
        if {$delay <= $deficit + $pad_tolerance / 2} {
            return $cell
        }
    }
    return ""
}

set means [group_means]
set bank_means {}
dict for {group figures} $means {
    if {[string match bank* $group]} { lappend bank_means [lindex $figures 0] }
}
set target [expr {[tcl::mathop::+ {*}$bank_means] / [llength $bank_means]}]
set units {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_spine_registers_leaf_* $name]} {
        lappend units [list $inst A X]
    } elseif {[dict exists $direct_gates $name] && ![dict exists $leaved_gates $name]} {
        lappend units [list $inst CLK GCLK]
    }
}
lappend units {*}$gate_leaf_units
pad_units $units $target clk_mc_pad
set means [group_means]
if {[dict exists $means root]} {
    set inst [$block findInst clk_mc_tap_root]
    set pads 0
    while {[lindex [dict get $means root] 0] < $target - $pad_tolerance && $pads < $pad_limit} {
        set cell [fitting_pad [expr {$target - [lindex [dict get $means root] 0]}]]
        if {$cell eq ""} break
        pad_ahead $inst A clk_mc_pad_root_$pads $cell
        estimate_parasitics -placement
        incr pads
        set means [group_means]
    }
    puts "clk_mc root tap: $pads pad buffers"
}

# clk_fab leaves
# The tree builder's early clk_fab leaves put requestor port registers 0.64 ns ahead of the
# tree's mean at ss, against 0.5 (run 014), so each driver of clk_fab registers is padded up to
# that mean.
set fab_drivers [dict create]
foreach {pin group} [clock_sinks] {
    if {$group ne "fab"} continue
    set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
        dict set fab_drivers [$inst getName] [list $inst CLK GCLK]
    } elseif {[regexp {__clk(buf|dlybuf)} $master]} {
        dict set fab_drivers [$inst getName] [list $inst A X]
    }
}
pad_units [dict values $fab_drivers] [lindex [dict get $means fab] 0] clk_fab_pad

# clk_ring root
# In shift mode scan_clk reaches every register through the three root muxes, and the ring
# tree, about 0.4 ns shorter than clk_mc's at ss, put hold misses on every ring-to-mc path
# (run 014). The ring root is padded up to the banks' mean, one cell at a time, each the longest
# that fits what is left.
set ring_root [[$block findInst u_clock_mux_ring.output_nand] findITerm Y]
set pads 0
set means [group_means]
while {[lindex [dict get $means ring] 0] < $target - $pad_tolerance && $pads < $pad_limit} {
    set cell [fitting_pad [expr {$target - [lindex [dict get $means ring] 0]}]]
    if {$cell eq ""} break
    set net [get_nets [[$ring_root getNet] getName]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [[$ring_root getInst] getLocation] x y
    insert_buffer -net $net -load_pins $loads -buffer_cell $cell -buffer_name clk_ring_pad_$pads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    estimate_parasitics -placement
    incr pads
    set means [group_means]
}
puts "clk_ring root: $pads pad buffers"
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
