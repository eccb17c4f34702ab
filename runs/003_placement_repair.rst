Setup repair at placement and the outline for WINDOW_DEPTH 12
===============================================================

This run took the RTL with per-bank eligibility copies, staged refill data and
``WINDOW_DEPTH`` 12 through ``make trunk reports``. The repair stage now follows
``repair_design`` with ``repair_timing -setup`` at ss (ideal clocks, placement parasitics,
no setup margin). Global placement was already timing-driven. Timing is at ss with scan flops,
clock gates, 5% OCV, the SRAM derate and the setup uncertainty in, so SRAM figures are
estimates.

Setup repair
------------

Synthesis gave 42,959 cells against 52,457 at depth 16. After ``repair_design`` the worst
``clk_mc`` path was -4.58 ns over 843 endpoints, and ``repair_timing`` brought it to -0.12 ns
in about three minutes, mostly by sizing gates on the pick paths::

    0* |  0 |   0 | 0 | 0 | 0 | +0.0% | -4.576 | -518.0 | -1211.7 | 843 | bank[6]...candidate[24]
    ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -0.12

Detailed placement left -0.134 ns (TNS -1.0 ns, 20 endpoints), well inside the -0.67 ns
allowed at this stage.

Outline
-------

The smaller netlist filled only 44.42% of the 1510 um core, so ``core_height`` went to
1484 um, which the report asked for (1483.5 um). The die is now 3011.16 by 1504.16 um, still
2:1, and placement came out at 45.96%.

=============================  ==============  ==============
figure                         core 1510 um    core 1484 um
=============================  ==============  ==============
placed cells (taps left out)   44,236          44,284
scan flops, clock gates        9,717, 291      9,717, 291
utilization                    44.42%          45.96%
clk_mc WNS / TNS (ns)          -0.134 / -1.0   -0.113 / -1.5
failing clk_mc endpoints       20              29
clk_fab, clk_ring WNS (ns)     +3.35, +21.90   +3.61, +22.20
=============================  ==============  ==============

Remaining paths
---------------

The worst paths left are the charge-and-pick loop, each within 0.14 ns of closing:

=======  ==================================================  ===================================================
slack    start                                               end
=======  ==================================================  ===================================================
-0.113   ``u_command_selector.issue[55]``                    ``bank[2].u_bank_queue.u_picker.candidate[10]``
-0.099   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[33]``
-0.099   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[41]``
-0.096   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[1]``
-0.095   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[9]``
-0.086   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[43]``
-0.086   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[35]``
-0.083   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[3]``
-0.082   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[11]``
-0.063   ``bank[0].u_bank_queue.u_picker.candidate[13]``     ``u_budget_regulator.bank_eligible_miss[56]``
=======  ==================================================  ===================================================

The issue-to-candidate path runs through about 30 cells (11.1 ns of logic at ss) from the
selector's issue register to a bank's candidate register, so the decision that a bank waits
for is still resolved inside the pick cycle. It is the first path to watch once clock skew is
in.

Not checked
-----------

Hold, the fast corner and routing were not run here.
