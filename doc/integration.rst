.. Generated in part: the blocks between "integration_figures" markers are written by
   scripts/integration_figures.py from the reports of run 037 (make integration-notes).

Integration notes
=================

sweetgum_sched is delivered as one hardened block with eight SRAMs inside. This
note is for the chip team that places it. The behaviour at the ports is in
``interface.rst``, and the floorplan and clocking in ``plan.rst``.

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/views/``.

.. integration_figures: begin status

The measured figures in this note are of the final database of run 037, each written from that
run's reports. Sign-off of this database gave SIGNOFF OPEN, with setup slack +0.037 ns and hold
slack +0.048 ns over both modes and every corner. The check sdc (open) did not pass, and
``signoff/pending`` gives each open item with its figure. The clock tree report misses three of
its limits (Clocks and resets).

.. integration_figures: end status

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
   * - Layout, SRAMs merged in
     - ``sweetgum_sched.gds``
     -
   * - Abstract
     - ``sweetgum_sched.lef``
     -
   * - Liberty, functional mode
     - ``sweetgum_sched_CORNER.lib``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, each from a session with only that corner
   * - Scan-inserted netlist
     - ``sweetgum_sched.v``
     -
   * - Parasitics
     - ``sweetgum_sched_CORNER.spef``
     - the same three, with the kit's max, nominal and min rules
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - written at ss
   * - Pin order
     - ``sweetgum_sched.pins.txt``
     -
   * - Scan chains
     - ``scan_chains.txt``
     -

The clock-to-output arcs carry no derate, so the top's derate must be applied to the block's
instance. The input setup and hold arcs already carry the block's own 5% early and late
derates, because the timer writes its models without derates and these arcs come from a second
model written on copies of the cell Liberty and SPEF scaled by those factors.
``make check-views`` times the block at ss through its Liberty and LEF with the delivered
SDC, and compares each port with flat timing of the delivered netlist and SPEF. Output hold is
listed there but not judged, since the Liberty holds only the late clock-to-output delay, so
the top must keep as much hold margin at the block's outputs as the check finds the Liberty
optimistic. The tt and ff views are written the same way and are not compared.

.. integration_figures: begin liberty

On run 037 (``make check-views``), the input setup and hold arcs and the output setup agree
with flat timing within 0.025 ns at ss, and no input arc is optimistic. Output hold reads up to
0.045 ns optimistic (``ring_out_data[15]``), so the top should keep 0.05 ns of hold margin at
the block's outputs.

.. integration_figures: end liberty

Placement at the top
--------------------

The block's pins are grouped by edge, and the neighbours should sit on the matching side.

.. integration_figures: begin outline

The block of run 037 is 3047.52 by 1523.76 um, long side east-west. Its pins span 419 to
2389 um on the north edge, 20 to 285 um on the south edge, 738 to 784 um on the east edge and
654 to 872 um on the west edge. The pins on the north and south edges are on met2, and those on
the east and west edges are on met3.

.. integration_figures: end outline

The table lists each edge in the direction of its coordinate (west to east, south
to north), and ``sweetgum_sched.pins.txt`` has every pin's position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
     - Neighbour
   * - north
     - for N = 0 to 3: ``reqN_valid``, ``reqN_ready``, ``reqN_data[0:39]``; then ``clk_fab``, ``rst_fab_n``; then the same for N = 4 to 7
     - fabric
   * - south
     - ``clk_mc``, ``rst_mc_n``; for each phase p0 to p3: ``dfi_address_pK[0:19]``, ``dfi_cs_n_pK``, ``dfi_cke_pK``; then ``dfi_init_start``, ``dfi_init_complete``
     - DDR PHY
   * - east
     - ``dp_wr_ready``, ``dp_tag_valid``, ``dp_tag[15:0]``
     - data path
   * - west
     - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``, ``scan_mode``, ``scan_clk``, ``ring_out_data[15:0]``, ``ring_out_addr[11:0]``, ``ring_out_write``, ``ring_out_valid``, ``ring_in_data[15:0]``, ``ring_in_addr[11:0]``, ``ring_in_write``, ``ring_in_valid``, ``rst_ring_n``, ``clk_ring``
     - register ring, test controller

Request bits [33:29] and [1:0] are not used by the block and reach no cell.

Signals use met1 to met4 inside the block. Its supplies are ``VDD`` and ``VSS`` straps on
met5 that run across the core, and they are the block's supply pins. The chip's grid must join
them on met5. The block's budget for static IR drop is 3% per rail, and the chip's own drop
adds to the block's.

.. integration_figures: begin supply

