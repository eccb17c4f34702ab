Verification of sweetgum_sched
==============================

The block is verified by one self-checking testbench, ``sweetgum_sched_tb``,
written from *Interface of sweetgum_sched* alone. It drives the block only
through its ports and judges every output in every cycle against a reference
model of its own. The RTL is never looked into, so the same bench runs
unchanged on the synthesized and final netlists.

The bench has twelve runs, chosen with ``+test=NAME``. Each run is random
within its pattern and repeats exactly for a given ``+seed=N`` (default 1).
``+window_depth=N`` tells the bench the block's WINDOW_DEPTH (default 12),
which only the steps that fill a window use.
``+trace`` prints every DFI command, every request served with its latency,
every change of the ``reqN_ready`` ports, and every reset and apply, which is
what we use to find the cycle of a failure. A run ends with ``BENCH PASS`` only when no check failed and all of
its traffic was served. Every failed check prints ``BENCH FAIL`` with the
cycle and the rule.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/sched_model.sv``
     - Package ``sched_model``: address decode, request fields and expected
       tag, CA encoding and decoding, the LPDDR2 device (bank states and every
       timing rule), the budget account, the register map and the
       configuration record.
   * - ``tb/dram_protocol_checker.sv``
     - Protocol checker on the DFI outputs, built on the device model.
   * - ``tb/datapath_model.sv``
     - Data path: drives ``dp_wr_ready`` and checks that every WR has a credit.
   * - ``tb/ring_driver.sv``
     - Ring driver on ``clk_ring`` with a shadow of the staged registers and
       the check of every access that leaves the ring.
   * - ``tb/sweetgum_sched_tb.sv``
     - Clocks, resets, the eight requestor ports, the PHY model, the
       scoreboard, the budget and latency measurements, the runs, and the
       directed cases of the protocol models.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_mc`` takes its period from ``+period_ns`` (13.333 ns), ``clk_fab`` runs
at 16 ns and ``clk_ring`` at 50 ns in every run. Their first rising edges are
at 5.000, 7.667 and 28.334 ns, which keeps rising edges of different clocks
apart for the first 213 us; every run ends well before that, and the watchdog
stops a run at 200 us. The bench drives its inputs a few nanoseconds after
the edge of their own clock and samples outputs at the edge, so no input
changes at an edge that samples it. Resets are moved 0.2 ns or more off any
clock edge. ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.

At power-up all three resets are asserted from time 0 for 211 ns and released
one after another. Checking starts before the release, once every clock has
had several edges in reset.

Reference model and checkers
----------------------------

Scoreboard
~~~~~~~~~~

Every request taken at a requestor port (a rising ``clk_fab`` edge with
``reqN_valid`` and ``reqN_ready`` high) is recorded with the number of
``clk_mc`` edges seen so far. At each RD or WR on the DFI outputs the bench
takes the bank and C9 to C1 from the CA bits, the row from the bank's last
ACT, and the requestor, ID and C0 from the tag, and looks for a waiting
request with exactly these fields. There must be one, and the oldest that
fits is removed, so a request can be served only once. Reads from one
requestor may share an ID, so identical requests are told apart by age.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule (*Interface of sweetgum_sched*)
   * - Each RD or WR matches a waiting request (bank, row, column, requestor, ID, direction)
     - Requests, Tags
   * - Tag phase, write, bank and C2 to C1 equal the command and its phase
     - Tags
   * - ``dp_tag_valid`` in exactly the cycles with a column command
     - Ports (data path), Tags
   * - Same requestor, bank and row: column commands in the order taken
     - Where requests meet
   * - Every ACT is for a row that a waiting request of that bank needs, every PRE for a bank with a request to another row
     - Command scheduling
   * - No ACT, PRE, RD or WR after ``rst_mc_n`` until software has applied SCHED_ENABLE again
     - Resets, Admission and budgets
   * - Every request served at the end of the run
     - Requests
   * - Order of the column commands in each bank, where every request waited before the first command
     - Command scheduling

A reset changes what the scoreboard expects. ``rst_mc_n`` drops every waiting
request; a command launched before the reset or at the first edge after it
still matches, and anything later fails. No port may take a request once
``rst_mc_n`` asserts (see `Requestor ports`_), and one taken anyway is
dropped with the rest. ``rst_fab_n`` makes every waiting request
optional, because the bench cannot tell a request in a FIFO from an admitted
one; once ``reqN_ready`` is seen high again, the old requests of requestor N
are dropped, so any later column command for them fails. This is what checks
that a port stays closed while its old requests still wait.

Protocol checker
~~~~~~~~~~~~~~~~

Every phase with ``dfi_cs_n_pP`` low is decoded by the CA tables. A code is
accepted only if it encodes back to the same 20 bits, so reserved bits must be
low. The device model keeps the state of each bank (closed, or open with a
row) and the time of every earlier command in memory clocks (4c + P for phase
P of cycle c).

.. list-table::
   :header-rows: 1

   * - Check
     - Rule (*Interface of sweetgum_sched*)
   * - CA code is one of MRW, REFab, ACT, WR, RD, PRE, PREab with reserved bits low; idle phases have ``dfi_cs_n`` high and address zero
     - DFI encoding
   * - At most one command per cycle
     - Command scheduling
   * - ACT only to a closed bank; RD, WR and PRE only to an open bank; REFab and MRW (RESET included) only with every bank closed
     - Timing rules obeyed
   * - Every rule of the timing table, same bank and any bank, with PREab counted as a PRE of every bank
     - Timing rules obeyed
   * - Each command is in the earliest phase that the rules allow
     - Command scheduling
   * - First command after a ``clk_mc`` reset (and at power-up) is PREab, or the RESET MRW (MA 63) while the device has every bank closed
     - Manual commands and the first command after a reset
   * - No command while CKE is 0, none from the second cycle after ``dfi_init_complete`` falls until it is high again, and none from the second ``clk_mc`` edge of a reset until two edges after it ends
     - Ports (DFI command), Resets
   * - ``dfi_cke`` equal in all four phases
     - Ports (DFI command)
   * - DFI command outputs change only at a ``clk_mc`` edge, also when ``rst_mc_n`` asserts
     - Resets

