Protocol models
===============

The order of DRAM commands under the bank protocol and the budgets is the
block's main job, so we check it with two small Murphi models before the
window, picker and selector RTL is written. The message model
(``model/messages.m``) follows requests, bank states and commands as
messages, and a command that the device's bank state does not expect is an
error. The pipeline model (``model/pipeline.m``) follows the charge-and-pick
loop cycle by cycle, with the registers and tables of the design plan and no
other stalls or bypasses. Both are checked with rumur.

``make model`` (or ``make -C model``) builds and runs both, and a third run
of the pipeline model with a refresh grid (below). Each verifier is
generated with ``--threads 2`` and compiled with ``cc -O2 -mcx16``. A run
passes only when the verifier finishes within the make file's time limit and
reports no error. The results go to ``build/model``.

.. list-table:: Design runs
   :header-rows: 1

   * - Model
     - State
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - messages
     - 136 bits
     - 2,535,084
     - 15,417,505
     - 69 s
     - no error
   * - pipeline
     - 260 bits
     - 1,333,749
     - 10,213,637
     - 223 s
     - no error
   * - refresh (period 6, interval 6)
     - 263 bits
     - 1,805,247
     - 7,745,782
     - 152 s
     - no error

Idle fields are undefined (the header of an invalid window entry, the row of
a closed bank, an empty candidate), so that equal states merge.

Message model
-------------

Two requestors send requests to two banks with two rows. Requestor 0 has two
IDs and requestor 1 one. Each bank holds two requests in age order, keeps the
row that it believes open (closed, a row, or unknown after a ``clk_mc``
reset), offers one candidate at a time and has a clock gate that closes once
it has no work. In the block a bank offers in every cycle, but the candidate
that follows a grant to the bank is always refused, so at most one of its
candidates can be granted before it has taken the last decision. The single
candidate of the message model stands for that one. The selector grants or refuses candidates and sends PREab,
REFab and MRW for the refresh engine and for software. The device keeps the
true state of each bank and flags ACT to an active bank, PRE or a column
command to a precharged bank, and REFab or MRW, MRW RESET included, with a
bank active.

The environment can, at any point, make a refresh due, queue a manual MRW or
MRW RESET, reset ``clk_mc`` or one requestor's ``clk_fab``, and refuse any
candidate. A refusal stands for everything outside the model that can turn a
candidate down: rank timers, the overdraft guard, the write hold and a
missing write credit. The model starts just out of a ``clk_mc`` reset with
any rows open in the device.

The model checks:

* ownership: a tag belongs to an outstanding request of its requestor and ID,
  and each request gets one tag,
* data: a column command reaches the request's bank and row, and a write
  takes the data that the data path holds for that request,
* order: column commands of one requestor to one bank and row follow the
  order in which the requests were taken,
* the first command after a ``clk_mc`` reset is PREab,
* deadlock: once refreshes, manual commands and resets stop for good, every
  request can still be served (a rumur ``liveness`` property). Without the
  stop a reset, which drops every request, would always offer a way out.

Left out: the FIFOs and the admission register (a request enters its bank's
window in one step), the backlog, budgets and reservations (their refusals
are covered by the refusal rule, and the pipeline model checks them), the
streak limiter, the criticality bit, DRAM timing and the column address. A
column travels unchanged with its header, and a stale pairing of a tag with
a request is caught by the ownership check.

Pipeline model
--------------

One rule firing is one ``clk_mc`` edge. The state holds the registers of the
plan's pipeline: a FIFO head per requestor, the admission register, each
bank's landing buffer, window (header, valid, row-hit and ACT-reservation
bits, age matrix), open row and candidate register, the issue register, the
budget and reservation of each requestor, the period counter, and each
bank's write hold. At every edge the inputs are a new request at one FIFO
head, a refusal of each bank's candidate (rank timers or write credits), and
a PREab chosen by the refresh engine, which stands for every command on all
banks.

The model follows the specification and the plan as follows:

* a bank picks and registers a candidate in every cycle in which its window
  holds an eligible entry, whether or not its last candidate was granted,
* the selector refuses a bank's candidate in the cycle after a grant to the
  same bank, because that candidate was picked before the bank saw the grant,
