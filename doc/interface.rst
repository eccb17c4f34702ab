Interface of sweetgum_sched
===========================

sweetgum_sched takes memory requests from eight fabric requestors and sends
LPDDR2 commands to the chip's one LPDDR2-600 x32 channel through a DFI 1:4
command interface. For every column command it also sends a tag to the data
path, which moves the burst. This document gives everything that can be seen
at the ports and in the registers, and is the reference for the testbench and
the reference model.

The device behind the channel is a 4 Gb LPDDR2-S4 x32 die with eight banks,
14 row bits and 10 column bits. One BL8 burst moves 32 bytes. The block runs
at a quarter of the 300 MHz memory clock, so one column command per clk_mc
cycle is the channel's full 2.4 GB/s. In this document a *cycle* is a clk_mc
cycle and *nCK* is a memory clock (3.333 ns, a quarter of a cycle).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk_mc``
     - 13.333 ns
     - Scheduler, DFI and data path ports. The PHY's 300 MHz clock divided by four.
   * - ``clk_fab``
     - 16.0 ns
     - Requestor ports. Asynchronous to ``clk_mc``.
   * - ``clk_ring``
     - 50.0 ns
     - Register ring ports. Asynchronous to the other clocks.
   * - ``scan_clk``
     - 40.0 ns
     - Scan shift only.
   * - ``rst_mc_n``
     - asynchronous, active low
     - Resets the ``clk_mc`` domain. Minimum length 3 ``clk_mc`` periods (40 ns).
   * - ``rst_fab_n``
     - asynchronous, active low
     - Resets the write side of the request FIFOs. Minimum length 3 ``clk_fab`` periods (48 ns).
   * - ``rst_ring_n``
     - asynchronous, active low
     - Resets the ring nodes. Minimum length 3 ``clk_ring`` periods (150 ns).

Every clock must run while its reset is asserted. Each reset asserts at once
and is released inside the block on the second edge of its own clock. The ring
takes the access sampled at the third rising edge of ``clk_ring`` after
``rst_ring_n`` rises, and drops those sampled at the first two. What each reset
does alone is described under `Resets`_.

Ports
-----

Requestors (``clk_fab``, north edge), for N = 0 to 7:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``reqN_valid``
     - in
     - A request is offered.
   * - ``reqN_data[39:0]``
     - in
     - The request word.
   * - ``reqN_ready``
     - out
     - The FIFO of requestor N takes a word. Driven from a register.

DFI command (``clk_mc``, south edge), for P = 0 to 3:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``dfi_address_pP[19:0]``
     - out
     - CA bus of memory clock P of the cycle: bits [9:0] are CA0 to CA9 at the rising edge, bits [19:10] are CA0 to CA9 at the falling edge.
   * - ``dfi_cs_n_pP``
     - out
     - Low in the phase that holds a command.
   * - ``dfi_cke_pP``
     - out
     - The CKE bit of the CONTROL register, in every phase.
   * - ``dfi_init_start``
     - out
     - High from a ``clk_mc`` reset (see `Resets`_) until the ``clk_mc`` edge after the one that first samples ``dfi_init_complete`` high.
   * - ``dfi_init_complete``
     - in
     - The PHY is initialized. It is registered at the pin. A command can still reach the DFI outputs at the first ``clk_mc`` edge after the edge that first samples it low, none does from the second such edge on, and commands resume at the second edge after the edge that samples it high.

Data path (``clk_mc``, east edge):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``dp_tag_valid``
     - out
     - A column command is on the DFI outputs in this cycle.
   * - ``dp_tag[15:0]``
     - out
     - Its tag.
   * - ``dp_wr_ready``
     - in
     - One write credit for every cycle in which it is high.

Register ring (``clk_ring``, west edge):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_addr[11:0]``, ``ring_in_data[15:0]``
     - in
     - A register access entering the ring.
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr[11:0]``, ``ring_out_data[15:0]``
     - out
     - The same access leaving the ring, with read data filled in.

Scan (west edge): ``scan_mode``, ``scan_en``, ``scan_in[7:0]`` in and
``scan_out[7:0]`` out, all on ``scan_clk``. In functional use ``scan_mode``
and ``scan_en`` are held low. The eight chains are built by the flow, which
reports their order.

Requests
--------

