# clk_mc balance on the routed database
# From the rule round's extracted parasitics at ss, every branch of the spine and the banks
# whose earliest sink lies more than balance_spine_skew (spine) or balance_all_skew (banks)
# ahead of the latest clk_mc sink is slowed, as high in the tree as the branch's latest sink
# allows: a branch is slowed whole where its latest sink stays balance_guard inside the latest
# clk_mc sink and, in a bank, inside the insertion limit, and otherwise its children are taken
# one by one. A pad cell at the branch's head takes a slower master where one reaches the
# floor; other branches get clkbuf_2 pad cells ahead of their clock input. The changed cells'
# nets are laid again, the routed database is extracted at ss, and a second
# round slows what is still early. The timing ECO then starts from this stage's extracted
# parasitics.
# BALANCE_PLAN=1 writes the first round's plan and the figures before it, and stops.

source flow/lib/common.tcl
source flow/lib/clock_groups.tcl
source flow/lib/eco_route.tcl
set ::clock_tree_built 1
set database [expr {[info exists ::env(BALANCE_DATABASE)] ? $::env(BALANCE_DATABASE) : "$build/rules.odb"}]
set spef [expr {[info exists ::env(BALANCE_SPEF)] ? $::env(BALANCE_SPEF) : "$build/rules_ss_100C_1v60.spef"}]
read_libraries
read_db $database
set_cell_rules
set_wire_model
read_spef $spef
read_constraints
set block [ord::get_db_block]
eco_snapshot

proc is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

# Root of a group: a bank's gate or one of the spine's taps
proc is_group_root {name} {
    set name [string map {\\ ""} $name]
    return [expr {[regexp {^bank\[\d\]\.u_bank_queue\.u_clock_gate\.gate_cell$} $name] || [regexp {^clk_mc_tap_spine} $name]}]
}

