Spine clock gates and padding
=============================

This run placed the RTL of run 006 again with the scan chains laid out and back across
bands from the west edge (commit 500a9af, target density still 0.60), and built the clock
trees three times on that placement, changing only the trees of the spine. Figures are
clk_mc arrivals at ss with placement parasitics and the 5% late derate, after the stage's
setup and hold repair at both corners, from the stage's own group report.

Chains
------

The chain report (``scan_chains.txt``) gives eight chains of 1,214 to 1,215 flops with two
lockup latches; chains 1 to 6 end on flops of banks 0 and 4, the westmost column, and chain
7 on a ``clk_ring`` configuration register, all within reach of the west pins.

Why the spine was late
----------------------

In run 007 the latest spine sink (a configuration copy in ``u_config_registers``) read::

    clk_mc_tap_spine_gates/A        1.49
    clk_spine_gates_level_one/A     1.90
    clk_spine_gates_leaf/A          2.37
    synthesis gate CLK              2.98
    clk_gate_137_level_one/A        3.45
    clk_gate_137_leaf/A             3.80
    register CLK                    4.24

The gates' enables close against that clock with as little as 0.13 ns to spare, so making
the gates' own clock earlier would move the miss to the enables. The changes therefore cut
the stages below the gates and pad the early branches.

Three trees
-----------

===========================================  =============  =============  =============
figure                                       tree 1         tree 2         tree 3
===========================================  =============  =============  =============
spine gates (copies)                         143 (78)       177 (112)      177 (112)
spine sinks, min / max (ns)                  3.43 / 3.95    3.03 / 3.85    3.41 / 3.70
bank sinks, min / max (ns)                   3.33 / 3.74    3.33 / 3.74    3.34 / 3.75
clk_mc skew over all sinks (ns)              0.62           0.82           0.41
setup WNS / TNS after repair (ns)            -0.03 / -0.08  -0.08 / -0.10  -0.05 / -0.10
hold WNS at ff (ns)                          +0.10          +0.10          +0.10
worst enable slack at a spine gate (ns)      +0.017         not read       not read
===========================================  =============  =============  =============

* Tree 1: every spine gate copied once per cluster of at most 24 registers within 150 um;
  each copy drives its cluster without a leaf. The gates' tree stayed as in run 007 (leaves
  of eight gates, level-one buffers of six leaves), and the spine's own registers were
  padded as a whole by one ``clkdlybuf4s25_2``. The latest sinks were then the DFI address
  registers, whose gate got its clock at 3.33 ns through a level-one buffer of seven far
  leaves (0.80 ns).
* Tree 2: copies of at most 16 registers within 120 um, gate leaves of six gates and
  level-one buffers of three leaves. The gates came 0.3 to 0.4 ns earlier, so the latest
  sinks became the padded own registers (3.85 ns) and the earliest the small gated groups
  (3.03 ns).
* Tree 3: the whole-spine delay line replaced by padding per branch. Each leaf of the own
  registers and each gate whose registers lie more than 0.15 ns below the banks' mean
  (3.57 ns) gets the longest delay cells that still fit (``clkdlybuf4s25_2``, about
  0.45 ns, then ``clkbuf_2``, about 0.18 ns). 168 of 192 branches took 196 cells.

Tree 3 is the flow's tree from commit b7f2a94 on. Its insertion and skew rest on placement
parasitics; the routed figures come from the clock tree report of a routed run.