A request is taken at a rising edge of ``clk_fab`` at which ``reqN_valid``
and ``reqN_ready`` are both high. ``reqN_data`` must be stable while
``reqN_valid`` is high, and ``reqN_valid`` must stay high until the request
is taken. Each requestor has a FIFO of eight requests.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
   * - 39
     - ``critical``: admitted ahead of requests without it, except those of a RANK 0 requestor.
   * - 38:35
     - ``id``: returned in the tag.
   * - 34
     - ``write``: 1 for a write, 0 for a read.
   * - 33:0
     - Byte address.

The byte address is decoded as follows. Bits [33:29] select the channel in the
chip's address map and bits [1:0] are byte lanes, so neither is used.

.. list-table:: Address decode
   :header-rows: 1

   * - Address bits
     - DRAM field
   * - 28:15
     - row R13 to R0
   * - 14:8
     - column C9 to C3
   * - 7:5
     - bank BA2 to BA0
   * - 4:2
     - column C2 to C0

Because the bank sits between the two parts of the column, consecutive
32-byte bursts fall in consecutive banks, and a sequential stream spreads over
all eight banks while it stays in one row of each. For example the byte
address ``0x0000_81A4`` is row 1, bank 5, column 0x009 (C9 to C3 = 1, C2 to C0 =
1).

A requestor presents a write only after the data path holds its data, and a
requestor's outstanding writes carry distinct IDs. The data path finds a
write's data by the requestor and ID of the tag.

Admission and budgets
---------------------

Every cycle at most one request is admitted from the heads of the eight FIFOs.
A head can be admitted when all of the following hold:

* CONTROL.SCHED_ENABLE is 1,
* its bank has room (each bank holds 256 + WINDOW_DEPTH requests, 268 at the
  built default of 12),
* the requestor's budget, less its reservation, is at least COST_ACT +
  COST_HIT,
* the requestor's budget was set to its REFILL at the last period boundary.

Among the heads that can be admitted, the heads of RANK 0 requestors go
first, then critical requests, then the lower RANK value, then the lower
requestor number. RANK 0 goes ahead of critical requests because the latency
bound of a RANK 0 read must hold whatever other requestors send. With critical
requests first, seven critical heads of requestors 1 to 7 offered in the same
cycle as a RANK 0 read would admit that read in the eighth cycle and put it on
the DFI outputs 13 cycles after its FIFO's synchronized output.

Each requestor has a 16-bit budget, which is set at every regulation period
boundary and not added to, so nothing accumulates. An ACT charges COST_ACT to
the requestor whose request it was sent for, a column command charges
COST_HIT, and a PRE charges nothing. A command is sent only if the budget, as
it stands in the cycle the command is chosen, covers it. A column command
needs COST_HIT and an ACT needs COST_ACT + COST_HIT, so an ACT never leaves
the budget short of one column command, and a budget never goes below zero. A
command chosen in the last cycle of a period is charged to that period and
does not reduce the next period's budget.

A request *waits* from its admission until its column command is sent.
Admission adds COST_ACT + COST_HIT to the requestor's reservation. The
request's first ACT takes COST_ACT off it, and its column command takes
COST_HIT, or COST_ACT + COST_HIT if the request had no ACT. Admission and
each command use the costs in force at the time. The reservation never goes
below zero, and it is cleared when the requestor has no request waiting.

At a boundary the budget is set to the largest of the requestor's REFILL, its
reservation and, while a request of the requestor waits, COST_ACT + COST_HIT.
This is REFILL unless an apply lowered the REFILL or raised a cost while
requests of the requestor waited. A requestor whose budget was set above its
REFILL is not admitted until the next boundary at which its budget is its
REFILL, so its waiting requests drain and its bandwidth returns to REFILL. A
requestor therefore receives at most REFILL worth of commands in a regulation
period that starts with its budget at REFILL. In a period that starts above
it, the requestor receives at most that budget, and only for requests that
already waited at the period's start. Because a requestor with requests
waiting has the budget for an ACT and a column command at every boundary, its
requests cannot hold a bank against other requestors for good. Note that a
requestor whose REFILL is below COST_ACT + COST_HIT is not admitted.

The regulation period is PERIOD cycles long. An apply makes a boundary at the
edge after the one at which its values take effect, and the period restarts
there. A command chosen in the cycle between the two edges is charged to the
period that ends, at the new costs and under the new ranks. These edges cannot
be seen at the ports, so a check of the bound must try every phase of the
period.

Command scheduling
------------------

