Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it step by
step. Cases R1 to R15 came from that review and cases A to E from a second
reading of the specification. Cases F to J came from the same kind of review
of the changes after release 1.3 (the budget at a boundary, the ACT guard,
refresh through ``dfi_init_complete`` drops, ``dfi_init_start`` at an edge
and the requestor ports on ``rst_mc_n``). The fixes are in the plan and the interface
specification, and the models' own findings are in Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 3 serves a read of row 200 and goes idle, and its gate closes
       with row 200 recorded open. A refresh (PREab, REFab) goes out while
       the bank has no clock. The next read of row 200 is taken as a hit and
       sent as RD to a precharged bank.
     - blocks sign-off
     - A command on all banks enables every bank gate the cycle before it
       issues, refuses waiting candidates, and every bank takes the closed
       state and tRP from the issue register.
     - ``all_bank``, ``model/messages``, ``model_gated_bank_keeps_row``
   * - R2
     - Bank 2 holds two hits on row 7. It picks again while its first RD is
       being chosen, so the same request is offered twice (two RD, two tags,
       two charges). With a PRE as the first candidate, a hit on row 7
       follows it.
     - blocks sign-off
     - The selector refuses a bank's candidate in the cycle after a grant to
       the same bank, because it was picked before the bank saw the grant.
       In that cycle the bank takes the grant and picks from the new state,
       so it sends at most every other cycle. The first fix, a bank waiting
       for the decision before picking again, locked all banks onto one
       cycle parity after each refresh and held all-read row-hit traffic far
       below 0.9 column commands per cycle (design plan, The charge-and-pick
       loop). The bank bits sit in address [7:5],
       so sequential traffic uses all eight banks.
     - ``random``, ``workload``, ``model/pipeline``,
       ``model_refusal_after_grant``, ``model_refusal_after_grant_read``
   * - R3
     - Requestor 6 fills bank 3 with misses and runs out of budget. Its
       masked entries keep the window full, and requestor 0's critical read
       to bank 3 waits for the next period. No budget is overdrawn, but the
       bandwidth promised to requestor 0 is gone.
     - breaks the safety case
     - Admission reserves ``COST_ACT + COST_HIT`` per request and admits
       only while the budget less the reservation covers one more. The
       reservation is released as the commands issue.
     - ``budget``, ``model/pipeline``, ``model_reservation``,
       ``model_refresh_cut``
   * - R4
     - With data held for one write, ``dp_wr_ready`` stays high for three
       cycles and three writes go out. The picker reorders writes, so the
       data path cannot tell which is next, and sampling the level in the
       select cycle misses the 6.7 ns budget by 0.3 to 0.9 ns.
     - blocks sign-off
     - ``dp_wr_ready`` is a credit pulse, registered at the east pins and
       counted by the selector. Writes are presented only with their data
       held, and the data path finds the data by requestor and ID.
     - ``random`` (data path model with withheld credits), placed timing of
       the credit path
   * - R5
     - A RANK 1 write is on the DFI in cycle 5, phase 2. Write-to-read
       turnaround is 10 memory clocks, so the top-priority row-hit read goes
       out no earlier than cycle 8, past the 7-cycle bound. A refresh adds
       about 10 cycles.
     - costs a redesign later
     - The choice goes to the highest-ranked candidate, and a RANK 0 read
       admitted to an empty bank holds new writes back (see A). The bound
       excludes a running refresh sequence.
     - ``latency``, ``model/pipeline``
   * - R6
     - ``rst_fab_n`` falls 0.1 ns before the ``clk_mc`` edge that admits
       FIFO 2's head. An asynchronous flush moves the pointer inside the
       arbiter's setup window and a half-stale header is admitted. A
       ``clk_mc`` reset can leave ``dfi_cs_n`` low under a half-reset CA
       word.
     - breaks the safety case
     - The flush crosses by handshake and each side clears on its own clock.
       The minimum reset lengths cover the round trip. The DFI outputs take
       their reset values on a ``clk_mc`` edge.
     - ``reset_fab``, ``reset_mc``, ``reset_all``, the four-state reset
       simulation
   * - R7
     - Software polls MR4 with MRR while reads are in flight. The MRR burst
       comes back without a tag, and every later read is paired with the
       wrong requestor.
     - costs a redesign later
     - No MRR. The manual command register sends MRW (ZQ calibration
       through MRW), and the refresh interval for temperature is set by
       configuration.
     - ``ring``
   * - R8
     - ``clk_mc`` is reset alone after an odd number of applies. Its copy of
       the toggle request clears, so leaving reset looks like a new request
       and applies the staged values, enable bit included, with every row
       taken as closed.
     - costs a redesign later
     - On leaving reset the ``clk_mc`` side takes the synchronized request
       as already seen, and a status bit tells the ring of the reset.
     - ``reset_mc``, ``reset_ring``
   * - R9
     - The trunk from the southwest pin to the far bank gates is 3.4 to
       3.6 mm. With clkbuf_16 every 500 um the buffers give 0.72 ns/mm and
       the insertion delay comes to 4.1 to 4.5 ns against 3.8 ns.
     - blocks sign-off
     - Trunk buffers about 1 to 1.2 mm apart on double-width met3 and met4,
       a NAND scan mux, two-level leaf trees, no ``clk_mc`` sinks in the
       east strip, estimate 3.5 ns. The SRAM columns move west if the placed
       trunk misses.
     - trunk-only timing after the first placement, insertion script on
       every clock tree run (runs/)
   * - R10
     - WINDOW_DEPTH chosen from the synthesized count lands at 40,000 to
       42,000 placed cells, because placement adds 5 to 10% in clock,
       repair and hold buffers.
     - minor
     - The depth is set from the count after placement and repair.
     - cell counts at synthesis and after placement (runs/)
   * - R11
     - The core was sized without taps, about 0.05 mm2, which puts
       utilization at 47 to 48%.
     - minor
     - Taps are counted when the outline is sized.
     - utilization script
   * - R12
     - The SRAM has a typical view only, and 10% derate does not bound it at
       ss, where the kit's cells are 1.8 to 2.3 times slower.
     - minor
     - A late derate of 2.3 at ss and an early derate of 0.6 at ff on the
       SRAM arcs, stated in the specification.
     - placed timing with the SRAM derate
   * - R13
     - All-row-hit traffic with 10% writes turns the bus on 18% of commands
       and gives about 0.74 column commands per cycle. Reads alone with
       refresh give about 0.93.
     - at risk
     - The throughput run is all reads. Below 0.9, the selector pairs a row
       command with a column command in another DFI phase.
     - ``workload`` (``FIGURE column_rate``)
   * - R14
     - About 1,700 ungated ``clk_mc`` flops draw about 7.5 mW in idle
       against about 35 mW of clock power at full load, which uses most of
       the 18% idle ratio.
     - at risk
     - Every register group with an enable is clock-gated by synthesis.
     - ``idle``, idle power script
   * - R15
     - The pick and select paths each come to about 10 ns at ss against
       about 11.2 ns usable.
     - at risk
     - ``budget - cost`` is precomputed per requestor, and wide selects are
       AND-OR.
     - placed timing at ss
   * - A
     - The write hold lasted only while the read sat in the admission
       register, so a write issued while the read moved through the landing
       buffer and window still put its 2.5-cycle turnaround in front of the
       RANK 0 read. Holding writes until the read
       issues instead hangs when an older write to the same row waits in
       the read's bank, since that bank picks oldest first.
     - blocks sign-off
     - Writes are held from the admission of a RANK 0 read to a bank with no
       request waiting until that read's column command. The read's bank
       picks oldest first and its candidate goes before the other banks'.
       The emptiness count, the end of the hold and the held bank's
       priority came from the pipeline model's findings on the first form of
       this fix (Protocol models, Findings).
     - ``latency``, ``model/pipeline``, ``model_hold_bank_empty``,
       ``model_hold_ends_at_period``, ``model_hold_bank_not_first``
   * - B
     - Requestor 4 is reset on ``clk_fab`` while its write with ID 3 waits in
       bank 1. It restarts, reuses ID 3 for a new write, and the data path
       replaces the held data, so the old write goes out with the new data.
     - breaks the safety case
     - After a ``clk_fab`` reset ``reqN_ready`` stays low until requestor
       N's admitted requests have had their column commands.
     - ``reset_fab``, ``model/messages``, ``model_ready_before_drain``
   * - C
     - ``clk_mc`` is reset with row 9 open in bank 5. The block takes every
       bank as closed, and its next ACT to bank 5 goes to an active bank.
     - blocks sign-off
     - The first command after every ``clk_mc`` reset is PREab, also ahead
       of a manual MRW RESET, and ACT, REFab and MRW wait tRPab after it.
     - ``reset_mc``, ``model/messages``, ``model_no_preab_after_reset``,
       ``model_gated_bank_reset``
   * - D
     - A read at byte address 0x04 has C0 = 1. C0 is not on the CA bus, so
       the device starts the BL8 burst at column 0, while the tag's bits 2:0,
       which the specification called the burst order, say 001 and read as
       a burst starting at word 1. A data path built on that reading returns
       the words shifted by one.
     - costs a redesign later
     - The specification states that the device takes C0 as 0 and starts the
       burst at column C2 C1 0 in the burst order set in MR1, and that the
       tag carries C2 to C0 of the request, which name the burst's start and
       the word the address points at.
     - ``all_bank`` (column step), the scoreboard's column match in every
       run
   * - E
     - Requestors 1 to 7 each offer one critical read, in the same cycle as a
       non-critical row-hit read of the RANK 0 requestor to the idle bank 0.
       Critical heads go first, so the read is admitted in its eighth cycle
       and reaches the DFI outputs 13 cycles after its FIFO's synchronized
       output, against the 7 that the requirement gives the top-priority
       requestor.
     - blocks sign-off
     - The top-priority requestor is the one with RANK 0, and its bound holds
       whatever other requestors send, so heads of RANK 0 requestors are
       admitted ahead of critical heads, and critical heads ahead of the
       other RANK values.
     - ``latency`` (critical-head trials), ``all_bank``
   * - F
     - COST_ACT 3, COST_HIT 1, REFILL 4 for the RANK 0 requestor 0 and PERIOD
       equal to REFRESH_INTERVAL, with a refresh falling due 2 to 3 cycles
       after each boundary. Requestor 0's read to an empty closed bank sets
       the write hold. At each boundary its ACT leaves a budget of 1, the
       refresh closes the row before the RD, and the second ACT needs 4. The
       phase never moves, so the read and every held write wait for ever.
     - blocks sign-off
     - No ACT is sent in the 8 cycles before a refresh falls due, so a row
       opened before a refresh has time for its column command.
     - ``budget`` (phase-locked refresh step), ``model/pipeline`` refresh run
   * - G
     - ``rst_mc_n`` asserts 3 ns before a ``clk_fab`` edge while requestor 3
       offers a request. ``reqN_ready`` falls inside the requestor's input
       window, and a requestor that is not reset can see the request as
       taken while the block does not take it.
     - costs a redesign later
     - None in the block. The requirement allows no transfer while the logic
       behind a port is in reset, so the port closes at once. The interface
       states that the fall is asynchronous and that a request offered at
       the nearest edge is dropped with the rest.
     - ``reset_mc`` (``rst_mc_n`` swept over a ``clk_fab`` cycle)
   * - H
     - An apply changes RANK 0 to requestor 0 at edge E. The budgets are set
       at E + 1, so the RD chosen between the two edges is charged to the old
       period at the new costs, and the specification placed the boundary at
       E.
     - costs a redesign later
     - The interface places the boundary at the edge after the one at which
       the values take effect.
     - none (specification text)
   * - I
     - An apply lowers REFILL 0 from 40 to 20 while ten hits wait. The budget
       is raised to 40, and a new RANK 0 hit read is not admitted until the
       next boundary, although budget is left.
     - costs a redesign later
     - The latency bound holds in a period that started with the budget at
       REFILL, and the interface says so.
     - none (specification text)
   * - J
     - ``dfi_init_complete`` stays low for more than one refresh interval.
       One refresh is kept due and the others are not sent.
     - costs a redesign later
     - The interface states that at most one refresh is kept due.
     - none (specification text)
