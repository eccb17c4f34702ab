clk_mc leaf trees and insertion delay
=====================================

The first clock tree runs took the trunk of run 002 and built every tree below the taps with
``clock_tree_synthesis -clk_nets``, listing the bank gates' nets, the spine tap and every
synthesis clock gate. Figures are latest arrivals at ss from the ``clk_mc`` pin to flop and
SRAM clock pins, with placement parasitics and the 5% late derate, from the CTS stage's own
group report.

What the first tree showed
--------------------------

=========================  ======================  ======================
group                      mean (ns)               max (ns)
=========================  ======================  ======================
bank gates 0 to 7          4.09 to 5.04            4.35 to 5.64
spine                      5.73                    6.37
=========================  ======================  ======================

A bank 3 flop read as follows (early arrivals)::

    clk_mc_trunk_2/X               1.85
    clk_mc_tap_column_3/X          2.36
    bank[3]...gate_cell/GCLK       2.86
    clkbuf_0_bank[3]...            3.19    root buffer added by the tree builder
    clkbuf_1_0__f_bank[3]...       3.53
    clkbuf_leaf_4_bank[3]...       4.04
    _64500_/GCLK                   4.44    synthesis clock gate
    clkbuf_0__31421_/X             4.74    root buffer again
    clkbuf_2_3__f__31421_/X        5.08    flop clock pin

Three causes stack up. Synthesis had put its own clock gates (17 per bank) behind every bank
gate, so the window registers saw two gates and two trees. The tree builder puts a root
buffer under each listed net and, where an SRAM hangs on the net, a separate register tree
behind one more buffer (``clkbuf_regs_*``), about 0.75 ns before any leaf. The trunk took
three ``clkbuf_16`` stages and a column tap 850 um east of its stage, so the far gates got
their clock at 2.7 ns, against the 2.2 ns that the budget leaves the trunk.

Fixes
-----

* Synthesis leaves the registers behind a bank gate with their enables in the flop
  (``edfxtp``, swapped to ``sedfxtp`` for scan), since the bank gate already stops them while
  the bank is idle. Synthesis gates drop from 291 to 147, all outside the banks.
* The trunk runs in two stages to the spine's center, and all four column taps and the spine
  tap sit there on the last stage's net. Each tap drives its two bank gates directly. The
  gates now see 2.11 to 2.18 ns, the near ones later than before and the far ones 0.5 ns
  earlier.
* Bank gates, the spine tap and the synthesis gates get a two-level tree of our own
  (``build_tree`` in the CTS stage): k-means clusters of up to 34 sinks, each with a
  ``clkbuf_16`` leaf, and level-one ``clkbuf_16`` buffers beside the driver when there are
  more than six leaves. The tree builder now builds only the ``clk_fab``, ``clk_ring`` and
  ``scan_clk`` trees.
* The spine's synthesis gates get a tap of their own beside the spine tap, and the spine
  registers are padded with ``clkdlybuf4s25_2`` delay lines ahead of the spine tap up to the
  banks' mean.

Results
-------

=========================  =================  =================  ==================
figure                     first tree         own trees          limit
=========================  =================  =================  ==================
bank gate CLK pins (ns)    2.02 to 2.67       2.11 to 2.18
bank sinks, max (ns)       4.35 to 5.64       3.54 to 3.71       3.8
skew in a bank (ns)        0.94 to 1.33       0.11 to 0.25       0.6
spine sinks, min/max (ns)  4.53 / 6.37        3.45 / 4.43        3.8
clk_mc skew, all (ns)      2.99               1.12               0.6
setup WNS / TNS (ns)       -3.03 / -37.8      -0.09 / -0.14
hold WNS at ff (ns)        +0.10              +0.10
=========================  =================  =================  ==================

Setup and hold are after repair at both corners (ss and ff Liberty, the SRAM's typical view
with its derates, placement parasitics, propagated clocks, the SDC read again with
``::clock_tree_built`` set).

What still misses
-----------------

709 spine sinks lie above 3.8 ns, up to 4.43 ns. They are the registers behind the spine's
65 synthesis gates, which are spread over about a millimetre of the spine, so their clock
passes the trunk, a tap, a leaf that drives up to 20 gates across the spine, the gate and the
gate's own leaf. Leaves placed beside the gates and a tap tree without a level-one stage
gained only 0.09 ns. The cure is to give the spine's gates a shorter path from the trunk
(a third tap on the first stage, or gates placed in a tighter region), which has not been
tried. Insertion and skew here rest on placement parasitics; the routed figures are in the
clock tree report of the routed run.