Each bank picks from its own window of WINDOW_DEPTH requests, which are its
oldest waiting requests. A request is a *hit* when its row is the bank's open
row. The bank picks a hit before a miss, and the oldest among equals, over
requests whose requestor's budget covers the command (COST_HIT for a hit,
COST_ACT + COST_HIT for a miss). For a miss it sends PRE when another row is
open and ACT when the bank is closed. After STREAK_LIMIT column commands for
hits in a row while an older miss waits, the bank picks oldest first until
that miss has had its column command. STREAK_LIMIT of 0 turns this off.

When a request leaves a full window, the oldest backlog request takes part in
the picks from the third cycle after that request's column command is on the
DFI outputs. Commands picked before then, a PRE among them, still go out.

At most one command is sent per cycle. The choice among the candidates of the
eight banks goes to the requestor with the lower RANK value, then to the lower
bank number. A manual command goes before a refresh, and a refresh before bank
commands. Each command goes in the earliest DFI phase that its timing allows.

A write column command is sent only while a write credit is available. Each
cycle in which ``dp_wr_ready`` is high gives one credit, and each write column
command uses one. A write on the DFI outputs in cycle *c* can use only credits
given in cycle *c* - 4 or earlier. The data path must never hold more than 255
unused credits.

When a read from a requestor with RANK 0 is admitted to a bank that has no
request waiting (counting requests admitted but not yet in the bank), write
column commands are held back in every bank until that read's column command
is sent. While it is held, that read's bank picks oldest first, and its
candidate goes before the candidates of the other banks, whatever their rank.
The read is then its bank's oldest request, and its requestor has budget for
it at every boundary, so the hold always ends. This keeps write to read
turnaround out of the read's way.

Timing rules obeyed
~~~~~~~~~~~~~~~~~~~

All values are in nCK at 300 MHz and are fixed in the design.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Same bank
     - Any bank
   * - ACT
     - RD or WR
     - 6 (tRCD)
     -
   * - ACT
     - PRE
     - 13 (tRAS)
     -
   * - ACT
     - ACT
     - 19 (tRAS + tRP)
     - 3 (tRRD), and at most 4 ACT in any 15 (tFAW)
   * - PRE
     - ACT
     - 6 (tRPpb)
     -
   * - PRE
     - REFab, MRW
     -
     - 6 (tRPpb)
   * - PREab
     - ACT, REFab, MRW
     -
     - 7 (tRPab)
   * - RD
     - PRE
     - 5 (BL/2 + tRTP - 2)
     -
   * - WR
     - PRE
     - 12 (WL + BL/2 + 1 + tWR)
     -
   * - RD or WR
     - RD or WR
     -
     - 4 (tCCD)
   * - WR
     - RD
     -
     - 10 (WL + 1 + BL/2 + tWTR)
   * - RD
     - WR
     -
     - 10 (RL + tDQSCK + BL/2 + 1 - WL)
   * - REFab
     - any command
     -
     - 39 (tRFCab)
   * - MRW
     - any command
     -
     - 5 (tMRW)

RL is 5, WL is 2 and bursts are BL8. A command in phase P of cycle *c* is at
memory clock 4 *c* + P. REFab and MRW are sent only when every bank is
precharged, and PREab counts as a PRE of every bank for the rules above.

DFI encoding
~~~~~~~~~~~~

The phase that holds a command has ``dfi_cs_n_pP`` low and the command's CA
bits on ``dfi_address_pP``. Every other phase has ``dfi_cs_n_pP`` high and an
address of zero. Bits shown as 0 below are don't-care or reserved bits of the
LPDDR2 truth table, driven low.

.. list-table:: CA bits, rising edge (``dfi_address_pP[9:0]``)
   :header-rows: 1

   * - Command
     - CA0
     - CA1
     - CA2
     - CA3
     - CA4
     - CA5
     - CA6
     - CA7
     - CA8
     - CA9
   * - MRW
     - 0
     - 0
     - 0
     - 0
     - MA0
     - MA1
     - MA2
     - MA3
     - MA4
     - MA5
   * - REFab
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ACT
     - 0
     - 1
     - R8
     - R9
     - R10
     - R11
     - R12
     - BA0
     - BA1
     - BA2
   * - WR
     - 1
     - 0
     - 0
     - 0
     - 0
     - C1
     - C2
     - BA0
     - BA1
     - BA2
   * - RD
     - 1
     - 0
     - 1
     - 0
     - 0
     - C1
     - C2
     - BA0
     - BA1
     - BA2
   * - PRE
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - BA0
     - BA1
     - BA2
   * - PREab
     - 1
     - 1
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0

