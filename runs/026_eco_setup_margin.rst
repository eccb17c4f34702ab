ECO setup margin and the first SIGNOFF PASS (runs 026, 027 and 029)
====================================================================

The rule-round changes merged at the end of run 025's work (commit 9bdadc4) had closed
antennas, slew and clock-pin slew on run 023's routed database (trial 6 in
runs/024_rule_repairs.rst), and left setup 0.002 ns short at one endpoint after a timing ECO
that repaired to a margin of 0.0. Two changes followed in one commit each, with the pending
rows of the items that the trial closed removed in the same commit, since a row with nothing
under it fails its check.

Setup margin of the ECO
-----------------------

Run 026 was ``make signoff`` from a clean checkout of commit 5e99129 (margin 0.05 ns, the
clocks and electrical rows removed), started at 16:18 UTC. Trial g ran the same ECO on trial
6's rule-round database in a scratch folder. The ECO's setup repair stopped on RSZ-0074 again
and its retry with sizing and swaps alone read +0.078 ns at the end, and sign-off then found::

    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.005304 ns (at least 0),
            u_command_selector.issue[62]$_SDFF_PN0_/Q to u_budget_regulator.bank_eligible_miss[47]$_DFF_PN0_/D
    PASS  antenna, electrical, clocks

The endpoint is the one that trial 6 left, at the end of a path of about 30 cells and 12.3 ns
from its clock pin, captured by a gated spine register. Sign-off's extraction reads that path
0.083 ns slower than the flow's, about 0.7%, so the repair now aims 0.15 ns inside (about 1% of
the period, commit 16f9dc8). Run 026 was stopped in detailed routing at 16:42, since its result
was known from trial g. Trial g2, the same ECO at 0.15 ns, changed 15 cells (13 resized, 5 pin
swaps, 3 hold buffers) and laid 44 nets again, with one antenna round. Its retry read +0.081 ns
with one endpoint short of the margin, and sign-off passed slack, antenna, electrical and
clocks with setup +0.065 ns and hold +0.057 ns.

Run 027
-------

``make signoff`` from a clean checkout of commit 16f9dc8 at 8 threads, uninterrupted from
16:42 to 19:33 UTC. Its databases after global routing, after detailed routing and after the
rule round have the MD5 sums of run 023's and of trial 6's, and its ECO changed the cells that
trial g2 changed. Sign-off with ``--record``::

    SIGNOFF PASS sweetgum_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ===============================  ==================================
item                   run 025                          run 027
=====================  ===============================  ==================================
setup at ss            +0.022 ns                        +0.065 ns
hold                   +0.057 ns                        +0.057 ns
antenna                no net over the ratio (stale     passes
                       row fails)
clock-pin slew at tt   176 ps at 16 pins                passes
slew at ss             1.965 ns at 2 pins               passes
sign-off               FAIL                             PASS
=====================  ===============================  ==================================

Worst setup paths at ss in func mode, from sign-off's report (it lists five for clk_mc)::

    +0.065  u_budget_regulator.bank_eligible_miss[47]/D     <- u_command_selector.issue[62]/Q
    +0.072  bank[5].u_bank_queue.u_picker.candidate[15]/D   <- u_command_selector.issue[62]/Q
    +0.098  u_budget_regulator.bank_eligible_miss[2]/D      <- u_command_selector.issue[62]/Q
    +0.125  bank[5].u_bank_queue.u_picker.candidate[14]/D   <- u_command_selector.issue[62]/Q
    +0.129  u_budget_regulator.bank_eligible_miss[13]/D     <- u_command_selector.issue[62]/Q

The project's own checks: scan shift through every chain, the four-state reset check and every
damaged case pass. ``check-clock-tree`` misses on the spine (4.019 ns insertion, 0.661 ns skew)
and on skew over all clk_mc sinks (0.837 ns); bank 3 now lies within 3.8 ns at 3.795 ns.
``check-views`` misses on the inputs (0.401 ns setup, 0.383 ns hold), and ``idle-power`` reads
9.341 over 40.481 mW, 23.1% (run 025: 22.8%). The make target therefore exits 1.

Run 029
-------

The Liberty view changes of runs/views_derates_trial.rst (derated input check arcs, port
slews by edge, the model's SDC without ``set_load``) were merged at commit 7164c29 while run
027 was routing, after ``make views check-views check-views-case`` on run 025's database had
passed through make. Run 029 is ``make signoff`` from a clean checkout of that commit at 8
threads, uninterrupted from 17:57 to 20:36 UTC.

Its databases after global routing, after detailed routing, after the rule round and after
the whole flow (``final.odb``) have the MD5 sums of run 027's; the GDS has the same size and
first differs in its library header's date. Sign-off with ``--record`` again gave::

    SIGNOFF PASS sweetgum_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with run 027's figures (setup +0.065 ns, hold +0.057 ns). ``check-views`` now passes, macro
slack less flat slack at ss (ns)::

    check          ports  mean (ns)   min (ns)   max (ns)  worst port
    input_setup      304     -0.009     -0.022      0.002  req1_data[18] (flat 5.043, macro 5.021)
    input_hold       304     -0.010     -0.017     -0.005  req3_data[17] (flat 1.443, macro 1.425)
    output_setup     144     -0.001     -0.004      0.000  ring_out_addr[4] (flat 25.558, macro 25.554)
    output_hold      144      0.016      0.006      0.046  ring_out_addr[4] (flat 2.210, macro 2.256)
    check_views: 0 failures

Scan shift, the four-state reset check and every damaged case pass as in run 027, and
``check-clock-tree`` (spine 4.019 ns, 0.661 ns; 0.837 ns over all sinks) and ``idle-power``
(23.1%) miss with run 027's figures, so the target exits 1. Run 029 is release 1.2.

=====================  ==================  ==================  ==================
own check              run 025             run 027             run 029
=====================  ==================  ==================  ==================
clock tree, spine      4.032 ns, 0.691 ns  4.019 ns, 0.661 ns  4.019 ns, 0.661 ns
clock tree, bank 3     3.808 ns            3.795 ns            3.795 ns
skew over all sinks    0.837 ns            0.837 ns            0.837 ns
views, inputs          0.402 / 0.384 ns    0.401 / 0.383 ns    0.022 / 0.017 ns
idle power             22.8%               23.1%               23.1%
scan shift, reset      pass                pass                pass
=====================  ==================  ==================  ==================

Not run
-------

The ECO margin was not tried between 0.05 and 0.15 ns. Sign-off's ``--release`` bars gave
``SIGNOFF PASS sweetgum_sched: 30 passed`` on run 027's database and on run 029's. Run 028 (the
tree trial, runs/028_spine_gate_taps.rst) was stopped before it reached an extracted figure.
