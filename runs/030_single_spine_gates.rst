Single spine gates with leaves below them (runs 030 to 032, release 1.3)
========================================================================

The idle power check misses: run 029 measured 9.341 mW of standard-cell power in the bench's
idle window against 40.481 mW in its workload window, 23.1% against 18%
(``scripts/idle_power.sh`` on sign-off's power check of the final netlist with its parasitics).
Two attempts are on record before this one: clkbuf_8 in place of clkbuf_16 at the leaves (run
018 on, ``flow/sweetgum_sched/setup.tcl``), and load enables on the spine registers (RTL after
freeze, commit e5e026c, measured from run 020 on).

Where run 029's idle power goes
-------------------------------

Read from the instance table of sign-off's idle power run (``power/instances.tsv``, tt, 9.460
mW with the SRAMs), grouped by cell name. Clock buffers are 5.86 mW of it, the gates 1.18 mW,
flops 1.74 mW and data buffers 0.33 mW; the rest of the logic is under 0.1 mW. The clk_mc part that runs whatever the enables
(mW)::

    clk_spine_gates level-one, 27 clkbuf_16        1.638   (1.272 of it the output nets)
    clk_spine_gates leaves, 81 clkbuf_8            1.284
    spine gates and their copies, 364              1.046
    clk_mc pad cells (gates and spine leaves), 103 0.372
    clk_spine_registers tree, 38 buffers           1.079
    column taps, trunk, spine taps                 0.271

The spine's 79 synthesis gates had been copied once per cluster of their registers (at most 10
within 120 um, run 008), 346 gates in all after the tree and 364 after the rule round, and the
tree that reaches every copy runs in idle: 3.97 mW with the gates, 4.34 with the pad cells,
nearly half of the idle figure. Its 27 level-one buffers sit beside the gates' tap at the
spine's center and each drives a net to three leaves somewhere on the 1.9 mm spine.

The flops that clock in idle are mostly synchronizers (0.65 mW in the request FIFOs) and
``u_admission_arbiter.reserved``, 128 flops at 0.453 mW behind eight gates that stay open: the
register clears whenever its requestor has nothing waiting, which in idle is every cycle.

The change
----------

* RTL (``rtl/admission_arbiter.sv``): a reservation clears only when it is not already clear.
  The value of every register is the same in every cycle: yosys ``equiv_make``,
  ``equiv_simple -seq 5`` and ``equiv_induct -seq 5`` proved the old and new
  ``admission_arbiter`` equivalent (1,729 of 1,729 equivalence cells), and
  ``signoff run --only design,bench,coverage,mutants`` passed 14, 17, 3 and 2 items with the
  same figures (column rate 0.937, latency 6 cycles) and the same four survivors (16, 22, 31,
  107).
* Clock tree (``flow/lib/cts.tcl``): a spine gate whose registers form more than one cluster
  stays single, at their centroid, and drives a clkbuf_8 leaf at each cluster's center; the
  gates' tap drives clkbuf_16 leaves beside it, eight gates a leaf, with no level-one buffers
  (``cts_gate_leaf_at_driver``, from the trials of run 028). The always-running tree then ends at
  79 gates, and each enable drives one gate where it drove up to eleven copies.

Trials at the tree stage
------------------------

Each trial ran ``flow/lib/cts.tcl`` on a run's ``trunk.odb`` in a scratch folder at 4 threads
(T5 at 6).
Arrival at ss by the flow's placement estimate after padding, setup after the tree's repair,
and an estimate of the always-running clk_mc tree's idle power: the nets from the root mux
through buffers up to the gates and registers, their pin capacitance and wire (box half
perimeter times the square root of the pin count over 1.5, at 0.16 fF/um, the figure that run
029's measured switching power of these nets gives) at 1.8 V and 75 MHz, and each cell's
internal power at run 029's measured mean for its kind. It is an estimate, not a measurement:

==========================================  =========  ==========  =====  ==============
tree                                        spine max  spine mean  setup  always-on (mW)
==========================================  =========  ==========  =====  ==============
run 029 (copies), run 029's trunk           3.924      3.616       +0.06  5.5
T1: single gates, gates' tree as before     4.261      3.860       +0.47  2.7
T2: T1 with the gates' leaves at their tap  4.037      3.663       +0.41  3.0
==========================================  =========  ==========  =====  ==============

The gates' tree of T1 (its tap, 8 level-one buffers, 23 leaves at the gates' clusters) puts
every gated register a leaf later than before. T2 drops the level-one stage. Setup improves by
0.35 to 0.4 ns in both, since the binding enables (0.25 to 1.0 ns at ss on run 029's final
database, with 5 to 11 copies each) now drive one pin. On run 029's placement, T2's global
route read setup -0.77 ns before repair (run 029: -1.09), +0.17 after (run 029: +0.14), and
-0.30 after antenna repair (run 029: +0.11), with an SRAM data input at 2.22 ns of slew against
1.5 among the rule misses that the rule round takes on.

