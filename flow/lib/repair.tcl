# Port buffers and electrical repair after global placement

source flow/lib/common.tcl
open_stage global

# port buffers
# buffer_ports skips inputs under case analysis, so the scan controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_mode scan_en} {
    insert_buffer -net [get_nets $port] -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${port}_buffer
}

estimate_parasitics -placement
repair_design -verbose
report_design_area

global_connect
save_stage repair
