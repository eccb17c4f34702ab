First routed layout
===================

Runs 013 and 014 took global routing on from the clock-tree databases of runs 009 and 010.
Run 013 repeated the settings of run 009 (density 0.50, adjustments 0.15 on met1 and met2)
and run 014 used the placement of run 010 (density 0.45) with adjustments of 0.30, 0.25,
0.1 and 0.1 on met1 to met4 and 50 rounds of congestion repair, which commit b8d54dd made
the flow's. Run 014 ran with 6 threads through detailed routing and with 8 in the ECO.

Detailed routing
----------------

=====================================  ==============  ==============
figure                                 run 013         run 014
=====================================  ==============  ==============
global-route overflow                  0               0
met1 demand (gcell tracks)             145,117         144,029
setup after global-route repair (ns)   -0.05           -0.14
setup TNS after repair (ns)            -0.32           -2.69
hold after repair, ff (ns)             +0.07           +0.10
markers after rounds 0 to 4            74,915 to 9,787  57,067 to 8,965
markers at the end                     stopped         0 after 14 rounds
wire length                            not read        3,691,994 um
vias                                   not read        475,689
antenna nets after routing             not read        75
=====================================  ==============  ==============

Run 014's router went from 8,965 markers after round 3 to 2,459, 851, 449, 332, 174, 85,
23, 19, 19 and none in 54 minutes. Run 013 stood at 9,787 after round 4, behind run 014, and
was stopped to free its cores.

Sign-off of the routed database
-------------------------------

With fill added straight after routing, ``signoff run`` on run 014 took 25 minutes. Routing,
DRC, LVS, grid, IR drop, placement, macros, equivalence, gate simulation, power and every
function check passed. It failed:

* setup at ss, -1.65 ns with 960 endpoints, most behind 313 nets whose slew reached 2.8 ns
  (long request-FIFO data nets from the north ports with their antenna diodes);
* hold in shift mode, -1.02 ns at ss on ``apply_request`` into its synchroniser, 237
  endpoints, because in shift mode scan_clk reaches clk_ring, clk_fab and clk_mc registers
  through trees of different insertion delay;
* clock slew at tt, 526 ps against 150 ps, at 5,640 of 9,721 clock pins, and clk_fab port
  skew 0.64 ns against 0.5 ns;
* 75 antenna nets, with ratios of 403 to 414 against 400;
* the crossing from the flush request register that ends chain 0 to ``scan_out[0]``,
  which the synchroniser entry took (fixed in commit a4dd3cc).

ECO
---

The ECO stage repairs from the routed design's own extraction at ss and ff. Its first pass
found the slew and capacitance misses (313 and 20 nets), resized 259 cells and added 98
buffers, then took setup from -1.65 ns (TNS -533 ns) to -0.173 ns (TNS -0.5 ns, five
endpoints) in its own view by resizing 509 cells and cloning 16. The
reroute then stopped::

    [ERROR DRT-1231] Pin bank\[2\].u_bank_queue.u_window.valid_q\[6\]$_DFF_PN0_/RESET_B does not have access point

on a register that the repair had not touched. The stage now also strips the wires of every
cell within two sites of a changed cell (6,144 cells, 7,886 nets in all). With that the
reroute ended with no marker, but antenna repair's diodes then left
congested guides::

    [ERROR DRT-0352] Input route guides are congested.

The stage now saves the database before antenna repair and keeps it if the router refuses
the repaired guides.

The stage was stopped by hand in that round (20,605 markers), and the database saved ahead of
antenna repair went on to fill and sign-off. Commit dff86f5 makes the stage keep that
database by itself when markers remain.

Sign-off after the ECO
----------------------

``signoff run`` on the final database took 24 minutes and recorded its figures in
``runs/signoff.csv``. The ECO had stripped the clk_mc trunk as a neighbour of repaired cells,
and the reroute left both double-width trunk nets open::

    fail opens: 2 of 48449 signal nets open: clk_mc_trunk_0_clock (clk_mc_trunk_0/X on li1
    at 54.440 19.670 um does not reach clk_mc_trunk_1/A), clk_mc_trunk_1_clock (...)

so routing, LVS, DRC (two m3.6 min-area markers on those nets) and parasitics fail, and
clk_mc setup reads -18.0 ns. Commit of "ECO leaves the clk_mc trunk's wires in place" skips
the trunk, and has not been run.

=====================================  ==================  ==================
figure                                 routed, no ECO      after the ECO
=====================================  ==================  ==================
setup at ss, func (ns)                 -1.65 (960 ends)    -18.0 (trunk open)
hold at ss, shift (ns)                 -1.02 (237 ends)    -0.49 (31 ends)
clock pin slew at tt (ps, limit 150)   526                 526
clk_fab port skew (ns, limit 0.5)      0.64                0.64
antenna nets                           75                  97
routing, LVS, DRC                      pass                fail (trunk)
power, IR drop, grid, equivalence      pass                pass
=====================================  ==================  ==================

The project's own checks on the final netlist and database gave:

* clock tree report (extracted at ss): bank sinks 2.82 to 3.30 ns, spine 2.77 to 3.15 ns,
  skew at most 0.38 ns in a group and 0.54 ns over all, no failure. These figures rest on
  the database with the open trunk, whose missing wire makes the trunk look faster.
* four-state reset simulation: pass, and its damaged case fails as it must.
* scan shift: chains 0 to 4 and 6 shift clean, chains 5 and 7 give 632 and 648 wrong bits
  of 1,231. The cause was not read.
* idle power: 8.45 mW idle over 35.85 mW at the workload, 23.6% against 18%.

Not run: the idle power script's damaged case, the flat timing views' use at a top, and the
ECO with the trunk left in place.