Run 037 has 55 ``VDD`` and 55 ``VSS`` straps on met5, 1.6 um wide, running east-west at a
27.2 um pitch for each net. Sign-off's static IR drop on that layout, at tt with 6 mW taken for
each SRAM and ideal supplies at the straps, is 0.665 mV on VDD (0.037%), at the SRAM of bank 7
(2274, 244 um) and 0.532 mV on VSS (0.030%), at ``clk_spine_gates_leaf_05309`` (1419, 756 um).

.. integration_figures: end supply

Clocks and resets
-----------------

``clk_mc`` comes from the PHY (its 300 MHz clock divided by four) and enters
at the southwest corner. ``clk_fab`` (62.5 MHz, north edge) and ``clk_ring``
(20 MHz, west edge) are asynchronous to it and to each other, and every
crossing inside the block is synchronized.

The PHY's clock must match clk_mc's mean arrival at the block's registers, as the header of
the delivered ``func.sdc`` states it. The mean is taken over every register that clk_mc
reaches, not only those at the ports, and neither the SRAMs nor the clock gates count. The
block's constraints count each port budget from that mean, and the delivered SDC moves every
delay to the clock pin by exactly that figure (Port budgets). A PHY clock aligned to another
figure, such as the arrival at the port registers alone, takes the difference out of the
5.3 ns DFI budget. At tt and ff the mean is smaller, and the PHY's clock must match that
corner's figure.

.. integration_figures: begin arrival

On run 037 the PHY's clock must match 3.340 ns at ss, 1.839 ns at tt and 1.209 ns at ff. The
table gives the mean of each clock at ss from the headers of the delivered SDCs, and at tt and
ff as sign-off measured it with the block's constraints at that corner:

========  ========  ========  ========
clock     ss        tt        ff
========  ========  ========  ========
clk_mc    3.340 ns  1.839 ns  1.209 ns
clk_fab   3.632 ns  1.969 ns  1.277 ns
clk_ring  3.473 ns  1.901 ns  1.219 ns
scan_clk  5.394 ns  3.009 ns  1.966 ns
========  ========  ========  ========

The clk_mc registers at the ports lie within 0.269 ns of the mean at ss by sign-off's measure
(``u_dfi_command.dfi_address[46]$_SDFF_PN0_/CLK`` at 3.612 ns). In shift mode, the scan port
register furthest from scan_clk's mean at ss is
``requestor[6].u_request_fifo.u_sync_read_gray.second_stage[0]$_DFF_PN0_/CLK``, 0.598 ns ahead
of it.

.. integration_figures: end arrival

``make check-clock-tree`` reports clk_mc at ss for each regional gate: one gate per bank, and
for the spine the synthesis gates that its tap drives. Enable slack is taken at each gate's
GATE pin against its own CLK arrival, at ss and at ff each in a session of that corner alone.

.. integration_figures: begin clock_tree

Run 037's report, with 84 spine gates, gives (in ns; gate CLK is the latest CLK arrival among
the group's gates, and a setup or hold column the worst of its gates):

=====  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
group  gates  sinks  gate CLK  min    max    skew   ss setup  ss hold  ff setup  ff hold
=====  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
bank0  1      638    1.881     3.381  3.609  0.228  8.022     2.344    11.301    0.752
bank1  1      638    1.855     3.206  3.446  0.240  8.068     2.268    11.306    0.729
bank2  1      638    1.869     3.325  3.554  0.230  8.505     2.419    11.500    0.778
bank3  1      638    1.898     3.344  3.650  0.306  8.165     2.343    11.407    0.744
bank4  1      639    1.881     3.305  3.679  0.373  7.740     2.259    11.184    0.734
bank5  1      638    1.856     3.349  3.546  0.197  7.650     2.317    11.161    0.748
bank6  1      638    1.872     3.328  3.542  0.214  8.377     2.306    11.466    0.737
bank7  1      638    1.897     3.347  3.607  0.260  8.483     2.241    11.494    0.721
spine  84     1986   3.321     3.392  4.053  0.661  0.187     1.363    8.804     0.389
=====  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======

Every enable meets setup and hold at both corners. Insertion misses the 3.8 ns target in the
spine by 0.253 ns. Skew within a group misses 0.6 ns in the spine (0.661 ns). The skew over all
7,091 sinks is 0.847 ns against 0.6 ns.

.. integration_figures: end clock_tree

The three resets are asynchronous and active low, and each asserts at once
and is released inside the block on the second edge of its own clock. Each
must be held with its clock running for at least three periods of that clock:
40 ns for ``rst_mc_n``, 48 ns for ``rst_fab_n`` and 150 ns for ``rst_ring_n``.
The chip may assert them in any order.

A ``clk_mc`` reset drops every queued request without a tag. Requestors and
the data path that still wait for those requests must be reset or told by the
chip. After a ``clk_fab`` reset, a requestor must not reuse an ID or load
write data until its ``reqN_ready`` is high again.

