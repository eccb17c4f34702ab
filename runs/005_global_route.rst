Global routing of the full block
================================

This run took the database of run 004 (with the two fixes below) through global routing on
met1 to met4, repair with global-route parasitics at both corners, and antenna repair
(``make final``).

Found on the way
----------------

Two faults of earlier stages turned up first and were fixed before this run:

* Every block pin lay half outside the die, because ``place_pin`` takes the pin's center and
  the floorplan gave the die edge. The router warned ``GRT-0036 Pin ... is outside die
  area`` for each one. Pins now sit half their length inside the edge.
* ``scan_en`` was left as one ``buf_4`` driving 9,874 pins (``GRT-0281 Net ... has a large
  fanout of 9875 terminals``), because repair passes over a net under case analysis. The
  repair stage now lifts the case analysis of ``scan_en`` and ``scan_mode`` while it repairs
  the nets, and ``repair_design`` builds a buffer tree for them.

Congestion
----------

With the adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, the router's first pass left
19,871 overflowing edges after three rounds. They lie at the spine's center (x 1000 to
1750 um, y 250 to 1250 um), where the selector, regulator and arbiter meet the wires of all
eight windows, and a third of them on edges of no capacity beside the SRAMs' port 0 edges.
Average usage was only 29%. With 0.15, 0.15, 0.1 and 0.1 the same three rounds left 1,359,
and the full run, after 30 rounds and the router's own release of the trunk's double-width
rule on ``clk_mc_trunk_1``, ended at 267::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            743439        187049           25.16%             1 /  1 / 31
    met2            670635        219503           32.73%             1 /  2 / 54
    met3            547083        138297           25.28%             3 /  0 / 154
    met4            346362         55512           16.03%             1 /  1 / 28
    Total          2307519        600361           26.02%             6 /  4 / 267

The stage now runs ``global_route -allow_congestion`` and leaves that remainder to the
detailed router.

Timing at global route
----------------------

With global-route parasitics the charge-and-pick loop, which closed at placement, missed by
3.18 ns again (840 endpoints, hold -1.12 ns before repair)::

    0* | ... | -3.177 | -794.1 | -1140.6 | 840 | bank[3].u_bank_queue.u_picker.candidate[39]/D

Placement estimated these wires on met1 at its nominal RC. Routed around the congested
center, the issue-to-candidate and candidate-to-eligibility wires run longer and through
more vias. Setup repair at this stage took about 25 minutes over 2,864 iterations and left
11 endpoints, the worst being a scan output::

    final | 6 | 1423 | 336 | 4 | 194 | +0.3% | -0.553 | -613.4 | -1.4 | 11 | scan_out[6]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 323 endpoints with hold violations.

``scan_out[6]`` is launched by a spine flop behind a synthesis gate (clock at about 4.4 ns)
and crosses to the west edge, while its 10 ns output budget counts from the mean arrival.
The chain end needs to sit near the west pins or on an early branch. The hold misses are scan
paths into the regulator's eligibility registers, launched late from the spine and caught
early. Hold repair at ff cleared all 323 with 257 buffers, to the 0.1 ns margin::

    final | 1 | 257 | 0 | +0.2% | 0.100 | 0.000 | bank[5].u_bank_queue.u_window.header_q[212]/SCD
    [INFO RSZ-0032] Inserted 257 hold buffers.

Antenna repair then found 1,005 nets over the ratio, added 443 jumpers and, for the 674
left, 1,782 diodes in its first round. Detailed routing, extraction and sign-off follow in the
next record.

=============================  ===================  ====================  ====================
figure                         CTS stage            global route          after setup repair
=============================  ===================  ====================  ====================
parasitics                     placement estimate   global route          global route
setup WNS (ns)                 -0.01                -3.18                 -0.553
failing setup endpoints        few (TNS -0.05)      840                   11
hold WNS (ns)                  +0.10                -1.12                 +0.10
overflow (edges)               not run              267                   267
wire length (um)               not run              5,418,459             5,418,459
=============================  ===================  ====================  ====================
