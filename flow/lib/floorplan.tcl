# Floorplan stage: netlist, outline, macros, rows, taps, pins, power grid and scan flops

source flow/lib/common.tcl

read_views
read_verilog $build/synth.v
link_design $design_top
set_cell_rules
read_constraints

source flow/$::env(BLOCK)/floorplan.tcl
set_wire_model
source flow/lib/scan_swap.tcl

# constant drivers
# Synthesis leaves one tie cell per value, and each load gets its own here.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

global_connect
save_stage floorplan