The device model takes the RESET MRW as an MRW, so it too needs every bank
closed (Manual commands and the first command after a reset). The device is
not reset by ``rst_mc_n``, so it keeps its open rows and its timing history
through the reset. A command already chosen may still leave
at the first ``clk_mc`` edge after ``rst_mc_n`` asserts, so a command
launched at that edge is judged as one before the reset, and the outputs must
be idle from the second edge on (Resets). Such a command must still have CKE
at 1, since no command is sent while CKE is 0.

Bank order
~~~~~~~~~~

Where a run needs the order in which a bank serves its requests, it fills
the banks while no command can be sent and then compares the column commands
of each bank with the order that *Command scheduling* gives. To stop commands
the PHY model drives ``dfi_init_complete`` low, which it does only while no
request waits, because the block samples the input a cycle late. Admission
goes on meanwhile, and each step of the pattern offers one request per bank
from eight different requestors and waits until all are admitted, so the age
order in each bank is the order of the steps. Budgets do not bind, so with
every request already waiting the order is fixed: hits before misses, oldest
first among equals, and after STREAK_LIMIT hits have passed an older miss the
oldest request first until that miss has had its column command. A RANK 0
read admitted to an idle bank holds that bank to oldest first until its own
column command.

Data path model
~~~~~~~~~~~~~~~

The model gives one credit for every cycle in which it drives
``dp_wr_ready`` high and keeps the cycle of each unused credit. A WR on the
DFI outputs in cycle c must find an unused credit given in cycle c - 4 or
earlier, and uses the oldest (Command scheduling). Credits are cleared by
``rst_mc_n`` (Resets), and none is given while ``clk_mc`` is in reset or on
the two edges that release it. It never holds more than 255 unused credits.

.. list-table::
   :header-rows: 1

   * - Mode
     - Credits
   * - flood
     - every cycle, up to 255 unused
   * - exact
     - only while fewer are unused than writes wait
   * - trickle
     - one at a time, 4 to 18 cycles apart, while writes wait
   * - withhold
     - none
   * - random
     - half the cycles, while no more are unused than writes wait

Only the flood mode lets credits pile up. In the others a block that kept a
credit it should have lost, or took one it was not given, sends a WR that the
model has no credit for. One step of the ``reset_mc`` run drives
``dp_wr_ready`` high throughout a ``rst_mc_n`` pulse and on the two edges that
release it, and counts none of those credits, so a write afterwards must wait
for a credit given later. A write left unserved at the end for want of a
credit the model thinks it gave is reported as a lost credit.

Ring driver
~~~~~~~~~~~

Accesses enter the ring back to back or one at a time, and idle cycles carry
random address, data and write bits with ``ring_in_valid`` low, which the ring
must ignore. The driver checks every cycle at every ``clk_ring`` edge
(Register ring):

* an access sampled at edge k leaves on the outputs launched at edge k + 3,
  with its write bit and address, and ``ring_out_valid`` is low in every
  other cycle;
* a write leaves with its data, a read of a staged register returns the
  staged value with unused bits zero, a read of STATUS has bits 15 to 4 zero,
  and a read of an unused address returns the data that entered with it;
* accesses in the ring when ``rst_ring_n`` asserts, and those sampled while
  it is low or on the two edges that release it, are dropped.

The shadow of the staged registers follows every write in the order the
accesses enter. A staged register is compared only once the bench has
written it since power-up. While an apply is in progress the driver does not
know whether a staged write lands, so the register is not compared until it
is written again. The read of STATUS in the cycle after a write of 1 to APPLY
must show APPLY_BUSY, which we take from "STATUS.APPLY_BUSY is then 1", and a
staged write in that cycle is ignored. Later staged writes during an apply
may meet APPLY_BUSY low or not, so the driver stops comparing them.

Configuration in effect
~~~~~~~~~~~~~~~~~~~~~~~

The bench keeps the ``clk_mc`` configuration as far as the ports show it: the
defaults after ``rst_mc_n``, and during an apply either the old or the new
setting, until STATUS shows APPLY_BUSY low. An apply whose request reached
the ring more than four ``clk_ring`` plus four ``clk_mc`` cycles before
``rst_mc_n`` ended must not take effect after the reset. The request rises
within three ``clk_ring`` cycles of the APPLY entering, and the specification
lets one that rises within 2 ``clk_mc`` cycles of the end of the reset go
either way, so an APPLY that entered closer to the end may take effect or not, and so may an apply that
``rst_ring_n`` cuts. ``dfi_cke`` must match
CONTROL.CKE of one of the settings allowed at the edge that launched it, and a
new value of CKE shows which setting took effect.

Refresh check
~~~~~~~~~~~~~

