# sweetgum_sched, scan shift mode

if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role slow
}

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Shift mode: scan_mode high makes every root clock mux pass scan_clk and bypasses the reset
# synchronizers, and scan_en high opens every clock gate and selects each flop's SCD input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive while it shifts, because a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_mc_n rst_fab_n rst_ring_n}]

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM margin
# The macro has a typical view only, so its arcs are scaled by the kit cells' own corner
# ratio to typical: 2.3 late at ss, 0.6 early at ff, and 10% elsewhere. The check arcs take
# the same factors (-cell_check; -cell_delay leaves them as they are): the macro's setup times
# are positive and its hold times negative, so the late factor lengthens every setup check and
# the early one brings the negative hold times toward zero, the pessimistic direction of each.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
switch -- $corner_role {
    slow {
        set_timing_derate -cell_delay -late 2.3 $sram
        set_timing_derate -cell_check -late 2.3 $sram
        set_timing_derate -cell_delay -early 0.9 $sram
        set_timing_derate -cell_check -early 0.9 $sram
    }
    fast {
        set_timing_derate -cell_delay -late 1.1 $sram
        set_timing_derate -cell_check -late 1.1 $sram
        set_timing_derate -cell_delay -early 0.6 $sram
        set_timing_derate -cell_check -early 0.6 $sram
    }
    default {
        set_timing_derate -cell_delay -late 1.1 $sram
        set_timing_derate -cell_check -late 1.1 $sram
        set_timing_derate -cell_delay -early 0.9 $sram
        set_timing_derate -cell_check -early 0.9 $sram
    }
}

source /opt/signoff/sdc.tcl

# Scan ports
# The tester takes a quarter of the 40 ns scan period on each side of the block.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Functional ports
# No functional input is captured and no functional output is read while the chains shift.
# The ports keep a delay here only so that every port is timed in every mode.
set functional_inputs [get_ports {req*_valid req*_data[*] dfi_init_complete dp_wr_ready ring_in_*}]
set functional_outputs [get_ports {req*_ready dfi_address_p* dfi_cs_n_p* dfi_cke_p* dfi_init_start dp_tag* ring_out_*}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# Functional data pins of the scan flops
# scan_en is held at 1, so every scan flop loads SCD and never D or DE (the cells' next_state
# is SCD whenever SCE is 1, which scripts/check_scan_data.py proves for every scan flop of the
# library). The cells' hold checks on D and DE carry no condition on SCE, so without this the
# timer holds the functional paths between the three clock trees to one clock's hold, and hold
# repair put 1,024 delay cells on them, which cost func-mode setup up to 6 ns (run 018).
set scan_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__s*df*"]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D || name == DE"]
