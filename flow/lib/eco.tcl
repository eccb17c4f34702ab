# ECO on the routed database
# Timing from the routed design's extracted parasitics at both corners, repair of the setup,
# hold, slew and capacitance misses left after routing, and a new route of only the nets whose
# cells were added, resized or moved.

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage route both
read_spef -corner slow $build/route_ss_100C_1v60.spef
read_spef -corner fast $build/route_ff_n40C_1v95.spef
set block [ord::get_db_block]

proc report_state {title} {
    puts $title
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the ECO"

# cells as they stand, to find the ones that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
check_placement -verbose

# Nets of every added, resized or moved cell lose their wires, and the router lays them again.
# A cell beside a changed one can lose its pins' access points to the old wires (DRT-1231), so
# the nets of every cell within two sites of a changed cell, in its row or the rows next to
# it, are laid again too. The clk_mc trunk and taps are left out, since their double-width
# nets came back open when laid again (run 014).
proc add_nets {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}

set touched [dict create]
set changed {}
set by_row [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
    add_nets $inst
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]
set reach [expr {round(0.92 * $dbu)}]
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    foreach row [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $by_row $row]} continue
        foreach item [dict get $by_row $row] {
            lassign $item left right other
            if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} continue
            if {[string match clk_mc_t* [$other getName]]} continue
            add_nets $other
            incr neighbours
        }
    }
}
set changed [llength $changed]
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells added, resized or moved, $removed removed, $neighbours cells beside them, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco.congestion.rpt

detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect
save_stage eco

# Antennas
# repair_antennas routes its diodes' nets globally without -allow_congestion, and detailed
# routing then refused the guides (DRT-0352, run 014). The guides are released once more with
# -allow_congestion, and if the router still refuses them or leaves markers, the database
# saved above stands, with its antenna violations listed.
set antenna_route_iterations 10
if {[check_antennas -report_file $build/eco.antennas.txt] > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_route -start_incremental
    global_route -end_incremental -allow_congestion -congestion_report_file $build/eco.congestion_antennas.rpt
    if {[catch {detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $antenna_route_iterations -verbose 1} message]} {
        puts "eco: antenna repair not routed ($message); the database before it stands"
    } else {
        set channel [open $build/eco.drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
        if {$markers} {
            puts "eco: $markers markers left after antenna repair; the database before it stands"
        } else {
            check_antennas -report_file $build/eco.antennas.txt
            global_connect
            save_stage eco
        }
    }
}
