# sweetgum_sched block settings

set design_top sweetgum_sched
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# synthesis
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_min_flops 4
set synthesis_period_ps 13333

# floorplan
# The die is 2:1 and its core is sized for 46% utilization of cells, taps and macros.
# Margins are whole sites and rows, so the rows start on the die's grid.
set core_height 1510.0
set core_margin_x 10.12
set core_margin_y 10.88
set utilization_target 46.0
set utilization_tolerance 1.0
set edge_strip 40.0
set channel_width 100.0
set column_shift 0.0
set sram_halo 5.0
set channel_mouth 30.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
set min_row_width 14.0

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# placement
set place_density 0.60
set signal_layers met1-met4
set clock_layers met3-met4

# scan
# Chains take the clock roots in this order, so that fab and ring meet only through mc,
# whose crossings the SDC bounds. A lockup latch between fab and ring would be timed as an
# ordinary path between two unrelated clocks.
set scan_chains 8
set scan_domain_order {fab mc ring}
set lockup_latch sky130_fd_sc_hd__dlxtn_1

# clk_mc trunk
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 1100.0
