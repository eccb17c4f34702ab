First placement of the full RTL
===============================

This run took the RTL as it stood when every module had landed (``WINDOW_DEPTH`` 16) through
synthesis, floorplan, scan insertion, global placement, repair, detailed placement and the
``clk_mc`` trunk (``make trunk reports``). Timing is at ss with ideal clocks and placement
parasitics, with scan flops, clock gates, 5% OCV, the SRAM derate and the setup uncertainty in.
SRAM figures rest on the typical-only SRAM view and are estimates.

What it showed
--------------

The first pass used the planned core of 2980 by 1490 um and came out at 47.21% utilization,
because the design is larger than planned. The report's own sizing line asked for a core
1508.3 um tall, so we set ``core_height`` to 1510 um (die 3063.52 by 1531.76 um, still 2:1)
and ran again.

The first pass also had one failing ``clk_ring`` endpoint::

    Startpoint: scan_lockup_7.1 (negative level-sensitive latch clocked by clk_fab)
    Endpoint: u_config_registers.staged_rank[8]$_DFFE_PP_
                     -1.37   slack (VIOLATED)

Chains then took the clock roots in the order mc, fab, ring, so one chain joined a ``clk_fab``
flop to a ``clk_ring`` flop. In functional mode that lockup latch is an ordinary path between
two clocks that the SDC times together, and nothing bounds it. The chains now take the roots in
the order fab, mc, ring (``scan_domain_order`` in the block setup), so fab and ring meet only
through ``clk_mc``, whose crossings carry a ``set_max_delay``.

Results
-------

The RTL changed between the two passes, so the timing columns compare two netlists.

=============================  ==============  ==============
figure                         first pass      second pass
=============================  ==============  ==============
core (um)                      3002.9 x 1487.8 3042.9 x 1509.6
synthesized cells              54,011          52,457
placed cells (taps left out)   55,527          53,954
scan flops, clock gates        10,783, 299     10,905, 307
utilization                    47.21%          45.95%
clk_mc WNS / TNS (ns)          -5.07 / -1553   -2.78 / -1176
clk_fab WNS (ns)               +3.75           +3.55
clk_ring WNS (ns)              -1.31           +22.10
=============================  ==============  ==============

The worst ``clk_mc`` paths of the second pass, one line per start and end register group:

=======  ===================================================  ==================================================
slack    start                                                end
=======  ===================================================  ==================================================
-2.775   ``u_budget_regulator.eligible_hit[6]``               ``u_budget_regulator.eligible_act[3]``, ``budget[94]``
-2.717   ``u_budget_regulator.eligible_hit[6]``               ``bank[5].u_bank_queue.u_picker.candidate[16]``
-2.704   ``u_budget_regulator.eligible_hit[6]``               ``u_budget_regulator.eligible_miss[5]``
-2.542   ``bank[3].u_bank_queue.u_backlog.macro/dout0[25]``   ``bank[3].u_bank_queue.u_window.hit_q[10]``
-2.438   ``u_command_selector.issue[62]``                     ``bank[7].u_bank_queue.u_picker.candidate[10]``
-2.349   ``u_budget_regulator.eligible_hit[6]``               ``bank[6].u_bank_queue.u_picker.older_miss_q``
-2.329   ``u_budget_regulator.cost_total[8]``                 ``u_admission_arbiter.admit_header[26]``
-1.894   ``u_command_selector.issue[62]``                     a synthesis clock gate's enable
=======  ===================================================  ==================================================

In the first pass the worst path ran from ``u_budget_regulator.cost_total[0]`` to
``bank[5].u_bank_queue.u_picker.candidate[16]`` through 33 cells (17.4 ns of arrival). These
paths are the charge-and-pick loop and are fixed in the RTL. The flow does no setup repair
before the clock tree.

CI part
-------

``make ci-flow`` from an empty build folder (synthesis, floorplan, scan swap, global placement
and stitching, the flow checks, the floorplan check and its damaged copy, and
``signoff run --early``) took 5 min 36 s on 8 threads, and the early run ended SIGNOFF PARTIAL.

Not checked
-----------

Hold, the clock tree below the taps, routing and the fast corner were not run. The DFI stage
did not land in the southwest corner (the root tap found no sinks west of the SRAM columns),
because nothing yet pulls it there.
