sweetgum_sched design plan
==========================

sweetgum_sched is the LPDDR2 command scheduler of the chip's one LPDDR2-600
x32 channel. Eight requestors send requests through asynchronous FIFOs. A
budget regulator caps the bandwidth of each requestor, an admission arbiter
takes one request per cycle into one of eight bank queues, each bank picks a
command from its window, and a selector sends one command per cycle over a
DFI 1:4 interface, with a tag to the data path for every column command. A
register ring carries the configuration. The block is one flat level in
sky130hd with eight 256x32 SRAMs and about 46,700 placed cells, and it is
signed off at 75 MHz at ss, 1.60 V, 100 C.

What is seen at the ports and in the registers is specified in
``interface.rst``. This document describes how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - Request FIFO
     - ``request_fifo``
     - 8
     - 8 entries of 33 bits, Gray pointers through ``sync_2ff``, storage clock-gated on write, flush handshake between the two sides.
   * - Admission arbiter
     - ``admission_arbiter``
     - 1
     - Admits at most one request per cycle into the admission register. Keeps the bank credits, the budget reservations, the count of waiting requests per requestor and the write hold requests.
   * - Budget regulator
     - ``budget_regulator``
     - 1
     - Budget registers, period counter, the two eligibility bits per requestor and the precomputed charged budgets.
   * - Bank queue
     - ``bank_queue``
     - 8
     - Landing buffer, backlog on the SRAM, window, picker, streak limiter, bank timers and the bank's regional clock gate.
   * - Picker
     - ``bank_picker``
     - 8
     - Row-hit first, oldest first over eligible entries, with the streak limiter and the oldest-first override.
   * - Command selector
     - ``command_selector``
     - 1
     - Chooses one command per cycle among the manual command, the refresh engine and the eight bank candidates, checks the rank timers and the budget, writes the issue register.
   * - DFI stage
     - ``dfi_command``
     - 1
     - Encodes the issue register into the four phases and registers the DFI outputs.
   * - Tag stage
     - ``tag_output``
     - 1
     - Registers the tag aligned with the DFI outputs, and registers ``dp_wr_ready``.
   * - Register ring
     - ``ring_node``, ``config_registers``
     - 4, 1
     - Ring nodes on ``clk_ring``, staged registers, the apply handshake, status, and the ``clk_mc`` copies.
   * - Wrappers
     - ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``, ``sram_256x32``
     -
     - The kit's ``sdlclkp_4``, a NAND scan clock mux, synchronizers and the SRAM.

Shared types, command codes and the DRAM timing values are in the package
``sweetgum_pkg``.

Pipeline
--------

