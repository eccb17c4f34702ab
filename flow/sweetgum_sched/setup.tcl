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
set core_height 1502.0
set core_margin_x 10.12
set core_margin_y 10.88
set utilization_target 46.0
set utilization_tolerance 1.0
set edge_strip 40.0
set channel_width 100.0
# The columns sit 120 um west of center, so the trunk reaches the spine's center in one
# clkbuf_16 stage (about 2,100 um against a stage limit of 2,200) where the centered columns
# needed two, and clk_mc insertion was 4.12 ns against 3.8 (run 015). The first column then
# starts at 294 um, just east of the last DFI pin at 285 um, which must lie west of it.
set column_shift 120.0
set sram_halo 5.0
set channel_mouth 30.0
set sram_pin_keepout 15.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
set min_row_width 14.0

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
# The requestor pins' nets run along the north strip to the nearest channel. At 2.76 um the
# pins over one SRAM column sent about 87 nets each way through the strip's 35 um, whose five
# rows of gcells hold about 18 tracks each, and global routing left 202 edges over capacity
# there (run 018). At 5.52 um (twelve met2 tracks) the groups span the four columns and send
# half as many; on run 018's netlist the first global route then left no edge over capacity,
# and setup before repair read -1.27 ns where it had read -2.48 (run 019 record).
set north_pin_pitch 5.52

# power grid
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# scan
# Chains take the clock roots in this order, so that fab and ring meet only through mc,
# whose crossings the SDC bounds. A lockup latch between fab and ring would be timed as an
# ordinary path between two unrelated clocks.
set scan_chains 8
set scan_domain_order {fab mc ring}
set lockup_latch sky130_fd_sc_hd__dlxtn_1

# placement
# At 0.60 the spine's logic packed into its middle 1.4 mm and global routing overflowed there
# and at the SRAMs' pin edges (run 007); 0.45 spreads it over about 1.9 mm.
set place_density 0.45

# placement repair
# With the fitted wire model, run 015's routed database read 0.63 ns better at placement than
# extracted at the median endpoint (0.94 at the 90th percentile), and 0.06 (0.22) at global
# route. Slew and capacitance were under by 20% on the long nets. Nets over 800 um get buffers
# whatever their estimate, since those were most of the slew misses at sign-off.
set place_setup_margin 0.7
set repair_slew_margin 20
set repair_cap_margin 20
set repair_max_wire_length 800
set place_repair_tns 100
set place_max_utilization 60

# clk_mc trunk
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
# Each clkbuf_16 stage costs about 0.3 ns of its own besides its wire, so the trunk takes as few
# stages as double-width met4 and met3 allow.
set trunk_spacing 2200.0

# clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
# Leaves of 33 sinks gave 200 ps of clock-pin slew at tt and 16 about 120, against a limit of
# 150 (run 014), and a gate drives at most 10.
set cts_cluster_size 16
set cts_cluster_diameter 60
set cts_tree_buffer sky130_fd_sc_hd__clkbuf_16
# A leaf drives at most 16 sinks within 60 um, which a clkbuf_8 does within the slew limit at
# about half the clkbuf_16's internal power, and clock distribution was two thirds of the idle
# power (run 014).
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set cts_leaf_sinks 16
set cts_level_one_fanout 6
# The spine's registers behind a gate are clustered, at most cts_gate_copy_sinks within
# cts_gate_copy_span um (run 008). A gate with one cluster drives it; a gate with more drives a
# clkbuf_8 leaf at each cluster's center (flow/lib/cts.tcl), where until run 029 it was copied
# once a cluster and the tree that reached the 346 copies, always running, took 4.4 of run
# 029's 9.3 mW of idle power. With 79 gates to reach, the gates' tap drives clkbuf_16 leaves
# beside it, eight gates a leaf, and no level-one buffers (the leaves beside the driver, as in
# the trials of run 028). On run 029's trunk stage the flow's estimate put the spine's latest
# register at 4.04 ns at ss (run 029's tree 3.92; leaves at the gates' clusters below level-one
# buffers 4.26), and setup after the tree's repair at +0.41 ns (+0.06): each enable now drives one
# gate where it drove up to eleven copies over 800 um.
set cts_gate_leaf_sinks 8
set cts_gate_level_one_fanout 32
set cts_gate_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set cts_gate_leaf_at_driver 1
set cts_gate_copy_sinks 10
set cts_gate_copy_span 120.0
set cts_gate_direct_span 120.0
# Leaves of the spine's ungated registers span at most the rule round's clock split span
set cts_spine_leaf_span 200.0
# Delay cells pad the spine's leaves and gates, and the root branch, up to the banks' mean
# arrival. Each cell is listed with its delay at ss in place, longest first. The clkdlybuf4s25_2
# gave 0.54 ns a cell on the clk_ring root (run 015), against 0.45 beside one load.
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s25_2 0.54 sky130_fd_sc_hd__clkbuf_2 0.18}
set pad_tolerance 0.15
set pad_limit 4
set cts_setup_margin 0.7
set cts_hold_margin 0.1
set insertion_limit 3.8
set skew_limit 0.6

