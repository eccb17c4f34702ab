# Rerouting after an ECO's edits, against a snapshot of the cells taken before them

proc eco_snapshot {} {
    global eco_before
    set eco_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc eco_add_nets {inst} {
    global eco_touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set eco_touched [$net getName] $net
    }
}

# A fresh global route of the whole design, with the route stage's adjustments
# The guides that a routed database keeps are those of its last global route, and nets that
# antenna rounds or a relay changed since can miss pins there: the timing ECO after the rule
# round stopped on RSZ-0074 (a global route that reaches 1 of a net's 2 pins) when
# repair_timing buffered such a net. Detailed routing keeps every wire that stands.
proc eco_global_routes {prefix} {
    global build layer_adjustments route_congestion_iterations
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
        -congestion_report_file $build/$prefix.congestion.rpt
}

# Legalization that moves only added and changed cells
# Every cell that the snapshot holds unchanged is locked while the placer runs, so that no
# neighbour moves and only the edited cells' nets are laid again; run 023's rules round moved
# neighbours with its 21 resized clock buffers and laid 324 nets again, ten of them around
# congestion at up to 150 times their length. Cells that set_padding pads stay free, since the
# placer does not keep a locked cell's padding clear (a locked reset flop's free site on its left
# was taken by a new neighbour seven times in the first trial).
proc eco_legalize {} {
    global eco_before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[regexp {__(sdfrtp_\d|conb_1)$} [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![dict exists $eco_before $name]} continue
        if {[dict get $eco_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "legalized with [llength $locked] cells locked"
}

# Nets of every cell within two sites of the given cells, in their rows or the rows next to
# them
proc eco_neighbours {cells} {
    global eco_touched
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [expr {round(2.72 * $dbu)}]
    set reach [expr {round(0.92 * $dbu)}]
    set by_row [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set count 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach row [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
            if {![dict exists $by_row $row]} continue
            foreach item [dict get $by_row $row] {
                lassign $item left right other
                if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} continue
                eco_add_nets $other
                incr count
            }
        }
    }
    return $count
}

# Detailed routing that stops on DRT-1231 (a pin without an access point, here on registers
# beside a tap cell whose neighbours' wires hem the pin in) is run again, up to three times,
# with the wires of every net around the named pins' cells removed.
proc eco_detailed_route {prefix} {
    global eco_touched build route_end_iteration
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set output ""
        set command [list detailed_route -output_drc $build/$prefix.drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
        if {![catch {tee -variable output $command} message]} {
            return
        }
        set cells {}
        foreach {match name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $output] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} { lappend cells $inst }
        }
        if {![llength $cells]} {
            error $message
        }
        set eco_touched [dict create]
        eco_neighbours $cells
        foreach net [dict values $eco_touched] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "$prefix: attempt $attempt stopped at [llength $cells] pins without access, [dict size $eco_touched] nets around them laid again"
    }
    error "$prefix: detailed routing stopped on pins without access three times"
}

# Edges of the rectilinear minimum spanning tree over a net's pins (Prim), each a pair of
# points {x y} in database units
proc pin_tree_edges {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend points [list $x $y] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y] }
    }
    set count [llength $points]
    set distance [lrepeat $count 1e30]
    set parent [lrepeat $count -1]
    set inside [lrepeat $count 0]
    set edges {}
    if {$count < 2} {
        return $edges
    }
    lset distance 0 0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set index 0} {$index < $count} {incr index} {
            if {![lindex $inside $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
                set best $index
            }
        }
        lset inside $best 1
        if {[lindex $parent $best] >= 0} {
            lappend edges [list [lindex $points [lindex $parent $best]] [lindex $points $best]]
        }
        lassign [lindex $points $best] bx by
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $inside $index]} continue
            lassign [lindex $points $index] x y
            set length [expr {abs($x - $bx) + abs($y - $by)}]
            if {$length < [lindex $distance $index]} {
                lset distance $index $length
                lset parent $index $best
            }
        }
    }
    return $edges
}

