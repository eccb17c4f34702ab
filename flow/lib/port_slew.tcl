# Input slew at every input port under the block's driving cells, for the Liberty view
# Usage: VIEW_CORNER=ss_100C_1v60 sta -exit flow/lib/port_slew.tcl

source flow/$::env(BLOCK)/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set ::env(SIGNOFF_ROLE) [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PLATFORM_DIR)/${sram_master}_TT_1p8V_25C.lib
read_verilog $views/$design_top.v
link_design $design_top
read_spef $views/${design_top}_$corner.spef
read_sdc constraints/func.sdc

# Each edge on its own line. The port's slew_max property is its falling slew alone, which at
# ss gave clk_ring 0.191 ns where its rising edge, the one that clocks the block, has 0.352 ns,
# and the model's clk_ring tree came out about 0.05 ns early.
set channel [open $views/port_slew_$corner.sdc w]
foreach port [all_inputs] {
    foreach edge {rise fall} {
        puts $channel [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $edge [get_property $port slew_max_$edge] [get_full_name $port]]
    }
}
close $channel