# routing
# With 0.15 on met1 and met2 the guides put so much on met1 that detailed routing stood at
# 33,000 met1 shorts after three rounds (run 009), and 0.45 and 0.35 left overflow at the
# spine's middle after the incremental reroute (run 011).
set layer_adjustments {met1 0.30 met2 0.25 met3 0.1 met4 0.1}
set route_congestion_iterations 50
set grt_setup_margin 0.3
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
# Nets left over the ratio by detailed routing were 1 to 4% over it (runs 014 and 015), and a
# margin of 50 at global routing put diodes on 1,554 nets, loading the long ones, so both the
# global-route repair and the rounds after detailed routing keep 10%.
set antenna_ratio_margin 10
set route_antenna_rounds 3
set route_end_iteration 64
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ECO
# On run 023's routed database after the rule round, setup repair to a margin of 0.0 left one
# endpoint 0.002 ns short at sign-off, and to 0.05 left the same endpoint (a 12.3 ns path from
# u_command_selector.issue[62] to u_budget_regulator.bank_eligible_miss[47]) 0.005 ns short,
# where the flow read it at +0.078 ns: sign-off's extraction is about 0.7% slower on that path.
# The repair aims 0.15 ns inside, about 1% of the period.
set eco_setup_margin 0.15
set eco_hold_margin 0.05
set eco_length_factor 1.5
set eco_length_slack 50.0
# Rule repairs on the routed database, a round ahead of the timing ECO (flow/lib/rules.tcl)
# Run 023's sign-off found data pins over the 1.5 ns slew limit on four nets (two scan enable
# nets of about 120 loads and 1.1 pF, a logic net with an antenna diode, and SRAM dout0 pins
# over their 27.56 fF), and the clk_fab port over its driving cell's 353 fF: each such net is
# split under buffers, a repeater's loads in clusters of at most rules_split_loads, and a
# macro's or a logic cell's loads under one buffer at its driver.
set rules_slew_limit 1.5
set rules_slew_margin 10
set rules_grown_margin 25
set rules_split_loads 32
# A cluster spans at most 400 um (box half perimeter): the clock mux select net's nine loads
# lie at the three clock roots, further apart than that, and 150 um put a scan enable net's
# 123 loads under 47 buffers.
set rules_split_span 400.0
set rules_buffer sky130_fd_sc_hd__buf_8
set rules_small_buffer sky130_fd_sc_hd__buf_4
set rules_clock_buffer sky130_fd_sc_hd__clkbuf_16
# Clock pins at tt read 1.62 to 1.66 times faster than at ss on run 023's layout (0.154
# against 0.254 ns on the same leaf), and sign-off's extraction read a trial's remaining
# clk_ring leaves at 0.255 ns (ss) and 0.158 ns (tt) where the flow's read under 0.235, so clock
# nets are held to 0.22 ns at ss, about 10% inside the 150 ps limit at tt. A clkbuf_8 over it
# becomes a clkbuf_16; a driver that is already the largest of its kind, or a net still over
# the figure after the resize or spanning over 200 um (box half perimeter), has its loads split
# over copies.
set rules_clock_slew_ss 0.22
set rules_clock_split_span 200.0
set rules_clock_upsize {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Scan port registers (flow/lib/port_skew.tcl): limit (3% of scan_clk's 40 ns), and a guard
# for the flow's extraction, which read run 023's clk_fab port registers 0.25 ns later against
# the mean than sign-off did; pad cells with their delays beside one load at ss (run 015)
set port_skew_limit 1.2
set port_skew_guard 0.4
set port_pad_cells {sky130_fd_sc_hd__clkdlybuf4s25_2 0.45 sky130_fd_sc_hd__clkbuf_2 0.18}
# Antenna rounds after every ECO reroute; a pin that diodes leave over the ratio gets a buffer
# of larger gate area beside it (buf_8: 0.74 um2 against 0.16 at an sdlclkp_4 GATE)
set eco_antenna_rounds 3
set eco_antenna_buffer sky130_fd_sc_hd__buf_8

# clock balance
# Branches of clk_mc whose earliest sink lies more than these figures ahead of its latest sink
# are slowed on the routed database (flow/lib/balance.tcl): a pad cell already in the branch
# takes a slower master where one reaches, and otherwise clkbuf_2 pad cells go ahead of the
# branch. Beside one clock buffer a clkbuf_2 pad took 0.18 ns at ss with a sharp input and
# 0.36 ns with 0.5 ns of input slew, which its load then saw sharpened (run 036); its delay is
# taken at 0.19 ns for the floor, and 0.06 ns more for the ceiling.
set balance_spine_skew 0.60
set balance_all_skew 0.75
set balance_guard 0.03
# Setup slack at ss that a slowed branch's own launches keep before the timing ECO, which
# repairs to a margin of 0.15 ns
set balance_launch_margin 0.0
set balance_resizes {
    sky130_fd_sc_hd__clkbuf_2 {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1}
    sky130_fd_sc_hd__clkdlybuf4s25_2 {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1}
}
set balance_pad_cell sky130_fd_sc_hd__clkbuf_2
set balance_pad_delay 0.19
set balance_pad_spread 0.06
set balance_rounds 2
