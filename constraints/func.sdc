# sweetgum_sched, functional mode

if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role slow
}

# Clocks
create_clock -name clk_mc -period 13.333 [get_ports clk_mc]
create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.4 [get_clocks clk_mc]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fab]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_mc clk_fab clk_ring}]

# Mode
# Functional mode: scan_mode low makes every root clock mux pass its own clock, and scan_en
# low leaves each clock gate to its enable and each scan flop to its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Requestor ports, clk_fab
set requests [get_ports {req*_valid req*_data[*]}]
set grants [get_ports req*_ready]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 7.2 $requests
set_input_delay {*}$outside -min 0.0 $requests
set_output_delay {*}$outside -max 7.2 $grants
set_output_delay {*}$outside -min 0.0 $grants

# DFI command and PHY status, clk_mc
set dfi_outputs [get_ports {dfi_address_p* dfi_cs_n_p* dfi_cke_p* dfi_init_start}]
set outside [at_mean_arrival clk_mc]
set_output_delay {*}$outside -max 5.3 $dfi_outputs
set_output_delay {*}$outside -min 0.0 $dfi_outputs
set_input_delay {*}$outside -max 5.3 [get_ports dfi_init_complete]
set_input_delay {*}$outside -min 0.0 [get_ports dfi_init_complete]

# Data path tags and write credits, clk_mc
set_output_delay {*}$outside -max 6.7 [get_ports {dp_tag_valid dp_tag[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dp_tag_valid dp_tag[*]}]
set_input_delay {*}$outside -max 6.7 [get_ports dp_wr_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dp_wr_ready]

# Register ring, clk_ring
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 20.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 20.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Scan ports
# The chain ends carry no scan data while scan_en is low: each shows an ordinary register of
# whichever clock root its chain ends in, and nothing outside samples it in this mode. Like
# scan_in below, they are taken as asynchronous outputs here and bounded by one clk_mc period.
# Timed against clk_mc with shift mode's 10 ns budget, the chain that ends on a clk_fab FIFO
# word fell under the clk_fab to clk_mc crossing bound instead, 3.3 ns for 2 mm to the west
# edge (run 018). Shift mode times the same pins against scan_clk.
set scan_outputs [get_ports scan_out*]
set_max_delay 13.333 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# scan_in only reaches SCD pins, which scan_en low deselects in this mode, and the tester holds
# it still, so it is taken as an asynchronous input here and bounded by one clk_mc period.
# Shift mode times the same pins against scan_clk.
set scan_inputs [get_ports scan_in*]
set_max_delay 13.333 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Resets
# The resets assert asynchronously and deassert through reset_sync, so each pin is bounded
# by one clk_mc period with no hold check.
set resets [get_ports {rst_mc_n rst_fab_n rst_ring_n}]
set_max_delay 13.333 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings
# Between clocks run only Gray pointers, handshake levels and held words, each read behind a
# sync_2ff. One clk_mc period bounds them, and hold is not checked across asynchronous clocks.
# clk_fab to clk_mc: write pointers, flush requests and the FIFO words
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_mc]
# clk_mc to clk_fab: read pointers and flush acknowledges
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_fab]
# clk_ring to clk_mc: the apply request and the staged configuration values
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mc]
# clk_mc to clk_ring: the apply acknowledge and status levels
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_ring]
