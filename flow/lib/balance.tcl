# clk_mc balance on the routed database
# From the rule round's extracted parasitics at ss, every branch of the spine and the banks
# whose earliest sink lies more than balance_spine_skew (spine) or balance_all_skew (banks)
# ahead of the latest clk_mc sink gets clkbuf_2 pad cells ahead of its clock input, as high in
# the tree as the branch's latest sink allows: a branch is padded whole where its latest sink
# stays balance_guard inside the latest clk_mc sink and, in a bank, inside the insertion
# limit, and otherwise its children are taken one by one. The changed cells' nets are laid
# again, the routed database is extracted at ss in the session, and a second round pads what
# is still early. The timing ECO then starts from this stage's extracted parasitics.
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
    global node children roots
    array unset node
    array unset children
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
            }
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

# Pads for a branch: {name cells} for the highest nodes whose sinks can all move up by the
# cells' delay, the fewest cells that bring the earliest sink to the floor
proc plan_branch {name floor ceiling} {
    global node children balance_pad_delay balance_pad_spread pad_limit
    lassign $node($name) group low high count
    if {$low >= $floor} {
        return {}
    }
    set cells [expr {int(ceil(($floor - $low) / $balance_pad_delay))}]
    if {$cells <= $pad_limit && $high + $cells * ($balance_pad_delay + $balance_pad_spread) <= $ceiling} {
        return [list [list $name $cells]]
    }
    set plan {}
    foreach child $children($name) {
        lappend plan {*}[plan_branch $child $floor $ceiling]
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
        lappend plan {*}[plan_branch $root $floor $ceiling]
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

# Parasitics of the routed database at ss, extracted in the session as flow/lib/extract.tcl
# does, then read back
proc extract_ss {file} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $file
    read_spef $file
}

read_tree
lassign [tree_figures "clk_mc at ss before the balance"] latest
set plan [plan_pads $latest]
puts "round 1 plan: [llength $plan] branches"
foreach item $plan {
    lassign $item name cells
    lassign $node($name) group low high count
    puts [format "  %d cells ahead of %s (%s, %d sinks, %.3f to %.3f ns)" $cells $name $group $count $low $high]
}
if {[info exists ::env(BALANCE_PLAN)]} {
    exit 0
}

define_process_corner -ext_model_index 0 ss_100C_1v60
set latest_before $latest
for {set round 1} {$round <= $balance_rounds} {incr round} {
    if {$round > 1} {
        set plan [plan_pads $latest_before]
        puts "round $round plan: [llength $plan] branches"
    }
    if {![llength $plan]} break
    eco_snapshot
    set_padding
    if {$round == 1} {
        eco_global_routes balance.start
    }
    global_route -start_incremental
    set cells [insert_pads $plan $round]
    eco_legalize
    eco_reroute balance_$round
    extract_ss $build/round$round.balance.spef
    read_tree
    lassign [tree_figures "clk_mc at ss after balance round $round ($cells pad cells)"] latest
}

global_connect
save_stage balance