Run 030
-------

``make signoff`` from a clean checkout of commit e5491e7 (T2, the RTL change, and the final
report timing each corner in a session of its own), 8 threads, from 22:01 UTC. Synthesis gave
45,049 cells (run 029: 44,288). At the tree stage the spine reached 4.356 ns by the estimate,
the banks' latest sinks at 3.707 to 3.907 ns (run 029: 3.636 to 3.829), with setup +0.40 ns after repair; global
routing read -0.08 ns (TNS -0.25) after repair and -0.08 (-0.28) after antenna repair. The
latest spine register sat behind gate ``_69086_``, whose nine registers lie 900 um apart in six
clusters: the gate drove its six leaves itself and read 1.13 ns of slew at ss on its output,
and 39 clk_mc gates clocked ahead of 3.6 ns read over the rule round's 0.22 ns. The run was stopped at 22:29 UTC in its
first detailed-routing iteration.

T4, on run 030's ``trunk.odb``: a gate whose leaves lie over 120 um apart (box half perimeter,
gate included) drives them through level-one buffers beside it (``cts_gate_direct_span``). The
spine's latest register came to 4.028 ns (run 030: 4.356), the spine's mean stayed at 3.717 ns,
setup after repair at +0.40 ns, and the worst spine gate output slew to 0.27 ns (a gate with
seven level-one buffers beside it); the always-on estimate is unchanged (3.1 mW).

Run 031
-------

``make signoff`` from a clean checkout of commit f1b7435 (T4), 8 threads, from 22:29 UTC. Its
databases up to the trunk have run 030's MD5 sums, and its tree stage matched T4. Global routing
read setup +0.11 ns after repair and +0.02 ns after antenna repair (run 029: +0.14 and +0.11),
hold +0.02 ns, and detailed routing ended with no violation. The rule round then resized 43
clock drivers and copied 27 (among them leaves of the spine's ungated registers spanning 654 to
903 um, split over four or five drivers each, and four spine gates that drive eight or nine
registers within 72 um, at 0.23 ns), buffered four data nets, and laid 186 nets again. One of them came back
over the stage's length limit and stopped the run at 23:54 UTC::

    rules: lengthened eligible_hit\[2\] 120 -> 267 um (pins' spanning tree 127 um)
    rules_relay: lengthened eligible_hit\[2\] 120 -> 256 um (pins' spanning tree 127 um)
    Error: rules.tcl, 29 flow stopped: rules: 1 rerouted nets lengthened by more than 1.5 times and 50.0 um

The net joins five cells within 100 um at the spine's middle (x 1632 to 1727 um, y 798 to 822
um); legalization after the rule round's edits had moved its flop
``u_budget_regulator.bank_eligible_miss[24]`` 10.9 um north, and the detailed router laid it at
twice its length in both tries. The limit is 1.5 times the longer of the old route and the
pins' spanning tree, plus 50 um (240 um here).

Trial 31: run 031's layout with the limit at 2.5 times
-------------------------------------------------------

To measure the tree, the rule round, both ECO rounds, the final stage and the stream ran on run
031's routed database in a scratch folder, 8 threads, on the branch ``trial31`` (commit aebf082:
f1b7435 with ``eco_length_factor`` 2.5 in place of 1.5). It is a trial, not a release: the
flow's limit stopped run 031. The rule round laid the same net at 267 um and
passed, with three antenna rounds (3, 1, 0 nets). The timing ECO began at setup -0.22 ns (TNS
-1.19 ns, 4 endpoints) and changed five cells; the shift round changed three.

Sign-off (``signoff run`` on the trial's final database, 4 jobs): ``SIGNOFF FAIL
sweetgum_sched (not signed off): 28 passed; failed: clocks, record``. Setup +0.127 ns, hold
+0.051 ns. The clocks check found 2 of 9,721 clock pins over 150 ps at tt, the worst
``bank[5].u_bank_queue.landing_read_pointer`` at 155.08 ps, in both modes. Its driver is
``clk_spine_registers_leaf_1``, a leaf of the spine's ungated registers that spanned 654 um;
the rule round resized it and split its loads over four drivers, and this one stayed at the
leaf's place (1421, 687 um) with two flops and a diode about 450 um away (1102 to 1172, 496
um). The record check fails because ``signoff/record`` holds run 029's figures (power 94.892
against 96.989 mW).