# Length of a net's pins' spanning tree, in microns
proc pin_tree {net} {
    set total 0
    foreach edge [pin_tree_edges $net] {
        lassign $edge a b
        set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return [ord::dbu_to_microns $total]
}

# Names of the nets in the dict {name length_before} whose route now exceeds the factor and
# slack over the longer of the old route and the pins' spanning tree
proc eco_lengthened {prefix length_before} {
    global eco_length_factor eco_length_slack
    set block [ord::get_db_block]
    set longer {}
    dict for {name before} $length_before {
        set net [$block findNet $name]
        if {$net eq "NULL" || $before == 0.0} continue
        set after [wire_length $net]
        set tree [pin_tree $net]
        if {$after > $eco_length_factor * max($before, $tree) + $eco_length_slack} {
            lappend longer $name
            puts [format "%s: lengthened %s %.0f -> %.0f um (pins' spanning tree %.0f um)" $prefix $name $before $after $tree]
        }
    }
    return $longer
}

# Routed length of a net's wire in microns, 0 without one
# dbWire's getLength hands Tcl a pointer to its 64-bit count, and stopped run 019's ECO, so the
# length is read from the router's own report of the net.
proc wire_length {net} {
    if {[$net getWire] eq "NULL"} {
        return 0.0
    }
    set output ""
    tee -quiet -variable output [list report_wire_length -net [get_nets [$net getName]] -detailed_route]
    require {[regexp {detailed route wire length: ([0-9.]+)um} $output -> length]} \
        "no routed length for net [$net getName]: $output"
    return $length
}

# Route guides along a net's pins' spanning tree: for each edge, the box between its two pins,
# widened by eco_guide_margin, on every layer from li1 to the top signal layer
# The global router counts gcells in the spine's middle as full (capacity 0 in run 035's rule
# round) where the detailed router still finds tracks, and sent nets there the long way round:
# u_command_selector.hold_update, whose 68 um of pins were 57 um of wire before the round, came
# back at 409 um from the incremental global route and at 1,464 um from a fresh global route of
# the whole design (runs 031 and 035 stopped on such nets). On run 035's stopped database these
# guides took the four nets left over the limit to 71, 405, 356 and 1,064 um (pins' trees 68,
# 395, 322 and 990 um) in a detailed route of 6 minutes with no violation left. One box over
# all of a net's pins did as well, but the router's worker over the widest box ran alone for
# 22 minutes. The margin is one gcell.
set eco_guide_margin 6.9
proc eco_tree_guides {net} {
    global eco_guide_margin signal_layers
    set tech [ord::get_db_tech]
    set margin [ord::microns_to_dbu $eco_guide_margin]
    set edges [pin_tree_edges $net]
    require {[llength $edges]} "[$net getName]: fewer than two placed pins for its guides"
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set top [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set index 0
    foreach edge $edges {
        lassign $edge a b
        lassign $a ax ay
        lassign $b bx by
        set box [odb::Rect guide_[$net getId]_[incr index] [expr {max(min($ax, $bx) - $margin, 0)}] \
            [expr {max(min($ay, $by) - $margin, 0)}] [expr {max($ax, $bx) + $margin}] [expr {max($ay, $by) + $margin}]]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
            odb::dbGuide_create $net $layer $layer $box 0
        }
    }
}

# Nets of every added, resized or moved cell lose their wires, and the router lays them again
# on the incremental global route. The clk_mc trunk's double-width nets are always laid again
# whole, since the router rips up parts of them near its repairs and lays those at single width,
# which left both trunk nets open (run 014). Run 015 also laid again the nets of every cell
# beside a changed one, 8,237 nets in all, and 14 of them came back around the SRAM columns at
# up to twelve times their length, so now only the changed cells' nets are laid again, and the stage
# stops if any of them grows by more than eco_length_factor and eco_length_slack microns.
# Returns the number of changed cells.
proc eco_reroute {prefix} {
    global eco_before eco_touched build eco_length_factor eco_length_slack
    set block [ord::get_db_block]
    set eco_touched [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $now} continue
        lappend changed $inst
        eco_add_nets $inst
    }
    set removed [llength [lmap name [dict keys $eco_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
    if {![llength $changed] && !$removed} {
        global_route -end_incremental -allow_congestion -congestion_report_file $build/$prefix.congestion.rpt
        puts "$prefix: no cell changed"
        return 0
    }
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set eco_touched [$net getName] $net
        }
    }
    set length_before [dict create]
    foreach net [dict values $eco_touched] {
        dict set length_before [$net getName] [wire_length $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$prefix: [llength $changed] cells added, resized or moved, $removed removed, [dict size $eco_touched] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $build/$prefix.congestion.rpt
    eco_detailed_route $prefix

    # lengthened nets
    # A net is measured against the longer of its old route and its pins' spanning tree, since
    # a net whose loads the edits moved or split spans new ground. Nets over it lose their
    # wires once and are laid again by the detailed router along their pins' spanning tree
    # (eco_tree_guides); a net still over it then fails the stage.
    set longer [eco_lengthened $prefix $length_before]
    if {[llength $longer]} {
        foreach name $longer {
            set net [$block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            eco_tree_guides $net
        }
        eco_detailed_route ${prefix}_relay
        set longer [eco_lengthened ${prefix}_relay $length_before]
    }
    if {[llength $longer]} {
        save_stage $prefix.failed
    }
    require {![llength $longer]} "$prefix: [llength $longer] rerouted nets lengthened by more than $eco_length_factor times and $eco_length_slack um"
    eco_antennas $prefix
    return [llength $changed]
}

# Antennas after a reroute
# A net laid again can break the antenna rule where its first route did not (net438 after run
# 023's shift round, 6,265 against 2,956), so each reroute is followed by rounds of diodes and
# detailed routing. Diodes left two enables of spine gate copies over the ratio in run 020:
# each pin still over it after the rounds gets a buffer of larger gate area beside it, and the
# nets are laid again once more, with diode rounds but no further buffers.
proc eco_antennas {prefix} {
    global build antenna_diode antenna_ratio_margin eco_antenna_rounds eco_antenna_buffer eco_antenna_depth
    for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
        set violations [check_antennas -report_file $build/$prefix.antennas.txt]
        puts "$prefix: antenna round $round: $violations nets over the ratio"
        if {$violations == 0} return
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion
        eco_detailed_route ${prefix}_antenna
    }
    set violations [check_antennas -report_file $build/$prefix.antennas.txt]
    puts "$prefix: $violations nets over the antenna ratio after $eco_antenna_rounds rounds"
    if {$violations == 0} return
    if {[info exists eco_antenna_depth]} {
        puts "$prefix: $violations nets still over the antenna ratio after their buffers, left to sign-off's antenna check"
        return
    }
    set channel [open $build/$prefix.antennas.txt]
    set text [read $channel]
    close $channel
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline -line {^\s+Pin:\s+(\S+)} $text] {set pin}]]
    require {[llength $pins] >= $violations} "$prefix: [llength $pins] pins read from the antenna report for $violations nets"
    set eco_antenna_depth 1
    eco_snapshot
    set_padding
    global_route -start_incremental
    set index 0
    foreach name $pins {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -net $net -load_pins $pin -buffer_cell $eco_antenna_buffer -buffer_name ${prefix}_antenna_buffer_$index \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "$prefix: antenna buffer beside [get_full_name $pin] on [get_full_name $net]"
        incr index
    }
    eco_legalize
    eco_reroute ${prefix}_antenna_buffers
    unset eco_antenna_depth
}