.. list-table:: CA bits, falling edge (``dfi_address_pP[19:10]``)
   :header-rows: 1

   * - Command
     - CA0
     - CA1 to CA7
     - CA8
     - CA9
   * - MRW
     - MA6
     - MA7, OP0 to OP5
     - OP6
     - OP7
   * - ACT
     - R0
     - R1 to R7
     - R13
     - 0 (R14)
   * - RD, WR
     - 0 (no auto precharge)
     - C3 to C9
     - 0 (C10)
     - 0 (C11)
   * - REFab, PRE, PREab
     - 0
     - 0
     - 0
     - 0

C0 is not sent, and the device takes it as 0. A BL8 burst therefore starts at
column C2 C1 0 and wraps within its eight columns, in the order of the burst
type that software writes to MR1. The tag carries C2 to C0 of the request
unchanged, so the data path learns where the burst starts (C2 and C1) and
which of its words the request's address points at (C2 to C0). For example a
read at byte address 0x04 (C0 = 1) goes out with CA5 and CA6 low at the rising
edge, the device returns columns 0 to 7 starting at column 0, and the tag's
bits 2:0 are 001, which names the second word of the burst.

Tags
~~~~

A tag leaves with every RD and WR, in the cycle in which the command is on the
DFI outputs.

.. list-table:: Tag
   :header-rows: 1

   * - ``dp_tag`` bits
     - Field
   * - 15:14
     - DFI phase that holds the command
   * - 13
     - write
   * - 12:10
     - bank
   * - 9:7
     - requestor
   * - 6:3
     - ID
   * - 2:0
     - column C2 to C0 of the request (the burst starts at C2 C1 0)

Refresh
~~~~~~~

While CONTROL.REFRESH_ENABLE and CONTROL.CKE are 1, a refresh falls due every
REFRESH_INTERVAL cycles, counted from the apply that enabled it, whatever
``dfi_init_complete`` does. When one is due, no further bank command is
chosen. The block sends PREab if any bank may be open, then REFab, within 8
cycles of the refresh falling due, and then waits tRFCab. These come later
only while a manual command is being sent or while ``dfi_init_complete``
stops commands. A refresh that is due while ``dfi_init_complete`` stops
commands stays due, and it is sent as soon as commands are allowed again,
ahead of any bank command. At most one refresh is kept due, so refreshes that
fall due while one is already due are not sent. No ACT is sent in the 8
cycles before a refresh falls due, so that a row opened before a refresh has
time for its column command.

An apply that changes REFRESH_INTERVAL while refresh stays on lets the running
count end and uses the new interval from the next refresh. A manual REFab does
not move the refresh grid. A manual REFab sent while a refresh is due counts as
that refresh. The default interval of 292 cycles is the nominal 3.9 us.
Software shortens it for high temperature.

Manual commands and the first command after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DRAM initialization and ZQ calibration are done by software through the
manual command registers (MANUAL_CMD and MANUAL_MRW): MRW, PREab or REFab.
The command is sent once, after the apply that carries it, and STATUS.MANUAL_BUSY
is 1 until it is on the DFI outputs. Manual commands are sent whatever the
value of SCHED_ENABLE. Before an MRW, the RESET MRW (MA 63) included, or a
REFab the block sends PREab if any bank may be open. The JEDEC standard *Low
Power Double Data Rate 2 (LPDDR2)* takes MRW, the RESET included, only while
every bank is idle (Command truth table, and the truth table for MRR and MRW
under Mode Register Write), and lets the controller precharge all banks ahead
of the RESET of the power-up sequence (Power-up, initialization and
power-off). The waits of the initialization sequence and of ZQ calibration
(tINIT, tZQINIT and the like) are kept by software. There is no MRR, because
its burst would come back without a tag.

After a ``clk_mc`` reset the block does not know which rows are open in the
device, so every bank may be open. Its first command is therefore one PREab,
sent ahead of any ACT, REFab or MRW, the RESET MRW included. At power-up the
device sees PREab and, tRPab later, the RESET MRW. No command is sent while
CKE is 0, or while ``dfi_init_complete`` is low as given under `Ports`_.

Register ring
-------------

