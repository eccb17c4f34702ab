# Second ECO round, in shift mode
# Hold in shift mode from the ECO's extracted parasitics at both corners, repaired and routed
# like the functional round. The shift constraints stand alone in this session.

source flow/lib/common.tcl
source flow/lib/eco_route.tcl
set ::clock_tree_built 1
open_stage eco both shift
read_spef -corner slow $build/eco_ss_100C_1v60.spef
read_spef -corner fast $build/eco_ff_n40C_1v95.spef

puts "before the round"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Any reroute can stop on DRT-1231 at a register whose reset net is laid again, as run 015's
# did for four hold buffers that only the margin asked for, so the round repairs only real
# misses and otherwise keeps the first round's database.
if {[sta::worst_slack -min] < 0} {
    eco_snapshot
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    detailed_placement
    check_placement -verbose
    eco_reroute eco_shift
} else {
    puts "eco_shift: no hold miss in shift mode, the first round's database stands"
}
global_connect
save_stage eco_shift
