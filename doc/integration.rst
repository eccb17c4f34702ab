Integration notes
=================

sweetgum_sched is delivered as one hardened block with eight SRAMs inside. This
note is for the chip team that places it. The behaviour at the ports is in
``interface.rst``, and the floorplan and clocking in ``plan.rst``.

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/views/``. The figures in this note are of the final database of run
020, whose layout run 022, the release run, rebuilt from a clean checkout
(``runs/020_release_1_0.rst``). That database is not signed off: hold in
shift mode misses at three endpoints at ff, and antennas, clock slew, clock
insertion, idle power and the Liberty's input arcs stay open (``signoff/pending``).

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
model written on copies of the cell Liberty and SPEF scaled by those factors. With the
delivered SDC, the input setup and hold arcs and the output setup agree with flat timing of the
block within 0.022 ns at ss (run 029, ``make check-views``), and no input arc is more than
0.002 ns optimistic. Output hold is listed but not judged, and reads up to 0.046 ns optimistic,
since the Liberty holds only the late clock-to-output delay, so the top should keep 0.05 ns of
hold margin at the block's outputs. The tt and ff views are written the same way and are not
compared.

Placement at the top
--------------------

The block is 3047.52 by 1523.76 um, long side east-west. Its pins are grouped
by edge, and the neighbours should sit on the matching side. Pins on the north
and south edges are on met2, those on the east and west edges on met3. The
table lists each edge in the direction of its coordinate (west to east, south
to north), and ``sweetgum_sched.pins.txt`` has every pin's position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins in order
     - Neighbour
   * - north
     - 419 to 2389
     - for N = 0 to 3: ``reqN_valid``, ``reqN_ready``, ``reqN_data[0:39]``; then ``clk_fab``, ``rst_fab_n``; then the same for N = 4 to 7
     - fabric
   * - south
     - 20 to 285
     - ``clk_mc``, ``rst_mc_n``; for each phase p0 to p3: ``dfi_address_pK[0:19]``, ``dfi_cs_n_pK``, ``dfi_cke_pK``; then ``dfi_init_start``, ``dfi_init_complete``
     - DDR PHY
   * - east
     - 738 to 784
     - ``dp_wr_ready``, ``dp_tag_valid``, ``dp_tag[15:0]``
     - data path
   * - west
     - 655 to 872
     - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``, ``scan_mode``, ``scan_clk``, ``ring_out_data[15:0]``, ``ring_out_addr[11:0]``, ``ring_out_write``, ``ring_out_valid``, ``ring_in_data[15:0]``, ``ring_in_addr[11:0]``, ``ring_in_write``, ``ring_in_valid``, ``rst_ring_n``, ``clk_ring``
     - register ring, test controller

Request bits [33:29] and [1:0] are not used by the block and reach no cell.

Signals use met1 to met4 inside the block. Its supplies are 55 ``VDD`` and 55
``VSS`` straps on met5, 1.6 um wide, running east-west over the whole core at a
27.2 um pitch for each net, and they are the block's supply pins. The chip's grid must join
them on met5. Sign-off's static IR drop of run 020, at tt with 6 mW taken for
each SRAM and ideal supplies at the straps, is 0.665 mV on VDD (0.037%), at the
SRAM of bank 7, and 0.492 mV on VSS (0.027%), in the spine. The block's budget is
3% per rail, and the chip's own drop adds to the block's.

Clocks and resets
-----------------

``clk_mc`` comes from the PHY (its 300 MHz clock divided by four) and enters
at the southwest corner. ``clk_fab`` (62.5 MHz, north edge) and ``clk_ring``
(20 MHz, west edge) are asynchronous to it and to each other, and every
crossing inside the block is synchronized.

The PHY's capture clock must match the mean arrival of clk_mc at the block's
registers, because the DFI budgets count from it. Sign-off measured the mean
arrival at the port registers of each clock on run 020, from the clock pin
with the SDC's buf_4 driving it:

========  ========  ========  ========
clock     ss        tt        ff
========  ========  ========  ========
clk_mc    3.389 ns  1.881 ns  1.226 ns
clk_fab   4.429 ns  2.301 ns  1.444 ns
clk_ring  3.378 ns  1.850 ns  1.189 ns
scan_clk  5.836 ns  3.261 ns  2.126 ns
========  ========  ========  ========

