Budget, refresh and port mends in one new layout (runs 033 to 036, release 1.4)
================================================================================

Release 1.3 had five functional faults, each shown at the ports of the RTL, and two hand-off
faults. An apply that lowered a REFILL or raised a cost left admitted requests with no budget,
so they held their bank's window and a write hold for ever. A second ACT after a refresh had
cut a row had no reservation behind it, and two such ACTs in a period could leave nothing for
the column commands, in every period. A short drop of ``dfi_init_complete`` restarted the
refresh count and cleared a due refresh. ``dfi_init_start`` took the asynchronous reset between
``clk_mc`` edges. The requestor ports learned of ``rst_mc_n`` only through the flush handshake,
up to three ``clk_fab`` edges late. The SRAM derates scaled the macro's delays but not its
setup and hold times, and the integration notes gave run 020's figures.

The changes
-----------

* RTL, ``budget_regulator`` and ``admission_arbiter``: at a boundary a budget is set to the
  largest of REFILL, the requestor's reservation and, while a request of it waits, COST_ACT +
  COST_HIT; ``budget_raised`` keeps such a requestor from being admitted until a boundary gives
  it REFILL again.
* RTL, ``command_selector``: an ACT needs COST_ACT + COST_HIT, the refresh count runs while
  ``dfi_init_complete`` is low, and no ACT is sent in the 8 cycles before a refresh falls due
  (case F of the design review: with REFILL 4 and PERIOD equal to REFRESH_INTERVAL the refresh
  cut the boundary's ACT in every period).
* RTL, ``dfi_command``: ``dfi_init_start`` is set from ``outputs_enabled`` at a clock edge.
* RTL, top and ``request_fifo``: a second reset synchronizer takes ``rst_mc_n`` onto
  ``clk_fab``, and ``write_ready`` clears asynchronously on either reset.
* Constraints: every SRAM derate is set with ``-cell_check`` as well as ``-cell_delay``. With
  the kit's Liberty a flop into ``csb0`` reads a setup time of 0.103 ns with ``-cell_delay
  -late 2.3`` and 0.237 ns with ``-cell_check -late 2.3``; the hold time of -0.056 ns reads
  -0.034 ns with ``-cell_check -early 0.6``.

``signoff run --only design,bench,coverage,mutants`` on 1a0f0d2 (the RTL of b3ab663 with the
bench's new steps): 14, 17, 3 and 2 items pass, column rate 0.937, latency 6 cycles, mutants
27 of 30 over all modules and 19 of 20 in control logic, survivors 15, 23, 30 and 107.

Runs
----

Run 033 (373ae04, the constraint change alone, 6 threads) was stopped in its repair stage once
the RTL mends were ready. Run 034 (bcb40fa, 8 threads) reached detailed routing and was stopped
once the design review had found case F; its global routing read setup -0.85 ns before repair,
-0.26 ns after and -0.30 ns (TNS -2.09) after antenna repair, with the worst paths from the issue
register to bank 0's queue flops in the spine and into the admission arbiter's bank credits.

Run 035 is ``make signoff`` from a clean checkout of b3ab663 at 8 threads (16:28 to 20:13
UTC, with run 034 beside it at a lower priority until 17:28). Synthesis gave
45,846 cells (run 030: 45,049) and placement 50,211. The tree stage read setup +0.31 ns and
hold +0.10 ns after repair, with the spine's sinks at 3.427 to 4.180 ns by the estimate; global
routing read -0.93 ns before repair, -0.01 ns (TNS -0.03) after and -0.16 ns (TNS -0.26) after
antenna repair. Detailed routing ended with no violation at its 32nd iteration, after one met1
short had stood from the 19th; its antenna rounds found 121 and then 14 nets (run 032: 3, 1
and 0), and the first round's reroute started from 11,856 violations.

Its rule round resized 29 clock drivers, copied 14 and padded the scan port registers, 68 cells
in all, and laid 165 nets again. Nine of them came out more than 1.5 times and 50 um longer
than before, and after the relay route on a fresh global route four still were::

    rules_relay: lengthened bank\[5\].u_bank_queue.candidate\[26\] 422 -> 798 um (pins' spanning tree 395 um)
    rules_relay: lengthened u_command_selector.hold_update 57 -> 1464 um (pins' spanning tree 68 um)
    rules_relay: lengthened net3524 1007 -> 2459 um (pins' spanning tree 990 um)
    rules_relay: lengthened _14211_ 461 -> 1015 um (pins' spanning tree 322 um)
    Error: rules.tcl, 29 flow stopped: rules: 4 rerouted nets lengthened by more than 1.5 times and 50.0 um

This is the fault of run 031: the incremental reroute in the spine's dense middle. Run 032
recovered through the relay and run 035 did not. The database was saved as
``rules.failed.odb`` in the run's build folder. A trial that raised the length factor to 2.5
restarted from global routing, since the factor lies in a settings section that global routing
hashes, and was stopped at once.

The relay's guides on ``rules.failed.odb`` showed the cause: ``hold_update`` runs from an
``o21ai_1`` at (1504.6, 705.8) um to two clock gates 50 um above it, and its guides went north
to y = 1083 um and east to x = 1690 um around the spine's middle, where the relay's congestion
report gave gcells of capacity 0. Two trials on that database, each removing the four nets'
wires and guides and running the flow's detailed route:

* one guide box over all of a net's pins, widened by two gcells, on li1 to met4: 422 -> 406,
  57 -> 71, 1,007 -> 1,074 and 461 -> 389 um, no violation left, 29 minutes, 22 of them in one
  worker over the widest box;
* guides along the pins' spanning tree, each edge's box widened by one gcell: 405, 71, 1,064
  and 356 um, no violation left, 6 minutes.

Commit 3d7791f makes the second the relay (``eco_tree_guides`` in ``flow/lib/eco_route.tcl``).

Run 036
-------

Run 036 is run 035's build folder continued at 3d7791f (then 2619141 for sign-off's crossing
list), 8 threads, from 22:15 UTC. No input of synthesis through detailed routing differs
between b3ab663 and 3d7791f, so those stages kept run 035's databases (the trial's hash of the
settings in ``grt.inputs`` was put back to the committed file's); extraction, the rule round
and every later stage ran again. ``make final gds reports image views`` ended at 23:28, then
sign-off and the own checks ran side by side as in ``make signoff``.

The rule round did what run 035's did up to its first reroute: 29 clock drivers resized, 14
copied, 68 cells changed, 165 nets laid again, the same nine nets over the limit. The relay
laid those nine along their trees with no violation left after its fifth iteration (273 at the
first), and none stayed over the limit; on ``rules.odb``, after two antenna rounds (2 nets,
then 0)::

    relay: bank\[5\].u_bank_queue.candidate\[13\] 522 um (pins' spanning tree 407 um)
    relay: bank\[5\].u_bank_queue.candidate\[19\] 246 um (pins' spanning tree 245 um)
    relay: bank\[5\].u_bank_queue.candidate\[26\] 407 um (pins' spanning tree 395 um)
    relay: _34741_ 135 um (pins' spanning tree 134 um)
    relay: _34747_ 167 um (pins' spanning tree 168 um)
    relay: u_command_selector.hold_update 71 um (pins' spanning tree 68 um)
    relay: net3524 1067 um (pins' spanning tree 990 um)
    relay: _14211_ 363 um (pins' spanning tree 322 um)
    relay: _29699_ 52 um (pins' spanning tree 52 um)

The timing ECO started from -0.54 ns (TNS -4.31) setup and +0.06 ns hold on the round's
extracted parasitics, changed 15 cells, laid 51 nets again with no antenna over the ratio, and
the shift round found no hold miss. The final report (extracted, one corner a session): setup
+0.160 ns at ss (``u_command_selector.issue[60]`` to bank 3's picker), hold +0.056 ns at ff and
+0.375 ns at ss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032 (release 1.3)
     - Run 034
     - Run 035
     - Run 036 (release 1.4)
   * - Synthesis cells
     - 45,049 (run 030)
     - 45,647
     - 45,846
     - run 035's
   * - Setup after the tree's repair
     - +0.40 ns
     - +0.40 ns
     - +0.31 ns
     - run 035's
   * - Setup at global route, after antenna repair
     - +0.02 ns
     - -0.30 ns
     - -0.16 ns
     - run 035's
   * - Antenna nets after detailed routing
     - 3, 1, 0
     - not reached
     - 121, 14, 0
     - run 035's
   * - Rule round
     - passed after the relay
     - not reached
     - stopped, 4 nets
     - passed after the relay along the trees
   * - Sign-off setup at ss, hold
     - +0.159, +0.059 ns
     - not reached
     - not reached
     - +0.159, +0.053 ns
   * - Spine insertion and skew, all-sink skew
     - 4.110, 0.711, 0.850 ns
     - not reached
     - not reached
     - 4.052, 0.757, 0.852 ns
   * - Idle power ratio
     - 16.9%
     - not reached
     - not reached
     - 17.3%

Sign-off of run 036 at 2619141: ``SIGNOFF OPEN sweetgum_sched (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record``. The first sign-off,
at 3d7791f, failed ``crossings`` alone (``rst_mc_n`` into ``u_reset_sync_mc_fab``, with no
``[[crossing]]`` entry) and left ``sdc`` open on the derate ``tool:`` row; every other item
passed. Of the own checks, scan shift through every chain, the four-state reset check,
``check-views`` (every port within 0.025 ns), ``idle-power`` (6.816 over 39.292 mW) and every
damaged case pass; ``check-clock-tree`` misses in the spine (4.052 ns, 0.757 ns) and over all
7,091 sinks (0.852 ns), every bank within (at most 3.683 ns and 0.379 ns). ``signoff run
--release`` on the same database: ``SIGNOFF FAIL sweetgum_sched (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, levels, faults`` (00:11 to 01:16 UTC, beside the sign-off above), the derate ``tool:`` row failing under the release bars.