The ring is a chain of four nodes on ``clk_ring``, each of which registers
the access. An access sampled on the ``ring_in`` ports at rising edge *k* of
``clk_ring`` is on the ``ring_out`` ports from edge *k* + 3 for one cycle, with
``ring_out_valid`` high. A node whose address range holds the access captures the
data of a write, or puts the register's value on the data of a read. Other
accesses pass unchanged, so a read of an unused address returns the data that
entered with it. A new access may enter in every cycle.

Accesses take effect in the order in which they enter the ring. Staged writes
that enter before a write of 1 to APPLY are part of that apply, and staged
writes that enter after it are ignored until STATUS.APPLY_BUSY reads 0.

The configuration is written into *staged* registers on ``clk_ring`` and moved
to the ``clk_mc`` domain, all at once, by an apply. Nothing else crosses from
the ring to ``clk_mc``. Staged registers are not reset, so after power-up
software writes every one before the first apply. They keep their values
through a ``clk_mc`` reset and a ``clk_ring`` reset. The defaults in the table
are the values of the ``clk_mc`` copies after a ``clk_mc`` reset. Unused bits
read as zero.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Default
   * - 0x000
     - CONTROL
     - staged
     - [0] SCHED_ENABLE, [1] REFRESH_ENABLE, [2] CKE
     - 0
   * - 0x001
     - APPLY / STATUS
     - write / read
     - write: [0] = 1 starts an apply. Read: [0] APPLY_BUSY, [1] MC_RESET, [2] INIT_COMPLETE, [3] MANUAL_BUSY
     -
   * - 0x002
     - PERIOD
     - staged
     - [15:0] regulation period in cycles, at least 3
     - 1024
   * - 0x003
     - COST_ACT
     - staged
     - [7:0] charge of an ACT
     - 3
   * - 0x004
     - COST_HIT
     - staged
     - [7:0] charge of a column command
     - 1
   * - 0x005
     - STREAK_LIMIT
     - staged
     - [3:0] hit column commands before an older miss is served, 0 for no limit
     - 8
   * - 0x006
     - REFRESH_INTERVAL
     - staged
     - [15:0] cycles between refreshes, at least 64
     - 292
   * - 0x010 + N
     - REFILL N
     - staged
     - [15:0] budget of requestor N per regulation period
     - 0xFFFF
   * - 0x020 + N
     - RANK N
     - staged
     - [2:0] priority of requestor N, 0 highest
     - N
   * - 0x030
     - MANUAL_CMD
     - staged
     - [1:0] 0 none, 1 MRW, 2 PREab, 3 REFab
     - 0
   * - 0x031
     - MANUAL_MRW
     - staged
     - [7:0] MA, [15:8] OP
     - 0

SCHED_ENABLE 0 stops admission and bank commands. Admitted requests wait in
their banks, and refresh goes on. Software changes CKE only in an apply made
while SCHED_ENABLE and REFRESH_ENABLE are already 0 and no manual command is
pending, and keeps the LPDDR2 power-down timing and refresh itself.

An apply starts with a write of 1 to APPLY. STATUS.APPLY_BUSY is then 1 until
the ``clk_mc`` domain has taken the staged values and acknowledged. While it is
1, writes to staged registers and further writes to APPLY are ignored. At one ``clk_mc`` edge the new values
take effect together, the regulation period restarts with a boundary, and a
manual command in MANUAL_CMD is queued. Queues, reservations
and open rows are kept. An apply with MANUAL_CMD not 0 sends the command again,
so software writes MANUAL_CMD to 0 before an apply that only changes settings.
An apply replaces a manual command that has not been sent yet, and an apply
with MANUAL_CMD of 0 cancels it.