After an apply that enables refresh, REFab number k must come within 8 cycles
after a + k REFRESH_INTERVAL, for one start cycle a inside the window in
which the apply took effect. Each REFab narrows the window, and the check
fails when it is empty or when a refresh is overdue (Refresh). The runs send
no manual command while refresh is enabled, so the 8 cycles are never
extended. A REFab is
allowed only while REFRESH_ENABLE and CKE may be set, or for a manual REFab.
The count runs on while ``dfi_init_complete`` is low, and a refresh that falls
due then is sent once commands are allowed again. So every span of
``dfi_init_complete`` low that reaches a refresh's due time adds its length
and 3 cycles (the input's register and the restart of the select) to that
REFab's 8 cycles. A refresh falls due no later than its earliest REFab on
the outputs less the output pipeline, and a bank command leaves by the same
pipeline, so an ACT, PRE, RD or WR after a + k REFRESH_INTERVAL for every
start a still allowed, and before REFab k, fails: it was chosen while the
refresh was due (Refresh).
An ACT is chosen before its refresh falls due, so that refresh falls due
after the ACT. An ACT within 8 cycles of a + k REFRESH_INTERVAL for the
latest start a still allowed is therefore in the 8 cycles before refresh k
falls due, whatever the start, and fails (Refresh).
After an apply that keeps refresh enabled the next REFab sets the schedule
again, so the bench does not check that the running count ends there
(Refresh).

Budget account
~~~~~~~~~~~~~~

A period's budget is REFILL, except after an apply that leaves a
requestor's admitted requests without the budget they reserved. At the
apply's edge that requestor's budget is the largest of REFILL, its
reservation and COST_ACT + COST_HIT, and it stays so at every boundary until
those requests are served. The bench cannot see admission, so a step that
sets up such an apply tells the account what the requestor has reserved.
An ACT must also leave COST_HIT of the period's budget for a column command,
since it is sent only when the budget covers COST_ACT + COST_HIT. The
pipeline cases' account holds each ACT to that too.

In the budget run every requestor uses rows whose bits 13 to 11 are its own
number, so the bench knows which requestor each ACT is charged to. The
account charges COST_ACT per ACT and COST_HIT per column command (by the
tag's requestor) to the cycle of the command. The period's start is not
visible, so the check tries every start cycle in the window in which the apply
took effect (widened by four cycles for the output pipeline) and passes when
one start keeps every requestor at or below its REFILL in every period
(Admission and budgets). The last phase of the ``idle`` run keeps the
account for requestor 0 alone, with a PERIOD of 4177. The ``reservation`` run
keeps the same account with the same rows, and starts it again just before
each apply that changes REFILL or PERIOD, so that it also holds the commands
sent at the apply's edge.

Latency
~~~~~~~

Latency is measured as the specification defines it (Latency and
throughput): N is the number of ``clk_mc`` rising edges after the
``clk_fab`` edge that takes the request, up to and including the edge that
launches its column command, and the latency is N - 2.

The bound covers a requestor "with budget left", which we read as the
admission rule: its budget less its reservations covers COST_ACT +
COST_HIT. The ``reservation`` run works the budget out for each probe read.
Each round gives one requestor RANK 0 and, in a new period, a REFILL of
3 COST_ACT + 11 COST_HIT. Two writes wait for credits after their ACTs
(charged 2 COST_ACT, still reserving 2 COST_HIT), and eight hits are served
(8 COST_HIT). Budget less reservations is then exactly COST_ACT + COST_HIT,
so the probe, a hit to an idle bank, must be admitted at once and meet the
bound of 7. After the probe only COST_ACT is left over the reservations, so
eight more hits must wait for the next period, which the account checks.
With COST_ACT 3 and COST_HIT 1 the REFILL is 20, and with 5 and 3 it is 48.

PHY model
~~~~~~~~~

``dfi_init_complete`` rises 6 to 30 cycles after ``dfi_init_start`` is seen,
or later when a run holds it low. Runs that need full windows also drop it
while the block is idle, as described under `Bank order`_. After a ``clk_mc`` reset the model either
keeps it high or, two edges later when the outputs must be idle, drops it and
initializes again. At the end of the ``ring`` run the bench drives
``dfi_init_complete`` low for a cycle or two while traffic runs, which the
interface allows. The bench checks that ``dfi_init_start`` changes only at a
``clk_mc`` edge, keeps its value at the first edge after ``rst_mc_n`` asserts,
is high from the second edge until ``dfi_init_complete`` has been high, falls
within three cycles of that, and does not rise again without a reset (Ports,
DFI command, and Resets).

Requestor ports
~~~~~~~~~~~~~~~

Each port offers a request and holds it until it is taken. Writes of one
requestor carry distinct IDs among its waiting writes, and a write ID is free
again once its write is served or dropped (Requests). At every ``clk_fab``
edge the bench checks that ``reqN_ready`` is known, low while ``rst_fab_n`` is
low and on the two edges that release it, and low while ``rst_mc_n`` is low.
It changes only at a ``clk_fab`` edge or when ``rst_fab_n`` or ``rst_mc_n``
asserts, since it comes from a register. No port accepts a transfer while the
logic behind it is in reset, so every port must be low 10 ps after
``rst_mc_n`` asserts. After any reset every port must open again (Resets).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Drives
     - Checks and figures
   * - ``workload``
     - All eight requestors stream reads without a gap, each through the eight
       banks in turn, all in one row of every bank. Budgets at their
       defaults (not binding), refresh at 292 cycles, credits flooding. 400
       cycles of warm-up, then 3000 measured cycles.
     - ``FIGURE column_rate``: column commands per cycle in the measured
       window, which must be at least 0.9 (Latency and throughput).
       ``FIGURE workload_start_ns`` and ``workload_end_ns`` bound the window
       for power. Refresh schedule.
   * - ``idle``
     - The workload's configuration, no traffic, for 3100 cycles. Then
       refresh is turned off and applied again with REFRESH_INTERVAL 4133,
       PERIOD 4177 and a REFILL of 8 for requestor 0, which sends four reads
       to one row of bank 0. Both counts start with bit 12 set.
     - ``FIGURE idle_start_ns`` and ``idle_end_ns`` bound the window for the
       idle power ratio. Only refresh commands, on schedule, in that window.
       After the second apply, one REFab on schedule at 4133, the budget
       account, reads of requestor 0 still waiting 16 cycles before the
       earliest period boundary and all served within 200 cycles after it.
   * - ``latency``
     - Refresh off. Requestors 1 to 7 write to banks 1 to 7 without a gap,
       credits flooding. Requestor 0 (RANK 0) sends twelve row-hit reads to
       bank 0, critical and not, each once bank 0 is idle. Then eight
       trials, each with one critical read from every requestor 1 to 7 to a
       bank of its own and one row-hit read of requestor 0 to the idle bank
       0, all taken at one ``clk_fab`` edge. Requestor 0's read is not
       critical in the even trials and critical in the odd ones.
     - ``FIGURE latency_cycles``: the worst latency of the twelve, each of
       which must be at most 7. At least half the reads must follow a WR by
       4 cycles or less, so that the write-to-read turnaround is exercised.
       ``FIGURE latency_critical_cycles``: the worst of the eight trials,
       each of which must be at most 7 (Admission and budgets).
   * - ``budget``
     - PERIOD 800, REFILL 200, 40, 24, 3, 4, 100, 32 and 10 for requestors 0
       to 7, STREAK_LIMIT 4. Requestor 6 floods bank 3 with misses, the others
       mix reads and writes in banks of their own, requestor 3's REFILL is
       below COST_ACT + COST_HIT. Requestor 0 sends twelve critical reads to
       bank 3. Budgets are then lifted to drain. Then refresh cuts
       (`Refresh cuts`_) with REFILL 6, COST_ACT 3, COST_HIT 1, PERIOD 1024
       and REFRESH_INTERVAL 292, and with 12, 5, 3, 300 and 100. Then the
       `Refresh phase lock`_ with REFILL 4 and PERIOD equal to
       REFRESH_INTERVAL, 75 to 82, and last `REFILL above 4096`_.
     - The budget account. Requestor 3 never served while its REFILL is 3.
       Each critical read of requestor 0 is overtaken in bank 3 by at most
       REFILL / (COST_ACT + COST_HIT) = 8 column commands of others, which is
       what the reservation allows, and waits under half a period (400
       cycles). In the refresh cuts, both requests served within three
       periods of the first credit, and no ACT that leaves less than
       COST_HIT. In the phase lock, the read and the writes held behind it
       served within two periods of the resume. With REFILL 0x1010, every
       requestor's 24 reads served in the period that the apply starts.
   * - ``reservation``
     - Refresh off, credits withheld while writes must wait. One round per
       requestor, with RANK 0 for that requestor and COST_ACT and COST_HIT
       of 3 and 1 (5 and 3 for requestors 1, 3 and 5). Rows are opened with
       budgets lifted, then REFILL is set as derived under `Latency`_: two
       writes, eight hits in four banks, the probe read, eight more hits.
       Then an apply sets REFILL to COST_ACT + COST_HIT, PERIOD to 64 and a
       manual PREab, which closes the rows of the two waiting writes.
       Budgets are lifted to drain. Last, the four applies of `Budget taken
       by an apply`_.
     - The probe read within 7 cycles. The budget account over both
       applies, which fails if the late hits go out in the first period or
       if both writes have their second ACT in one period of the second.
       The bounds of `Budget taken by an apply`_, with the account held to
       the raised budget.
   * - ``random``
     - Random configuration (RANK, costs, PERIOD, REFILL, STREAK_LIMIT,
       REFRESH_INTERVAL), random traffic from all requestors (35% writes, 10%
       critical, rows common to all requestors, repeated addresses), requestor 5 building a
       backlog in bank 2, a second apply while requests wait, credits random,
       trickled, withheld, then exact.
     - Scoreboard, protocol, credits, refresh schedule.
   * - ``ring``
     - Power-up with ``dfi_init_complete`` held low, every staged register
       written and read back to back, unused addresses, APPLY written with
       bit 0 clear. The initialization by manual commands: RESET MRW applied
       before the PHY is ready, ZQ calibration (MA 10), MR1, MR2, MR3, PREab
       and REFab; then an MRW and a REFab while rows are open. An apply held
       by a long ``clk_mc`` reset, with staged writes meanwhile. Refresh at
       the shortest interval, 64. Last, `Brief drops of dfi_init_complete`_.
     - Register map and ring latency on every access. STATUS bits MC_RESET,
       INIT_COMPLETE, APPLY_BUSY and MANUAL_BUSY. No command before
       ``dfi_init_complete``. Each MRW once, with the applied MA and OP, and
       on the DFI outputs when MANUAL_BUSY reads low. The RESET MRW with every
       bank of the device closed. Staged writes ignored while APPLY_BUSY is
       1, and the apply pending at the end of the reset never takes effect.
       In the drops, the refresh schedule and no bank command while a
       refresh is due.
   * - ``all_bank``
     - First the column step, with credits flooding: requestor 0 reads and
       requestor 1 writes one row of bank 2 at every value of C2 to C0, and
       requestor 2 reads byte address 0x04 (bank 0, row 0, C0 = 1). Then
       bank 3 holds row 200 open while idle across a manual REFab and across
       a refresh from the block, then reads row 200. Back-to-back hits to
       bank 2 from four requestors. An older miss among hits in bank 2 with
       STREAK_LIMIT 2, three times, and again with STREAK_LIMIT 0. Six
       trials of one hit from every requestor to bank 4 at one ``clk_fab``
       edge with random RANK and critical bits. SCHED_ENABLE 0 with every
       port offering. A manual PREab during random traffic. Then full
       windows in every bank (`Bank order`_): eleven older hits, a miss and
       6 younger hits with STREAK_LIMIT 2, and 17 younger hits with
       STREAK_LIMIT 15; at STREAK_LIMIT 15 misses of requestor 0 (RANK 0)
       behind 20 hits, with an apply of REFILL 0 and COST_ACT 40 that leaves
       requestor 0 the budget for one miss, then 4 more hits and the REFILL
       and COST_ACT back; a
       read to each idle bank followed by 3 hits, from a RANK 0 requestor
       in the even banks and a RANK 1 to 4 requestor in the odd ones.
     - In the column step, each of the 17 column commands against the byte
       address that was sent: C1 and C2 on CA5 and CA6 at the rising edge,
       C3 to C9 on CA1 to CA7 at the falling edge, CA0, CA8 and CA9 low
       there, and the tag's bits 2:0 equal to C2 to C0 (DFI encoding, Tags).
       Exactly one ACT to row 200 after each refresh. At most STREAK_LIMIT
       younger hits ahead of the older miss. Bank 4 serves the hits in the
       admission order (RANK 0, then critical, then RANK, then requestor
       number), since a bank sends equal hits oldest first. Exactly eight
       requests taken per port while nothing is admitted. Every request exactly once. With full
       windows, the exact order in every bank: exactly STREAK_LIMIT younger
       hits ahead of the miss, bank 0's miss first with the budget that the
       apply left, in the other banks the miss first once it has budget
       again after 20 hits passed it, and the read first in the even banks
       and last in the odd ones.
   * - ``reset_fab``
     - Twice, 40 and then 41 reads from every requestor admitted to its own
       bank while commands are stopped, a ``rst_fab_n`` pulse, and commands
       resumed. Then mixed traffic with requestor 2 queueing in bank 5. Sixteen
       ``rst_fab_n`` pulses of 48 ns, each 0.4 + 3.9 k ns after a request is
       taken, so that the pulse falls in each cycle of the transfer between
       the clocks.
     - Ports closed during the reset and while more than 32 admitted
       requests of the port drain; old requests of requestor N never served
       once ``reqN_ready`` is back; every port opens again; requests offered
       in the first cycle after the reset are served.
   * - ``reset_mc``
     - Mixed traffic. Four ``rst_mc_n`` pulses of 40 ns at random points,
       then 22 pulses 0.3 + 14.1 k ns after an APPLY is sampled by the ring,
       covering the whole apply handshake. After each, STATUS is polled and
       software applies again. Last, a pulse with ``dp_wr_ready`` high
       during the reset and its two release edges, credits withheld after
       it, and one write. Then `rst_mc_n sweeps`_.
     - No command or tag for dropped requests, at most a whole command already
       chosen at the first edge of the reset and idle outputs from the second,
       credits cleared, MC_RESET set until the next apply, no ACT, PRE, RD or
       WR until software applies again, first command PREab, ports close for
       the flush and open again. No WR for the last write, since no credit
       was counted. In the sweeps, ``dfi_init_start`` only at edges and
       every ``reqN_ready`` low from the assertion.
   * - ``reset_ring``
     - Mixed traffic without refresh. Three ``rst_ring_n`` pulses of 150 ns
       with reads streaming through the ring, then fourteen pulses 0.3 + 23 k
       ns after an APPLY that carries an MRW with its own OP.
     - Traffic undisturbed (every request served, no optional requests).
       Accesses in the ring dropped, ``ring_out_valid`` low. Staged values
       kept. Each cut apply sends its MRW with the new OP once or not at all,
       and the reset itself never sends another.
   * - ``reset_all``
     - Random configuration and traffic. Eight rounds of all three resets at
       their minimum lengths, together in the first round and then each at a
       random offset within 120 ns, some with an APPLY entering the ring just
       before. Normal traffic after each.
     - Everything above, with the effects of the resets combined.

Directed steps
--------------

Six steps at the end of four runs each aim at rules of budgets, refresh
or ``rst_mc_n``: `Budget taken by an apply`_ ends the ``reservation`` run,
`Refresh cuts`_, `Refresh phase lock`_ and `REFILL above 4096`_ the
``budget`` run, `Brief drops of dfi_init_complete`_ the ``ring`` run and
`rst_mc_n sweeps`_ the ``reset_mc`` run. Each step is called from one place
only, because Verilator inlines a task at every call and the bench's C++
grows with each copy.

Budget taken by an apply
~~~~~~~~~~~~~~~~~~~~~~~~

An apply may lower a REFILL or raise a cost while requests wait (Where
requests meet). Each of four cases is set up with ``dfi_init_complete`` low,
so that nothing is sent until the apply has taken effect. Refresh is off.

.. list-table::
   :header-rows: 1

   * - Requests
     - Apply
     - Must be served
   * - RANK 1 + N mod 7 for requestor N. Requestor 3 sends WINDOW_DEPTH + 4
       reads to bank 2, rows 10 to 12, four cycles apart, and requestor 5
       four reads to row 20 of bank 2 behind them.
     - REFILL 3 to 0
     - Every read of the bank, requestor 5's first, within 8 cycles per
       request + 100 (260 cycles at WINDOW_DEPTH 12), because the budget
       covers requestor 3's whole reservation.
   * - As above with WINDOW_DEPTH reads of requestor 3 and a REFILL 3 of 4
       WINDOW_DEPTH.
     - COST_ACT to REFILL 3 + 10
     - Requestor 5's reads within 140 cycles, once one read of requestor 3
       has taken the budget of COST_ACT + COST_HIT and made room in the
       window.
   * - Requestor 0 (RANK 0) reads an idle bank 0, which holds back writes,
       and requestors 1 to 7 send twelve writes to banks 1 to 7.
     - REFILL 0 to 0
     - Every write and the read within 200 cycles.
   * - As above with a REFILL 0 of 8.
     - COST_HIT to 10
     - Every write and the read within 200 cycles.

Each request of a bank needs at most a PRE, an ACT and its column command,
which tRAS + tRP (19 nCK) space by under 8 cycles, and the 100 cycles cover
the pipeline. The 13 requests of the hold cases need an ACT each, and tFAW
lets four go in 15 nCK. The budget account covers each apply, with the
requestor's budget raised as described under `Budget account`_.

Refresh cuts
~~~~~~~~~~~~

Requestor 2, the only one with a binding REFILL, sends a write to bank 1
right after the apply that sets the period and turns refresh on. Its ACT
goes out and it waits, since no credit is given. Its read to bank 6 comes
after the first boundary, where the budget less the write's reservation
does not admit it, and a refresh then closes the write's row. Credits are
given from that REFab on. Twice PERIOD is 7 REFRESH_INTERVAL + 4 with the
defaults and 6 REFRESH_INTERVAL with the second set, so a refresh falls due
at the second boundary and both requests are misses with a full budget when
its tRFCab ends. The budget covers both ACTs but not a column command after
them, and each period's refreshes close both rows before the next boundary.
Since an ACT needs COST_ACT + COST_HIT, one request goes at the second
boundary and the other at the third, and both must be served within three
periods of the first credit.

Refresh phase lock
~~~~~~~~~~~~~~~~~~

Requestor 0 (RANK 0), with a REFILL of exactly COST_ACT + COST_HIT (4),
reads a closed, empty bank 0 while requestors 1 to 7 each write a bank of
their own, and PERIOD equals REFRESH_INTERVAL. If the read's ACT goes out
just before a refresh, the refresh closes the row and the second ACT waits
for the next boundary. Where the refresh falls due just after every
boundary, this repeats in every period, and the write hold that the read set
keeps every write back with it. The rule that no ACT is sent in the 8 cycles
before a refresh falls due prevents this.

The boundary cannot be seen at the ports, so the step sets its distance to
the refresh by the timing of two applies. An apply turns refresh on, which
starts the count and a period, and a second apply that enters the ring
exactly 20 ``clk_ring`` cycles later starts the period again. These are 75
``clk_mc`` cycles and 25 ps, so both applies reach ``clk_mc`` at the same
phase. With an interval of 75 + t, a refresh then falls due t cycles after
each boundary, plus a fixed offset between the two rules, and eight trials
take t from 0 to 7. In each trial the requests are admitted while
``dfi_init_complete`` is low, and commands resume so that the read's ACT
would go out 2 cycles before the next refresh's latest due time. The delay
from resuming to the ACT is measured first, with refresh off.

Every request must be served within two periods of the resume. A block that
keeps ACTs out of the 8 cycles sends the read's ACT after the refresh with
its budget untouched, so two periods leave a whole boundary to spare. The
budget account covers each trial from the second apply.

REFILL above 4096
~~~~~~~~~~~~~~~~~

Every other run leaves REFILL at 0xFFFF or sets it below 4096, so bit 12 of
a budget never decides anything there. This step applies REFILL 0x1010
(4112) to every requestor, with PERIOD 2000 and refresh off, and right after
the apply each requestor sends 24 reads to one row of its own bank. That
costs an ACT and 24 column commands, 27 with the default costs, which the
budget covers many times over, so every read must be served in the period
that the apply starts (Admission and budgets). The check is made at the
earliest boundary that the apply allows. The 192 reads need about one cycle
each, and on the present RTL the last one goes out about 210 cycles after
the apply. Only 16 of the REFILL lies below bit 12, so a budget that loses
that bit is used up after about ten reads and the rest wait for the next
boundary. Every requestor takes part, since such a fault can sit in any one
requestor's register.

Brief drops of dfi_init_complete
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Refresh every 100 cycles, from an apply that turns it on, and light random
traffic from every requestor. After three refreshes ``dfi_init_complete``
drops 40 times, for 1 or 2 cycles every 56 to 65 cycles, so that the drops
meet the refresh grid at every phase. Then 8 drops of 2 cycles are placed
one per refresh, from 4 cycles before its latest due time to 3 after, so
that some fall between a refresh's PREab and its REFab. The refresh check
(`Refresh check`_) holds every REFab to the grid of the apply and fails on a
bank command while a refresh is due.

rst_mc_n sweeps
~~~~~~~~~~~~~~~

Twelve ``rst_mc_n`` pulses of 40 ns spread over one ``clk_mc`` cycle, each
while ``dfi_init_start`` is low. The PHY model keeps ``dfi_init_complete``
high, so ``dfi_init_start`` falls again a few cycles after each reset. Then
twelve pulses spread over one ``clk_fab`` cycle, each right after the edge at
which every port is open with a request offered and room in its FIFO.

Directed cases from the protocol models
---------------------------------------

``make model-cases`` builds the bench once with Verilator, under
``build/checks/model_cases``, and runs it with ``+case=FILE`` on every
``tests/cases/model_*.txt``. The files are the counterexamples of the Murphi
models in the format of *Protocol models* (Directed tests). The target prints
one PASS or FAIL line per case and fails if any case fails or no file is
found. A case runs with every checker of the bench in place (protocol checker,
scoreboard, data path model, ring driver) and passes only with ``BENCH PASS``.

The file is read first, and a line that the format does not allow, an unknown
setting or an unknown event fails the case before it starts. After the drain
each ``expect`` line is judged by a check that the bench keeps for that exact
sentence, on a log of every command and tag of the case. A sentence without a
check fails the case, and so does one whose situation did not arise, with
``expectation not checked`` and the reason.

Pipeline cases
~~~~~~~~~~~~~~

The period start is not visible at the ports. The configuration apply turns
CKE on, and the bench takes the period start as the edge before the one that
launches the first ``dfi_cke`` high. This offset comes from the block's own
CKE registers and is not in the interface specification, so a change there
moves every pipeline case. Settings are applied as given, the case's PERIOD
included (3 in every pipeline case), so a model cycle is a bench cycle and
every event keeps its distance to the others and to the period boundaries.
Cycle 0 of the case is placed a whole number of periods, 192 to 224 cycles,
after that start, and the same apply sends a manual PREab so that every bank
starts closed.

.. list-table::
   :header-rows: 1

   * - Event
     - How the bench gives it
   * - ``request``
     - Taken at the ``clk_fab`` edge whose second ``clk_mc`` edge starts the
       cycle. Where no ``clk_fab`` edge fits, the bench turns CKE off and
       applies again, up to six times, to move the period start.
   * - ``stall bank B``
     - No write credit is given from two cycles ahead of the stalled cycle.
       This refuses the writes of every bank, and only writes whose credit
       would come inside the window, since a credit given earlier to a write
       that already waits is still usable. An ACT or RD candidate is not
       refused (the bank's own timers decide). Stalls of one bank in
       consecutive model cycles give one window.
   * - ``preab``
     - The refresh engine, with REFRESH_INTERVAL set so that the refresh
       falls due in the event's cycle and its PREab is chosen there, or
       later where tRAS or tRPpb of an earlier ACT or PRE holds it, which
       the model does not have. The bench checks that the PREab is chosen
       within 8 cycles of the event (Refresh). REFab and tRFCab follow,
       about 10 cycles that the model does not have either. One per case.

The budget account knows the period start, so it charges each command at the
edge after its choice, drops a charge that lands on a boundary, and takes a
request's reservation from the first cycle at which the admission rule lets
it in. Every command is held to the budget as it stands in the cycle of its
choice. A request that is admitted there is assumed to reach the DFI outputs
no earlier than 6 cycles later, as in the plan's pipeline table.

Message cases
~~~~~~~~~~~~~

Each ``device`` row is opened by a read of requestor 7, and then ``rst_mc_n``
is pulsed so that the block forgets it. Between events the PHY model holds
``dfi_init_complete`` low and no credit is given, so the requests placed so
far still wait when the next event comes. ``idle bank B`` lets commands run
until the bank is served and 40 cycles more. ``manual mrw`` is an MRW to MA 2
(OP 0x04). ``reset fab R`` pulses ``rst_fab_n`` for 48 ns, and every requestor
then reuses its IDs. ``write_hold on`` withholds credits, and a hold still on
at ``end`` lasts 100 cycles with commands running. ``stall bank B`` cannot be
given at the ports and fails the case.

Results
~~~~~~~

``make model-cases`` gave these results on the RTL that follows the budget,
refresh and reset rules and sends no ACT in the 8 cycles before a refresh
(b3ab663). On the RTL before it (373ae04) every case
that pulses ``rst_mc_n`` fails, because ``dfi_init_start`` rises between
``clk_mc`` edges, and ``model_refresh_cut`` fails on its second ACT, chosen
with a budget of 2 under COST_ACT + COST_HIT of 3.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Case
     - Result
     - Seen
   * - ``model_gated_bank_keeps_row``
     - PASS
     - PREab in cycle 534, ACT 536, RD 538. PREab in cycle 724 and the MRW
       RESET in 725, then the second read as ACT 982 and RD 984.
   * - ``model_gated_bank_reset``
     - PASS
     - PREab in cycle 645 and the MRW RESET 7 nCK later. Three reads, each
       after an ACT of its row.
   * - ``model_hold_bank_empty``
     - PASS
     - WR in cycle 10, RD in cycle 12.
   * - ``model_hold_bank_not_first``
     - FAIL
     - The PREab of cycle 6 not chosen (miss 3). No ACT went in the 8 cycles
       before the refresh, so every bank was closed and the refresh sent
       REFab alone. Neither expectation checked (miss 1).
   * - ``model_hold_ends_at_period``
     - FAIL
     - Latency 6. The hold across the boundary not checked (miss 1), since
       the write of bank 0 had its WR in cycle 11, before the read came.
   * - ``model_no_preab_after_reset``
     - PASS
     - PREab, then the MRW 7 nCK later.
   * - ``model_pick_before_all_bank``
     - FAIL
     - The PREab of cycle 8 not chosen (miss 3). The read's ACT waited for
       the refresh, which found every bank closed and sent REFab alone.
   * - ``model_picker_skips_held_write``
     - PASS
     - WR and then RD, both after the hold ended.
   * - ``model_ready_before_drain``
     - PASS
     - ``req0_ready`` low until the first RD, two tags for the two reads of ID 0.
   * - ``model_refresh_cut``
     - FAIL
     - The PREab of cycle 7 not chosen (miss 3), for the same reason, so no
       row is cut. On bcb40fa the second ACT was not checked (miss 2).
   * - ``model_refusal_after_grant``
     - PASS
     - One ACT, one RD, one tag.
   * - ``model_refusal_after_grant_read``
     - PASS
     - One ACT, one RD, one tag.
   * - ``model_reservation``
     - PASS
     - Second read admissible from cycle 9, its ACT in cycle 15.

``make model-cases-case`` runs ``tests/cases/damaged_hold_order.txt``, in
which a RANK 0 read comes before a write to the same row and the expectation
is that the write goes first. The read sets the write hold, the RD goes out
in cycle 10 and the WR in cycle 12, and the target passes only because the
case fails.

Misses
~~~~~~

#. Cases that need one bank's write refused while another's goes. A stall
   can only be given at the ports as missing write credits, which refuse
   the writes of every bank, and the bench's PREab brings a REFab and
   tRFCab with it. In ``model_hold_bank_not_first`` and
   ``model_hold_ends_at_period`` the write that the model serves before the
   read arrives therefore still waits (or the write that the model holds
   goes early), the read does not come to an empty bank, and no hold is
   set. These two cases are not judged.
#. The charge of the second ACT in ``model_refresh_cut``. The bench shows it
   through a later command of the requestor in the period in which that ACT
   is chosen. An ACT now needs COST_ACT + COST_HIT, so with REFILL 4 and
   COST_ACT 2 the second ACT waits for a new period, and with PERIOD 3 its RD
   falls in the next one. The case was found under the rule that an ACT
   needs COST_ACT alone.
#. Cases whose PREab the bench makes with a refresh. The block sends no ACT
   in the 8 cycles before a refresh falls due, so in
   ``model_hold_bank_not_first``, ``model_pick_before_all_bank`` and
   ``model_refresh_cut`` every bank is closed when the refresh comes and it
   goes out as REFab alone. The cases fail at their PREab and their
   expectations are not judged. A manual PREab cannot be placed on a given
   cycle from the ring. The pick in the cycle of a PREab stays checked by
   the pipeline model and by the manual PREab amid traffic in ``all_bank``,
   and the cut row by the refresh run of the pipeline model.

Three faults that these tests found were fixed in the RTL after freeze,
each with its failing test as the reason. The block sent a manual MRW RESET
without PREab while a bank was open (``model_gated_bank_keeps_row``). It sent
the PREab that follows a ``clk_mc`` reset in two consecutive cycles whenever
requests waited, so the first ACT came a cycle late (cycles 534 and 535 of
the same case). And it admitted other requestors' critical heads ahead of a
RANK 0 read, which then took 13 cycles against the bound of 7 in the
critical-head trials of ``latency`` and failed one admission trial of
``all_bank``. With the fixes every run passes, and ``make model-cases``
passed every case but the first two above.

Numbers that the checks use
---------------------------

All timing values, the CA tables, the register map and its defaults, the
minimum reset lengths, the latency bound of 7 and the rate of 0.9 are taken
from *Interface of sweetgum_sched* and typed into the model once. The bench
adds only these:

.. list-table::
   :header-rows: 1

   * - Value
     - Where and why
   * - 8 cycles
     - Slack of the first REFab after an apply that kept refresh enabled,
       and of the PREab of a pipeline case's ``preab`` event, taken from the
       8 cycles of the Refresh section.
   * - 4 ``clk_ring`` + 4 ``clk_mc`` cycles
     - An APPLY that entered the ring earlier than this before the end of
       ``rst_mc_n`` must not take effect after it.
   * - 3 cycles
     - ``dfi_init_start`` falls after ``dfi_init_complete`` is high.
   * - 4000 ``clk_fab`` cycles
     - Longest wait for a port to open after a reset, against a bank
       backlog draining.
   * - 400 cycles
     - Longest wait of a critical read in the budget run, half the period.
   * - 300, 600 and 200 cycles
     - Longest waits in a ``reservation`` round for the two write ACTs, the
       eight hits and the probe read.
   * - 16 and 200 cycles
     - In the ``idle`` run's long period, reads must still wait 16 cycles
       before the earliest boundary and be served within 200 cycles after
       the latest.
   * - 3 cycles per span
     - Added to a REFab's slack for each span of ``dfi_init_complete`` low
       that reaches its due time, for the input's register and the restart
       of the select.
   * - 10 ps
     - Every ``reqN_ready`` is low this long after ``rst_mc_n`` asserts.
   * - 8 cycles per request + 100, and 200 cycles
     - Bounds of `Budget taken by an apply`_ for a held bank and for the
       writes behind a RANK 0 read.
   * - 3 periods
     - Bound of the `Refresh cuts`_ from the first credit.
   * - 2 periods
     - Bound of the `Refresh phase lock`_ from the resume.
   * - 2000 cycles and 24 reads
     - PERIOD and reads per requestor of `REFILL above 4096`_.

What the bench does not check
-----------------------------

``dp_tag`` while ``dp_tag_valid`` is low and ``ring_out`` data while
``ring_out_valid`` is low are not specified and not checked. ``scan_out`` is
left to the flow's scan simulation. The choice among bank candidates by RANK
and bank number, and the holding back of writes behind a RANK 0 read, are
checked only through their effect on the latency run and on the order within
a bank, and the holding back of writes also through the steps of `Budget
taken by an apply`_. The budget account is kept only in the budget and
reservation runs and the last phase of the idle run, where rows identify the
requestor of each ACT. A budget raised by an apply is known to the account
only where the step knows what the requestor had reserved, so the ``random``
run, whose second apply may raise budgets, keeps no account. The protocol checker accepts the RESET MRW as the first command after a
reset while the device has no bank open, as at power-up in the ``ring`` run,
so the rule that PREab still comes first there is judged only by ``model_gated_bank_reset`` and
``model_gated_bank_keeps_row``.

Mutants not caught
------------------

On the present RTL, sign-off's default draw (``signoff run --only
design,bench,coverage,mutants``) caught 26 of 30 mutants over all modules
and 19 of 20 in control logic before the step `REFILL above 4096`_ was
added. One of the five survivors, mutant 32, forces bit 12 of requestor 3's
budget to 0 in every cycle that is not a period boundary
(``budget_regulator.sv:153``). No run had a REFILL with bit 12 set that its
traffic came near, so the default of 0xFFFF merely became 0xEFFF. The step
catches it, because requestor 3 still has 14 of its 24 reads waiting at the
boundary, and the same draw then gives 27 of 30 and 19 of 20. Bit 12 of the
refresh count (mutant 90) is caught in the same way by the last phase of
the ``idle`` run, which sets REFRESH_INTERVAL 4133. The four left change
nothing that the specification lets a port-level bench see.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - Mutant
     - Change
     - Why no run fails
   * - 15
     - ``spacing_timer.sv:25``, constant of ``remaining > 0`` in the tCCD timer
     - The changed constant reads as -1 in the signed compare, and the wait
       there is never negative, so the timer is unchanged.
   * - 23
     - ``config_registers.sv:304``, ``manual_command`` not reset
     - The copy is used only while ``manual_pending`` is set, which is reset,
       and the apply that sets it also loads the copy.
   * - 30
     - ``request_fifo.sv:185``, flush request of FIFO 4 dropped at once after ``rst_mc_n``
     - The ``clk_fab`` side sees the request while ``rst_mc_n`` is low, even
       at its minimum length, and clears its pointer as before (or flushes on
       its own reset). The two sides can differ for a cycle or two after the
       release, while SCHED_ENABLE is still 0, so nothing is admitted.
   * - 107
     - ``ring_node.sv:43``, last ring node loads its data without an access
     - Only ``ring_out_data`` while ``ring_out_valid`` is low changes, which
       the specification leaves open.

Faults seen to fail
-------------------

Each checker was seen to fail on a bad input by placing a corrupting module
between the block and the bench, one fault at a time: a flipped tag ID bit, a
lost tag, a flipped bank bit on a column command, every phase-0 command
moved to phase 1, CKE inverted in phase 3, flipped or lost ring data, ready
high in reset, ``dfi_init_start`` low, an address on an idle phase, credits
given to the block that the data path did not give, every output two cycles
late, a REFILL raised behind the bench's back, lost REFab, lost RD, WR and
PRE, the first PREab lost, a repeated column command, and RANK values changed
behind the bench's back. Each made its run fail with the expected message,
and the unchanged ports passed. The column step of ``all_bank`` was seen to
fail on a scratch copy of the RTL with C1 and C2 swapped on CA5 and CA6 and
the tag's C0 held at 0, and the critical-head trials of ``latency`` failed on
the RTL before the admission fix (13 cycles).

`REFILL above 4096`_ was seen to fail on sign-off's mutant 32, given with
``+signoff_mutant=32`` to a build of the bench on sign-off's mutated
netlist, and on a scratch copy of the RTL that forces bit 12 of one
requestor's budget to 0, once for each of the eight requestors, both in
every cycle between boundaries and only at a charge. Each time that
requestor had 14 of its 24 reads waiting at the boundary (``requestor 3:
14 of 24 row-hit reads not served in the period that the apply started``),
and the unchanged RTL passed.

The long counts of the ``idle`` run were seen to fail on a scratch build that
forced bit 12 of the refresh count to 0 in one run and bit 12 of the period
count in another. With the refresh count the REFab came about 40 cycles after
the apply (``REFab 1 is not within 8 cycles of its due time``). With the
period count all four reads went out in the bench's first period. The
account alone does not see that, since the four reads and their one ACT
charge 7, within the REFILL of 8, so the check that reads still wait before
the boundary is the one that fails.

The directed steps (`Directed steps`_) and the saturation step of
``all_bank`` fail on the RTL of release 1.3 (373ae04) and pass on the RTL
that follows the budget, refresh and reset rules (bcb40fa), both at
WINDOW_DEPTH 12 and at 24 (a build of the bench whose ``dut`` takes
WINDOW_DEPTH 24, run with ``+window_depth=24``). On 373ae04 the bank held by
requestor 3 and the writes behind the RANK 0 read stay unserved, the refresh
cuts send an ACT pair each period from the second boundary (cycles 2388 and
2389 with the defaults) and no column command, a drop of
``dfi_init_complete`` restarts the refresh count (``refresh 4 overdue``),
``dfi_init_start`` rises between ``clk_mc`` edges, and ``reqN_ready`` stays
high at the two ``clk_fab`` edges after ``rst_mc_n`` asserts.

The `Refresh phase lock`_ and the check that no ACT comes in the 8 cycles
before a refresh fail on bcb40fa and pass on the RTL that keeps ACTs out of
those cycles (b3ab663). On bcb40fa the read is never served in trials 2 and
3 (intervals 77 and 78), where its ACT goes out one cycle before every
refresh and the seven writes wait behind it, and the ACT check fails in the
``random``, ``ring`` and ``budget`` runs.