The PHY's clock must match 3.389 ns at ss (1.881 ns at tt, 1.226 ns at ff).
The clk_mc registers on the DFI and data path ports lie within 0.16 ns of that
mean at ss. The clock tree report of run 020 (``make check-clock-tree``) gives
clk_mc at ss for each regional gate: one gate per bank, and for the spine the
synthesis gates that its tap drives, 346 in all with their copies. Enable
slack is at each gate's GATE pin against its own CLK arrival, at ss and at ff
each from a session of that corner alone. All figures are in ns.

=======  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
group    gates  sinks  gate CLK  min    max    skew   ss setup  ss hold  ff setup  ff hold
=======  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
bank0    1      638    1.829     3.255  3.479  0.224  6.931     2.292    10.882    0.739
bank1    1      638    1.984     3.449  3.723  0.274  7.148     2.265    10.955    0.734
bank2    1      638    2.021     3.425  3.687  0.262  6.983     2.333    10.900    0.740
bank3    1      638    2.017     3.404  3.803  0.399  7.072     2.297    10.926    0.742
bank4    1      639    1.827     3.191  3.408  0.217  7.392     2.129    11.037    0.685
bank5    1      638    1.982     3.458  3.723  0.265  7.008     2.351    10.912    0.757
bank6    1      638    2.020     3.446  3.715  0.270  7.047     2.305    10.921    0.734
bank7    1      638    2.016     3.444  3.737  0.293  7.060     2.319    10.924    0.743
spine    346    1993   3.577     3.401  4.026  0.624  0.146     1.205    8.848     0.325
=======  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======

Every enable meets setup and hold at both corners. Bank 3 misses the 3.8 ns
insertion target by 3 ps and the spine by 0.23 ns, and the skew over all
7,098 sinks is 0.835 ns against 0.6. The spine's late sinks are the registers
behind its synthesis gates (``runs/020_release_1_0.rst``). In shift mode,
scan_clk reaches ``u_config_registers.staged_manual_mrw[9]``, the end of
chain 7, 1.62 ns ahead of its mean at ss.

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

The delivered ``func.sdc`` and ``shift.sdc`` were written by the timer from
the block's constraints on the final layout. Since a macro has no registers to
count from, each delay there counts from the clock pin and includes the mean
arrival at ss (for example 5.3 ns at the DFI becomes an output delay of
1.673 ns), as each file's header states. At tt and ff the arrival is smaller,
so the delays must move with the table above. ``scan_in`` and ``scan_out`` in
functional mode, the resets and the crossings are bounded by one clk_mc period
without a hold check; ``scan_out`` then shows whichever register ends its chain
and is not meant to be sampled.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, every clock root selects
``scan_clk`` (25 MHz), the reset synchronizers are bypassed, every clock gate
is open and every reset must be held inactive. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, all on the west edge. In functional use
``scan_mode`` and ``scan_en`` are held low. The eight chains of run 020 take
the clk_fab flops, then clk_mc, then clk_ring, and meet across roots through
two lockup latches:

=====  =====  =============
chain  flops  clock roots
=====  =====  =============
0      1215   fab
1      1215   fab, mc
2      1215   mc
3      1215   mc
4      1214   mc
5      1215   mc
6      1215   mc
7      1215   mc, ring
=====  =====  =============

``scan_chains.txt`` names each chain's first and last flop. Run 020's scan
shift simulation on the delivered netlist passed every chain. Shift-mode hold
from ``scan_in[4]`` and ``scan_in[6]`` misses by up to 0.043 ns at ff on this
database (release 1.0), so with that database the tester must hold
``scan_in`` 0.05 ns past the 0 ns hold budget under Port budgets. Release 1.1
(run 023) adds five hold buffers on these paths and meets shift-mode hold at
every corner; its other figures in this note are the same.

Performance
-----------

The testbench gives these figures on the present RTL, and sign-off's gate
simulation of run 020's final netlist passed every bench run.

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
     - 6, also behind seven critical heads (``latency``)
   * - Commands charged beyond a requestor's budget
     - none
     - none, every issue checked against the bench's own budget account

SRAM margin
-----------

The SRAM has a typical Liberty view only. Its arcs are derated by 2.3 late at
ss, 1.1 late and 0.6 early at ff, and 1.1 late and 0.9 early at tt, which are
the kit's own cell ratios between corners. Every timing figure on an SRAM path,
and the IR drop with its 6 mW per SRAM, is an estimate from that typical-only
view.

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