STATUS.MC_RESET is 1 from a ``clk_mc`` reset until the next apply has taken
effect. STATUS.INIT_COMPLETE follows ``dfi_init_complete``. The status bits
reach the ring through synchronizers, so a STATUS read shows each bit as it
was up to three ``clk_ring`` cycles before the read leaves the ring, and
INIT_COMPLETE one ``clk_mc`` cycle more for its pin register. Once a STATUS
read shows APPLY_BUSY 0 after an apply with a manual command, MANUAL_BUSY
reads 0 only when that command has been sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests from one requestor to the same bank and row (the same address, for example)
     - Their column commands are sent in the order the requests were taken.
   * - Requests from different requestors to the same address
     - The order is free. Where two requestors write one address, the value left is that of the write sent last.
   * - Requests to one bank and different rows
     - The order is free. Hits go first, and an older miss waits for at most STREAK_LIMIT hit column commands of its bank while its budget covers it.
   * - Requests from one requestor to different banks
     - The order is free.
   * - Several FIFO heads in one cycle
     - One is admitted: RANK 0 first, then critical, then lower RANK, then lower requestor number.
   * - Several bank candidates in one cycle
     - One command is sent: a bank holding writes back for a RANK 0 read first, then lower RANK, then lower bank number.
   * - Refresh falling due while traffic waits
     - The refresh goes first. Bank commands wait until tRFCab after the REFab.
   * - PREab, REFab or MRW while banks have no work and their clocks are stopped
     - Every bank takes the closed state and the timing of the command. A RD or WR picked before it is not sent, and the bank picks again.
   * - A refill and a charge in the same cycle
     - The charge belongs to the period that ends and does not reduce the new period's budget.
   * - An apply while requests wait
     - The requests stay. New ranks, costs and REFILL values apply from the apply's edge, which is a period boundary, so the budgets are set there as given under `Admission and budgets`_.
   * - A write column command and a RANK 0 read admitted to an empty bank
     - Writes are held back as described under `Command scheduling`_.
   * - A write credit and a write in the same cycle
     - The credit can be used four cycles later.

Resets
------

A reset of one domain alone does the following. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_fab_n``
     - The requests still in the FIFOs are dropped. Requests already admitted are served as usual. ``reqN_ready`` is low from the reset until the FIFO's flush handshake with the ``clk_mc`` side has finished and requestor N has no admitted request still waiting for its column command, so a restarted requestor cannot reuse an ID or write data that an old request still refers to.
   * - ``rst_mc_n``
     - Every request in the block is dropped without a command or a tag, and the FIFOs are flushed. Every ``reqN_ready`` falls as the reset asserts, without waiting for a ``clk_fab`` edge, and stays low until the reset has ended and the flush handshake has finished. A requestor that is not reset with ``rst_mc_n`` must take that fall as asynchronous: a request offered at the ``clk_fab`` edge nearest it may be seen as taken by the requestor and not by the block, and it is then dropped with the rest. The DFI outputs change only at ``clk_mc`` edges, so the PHY never sees half a command. A command that was already chosen when the reset asserts may still be put on the outputs, whole, with its tag and with CKE as it was, at the first edge after the assertion. From the second edge on, every ``dfi_cs_n_pP`` is high, every ``dfi_address_pP`` is zero, every ``dfi_cke_pP`` is low, ``dp_tag_valid`` is low and ``dfi_init_start`` is high. The ``clk_mc`` copies of the configuration take their defaults, so SCHED_ENABLE, REFRESH_ENABLE and CKE are 0, write credits are zero, and STATUS.MC_RESET is set. The staged registers keep their values, and an apply request already seen by the ``clk_mc`` side when the reset asserts does not take effect when the reset ends. A request that rises within 2 ``clk_mc`` cycles before the reset ends may or may not take effect, and one that rises later does. An apply whose request rises while ``rst_mc_n`` is asserted, before those last 2 cycles, is ignored, so APPLY_BUSY returns to 0 and STATUS.MC_RESET stays 1. The first command afterwards is PREab, as described above.
   * - ``rst_ring_n``
     - Accesses in the ring are dropped and ``ring_out_valid`` is low. The staged registers keep their values. An apply in progress either takes effect in full or not at all, and the reset itself never causes an apply. Traffic is not disturbed.

With several resets asserted together each does as above. A request in
transfer between the clocks when a reset asserts is either dropped or
admitted whole.

Latency and throughput
----------------------

The *latency* of a request is counted from the ``clk_fab`` edge that takes it.
Let N be the number of ``clk_mc`` rising edges after that edge, up to and
including the edge after which its column command is on the DFI outputs. The
FIFO's write pointer passes through a two-flop synchronizer, so its
synchronized output is seen two edges later, and the latency in cycles is
N - 2. A row-hit read from a RANK 0 requestor with budget left, to a bank with
no request waiting, has a latency of at most 7 cycles, also while other banks
are busy, writes are in flight and other requestors offer critical requests.
The bound holds for one RANK 0 requestor, in a period that started with its
budget at REFILL, and not while a refresh sequence
(PREab, REFab and tRFCab, about 14 cycles) is running or a manual command is
being sent. For a read behind older requests in its own FIFO, the count
starts when it reaches the FIFO's synchronized output.

With reads that all hit their open rows, spread over the eight banks, budgets
that do not bind and refresh at the default interval, the block sends at least
0.9 column commands per cycle.