# The clk_mc tree below the bank gates and the spine taps, from the sinks' arrivals at ss:
# node(name) = {group min max sinks}, children(name) = names of the drivers below it
proc read_tree {} {
    global node children roots node_sinks
    array unset node
    array unset children
    array unset node_sinks
    set roots {}
    foreach {pin group} [clock_sinks] {
        if {$group ne "spine" && ![string match bank* $group]} continue
        set arrival [clock_arrival $pin]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set below ""
        for {set depth 0} {$depth < 32} {incr depth} {
            set inst [[$net getFirstOutput] getInst]
            set name [$inst getName]
            if {[info exists node($name)]} {
                lassign $node($name) g low high count
                set node($name) [list $group [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
            } else {
                set node($name) [list $group $arrival $arrival 1]
                set children($name) {}
                set node_sinks($name) {}
            }
            lappend node_sinks($name) $pin
            if {$below ne "" && $below ni $children($name)} {
                lappend children($name) $below
            }
            if {[is_group_root $name]} {
                if {$name ni $roots} { lappend roots $name }
                break
            }
            set below $name
            set net [[$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]] getNet]
        }
        require {$depth < 32} "[get_full_name $pin] reaches no bank gate or spine tap"
    }
}

# Earliest and latest sink, spine and banks, and the latest over all of clk_mc
proc tree_figures {title} {
    global node roots
    set figures [dict create]
    foreach root $roots {
        lassign $node($root) group low high count
        if {[dict exists $figures $group]} {
            lassign [dict get $figures $group] g_low g_high g_count
            set low [expr {min($low, $g_low)}]
            set high [expr {max($high, $g_high)}]
            incr count $g_count
        }
        dict set figures $group [list $low $high $count]
    }
    set all_low 1e9
    set all_high 0
    puts $title
    foreach group [lsort -dictionary [dict keys $figures]] {
        lassign [dict get $figures $group] low high count
        puts [format "  %-7s %5d sinks  min %.3f  max %.3f  skew %.3f ns" $group $count $low $high [expr {$high - $low}]]
        set all_low [expr {min($all_low, $low)}]
        set all_high [expr {max($all_high, $high)}]
    }
    puts [format "  all     min %.3f  max %.3f  skew %.3f ns" $all_low $all_high [expr {$all_high - $all_low}]]
    return [list $all_high $figures]
}

# Earliest and latest arrival of a node's sinks as timed now
proc sink_range {name} {
    global node_sinks
    set arrivals [lmap pin $node_sinks($name) {clock_arrival $pin}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Worst setup slack at ss of the paths that a node's sinks launch, from every output of the
# sinks' cells
proc launch_slack {name} {
    global node_sinks
    set worst 1e9
    foreach pin $node_sinks($name) {
        set cell [get_cells -of_objects $pin]
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# A branch is slowed only where the paths that its sinks launch keep balance_launch_margin of
# setup slack, or lose none: in run 037's third trial a resize took
# u_command_selector.issue[62] 0.38 ns later, its path to a spine gate's enable went from
# -0.45 to -0.62 ns before the timing ECO, and the ECO left 18 endpoints short.
proc launch_allows {before after} {
    global balance_launch_margin
    return [expr {$after >= $balance_launch_margin || $after >= $before - 0.001}]
}

# A pad cell already in the tree is first given a slower master of balance_resizes, timed in
# the session on the extracted parasitics, which a resize leaves in place: of the masters that
# bring its earliest sink to the floor with its latest within the ceiling, the one with the
# earliest latest sink. A resize adds no cell to the always-running tree.
proc try_resize {name floor ceiling} {
    global block balance_resizes resized
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $balance_resizes $master]} {
        return 0
    }
    set best ""
    set launch [launch_slack $name]
    foreach candidate [dict get $balance_resizes $master] {
        replace_cell [get_cells $name] [get_lib_cells */$candidate]
        lassign [sink_range $name] low high
        if {$low >= $floor && $high <= $ceiling && ($best eq "" || $high < $best_high)
            && [launch_allows $launch [launch_slack $name]]} {
            set best $candidate
            set best_high $high
            set best_low $low
        }
    }
    if {$best eq ""} {
        replace_cell [get_cells $name] [get_lib_cells */$master]
        return 0
    }
    replace_cell [get_cells $name] [get_lib_cells */$best]
    lassign $::node($name) group low high count
    puts [format "  %s (%s, %d sinks, %.3f to %.3f ns): %s to %s, %.3f to %.3f ns" $name $group $count $low $high \
        [string map {sky130_fd_sc_hd__ ""} $master] [string map {sky130_fd_sc_hd__ ""} $best] $best_low $best_high]
    incr resized
    return 1
}

# Pads for a branch: {name cells} for the highest nodes whose sinks can all move up by the
# cells' delay, the fewest cells that bring the earliest sink to the floor, where a resize of
# the node does not
# A spine tap and the cells on its net are never padded: they stand at the spine's center,
# beside the trunk's taps, where run 037's first trial put eleven pads; the global router then
# took the double width off the trunk's last net to ease the congestion there, its new route
# came out 1.6 times as long and was laid again along its pins, and the column taps' input
# slew rose from 0.58 to 1.01 ns, taking every sink up to 0.33 ns later.
proc plan_branch {name floor ceiling {at_tap 0}} {
    global node children balance_pad_delay balance_pad_spread pad_limit
    lassign $node($name) group low high count
    if {$low >= $floor} {
        return {}
    }
    if {!$at_tap && [try_resize $name $floor $ceiling]} {
        return {}
    }
    set cells [expr {int(ceil(($floor - $low) / $balance_pad_delay))}]
    set added [expr {$cells * ($balance_pad_delay + $balance_pad_spread)}]
    if {!$at_tap && $cells <= $pad_limit && $high + $added <= $ceiling} {
        set launch [launch_slack $name]
        if {[launch_allows $launch [expr {$launch - $added}]]} {
            return [list [list $name $cells]]
        }
        puts [format "  %s (%s, %d sinks, %.3f to %.3f ns): launch slack %.3f ns, not padded" $name $group $count $low $high $launch]
    }
    set tap [regexp {^clk_mc_tap_spine} $name]
    set plan {}
    foreach child $children($name) {
        lappend plan {*}[plan_branch $child $floor $ceiling $tap]
    }
    if {![llength $children($name)]} {
        puts [format "  %s: sinks %.3f to %.3f ns, no pad fits below %.3f ns" $name $low $high $ceiling]
    }
    return $plan
}

proc plan_pads {latest} {
    global roots node balance_spine_skew balance_all_skew balance_guard insertion_limit
    set plan {}
    foreach root $roots {
        lassign $node($root) group
        if {$group eq "spine"} {
            set floor [expr {$latest - $balance_spine_skew}]
            set ceiling [expr {$latest - $balance_guard}]
        } else {
            set floor [expr {$latest - $balance_all_skew}]
            set ceiling [expr {min($latest, $insertion_limit) - $balance_guard}]
        }
        lappend plan {*}[plan_branch $root $floor $ceiling [regexp {^clk_mc_tap_spine} $root]]
    }
    return $plan
}

# Pad cells ahead of a node's clock input, at the node
proc insert_pads {plan round} {
    global block balance_pad_cell
    set index 0
    foreach item $plan {
        lassign $item name cells
        set inst [$block findInst $name]
        set input [expr {[is_gate $inst] ? "CLK" : "A"}]
        lassign [$inst getLocation] x y
        for {set cell 0} {$cell < $cells} {incr cell} {
            set net [[$inst findITerm $input] getNet]
            insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/$input] \
                -buffer_cell $balance_pad_cell -buffer_name clk_mc_balance_${round}_$index \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr index
        }
        lassign $::node($name) group low high count
        puts [format "  round %d: %d pad cells ahead of %s (%s, %d sinks, %.3f to %.3f ns)" $round $cells $name $group $count $low $high]
    }
    return $index
}

# Parasitics of the routed database at ss, by flow/lib/extract.tcl in a process of its own on
# a copy of the database, then read back. Extraction in the session changed the database's
# wires, and the timing ECO's detailed router stopped on 99 of them as non-orthogonal
# (DRT-1010) when it read the saved stage (run 037's second trial).
proc extract_ss {round} {
    global build
    set copy $build/balance.round$round.odb
    set spef $build/balance.round$round.spef
    write_db $copy
    exec env EXTRACT_DATABASE=$copy EXTRACT_SPEF=$spef VIEW_CORNER=ss_100C_1v60 \
        openroad -exit -no_splash -threads $::env(THREADS) flow/lib/extract.tcl >& $build/balance.round$round.extract.log
    file delete $copy
    read_spef $spef
}

read_tree
lassign [tree_figures "clk_mc at ss before the balance"] latest
set resized 0
puts "round 1 resizes"
set plan [plan_pads $latest]
puts "round 1 plan: $resized cells resized, [llength $plan] branches to pad"
foreach item $plan {
    lassign $item name cells
    lassign $node($name) group low high count
    puts [format "  %d cells ahead of %s (%s, %d sinks, %.3f to %.3f ns)" $cells $name $group $count $low $high]
}
if {[info exists ::env(BALANCE_PLAN)]} {
    read_tree
    tree_figures "clk_mc at ss after the resizes, before the pads"
    exit 0
}

set latest_before $latest
for {set round 1} {$round <= $balance_rounds} {incr round} {
    if {$round > 1} {
        eco_snapshot
        set resized 0
        puts "round $round resizes"
        set plan [plan_pads $latest_before]
        puts "round $round plan: $resized cells resized, [llength $plan] branches to pad"
    }
    if {![llength $plan] && !$resized} break
    set_padding
    if {$round == 1} {
        eco_global_routes balance.start
    }
    global_route -start_incremental
    set cells [insert_pads $plan $round]
    eco_legalize
    eco_reroute balance_$round
    extract_ss $round
    read_tree
    lassign [tree_figures "clk_mc at ss after balance round $round ($resized cells resized, $cells pad cells)"] latest
}

global_connect
save_stage balance