* in the cycle after a grant the bank takes the grant from the issue
  register and its pick in that cycle already uses the new state: a column
  command removes its entry by slot, an ACT swaps in the row-hit bits for
  its row, and a PRE clears them,
* a command on all banks refuses every candidate offered in the cycle in
  which it is in the issue register, and the banks pick from the closed
  state in that cycle,
* the selector checks each candidate against the budget register as it
  stands (``COST_ACT + COST_HIT`` for an ACT), refuses writes while any hold
  is set, and chooses by RANK, then bank number,
* a charge lands at the same edge as the issue register, and at a period
  boundary every budget is set to REFILL, so a charge in the last cycle of a
  period is dropped with it,
* admission needs ``budget >= reserved + COST_ACT + COST_HIT`` and a bank
  credit, reserves ``COST_ACT + COST_HIT``, and the reservation is released
  by ``COST_ACT`` at the request's first ACT and by the rest at its column
  command,
* a read of a RANK 0 requestor admitted to a bank with no request waiting
  sets that bank's hold, and the bank then picks oldest first.

The sizes are two requestors (RANK 0 and 1), two banks, two rows,
``COST_ACT`` 2, ``COST_HIT`` 1, ``REFILL`` 4 for both requestors and a
regulation period of 3 cycles.

The model checks:

* no overdraft: no command is sent while its requestor's budget is below
  its cost,
* ownership and data: no candidate is issued in two consecutive cycles, and
  a column command goes to a request that is admitted and not yet served, to
  a bank whose open row is the request's,
* order: as in the message model,
* the device sees no ACT to an active bank and no PRE to a precharged bank,
* R3: a window entry whose requestor's budget does not cover its next
  command exists only in the cases described under `Findings`_, and never
  past the next period boundary. A row hit may be masked only after a column
  command of its requestor took the budget below ``COST_HIT``, in a period
  in which that requestor was charged an ACT with no reservation behind it,