A request goes through the block in these cycles. Cycle 0 is the first cycle
in which the request is at the FIFO's synchronized output.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register at the end of the cycle
     - Logic in the cycle
   * - 0
     - admission register
     - FIFO heads, eligibility, priority, header decode
   * - 1
     - landing buffer of the bank
     - broadcast of the admission register to the banks
   * - 2
     - window entry, row-hit bit
     - landing buffer to window (backlog empty) or to the SRAM
   * - 3
     - candidate register
     - pick (the charge-and-pick loop's pick cycle)
   * - 4
     - issue register, budget registers
     - select (the loop's select cycle)
   * - 5
     - DFI output registers, tag registers
     - CA encoding
   * - 6
     - (command on the pins)
     -

A row-hit read to an idle bank is therefore on the DFI outputs in cycle 6,
one cycle inside the 7-cycle bound, which leaves one cycle for a pipeline
stage that placement may need.

Interfaces between units
------------------------

The units exchange the following registered signals. All are on ``clk_mc``.

Admission register, broadcast to every bank: ``admit_valid``,
``admit_bank[2:0]`` and ``admit_header``. A header is 32 bits,
``{row[13:0], column[9:0], requestor[2:0], id[3:0], write}``.

Bank candidate, one per bank, valid for one cycle: ``valid``, ``kind``
(ACT, PRE, RD or WR), ``row``, ``column``, ``requestor``, ``id``,
``entry`` (the window slot), ``phase`` (the earliest phase that the bank's
own timers allow, 0 to 3) and ``act_reserved`` (the request still holds its
ACT reservation). A bank offers a candidate only when its own timers allow the
command within the offer cycle.

Issue register, broadcast to every unit: ``valid``, ``kind`` (ACT, PRE, RD,
WR, PREab, REFab, MRW), ``from_bank`` (a bank candidate was granted),
``bank``, ``row``, ``column``, ``requestor``, ``id``, ``phase``, ``mrw``
(MA and OP) and ``release_act`` (the ACT reservation is released with this
command). A bank whose candidate was offered in the previous cycle sees from
the issue register whether it was granted.

Regulator outputs: ``budget[r]`` (the registers), ``eligible_hit[r]``
(budget covers COST_HIT), ``eligible_miss[r]`` (budget covers COST_ACT +
COST_HIT) and ``budget_raised[r]``. At a boundary the regulator sets each
budget to the largest of REFILL, the arbiter's ``reserved[r]`` and, while
requestor r has requests waiting, COST_ACT + COST_HIT. The last two exceed
REFILL only after an apply that lowered a REFILL or raised a cost while
requests waited, and ``budget_raised[r]`` then keeps the arbiter from
admitting requestor r until a boundary sets its budget to REFILL again. The selector gives back ``charge_valid``, ``charge_requestor`` and
``charge_is_act`` in the select cycle, and the regulator writes the charged
budget at the same edge as the issue register.

Arbiter outputs besides the admission register: ``fifo_pop[r]``,
``requestor_drained[r]`` (no admitted request of requestor r is waiting for
its column command) and ``hold_set`` with ``hold_bank`` (a RANK 0 read was
admitted to an empty bank). Banks give ``bank_empty[b]`` (landing buffer,
window and backlog all empty, registered).

Selector outputs besides the issue register: ``hold_bank[b]`` (bank b picks
oldest first while its hold is set). Writes are refused while any hold is
set.

The charge-and-pick loop
------------------------

The loop has two register stages. In the pick cycle each bank masks its
window with the eligibility bits, picks and registers its candidate. In the
select cycle the selector checks each candidate against the exact budget of
its requestor (the overdraft guard: the budget register as it stands covers
the cost, and for an ACT also one column command), against the rank timers
and the write credits, chooses one, and writes the issue register and the
charged budget at the same edge. The charged budget ``budget - cost`` is
precomputed for every requestor and both costs, so only a select follows the
choice, and wide selects are written as AND-OR rather than mux trees. A charge
therefore shapes the next pick one cycle after the issue, and the guard makes
an overdraft impossible even when a candidate was picked with eligibility that
is one issue old. A candidate that fails the guard is not sent, and its bank
picks again.

A bank picks and offers a candidate in every cycle in which it has one that its
own timers allow. It learns whether its last candidate was granted one cycle
after the offer, from the issue register, so the candidate it offers in that
cycle was picked before the grant was known. The selector therefore refuses a
bank's candidate in the cycle after a grant to the same bank, and a bank sends
at most every other cycle. In the cycle after a grant the bank takes the new
state at the end of the cycle, and its pick in that cycle already uses it: a
granted column command removes its entry (by the slot in the issue register),
and a granted ACT swaps in the row-hit bits that the bank computed for the
candidate's row while it was offered. A granted PRE clears the row-hit bits.
This is what keeps a bank from sending one request twice, or a hit after a PRE
to the old row.

An earlier form of this rule had a bank wait for the decision before picking
again. Refused banks then re-offered exactly two cycles later, all banks fell
into the same cycle parity after each refresh (when their timers are equal),
and all-read row-hit traffic reached only about 0.53 column commands per cycle.
Offering in every cycle, with the stale candidate refused, keeps the other
banks' candidates available in the cycle after a grant.

A command on all banks (PREab, REFab, MRW) is in the issue register for one
cycle. In that cycle every bank's clock gate is enabled, every bank takes the
closed state and the command's timing, and the selector refuses every bank
candidate, because those were picked before the command.

Bank queue
----------

The landing buffer has two entries and runs on the ungated clock, so a request
can arrive while the bank's clock is stopped. A request goes straight from the
landing buffer into the window while the backlog is empty and no refill read
is in flight, so window entries are always older than backlog entries.
Otherwise it is written to the SRAM. Port 0 of the SRAM does one access per
cycle. A refill read (backlog to window) has the port unless the landing
buffer is full, in which case the landing write has it, so the landing buffer
never overflows and the arbiter needs no hold signal beyond the bank credit.
The arbiter admits to one bank at most every other cycle. Without that rule,
admissions to one bank in back-to-back cycles keep the landing buffer full,
every cycle spills to the SRAM while refill reads starve, and the backlog
passes 256 entries within about 280 cycles. The rule costs nothing, since a
bank sends at most every other cycle.
SRAM read data appears after the falling edge of the clock, and it is
registered at the next rising edge before it is written into the window. The
SRAM has only a typical view, so its arcs are timed with a late derate of 2.3
at the slow corner, and without the staging register the row compares of the
window write did not fit in the remaining half cycle. Refills are off the
latency path, which uses the direct write from the landing buffer.

The window has WINDOW_DEPTH entries in flops, each with its header, a valid
bit, a row-hit bit and the ACT-reservation bit, and an age matrix. A new
entry's row-hit bit compares its row with the bank's next open row.

The bank's clock gate is enabled while the landing buffer holds a request, the
window or the backlog is not empty, a refill read is in flight, a bank timer
is running, a candidate is outstanding, or the issue register holds a command
on all banks. The enable is a small OR of registered state.

Clocks, resets and scan
-----------------------

Each clock port goes through a ``clock_mux`` (``u_clock_mux_mc``,
``u_clock_mux_fab``, ``u_clock_mux_ring``) that selects ``scan_clk`` in scan
mode. Each domain's reset goes through a ``reset_sync``, which is bypassed in
scan mode. Register groups with an enable are clock-gated by synthesis. The
eight bank gates are ``clock_gate`` instances with the test enable on
``scan_en``.

Registers on the ungated ``clk_mc`` spine load only when their value can
change, so that their synthesis gates stay closed while the queues are empty.
In the selector the open-bank registers load only with a command in the issue
register, the write holds only with a new hold or a read, and the rank timers
only after a command and while one of them runs. The cost sums load only at a
period boundary, and the FIFO read pointers only at a pop or a flush. The
refresh and period counters clock their upper twelve bits only when the lower
four wrap.
The synchronizers keep sampling in every cycle.

The flow replaces every flop by its scan twin and cuts eight chains of equal
length, taking ``clk_fab``, then ``clk_mc``, then ``clk_ring`` flops, so the
roots meet only twice, each time through a lockup latch. A chain's share of a
root is a band of that root's flops from north to south, laid east along the
band's north half and back west along its south half, so every chain starts
and ends at the west edge beside its ports. A synchronizer's second stage
follows its first stage, so no chain ends on a first stage. The order goes
out with the netlist as ``scan_chains.txt``.

FIFO flush handshake
~~~~~~~~~~~~~~~~~~~~

Each side of a request FIFO has a flush request and a flush acknowledge, both
levels, each crossing through a ``sync_2ff``. The pointers are not reset
asynchronously, so a reset on one side never changes a Gray pointer inside
the other side's sampling window.

#. A side whose reset asserts stops its port, raises its request and holds
   its Gray pointer.
#. The other side sees the request, stops its port, clears its own pointer,
   and raises its acknowledge.
#. The first side sees the acknowledge and clears its pointer. It drops its
   request once its reset has ended and its pointer is clear.
#. The other side sees the request drop and drops its acknowledge. The
   ``clk_mc`` side keeps its acknowledge up until the requestor has no
   admitted request waiting for its column command.
#. Each side resumes when neither side has a request or an acknowledge up.

The requestor port does not wait for step 2 when ``rst_mc_n`` asserts. The
reset closes it at once, as ``rst_fab_n`` does, so no request is taken while
the ``clk_mc`` side is in reset.

With both resets together, each side acknowledges the other's request. Both
pointers are zero when either side resumes, and every stage of the handshake
waits for the other side, so no minimum reset length is needed by the
handshake itself.

Configuration apply
~~~~~~~~~~~~~~~~~~~

The ring side raises an apply request level. The ``clk_mc`` side, on seeing
the request rise through a ``sync_2ff``, copies every staged value at one edge
and raises its acknowledge. The ring side drops the request on seeing the
acknowledge, and the ``clk_mc`` side drops the acknowledge on seeing the
request drop. The staged values do not change while the request is up,
because writes to them are ignored then. A ``clk_ring`` reset drops the
request, which can never look like a new request. When ``rst_mc_n`` ends, the
``clk_mc`` side takes the synchronized request level as already seen, so only
a new request applies.

Sizes and margins
-----------------

Outline
~~~~~~~

Utilization is the area of standard cells, taps and macros over the core, as
the sign-off tool counts it. The RTL is frozen (see RTL freeze below), and its
placement in run 014 holds 523,585 um2 of cells (46,665 cells) and 49,146 um2
of taps, with 1,525,700 um2 of SRAM, 2,098,431 um2 in all. At 46% that asks for
a core of 4.562 mm2, which at 2:1 is 3031.5 by 1504.5 um. The flow keeps the
core at 3027.26 by 1501.44 um (46.17%), inside a die of 3047.52 by 1523.76 um
with margins of 10.12 um east and west and 10.88 um north and south, long side
east-west.

The RTL changes after freeze (three fixes from failing tests and the load
enables for idle power) and the repairs of the present flow raise the count:
run 020 placed 48,272 cells (570,920 um2) and 49,335 um2 of taps, 47.21% of the
same core, and the die stays inside the specification's 4,560,000 to
4,700,000 um2. Routing adds the antenna diodes, 50,385 cells in run 020's final
report.

WINDOW_DEPTH moves the size most. One step of depth costs about 300 cells per
bank, so 2,400 in all. At 16 the block placed 53,954 cells (run 001), at 12 it
places 44,284 (run 003), so 12, the smallest depth allowed, is the one nearest
the first estimate of 38,000. That estimate left out the eligibility copies, the
age matrices and the scan flops, so the block misses the specification's figure.
The outline is sized from the measured count, about 46,700 placed cells at
WINDOW_DEPTH 12 (46,665 in runs 014 and 015; 48,272 in run 020 after the changes
above), and the design is neither padded nor cut to move it.

Loop paths
~~~~~~~~~~

A clk_mc cycle is 13.333 ns. The setup uncertainty takes 0.4 ns, the 5% late
derate about 0.6 ns of a full-period path and the flop's clock to output and
setup about 1 ns, which leaves about 11.2 ns of logic and wire. The pick path
starts at the eligibility copies, which sit beside their bank, and the select
path at the eight candidate registers, which lie up to 1.3 mm from the
selector. At placement both met this budget within 0.11 ns (run 003). With the
wires of global routing they missed it by 0.55 ns after repair (run 005). With the
wire model fitted to sign-off's extraction (run 017) and the requestor pins spread
over the four columns (run 019), the routed block of run 020 meets it at +0.035 ns
on sign-off's extraction, on a path from the selector's issue register to bank 5's
picker.

clk_mc insertion delay
~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the southwest corner and the banks' gates sit beside their SRAMs'
pin edges, about 230 to 310 um north and south of the spine. With the SRAM columns
centered, the path up the west side and along the spine to its center was about 2,220 um,
just over the 2,200 um that one clkbuf_16 stage may drive, so it took two stages and the
gates' clock pins saw 2.2 to 2.3 ns at ss (run 015, placement parasitics). The columns
therefore sit 120 um west of center. The path is then about 2,100 um and one stage drives
it, and the gates see 1.8 to 1.9 ns (run 018). The DFI pins still lie west of the first
column, which starts at 294 um. On the stage's net each column tap sits on the spine at its
two gates' mean x, with the spine taps at the spine's center. A bank gate adds about 0.5 ns
and its two-level leaf tree about 1 ns. Up to run 029 the spine's synthesis gates were copied
once per cluster of at most 10 registers and drove them without a leaf; the tree that reached
the 346 copies ran in idle and was nearly half of the idle power. From run 030 on a gate whose
registers form more than one cluster stays single and drives a clkbuf_8 leaf at each cluster,
through level-one buffers beside it where the leaves lie more than 120 um apart, and the gates'
tap drives clkbuf_16 leaves beside it (``runs/030_single_spine_gates.rst``). Every spine leaf
and gate that comes in early is padded with delay cells up to the banks' mean. After the tree of run
018 the clk_mc sinks lie between 3.36 and 3.92 ns at ss by the placement estimate with the
fitted wire model, against 3.8 ns of insertion and 0.6 ns of skew. Routed and extracted
(run 020), the banks lie between 3.19 and 3.80 ns and the spine between 3.40 and 4.03 ns:
the spine's gates arrive at the level of its ungated registers and each adds about
0.45 ns, so the gated registers come late, and this is the block's open clock item
(``doc/integration.rst`` has the table per gate). Run 029 has 3.18 to 3.80 ns in the banks and
3.36 to 4.02 ns in the spine. Hanging the spine gates' buffers on the trunk net instead of a tap
of their own brought the gated registers to 3.77 ns by the estimate but cost 0.3 ns of setup
at global routing (``runs/028_spine_gate_taps.rst``). A clock balance stage on the routed
database (``flow/lib/balance.tcl``) then slows every branch whose earliest sink lies more than
0.6 ns (spine) or 0.75 ns (banks) ahead of the latest clk_mc sink, from the rule round's
extracted parasitics, where the paths that the branch launches keep their setup slack: a pad
cell already at the branch's head takes a slower master, and other branches get a clkbuf_2
ahead of their clock input, never at the spine's taps, where the trunk ends among the tap
buffers. On run 037 the spine then spans 3.39 to 4.05 ns and all sinks 0.85 ns
(``runs/037_clock_balance.rst``).

Clock pins must see at most 150 ps of slew at tt, which a clkbuf_16 meets with about 16
sinks and a clock gate with about 10. Run 014's leaves of up to 34 sinks, and k-means
clusters of up to 106, reached 526 ps. Leaves now hold at most 16 sinks, which roughly
triples the banks' leaves (57 a bank, against 19) and costs about 0.2 ns of insertion. The
routed layout still left 212 pins over it (run 023), on leaves whose sinks lie far apart and on
gate copies; a round of rule repairs on the routed database (``flow/lib/rules.tcl``) resizes
or copies each clock driver over 0.22 ns at ss and splits a driver's loads that lie over 200 um
apart, after which no clock pin is over the limit (run 029, ``runs/026_eco_setup_margin.rst``).

In shift mode scan_clk reaches every register through the three root muxes, so the trees of
clk_fab and clk_ring meet clk_mc's as one clock. Only the chains' own paths into SCD matter
then, since every scan flop loads SCD while scan_en is 1, and the shift constraints take
the scan flops' D and DE out of the hold check. The clk_ring root is padded up to the banks'
mean and every early clk_fab driver up to its tree's mean, which also keeps the requestor
port registers within 0.5 ns of that mean. Hold in shift mode is repaired after the tree and
again after the ECO, each in a session of its own with the shift constraints. The registers at
the scan ports must clock within 1.2 ns of their mean in shift mode; the chains end in all
three roots' trees, and the rule round pads the clocks of those more than 0.8 ns ahead of the
mean (four in run 025), after which the scan_clk port skew passes.

SRAM margin
~~~~~~~~~~~

The SRAM has only a typical Liberty view. Its arcs are scaled by the ratio of
the kit's own cells between corners: a late derate of 2.3 at ss and an early
derate of 0.6 at ff, far more than the 10% that sign-off applies to a
typical-only instance. Read data comes after the falling edge of the clock,
and with the derate it left too little of the cycle for the row compares of the
window write, so refill data is registered first. Every figure on an SRAM path
rests on this scaled view and is an estimate.

Pins
~~~~

The requestor pins stand at 5.52 um, twelve met2 tracks, in eight groups that span
the four SRAM columns (419 to 2389 um), so that each group's nets come down the
channel nearest it. At 2.76 um over one column, about 87 nets ran each way along
the 35 um north strip and global routing left 202 edges over capacity there (run
018). The DFI and clk_mc pins keep 2.76 um at the southwest corner (20 to 285 um),
west of the first column, and the ring, scan and data path pins 2.72 um on the
west and east edges.

.. image:: ../runs/routed.png

The routed block of run 020: the two rows of four SRAMs, the spine between them,
the requestor groups over the columns on the north edge and the DFI corner at the
southwest.

Reset lengths
~~~~~~~~~~~~~

Each reset asserts at once and is released on the second edge of its own
clock, and every handshake between domains waits for the other side rather
than for time. The minimum lengths of three periods of the reset's own clock
(40 ns for rst_mc_n, 48 ns for rst_fab_n and 150 ns for rst_ring_n) cover the
release synchronizer and one more edge, at which the synchronous parts (the
DFI outputs and the FIFO pointers) are cleared while the clock runs.

RTL freeze
----------

The RTL was frozen at the write-hold fix that run 006 first placed, and from
there an RTL change needs a reason from a report, a review or a failing test.
Five changes have had one: PREab ahead of an MRW RESET with a bank open, one
startup PREab rather than two, RANK 0 heads admitted ahead of critical heads
(each from a failing test), load enables on the spine registers (from run
014's idle power breakdown), and reservations that clear only when set, so that
their gates stay closed in idle (from run 029's idle power breakdown,
``runs/030_single_spine_gates.rst``). Runs 018 and later build on the first four,
runs 030 and later on all five. The bench's
coverage (90% of lines and branches) is held in CI from the freeze on.
