# Rule repairs on the routed database, a round of their own ahead of the timing ECO
# Slew and capacitance, clock-pin slew and the scan port registers' clocks are repaired from
# the routed design's extracted parasitics at both corners, read before the constraints; the
# changed cells' nets are laid again, with antenna rounds after them. The clock balance and
# the timing ECO then start from extracted parasitics of their own, since clock edits move
# arrivals: run 023's database with rules and timing repair in one round, timed on wire-load
# estimates for the edited nets, came out at -0.36 ns setup and -0.16 ns hold at sign-off.

source flow/lib/common.tcl
source flow/lib/clusters.tcl
source flow/lib/eco_route.tcl
source flow/lib/eco_rules.tcl
set ::clock_tree_built 1
open_stage route both func [list slow $build/route_ss_100C_1v60.spef fast $build/route_ff_n40C_1v95.spef]

puts "before the rules"
report_check_types -max_slew -max_capacitance -violators

eco_snapshot
set_padding
global_route -start_incremental
# The rules read every pin's slew, so they run while the extracted parasitics stand, clock
# first, since the data nets' buffers leave their nets without parasitics.
rules_clock_slew
rules_electrical
rules_port_pads $build/eco_port_pads.txt
eco_legalize

eco_reroute rules
global_connect
save_stage rules