Own checks on the trial's final database, with its parasitics extracted by
``flow/lib/extract.tcl``:

* ``scripts/idle_power.sh``: ``standard-cell power: idle 6.220 mW, workload 38.385 mW, ratio
  16.2% (limit 18.0%)``, ``IDLE_POWER PASS`` (run 029: 9.341 over 40.481 mW, 23.1%).
* ``scripts/clock_tree_report.tcl``: spine insertion 3.931 ns (run 029: 4.019), spine skew
  0.811 ns (0.661), skew over all 7,098 sinks 0.811 ns (0.837), every bank within 3.8 ns and
  0.6 ns (latest 3.660 ns, bank 0), every gate's enable passes (spine: setup 0.123 ns at ss,
  hold 0.469 ns at ff); 3 failures, as in run 029.

Run 032
-------

Trial 31's clock-pin miss and run 031's rule round point at the same cause: the leaves of the
spine's ungated registers were clustered by count alone (16 a leaf), spanned up to 903 um, and
the rule round had to split them on the routed database, among the densest cells of the
block. From commit 516c667 those leaves are bounded by span as well, at most 200 um, the rule
round's own clock split span (``cts_spine_leaf_span``). On run 031's ``trunk.odb`` (trial T5)
the spine's registers took 50 leaves and 9 level-one buffers in place of 19 and 4, with the
spine's latest register (4.028 ns), mean (3.716 ns) and setup after repair (+0.40 ns)
unchanged.

``make signoff`` from a clean checkout of commit 516c667, 8 threads, from 00:13 UTC, beside
trial 31 until 01:10. Its databases up to the trunk have run 031's MD5 sums. The tree stage
read the spine at 3.477 to 4.028 ns and the banks at 3.447 to 3.907 ns (bank 7) by the
estimate, setup +0.40 ns and hold +0.10 ns after repair; global routing read setup +0.17 ns
after repair and +0.14 ns after antenna repair, hold +0.06 ns. Detailed routing ended with no
violation after three antenna rounds (92, 8 and 0 nets over the ratio). The rule round resized
38 clock drivers and copied 15 (run 031: 43 and 27), changed 75 cells and laid 159 nets again;
one came back long (``rules: lengthened budget\[56\] 257 -> 707 um (pins' spanning tree 244
um)``) and the relay route laid it within the limit, so the round passed, with antenna rounds
of 3, 2 and 0 nets.

The timing ECO began at setup +0.14 ns and hold +0.02 ns in the flow's view and changed five
cells (12 nets laid again, no antenna over the ratio). Sign-off on the final database, in the
same ``make signoff``: ``SIGNOFF PASS sweetgum_sched: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, setup +0.159 ns, hold +0.059 ns, every clock pin within 150
ps at tt (clocks 16 of 16). The final report, each corner in a session of its own, reads
clk_mc setup +0.163 ns and hold +0.393 ns at ss, hold +0.068 ns at ff.

Own checks of run 032:

* ``make idle-power``: ``standard-cell power: idle 6.563 mW, workload 38.774 mW, ratio 16.9%
  (limit 18.0%)``, ``IDLE_POWER PASS`` (run 029: 23.1%).
* ``make check-clock-tree``: spine insertion 4.110 ns, spine skew 0.711 ns, skew over all
  7,098 sinks 0.850 ns (run 029: 4.019, 0.661 and 0.837 ns); every bank within (latest 3.779
  ns, bank 3; skew at most 0.390 ns); every gate's enable passes (spine: 0.233 ns setup at ss,
  0.442 ns hold at ff); 3 failures.
* ``make check-views``: every port within 0.023 ns of flat timing; output hold, not judged, up
  to 0.074 ns optimistic. Scan shift through all 8 chains and the four-state reset check pass,
  and each damaged case is rejected (idle power too: the workload as idle run fails).
  ``make signoff`` ended at 03:00 UTC with exit 2, from the clock tree check.

Run 032 is release 1.3. The clock tree is a little later than run 029's: the gated spine
registers are a leaf below their gates where run 029's copies drove them directly, which the
trials put at about 0.1 ns on the latest sink. That target stays in ``signoff/pending`` after
the attempts of runs 017, 018/020, 028 and this one.