Port budgets
------------

Each budget is the time taken outside the block, counted from the clock's mean
arrival at the block's registers. An input budget is the outside launch and
wire up to the pin, and an output budget is the outside wire and capture
setup after the pin. Hold budgets are 0 ns, so the outside must hold an input
until the registers' clock edge and must not capture an output before it. The
block's own constraints assume a buf_4 driving each input and 10 fF on each
output.

===============================================  ========  ===========  ==========
ports                                            clock     edge         budget
===============================================  ========  ===========  ==========
``reqN_valid``, ``reqN_data``, ``reqN_ready``    clk_fab   north        7.2 ns
``dfi_*`` outputs, ``dfi_init_complete``         clk_mc    south, west  5.3 ns
``dp_tag_valid``, ``dp_tag``, ``dp_wr_ready``    clk_mc    east         6.7 ns
``ring_*``                                       clk_ring  west         20 ns
``scan_in``, ``scan_out`` (shift)                scan_clk  west         10 ns
===============================================  ========  ===========  ==========

The delivered ``func.sdc`` and ``shift.sdc`` were written by the timer from the block's
constraints on the final layout. Since a macro has no registers to count from, each delay
there counts from the clock pin and includes the mean arrival at ss that the file's header
states: an output delay is the budget less that mean, and an input delay the budget plus it.
At tt and ff the mean is smaller, so the delays must move with the table under Clocks and
resets.

.. integration_figures: begin port_delays

For example, the DFI budget of 5.3 ns becomes an output delay of 1.960 ns on ``dfi_cs_n_p0`` in
the ``func.sdc`` of run 037 (5.3 less 3.340 ns).

.. integration_figures: end port_delays

``scan_in`` and ``scan_out`` in functional mode, the resets and the crossings
are bounded by one clk_mc period without a hold check. In that mode ``scan_out``
shows whichever register ends its chain and is not meant to be sampled.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, every clock root selects
``scan_clk`` (25 MHz), the reset synchronizers are bypassed, every clock gate
is open and every reset must be held inactive. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, all on the west edge. In functional use
``scan_mode`` and ``scan_en`` are held low.

.. integration_figures: begin scan

The eight chains of run 037 take the clk_fab, then clk_mc, then clk_ring flops in that order,
and meet across roots through two lockup latches:

=====  =====  ===========
chain  flops  clock roots
=====  =====  ===========
0      1,214  fab
1      1,215  fab, mc
2      1,214  mc
3      1,214  mc
4      1,214  mc
5      1,215  mc
6      1,214  mc
7      1,214  mc, ring
=====  =====  ===========

Run 037's scan shift simulation on the delivered netlist passed every chain.

.. integration_figures: end scan

``scan_chains.txt`` names each chain's first and last flop.

Performance
-----------

The testbench measures throughput, latency and budget overdraft, and sign-off runs it on the
RTL and on the final netlist.

.. integration_figures: begin performance

On run 037 the testbench gave these figures on the RTL, and sign-off's gate simulation of the
final netlist passed every bench run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Bench result
   * - Column commands per cycle, all-row-hit reads over eight banks, budgets not binding
     - at least 0.9
     - 0.937 (``workload``)
   * - RANK 0 row-hit read to an idle bank, FIFO output to DFI outputs
     - at most 7 cycles
     - 6, and 6 behind seven critical heads (``latency``)
   * - Commands charged beyond a requestor's budget
     - none
     - none, every issue checked against the bench's own budget account

.. integration_figures: end performance

SRAM margin
-----------

The SRAM has a typical Liberty view only. Its delays and its setup and hold checks are derated
by the kit's own cell ratios between corners, in the pessimistic direction at each. Every
timing figure on an SRAM path, and the IR drop with its 6 mW per SRAM, is an estimate from that
typical-only view.

.. integration_figures: begin sram

The delivered SDC of run 037 derates the SRAM by 2.3 late and 0.9 early at ss, on its delays
and its check arcs alike, and its header gives 1.1 late and 0.9 early at tt and 1.1 late and
0.6 early at ff.

.. integration_figures: end sram

Software
--------

After power-up, software writes every staged register (they have no reset),
sets CKE and applies, waits for the device's power-up time, and sends the
LPDDR2 initialization by manual commands: MRW to MA 63 (RESET) first, which
the block sends after a PREab of its own, then the ZQ calibration and mode
register writes, with the waits of the LPDDR2 standard between them. It then sets REFRESH_ENABLE and SCHED_ENABLE and
applies. After a ``clk_mc`` reset STATUS.MC_RESET reads 1, and software
repeats the apply with the scheduler enabled. The block sends PREab before
its first ACT, because rows may still be open in the device.
