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

# Nets of every added, resized or moved cell lose their wires, and the router lays them again.
# A cell beside a changed one can lose its pins' access points to the old wires (DRT-1231), so
# the nets of every cell within two sites of a changed cell, in its row or the rows next to
# it, are laid again too. The router also rips up parts of the clk_mc trunk's double-width
# nets near its repairs and lays them again at single width, which left both trunk nets open
# with min-area markers (run 014), so the trunk's nets are always laid again whole. Returns
# the number of changed cells.
proc eco_reroute {prefix} {
    global eco_before eco_touched build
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
    set neighbours [eco_neighbours $changed]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set eco_touched [$net getName] $net
        }
    }
    foreach net [dict values $eco_touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$prefix: [llength $changed] cells added, resized or moved, $removed removed, $neighbours cells beside them, [dict size $eco_touched] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $build/$prefix.congestion.rpt
    eco_detailed_route $prefix
    return [llength $changed]
}