* latency: a row-hit read of a RANK 0 requestor admitted to an empty bank
  reaches the issue register at the fourth edge after it enters the
  admission register (cycles 0 to 4 of the plan's pipeline table), unless a
  PREab, a refusal of its own candidate or another read under a hold takes
  its slot,
* deadlock and livelock: once the inputs stop, some waiting request is
  served within 12 cycles while any waits, so every request is served and
  every hold ends. The run without inputs is simulated from every state at
  the start of a period, which every run without inputs reaches within a
  period. The check fails at 11 cycles, so 12 is the longest gap between
  served requests in this configuration, as it was under the earlier offer
  rule.

Left out, to keep the run under five minutes: the backlog and its refill
reads, the streak limiter, the criticality bit, bank and rank timers (a bank
offers as soon as it may, and refusals stand for rank timers and credits),
REFab and MRW (PREab stands for them), DFI phases and tags, the apply and the
resets. Requestor 1 has one ID and only writes, to row 0. Bank 1 has a
one-entry window. The period of 3 cycles is the register's minimum, which
makes refills and boundaries far more frequent than at the periods in use.

The refresh run (``make -C model refresh``, with ``REFRESH_PERIOD`` and
``REFRESH_INTERVAL``) adds a PREab every REFRESH_INTERVAL cycles, from one
start state per offset of that grid, and the grid keeps running after the
other inputs stop, so its progress check is an exact search for a cycle
without a served request. As in the block, no ACT is granted shortly before
a PREab of the grid: 2 cycles in the model, where an ACT's RD is chosen two
edges after it at the earliest (the block takes 8 cycles, which also leave
room for its own pipeline and other banks). The default size is a period
and an interval of 6, where a read starves without that rule. The sizes
(6, 5), (7, 5), (8, 5), (7, 6) and (8, 6) also finish with no error
(1,074,703 to 3,157,441 states, 98 to 273 s).

Findings
--------

The models found the following in the specification as it stood. The
write hold rules under Command scheduling in the interface specification
come from the first three (the arbiter's own emptiness count, the hold that
ends only at the read's column command, and the held bank's candidate going
first). The pipeline model keeps the earlier text of each as a seeded fault
(see below), and its design run uses the resolution given here.

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
     - Resolution
     - Test
   * - Hold set from the registered ``bank_empty``
     - The flag lags the arbiter by two cycles. A write of requestor 1 to
       bank 0 row 0 is admitted, and a read of requestor 0 to the same row is
       admitted the next cycle, sees bank 0 empty and sets the hold. Bank 0
       picks oldest first, so it offers the write, which the hold refuses.
       The read waits until the hold ends.
     - The arbiter decides emptiness from its own count of admitted requests
       of the bank without a column command, admission register included.
       The read is then always the oldest request of its bank.
     - ``model_hold_bank_empty``
   * - Hold ends at the period boundary
     - A read admitted in the last cycle of a period loses its hold one cycle
       later, and a write of the same requestor in bank 0 goes first. The
       read misses the latency bound (in the block, tWTR adds 2.5 cycles
       more).
     - The hold ends only at the read's column command. With the emptiness
       above, the read is its bank's oldest request and its budget is
       reserved, so it is always picked, and the deadlock check shows that
       every hold ends.
     - ``model_hold_ends_at_period``
   * - Another RANK 0 candidate in a lower bank
     - The read under the hold is offered in bank 1 in the same cycle as an
       ACT of the same requestor in bank 0. Bank 0 wins on bank number.
       Under the earlier offer rule, in which a bank waited for the decision
       before picking again, the lost cycle became two, one more than the
       latency bound leaves. Under the present rule the loss is one cycle:
       with the fault and a bound of 5 edges the model finds no error
       (1,341,229 states). The pipeline's spare cycle would cover that with
       two banks, but in the block every other bank with a RANK 0 candidate
       can take one cycle in turn.
     - A bank whose hold is set goes first among bank candidates, the lower
       bank number first if there are several. The bound holds unless
       another read under a hold takes the slot, which happens only after
       that read was itself delayed.
     - ``model_hold_bank_not_first``
   * - All-bank command between a request's ACT and its column command
     - A PREab closes the row of a request whose ACT reservation was already
       released. Its second ACT is charged ``COST_ACT`` with no reservation
       behind it, so the budget can fall below the reservation. The request,
       and other requests of the same requestor, can then be masked until
       the period ends. With reservations in place this is the only case in
       which the overdraft guard refuses a candidate.
     - The guard passes an ACT only when the budget covers
       ``COST_ACT + COST_HIT``, so an ACT never leaves the budget short of
       one column command. Masked entries end at the next boundary, where
       the budget is at least the reservation, and at least
       ``COST_ACT + COST_HIT`` while requests wait. The model's guard does
       the same. Its R3 check allows masked entries only for a cut request,
       or in a period in which its requestor was charged such an ACT, and
       both end at the next boundary, where the model sets the budget to
       REFILL, which is at least the reservation. Under the earlier guard,
       which passed an ACT on ``COST_ACT`` alone, the refresh run finds two
       ACTs in one period leaving nothing for either column command, every
       period (seeded fault ``ACT_GUARD_ACT_ONLY``).
     - ``model_refresh_cut``
   * - Refresh interval equal to the period
     - A PREab falls due one cycle after each boundary's ACT, and REFILL 4 is
       less than ``2 COST_ACT + COST_HIT``, so the read's second ACT never
       fits in its period and the read starves under either guard.
     - No ACT is granted in the last 2 cycles before a PREab of the grid
       (8 in the block).
     - ``budget`` (phase-locked refresh step)

Note that the latency bound of the interface specification (Latency and
throughput) therefore also depends on the second and third rows.

Decisions
---------

The specification does not fix the following, and the models take them as
stated here.

#. The picker does not skip a write that the hold or a missing credit
   refuses. It offers the same oldest hit again and the selector refuses it.
   A picker that masked held writes would let a younger read of the same
   requestor to the same row overtake the write (seeded fault
   ``PICKER_SKIPS_HELD_WRITE``).
#. The bank's pick in the cycle in which a command on all banks is in the
   issue register uses the closed state, as it does for a granted command.
   A pick from the state before it offers a RD in the next cycle, when the
   selector no longer refuses it (seeded fault ``PICK_BEFORE_ALL_BANK``).
#. The row-hit bits that a granted ACT swaps in cover the request written
   from the landing buffer during the offer cycle.
#. The selector refuses the candidate that follows a grant to its bank
   whatever it is, even one for another entry that would still be correct,
   because the bank picked it without the grant. A PREab in the issue
   register is not a grant to a bank for this rule, since every candidate
   is refused in that cycle anyway.
#. A bank credit comes back as soon as the column command is in the issue
   register, and the hold's emptiness test uses the same count.
#. Among banks whose hold is set, the lower bank number goes first, and the
   hold bank picks oldest first over eligible entries only.
#. After a ``clk_mc`` reset the PREab is sent when it is first needed: before
   the first ACT, REFab or MRW, MRW RESET included. It is not sent on its
   own at the end of the reset.
#. MRW RESET waits for a PREab while any bank may be open, like every MRW.
   LPDDR2 takes an MRW, the RESET included, only with every bank idle (JEDEC,
   *Low Power Double Data Rate 2 (LPDDR2)*, Command truth table and Mode
   Register Write). The first form of this decision sent MRW RESET without a
   PREab, which the testbench's device model flagged in
   ``model_gated_bank_keeps_row`` with bank 0 open.
#. The selector keeps one flag per bank for whether it may be open, set by
   that bank's ACT and by a ``clk_mc`` reset, and cleared by that bank's PRE
   and by every command on all banks. No PREab is sent ahead of a REFab or
   MRW when PREs have closed every bank.
#. The ``reqN_ready`` hold after a ``clk_fab`` reset waits for admitted reads
   as well as writes. A reused read ID gives two tags with one requestor and
   ID (seeded fault ``READY_BEFORE_DRAIN``).

Seeded faults
-------------

Each model catches a seeded fault. ``make -C model fault-MODEL-NAME`` builds
the model with ``FAULT_NAME`` set to 1 and fails, as it must, and writes the
counterexample to ``build/model/MODEL-NAME.txt`` in the format below.
``make -C model faults`` runs all of them with one thread (so the search is
breadth first and the counterexample a shortest one), and passes only if
every one is caught.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Reported
     - States
   * - ``fault-messages-GATED_BANK_KEEPS_ROW``
     - a gated bank does not take the state of a command on all banks (R1)
     - deadlock
     - 636,410
   * - ``fault-messages-NO_PREAB_AFTER_RESET``
     - the block forgets the rows open in the device at a ``clk_mc`` reset
     - MRW with a bank active
     - 445
   * - ``fault-messages-READY_BEFORE_DRAIN``
     - ``reqN_ready`` returns at the end of the FIFO flush
     - tag does not belong to an outstanding request
     - 4,025,061
   * - ``fault-messages-PICKER_SKIPS_HELD_WRITE``
     - the picker masks writes while writes are held
     - column commands out of order
     - 734,814
   * - ``fault-pipeline-NO_REFUSAL_AFTER_GRANT``
     - the selector does not refuse the candidate that follows a grant to
       the same bank (R2)
     - one candidate issued twice
     - 234
   * - ``fault-pipeline-PICK_BEFORE_ALL_BANK``
     - the pick in the cycle of a PREab uses the state before it
     - column command to a precharged bank
     - 25,479
   * - ``fault-pipeline-NO_GUARD``
     - no overdraft guard
     - overdraft
     - 32,347
   * - ``fault-pipeline-NO_RESERVATION``
     - admission checks the budget without the reservation (R3)
     - masked entry without cause
     - 16,178
   * - ``fault-pipeline-HOLD_FROM_BANK_EMPTY``
     - the hold is set from the registered ``bank_empty``, as the
       specification first had it
     - no progress once the inputs stop
     - 200
   * - ``fault-pipeline-HOLD_ENDS_AT_PERIOD``
     - the hold also ends at the period boundary, as the specification first
       had it
     - latency bound missed
     - 197,783
   * - ``fault-pipeline-HOLD_BANK_NOT_FIRST``
     - a bank under a hold has no priority over RANK, as the specification
       first had it
     - latency bound missed
     - 584,317
   * - ``fault-pipeline-ACT_GUARD_ACT_ONLY``
     - the guard passes an ACT on ``COST_ACT`` alone
     - masked entry without cause
     - 127,609
   * - ``fault-refresh-ACT_GUARD_ACT_ONLY``
     - the same, with the refresh grid
     - no progress
     - 166,464
   * - ``fault-refresh-NO_REFRESH_LOOKAHEAD``
     - ACTs are granted up to the PREab of the grid
     - no progress
     - 23,190

The shortest counterexample of ``NO_REFUSAL_AFTER_GRANT`` is one read to a
closed bank, whose ACT is sent twice. With the candidate after the ACT
refused by a rank timer, the same fault sends the RD twice, and that case is
kept as a second test. The earlier offer rule, in which a bank waited for
the decision on its candidate before picking again, is not kept as a seeded
fault. It passes every check of the model, and its fault is throughput
(banks locked onto one cycle parity after a refresh), which the model does
not measure and the testbench's workload run does.

With the gated-bank fault the shortest counterexample is at power-up: an
MRW is applied while every bank is gated, the PREab sent ahead of it leaves
the gated banks in the unknown row state, so they never offer, and no
further PREab follows because the selector takes the rows as closed. The
test keeps the same steps with MRW RESET in place of the MRW. The classic
case, in which a later read to the old row is sent as RD to a precharged
bank, is longer and is kept as its own test.

Directed tests
--------------

Every counterexample is kept as a directed test in
``tests/cases/model_NAME.txt``. A file starts with a comment line (``#``)
that names the case, then the model's name, then optional settings
(``set NAME VALUE`` with a register name, REFILL for every requestor), then
one event per line in time order, ending with ``end``, and last the
expected outcomes (``expect`` and a sentence). After ``end`` no further
inputs are given, and the block runs until every request has been served.
The testbench matches each sentence word for word with a check of its own,
so a new sentence needs a new check.

In a pipeline case the number before an event is the ``clk_mc`` cycle:

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``request R read|write bank B row W``
     - From this cycle the request of requestor R is at its FIFO's
       synchronized output (cycle 0 of the pipeline table), column 0.
   * - ``stall bank B``
     - Bank B's candidate is refused in this cycle by a rank timer or a
       missing write credit. A bench gets this by withholding a credit for a
       write, or by an ACT within tRRD for an ACT.
   * - ``preab``
     - The refresh engine's PREab is chosen in this cycle.
   * - ``end``
     - No more inputs.

Cycle 0 starts a regulation period. A bench runs the block with the case's
PERIOD, so every event keeps its distance to the others and to the period
boundaries.

In a message case the number is only a step count that orders the events,
and the block may do any amount of work between them:

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``device bank B open row W``
     - Before the first command the device has row W of bank B open, as
       after a ``clk_mc`` reset in mid-traffic.
   * - ``request R read|write bank B row W``
     - Requestor R sends the request, with the next free ID.
   * - ``idle bank B``
     - Bank B has served its requests and its clock gate closes.
   * - ``manual mrw`` and ``manual mrw_reset``
     - Software applies a MANUAL_CMD of MRW, to a mode register other than
       63 or to 63.
   * - ``refresh``
     - A refresh falls due.
   * - ``reset mc`` and ``reset fab R``
     - ``rst_mc_n``, or ``rst_fab_n`` while requestor R's requests wait, is
       asserted for its minimum length.
   * - ``stall bank B``
     - Bank B's candidate is refused once.
   * - ``write_hold on`` and ``write_hold off``
     - Writes are held from here on, for example by a RANK 0 read to an
       empty bank or by withholding write credits, or no longer held.
   * - ``end``
     - No more inputs.

.. list-table:: Cases
   :header-rows: 1

   * - File
     - Source
   * - ``model_gated_bank_keeps_row.txt``
     - R1, a longer counterexample of the gated-bank fault
   * - ``model_gated_bank_reset.txt``
     - the gated-bank fault, shortest counterexample with MRW RESET
   * - ``model_no_preab_after_reset.txt``
     - the missing PREab after a ``clk_mc`` reset
   * - ``model_ready_before_drain.txt``
     - ``reqN_ready`` after a ``clk_fab`` reset
   * - ``model_picker_skips_held_write.txt``
     - decision 1
   * - ``model_refusal_after_grant.txt``
     - R2, the offer protocol, a duplicate ACT
   * - ``model_refusal_after_grant_read.txt``
     - R2, the offer protocol, a duplicate RD
   * - ``model_pick_before_all_bank.txt``
     - decision 2
   * - ``model_refresh_cut.txt``
     - the fourth finding, from the missing guard
   * - ``model_reservation.txt``
     - R3, admission without the reservation
   * - ``model_hold_bank_empty.txt``
     - the first finding
   * - ``model_hold_ends_at_period.txt``
     - the second finding
   * - ``model_hold_bank_not_first.txt``
     - the third finding
