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
    set longer {}
    dict for {name before} $length_before {
        set net [$block findNet $name]
        if {$net eq "NULL" || $before == 0.0} continue
        set after [wire_length $net]
        if {$after > $eco_length_factor * $before + $eco_length_slack} {
            lappend longer [format "%s %.0f -> %.0f um" $name $before $after]
        }
    }
    foreach line $longer {
        puts "$prefix: lengthened $line"
    }
    require {![llength $longer]} "$prefix: [llength $longer] rerouted nets lengthened by more than $eco_length_factor times and $eco_length_slack um"
    return [llength $changed]
}
