# ECO on the routed database
# Timing from the clock balance stage's extracted parasitics at both corners, read before the
# constraints so that the port budgets count from the extracted tree; repair of the setup,
# hold, slew and capacitance misses left, and a new route of only the nets whose cells were
# added, resized or moved, with antenna rounds after it.

source flow/lib/common.tcl
source flow/lib/eco_route.tcl
set ::clock_tree_built 1
open_stage balance both func [list slow $build/balance_ss_100C_1v60.spef fast $build/balance_ff_n40C_1v95.spef]
set block [ord::get_db_block]

proc report_state {title} {
    puts $title
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the ECO"

eco_snapshot
set_padding
eco_global_routes eco.start
global_route -start_incremental
repair_design -verbose
# repair_timing stopped on RSZ-0074 (a global route that reaches 1 of a 2-pin net's pins) when
# it buffered net3940 in a trial after the rule round, so a stop there is followed by sizing
# and pin swaps alone (buffer removal stopped on the same net).
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -verbose} message]} {
    require {[string match *RSZ-0074* $message]} "setup repair stopped: $message"
    puts "eco: setup repair stopped on RSZ-0074; again without buffering, buffer removal or cloning"
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
eco_legalize

eco_reroute eco
global_connect
save_stage eco
