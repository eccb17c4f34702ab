Clock slew, shift-mode hold and the ECO's reroute
==================================================

Run 015 is the first ``make signoff`` from a clean checkout (commit d323296, 12 threads).
It changed the clock trees for the 150 ps clock-pin slew limit, repaired hold in shift mode
after the tree, and took the ECO's trunk fix into the ECO stage. Later commits were pulled
into the checkout while it ran, each ahead of the stage that reads it: up to ab51204 (the
trunk laid again whole, and the checks' clock-to-Q) before the ECO, and 63e69a4 and 330b332
after the second ECO round and the final report had stopped the make, which then went on
with the stages before them kept by their content hashes. Synthesis and placement came out as in run 014
(44,610 cells synthesized, 46,665 placed, 46.17%).

Clock trees
-----------

Run 014's k-means leaves reached 106 sinks and its gate copies 20, so clusters are now split
down to 16 sinks a leaf and 10 a gate copy, and each column tap sits at its gates' mean x
(232 to 313 um from each gate, against 500 to 930 from the spine's center). The banks got
56 to 62 leaves each, against 19, and the spine 243 gates after 178 copies.

=====================================  ==============  ==============
figure                                 run 014         run 015
=====================================  ==============  ==============
clock pins over 150 ps at tt           5,640 of 9,721  60 of 9,721
worst clock-pin slew at tt (ps)        526             263
clk_fab port skew at ss (ns)           0.64            passes
shift-mode hold at ss (ns)             -1.02           +0.045
clk_mc insertion at ss, routed (ns)    3.30 (1)        4.12
clk_mc skew over all sinks (ns)        0.54 (1)        0.626
=====================================  ==============  ==============

(1) With the trunk open, so optimistic. The 60 pins left are on clk_fab's tree from the tree
builder (``u_reset_sync_fab.second_stage`` at 263 ps) and a few leaves. The smaller leaves
cost about 0.2 ns of insertion, and six banks and the spine now miss the 3.8 ns target.

Padding put 255 delay cells on 205 of 291 spine leaves and gates, 31 on 16 of 213 clk_fab
drivers, and two on the clk_ring root, which took that tree from 2.92 to 4.00 ns at ss, 0.2 ns
past the banks' mean since each cell gave about 0.55 ns rather than the 0.45 listed. The
shift-mode stage then found 294 hold misses at placement (-0.67 ns) and added 338 buffers.

Routing
-------

Global routing ended with no overflow. Repair took setup from -2.26 to -0.16 ns, and the
antenna margin of 50 asked for diodes on 1,554 nets, leaving 4. Detailed routing went from
60,101 markers to none in 14 rounds (3,731,589 um, 489,624 vias), with 66 antenna nets.

ECO
---

The first round repaired 346 slew and 20 capacitance misses and took setup from -1.63 ns to
-0.077 ns in its own view (452 cells resized, 114 buffers added, 15 cloned). Its reroute
covered 1,425 changed cells and 8,631 neighbours (8,237 nets, the two trunk nets among them)
and ended with no marker in 15 rounds. Routing, LVS, DRC and parasitics now pass, so the
trunk fix holds. Its own extraction, though, showed 14 nets over three times their routed
capacitance, laid around the SRAM columns and along the die's south edge on the guides of its
incremental global route::

    rank\[15\]                        0.060 -> 0.736 pF
    bank\[1\]\.u_bank_queue\.candidate\[40\]   0.121 -> 0.750 pF

and ``u_config_registers.rank[15]`` alone put clk_mc setup at -16.7 ns. The routed picture
(runs/routed.png) shows them at the west column gap and the south edge.

The second round then stopped three times:

* With shift-mode hold at +0.03 ns, four buffers for the 0.05 ns margin, and the reroute
  stopped on ``DRT-1231`` at ``bank[3].u_bank_queue.u_timers.precharge_wait_q[2]/RESET_B``.
  The round now repairs only real misses.
* Laying the detoured nets again on a fresh global route stopped on the same pin. Both that
  register and ``u_budget_regulator.bank_eligible_miss[43]`` are sdfrtp_1 cells with a tap
  cell abutting their left edge, and the same pins stopped every diode trial on the routed
  databases of runs 014 and 015.
* With the nets around each named pin laid again between attempts (commit fa99f96, the
  stage as it stands), the router passed those pins, two more being named on the second
  attempt, but stood at 894 markers from its fifth round on, and was stopped after 26
  rounds.

The make's own second round (commit 63e69a4) had found no hold miss and kept the first
round's database, and the detour repair was tried on a copy of the build. The round now keeps
the first round's database whenever the router stops or leaves markers.

Sign-off
--------

``signoff run`` on the make's final database and, for comparison, on the detailed route
filled without the ECO:

=====================================  ==================  ==================
figure                                 no ECO              make signoff
=====================================  ==================  ==================
setup at ss, func (ns)                 -1.63 (814 ends)    -16.7 (1,203 ends)
setup at tt, func (ns)                 not read            -3.07
hold, both modes (ns)                  +0.057              +0.045
slew over 1.5 ns at ss (pins)          5,078 (FIFO data)   1,385 (detours)
antenna nets                           66                  86
clock pins over 150 ps at tt           60                  60
routing, DRC, LVS, parasitics          pass                pass
=====================================  ==================  ==================

Every other check passed, bench, coverage, mutants, gate simulation, equivalence, crossings,
power and IR drop among them. Once signoff/pending listed run 015's misses, ``signoff run
--record`` on the make's database gave SIGNOFF OPEN, with 25 checks passing and antenna,
slack, clocks and electrical open, and recorded its figures in runs/signoff.csv.

Own checks on the make's final netlist and database:

* clock tree report: banks 3.49 to 4.12 ns, spine 3.68 to 4.08 ns, skew at most 0.40 ns
  in a group and 0.626 ns over all, eight failures.
* four-state reset simulation: pass, and the damaged netlist fails.
* scan shift: all eight chains shift clean, and the damaged chain length fails. Run 014's
  failures came from the check's zero-delay flops (commit 8aa4e2a): with zero delay, a flop
  behind a clock gate and its padding took the bit of the flop ahead of it, and six chains of
  run 014, not two, came out 2 to 24 cycles early. Its record had read the log wrongly.
* idle power: 10.47 mW idle over 42.46 mW at the workload, 24.7% against 18%.

The idle power script's damaged case (the workload taken as the idle run) gave 100% and
failed, as it must.
