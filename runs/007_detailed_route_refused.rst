Detailed routing refused on congested guides
============================================

This run took the RTL of run 006 through the flow of commit 327d6a1 (the global-route stage
reports timing ahead of antenna repair), from the trunk to detailed routing (``make final``).
Placement was that of run 006, so the figures up to global routing repeat it.

What the stages gave
--------------------

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
bank gate CLK arrival, ss (ns)         2.10 to 2.20 (trunk report)
clock tree: setup / hold after repair  -0.07 ns / +0.10 ns (placement parasitics)
spine sinks, min / max (ns)            3.40 / 4.24 (limit 3.8)
bank sinks, min / max (ns)             3.34 / 3.74
global-route overflow                  210 (met3 161, met4 48, met2 1)
setup after repair, repair's own view  -0.350 ns, 20 endpoints, worst ``scan_out[5]``
setup after legalization, GR estimate  -1.48 ns, TNS -53 ns
setup of grt.odb, placement estimate   -0.20 ns, TNS -1.5 ns (budget regulator)
hold at ff                             +0.10 ns
antenna repair                         4,628 diodes in five rounds, 18 nets left
=====================================  ===========================================

The stage's timing after repair was read twice: the global-route estimate after
legalization and the incremental reroute gave -1.48 ns, while the same database timed with
placement parasitics gave -0.20 ns, with the budget regulator's eligibility registers
(``bank_eligible_miss``) as the worst endpoints. Which nets carry the difference was not
read in this run; the routed run's extraction is the figure that counts.

Detailed routing
----------------

The router stopped twice. First at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes its layers from ``set_routing_layers`` like every other stage
(commit 5a4c7aa). Run again, it stopped after pin access::

    [ERROR DRT-0352] Input route guides are congested.

so the overflow that the stage let through ends the flow here; detailed routing needs a
global route with no overflow.

Where the overflow lies
-----------------------

The congestion report lists the overflowing edges with their nets. Of the edges listed,
eleven lie at the SRAMs' port 0 edges (y 441.6 um, the top of the south row, and y 1069.5
um, beside the north row's bottom edge), on edges of capacity 0 to 3, and nine at the
spine's center (x 1080 to 1910 um), among the windows' header, candidate and landing
nets. The placement picture of run 006 shows the cause of the second group: at a target
density of 0.60 the placer packed all logic into the middle 1.4 mm of the spine and left its
west and east ends empty.

Fixes taken into the next runs
------------------------------

* Target density 0.50 (run 009) and 0.45 (run 010), to spread the spine's logic further
  east and west.
* A soft blockage 15 um deep in front of every SRAM's pin edge, to keep cells off the
  edges of least capacity.
* The scan chain order, the clock gate copies and the padding of run 008.

Not checked: detailed routing, DRC, extraction and sign-off timing; this run did not reach
them.
