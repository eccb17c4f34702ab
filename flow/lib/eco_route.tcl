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

# Nets of every added, resized or moved cell lose their wires, and the router lays them again.
# A cell beside a changed one can lose its pins' access points to the old wires (DRT-1231), so
# the nets of every cell within two sites of a changed cell, in its row or the rows next to
# it, are laid again too. The clk_mc trunk and taps are left out, since their double-width
# nets came back open when laid again (run 014). Returns the number of changed cells.
proc eco_reroute {prefix} {
    global eco_before eco_touched build route_end_iteration
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [expr {round(2.72 * $dbu)}]
    set reach [expr {round(0.92 * $dbu)}]
    set eco_touched [dict create]
    set changed {}
    set by_row [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $now} continue
        lappend changed $inst
        eco_add_nets $inst
    }
    set neighbours 0
    foreach inst $changed {
        set box [$inst getBBox]
        foreach row [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
            if {![dict exists $by_row $row]} continue
            foreach item [dict get $by_row $row] {
                lassign $item left right other
                if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} continue
                if {[string match clk_mc_t* [$other getName]]} continue
                eco_add_nets $other
                incr neighbours
            }
        }
    }
    set removed [llength [lmap name [dict keys $eco_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
    foreach net [dict values $eco_touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$prefix: [llength $changed] cells added, resized or moved, $removed removed, $neighbours cells beside them, [dict size $eco_touched] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $build/$prefix.congestion.rpt
    if {![llength $changed] && !$removed} {
        return 0
    }
    detailed_route -output_drc $build/$prefix.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    return [llength $changed]
}

proc eco_markers {report} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $markers
}

# Antennas
# repair_antennas routes its diodes' nets globally without -allow_congestion, and detailed
# routing then refused the guides (DRT-0352, run 014). The guides are released once more with
# -allow_congestion, and if the router still refuses them or leaves markers, the database
# saved ahead of the repair stands, with its antenna violations listed.
proc eco_antennas {prefix} {
    global build antenna_diode antenna_iterations antenna_ratio_margin
    set antenna_route_iterations 10
    if {[check_antennas -report_file $build/$prefix.antennas.txt] == 0} {
        return
    }
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_route -start_incremental
    global_route -end_incremental -allow_congestion -congestion_report_file $build/$prefix.congestion_antennas.rpt
    if {[catch {detailed_route -output_drc $build/$prefix.drc.rpt -droute_end_iter $antenna_route_iterations -verbose 1} message]} {
        puts "$prefix: antenna repair not routed ($message); the database before it stands"
        return
    }
    set markers [eco_markers $build/$prefix.drc.rpt]
    if {$markers} {
        puts "$prefix: $markers markers left after antenna repair; the database before it stands"
        return
    }
    check_antennas -report_file $build/$prefix.antennas.txt
    global_connect
    save_stage $prefix
}
