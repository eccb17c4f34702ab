# Second ECO round, in shift mode
# Hold in shift mode from the ECO's extracted parasitics at ff, repaired and routed like the
# functional round. The shift constraints and the fast corner stand alone in this session,
# since with both corners loaded the fast corner took the slow delays and the round missed
# the three hold misses of run 020 at ff. Shift-mode setup has the 40 ns scan_clk period.

source flow/lib/common.tcl
source flow/lib/eco_route.tcl
set ::clock_tree_built 1
open_stage eco fast shift [list {} $build/eco_ff_n40C_1v95.spef]

# Detours
# The first round's reroute sent a few nets around the SRAM columns, up to 0.75 pF where
# 0.06 had served, and those alone put clk_mc setup at -16.7 ns (run 015). Every net over
# 0.15 pF and 2.5 times what its pins' bounding box asks for loses its wires, and the router
# lays it again on guides from a fresh global route.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set detours {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK} || [$db_net getWire] eq "NULL"} continue
    set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
    if {$capacitance < 0.15} continue
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$db_net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set expected [expr {0.0002 * $span + 0.002 * [llength $xs] + 0.02}]
    if {$capacitance > 2.5 * $expected} {
        lappend detours $db_net
        puts [format "detour: %s %.3f pF over a %.0f um box" [$db_net getName] $capacitance $span]
    }
}
if {[llength $detours]} {
    foreach net $detours {
        odb::dbWire_destroy [$net getWire]
    }
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_padding
    global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
        -congestion_report_file $build/eco_shift.detours.congestion.rpt
    if {[catch {eco_detailed_route eco_shift_detours} message]} {
        puts "eco_shift: detours not laid again ($message); the first round's database stands"
        file copy -force $build/eco.odb $build/eco_shift.odb
        exit
    }
    set channel [open $build/eco_shift_detours.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$markers} {
        puts "eco_shift: $markers markers left after the detours were laid again; the first round's database stands"
        file copy -force $build/eco.odb $build/eco_shift.odb
        exit
    }
    eco_antennas eco_shift_detours
    save_stage eco_shift
    puts "eco_shift: [llength $detours] detoured nets laid again; timing below is from the first round's parasitics"
}

puts "before the round"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Any reroute can stop on DRT-1231 at a register whose reset net is laid again, as run 015's
# did for four hold buffers that only the margin asked for, so the round repairs only real
# misses and otherwise keeps the first round's database.
if {[sta::worst_slack -min] < 0} {
    eco_snapshot
    set_padding
    eco_global_routes eco_shift.start
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    eco_legalize
    eco_reroute eco_shift
} else {
    puts "eco_shift: no hold miss in shift mode, the first round's database stands"
}
global_connect
save_stage eco_shift
