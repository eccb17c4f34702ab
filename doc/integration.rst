.. Generated in part: the blocks between "integration_figures" markers are written by
   scripts/integration_figures.py from a run's reports (make integration-notes).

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

.. integration_figures: end liberty

Placement at the top
--------------------

The block's pins are grouped by edge, and the neighbours should sit on the matching side.

.. integration_figures: begin outline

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

.. integration_figures: end arrival

``make check-clock-tree`` reports clk_mc at ss for each regional gate: one gate per bank, and
for the spine the synthesis gates that its tap drives. Enable slack is taken at each gate's
GATE pin against its own CLK arrival, at ss and at ff each in a session of that corner alone.

.. integration_figures: begin clock_tree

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

.. integration_figures: end scan

``scan_chains.txt`` names each chain's first and last flop.

Performance
-----------

The testbench measures throughput, latency and budget overdraft, and sign-off runs it on the
RTL and on the final netlist.

.. integration_figures: begin performance

.. integration_figures: end performance

SRAM margin
-----------

The SRAM has a typical Liberty view only. Its delays and its setup and hold checks are derated
by the kit's own cell ratios between corners, in the pessimistic direction at each. Every
timing figure on an SRAM path, and the IR drop with its 6 mW per SRAM, is an estimate from that
typical-only view.

.. integration_figures: begin sram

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
