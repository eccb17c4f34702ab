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
proc build_tree {net sinks prefix {leaf_sinks ""} {level_one_fanout ""}} {
    global cts_leaf_sinks cts_level_one_fanout cts_tree_buffer cts_leaf_buffer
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
    foreach cluster [bounded_clusters $points $leaf_count $leaf_sinks] {
        lassign $cluster center pins
        set name ${prefix}_leaf_$index
        insert_buffer -net $net -load_pins $pins -buffer_cell $cts_leaf_buffer -buffer_name $name \
            -location [lmap value $center {ord::dbu_to_microns [expr {round($value)}]}]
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

# Gate copies
# The spine's gates close their enables against clock arrivals of about 2.8 to 3.2 ns, with as
# little as 0.13 ns to spare at placement (run 007), so they keep their place in the tree and
# only the stages below them are cut. Each gate is copied once per cluster of its registers, at
# most cts_gate_copy_sinks registers within cts_gate_copy_span um, and each copy sits at its
# cluster's center and drives it without a leaf buffer. A copy shares the gate's clock, enable
# and test enable, so the gated function is unchanged.
proc copy_gate {inst} {
    global block cts_gate_copy_sinks cts_gate_copy_span
    set gclk [[$inst findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set count [expr {int(ceil([llength $points] / double($cts_gate_copy_sinks)))}]
    while 1 {
        set found [clusters $points $count]
        set widest 0.0
        set largest 0
        foreach cluster $found {
            set members [lindex $cluster 1]
            set member_points [lmap point $points {expr {[lindex $point 2] in $members ? $point : [continue]}}]
            set widest [expr {max($widest, [span_of $member_points])}]
            set largest [expr {max($largest, [llength $members])}]
        }
        if {($widest <= $cts_gate_copy_span && $largest <= $cts_gate_copy_sinks) || $count >= [llength $points]} break
        incr count
    }
    set index 0
    foreach cluster $found {
        lassign $cluster center members
        if {$index == 0} {
            set copy $inst
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$inst getName]_copy_$index.gclk"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign $center x y
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        incr index
    }
    return $index
}

set direct_gates [dict create]
set copies 0
foreach pin $spine_gates {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    incr copies [expr {[copy_gate $inst] - 1}]
}
set spine_gates [get_pins -of_objects $spine_net -filter "direction==input"]
set spine_gates [lmap pin $spine_gates {expr {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}}]
foreach pin $spine_gates {
    dict set direct_gates [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
puts "spine gates: [llength $spine_gates] after $copies copies"

set trunk_net [get_nets -of_objects [get_pins clk_mc_tap_spine/A]]
insert_buffer -net $spine_net -load_pins $spine_gates -buffer_cell $cts_tree_buffer -buffer_name clk_mc_tap_spine_gates \
    -location [lmap value [pin_location [get_pins clk_mc_tap_spine/X]] {ord::dbu_to_microns $value}]
set gates_tap [driver_of [lindex $spine_gates 0]]
[$gates_tap findITerm A] disconnect
[$gates_tap findITerm A] connect [sta::sta_to_db_net $trunk_net]
build_tree [get_nets -of_objects [get_pins [$gates_tap getName]/X]] $spine_gates clk_spine_gates \
    $cts_gate_leaf_sinks $cts_gate_level_one_fanout
build_tree $spine_net $spine_registers clk_spine_registers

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
    } elseif {[dict exists $direct_gates $name]} {
        lappend units [list $inst CLK GCLK]
    }
}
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
