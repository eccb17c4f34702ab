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
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells added, resized or moved, $removed removed, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco.congestion.rpt

detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
# Long nets laid again can break the antenna rule: repair and route once more where they do.
if {[check_antennas -report_file $build/eco.antennas.txt] > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    check_antennas -report_file $build/eco.antennas.txt
}

global_connect
save_stage eco
