Spine clock gates on the trunk (run 028, stopped)
=================================================

The clock tree check misses on the spine: on run 025's layout the registers behind the spine's
synthesis gates reach 4.032 ns at ss against 3.8 ns, and skew over all clk_mc sinks is
0.837 ns against 0.6 ns. The path to the latest of them, read from sign-off's extraction of run
025 (arrival at each cell's input, ns)::

    clk_mc_trunk_0            0.260
    wire4912 (buf_16)         0.634
    clk_mc_tap_spine_gates    1.386
    level-one buffer          2.190
    leaf (clkbuf_8)           2.966
    gate copy CLK             3.555
    register CLK              4.032

The ungated spine registers take the same trunk, then the spine tap, a level-one buffer and a
leaf, one gate fewer, and reach 3.34 ns. Each clkbuf_16 stage costs 0.6 to 1.1 ns with its wire
at ss. The gates' enables have as little as 0.10 ns at ss, on paths launched at
``u_command_selector.issue[62]``, an ungated spine register (the 50 worst gate copies all have
it as their startpoint), so a gate's CLK pin must not come much earlier than its 3.1 to 3.6 ns.
Padding already sets each gate's CLK arrival from the target of its registers, which leaves
room to shorten the path above the gates and pad the early ones back.

Trials at the tree stage
------------------------

Each trial ran ``flow/lib/cts.tcl`` on run 025's database after the trunk (``trunk.odb``) in a
scratch folder at 4 threads, on the branch ``tree-trials``. Arrival at ss by the flow's
placement estimate ahead of padding (ns):

=====================================================  ==============  ==============  ==============
spine gates' tree                                      spine max       bank 1 max      bank 3 max
=====================================================  ==============  ==============  ==============
run 025: tap, 27 level-one, 81 clkbuf_8 leaves         3.924           3.829           3.809
A: tap, 41 clkbuf_16 leaves at the gates' clusters     5.414           3.825           3.804
B: tap, 41 clkbuf_16 leaves beside it                  3.880           3.827           3.807
C: 6 level-one buffers on the trunk net, leaves beside 3.448 (gated)   3.926           3.911
E: 2 level-one buffers on the trunk net, leaves beside 3.770 (gated)   3.852           3.833
F: E with clkbuf_16 leaves in every tree               3.762 (gated)   3.859           3.837
=====================================================  ==============  ==============  ==============

One tap driving leaves spread over the spine (A) is far slower, and leaves beside the tap (B)
gain only 0.04 ns, since the tap then drives 0.31 pF of clkbuf_16 inputs. Taking the tap out
gains 0.15 to 0.5 ns on the gated registers, but every buffer added to the trunk net delays
the banks: 0.09 ns with six (C) and 0.02 ns with two (E). Larger leaves in the banks (F) gain
nothing, since their level-one buffers then see more load. After padding, E put the spine's
1,993 sinks at 3.414 to 3.770 ns (run 025: 3.396 to 3.924), with 261 delay cells (run 025: 103).

Run 028
-------

``make signoff`` from a clean checkout of the branch ``tree-trials`` at commit 1b5161c
(trial E with main's ECO setup margin of 0.15 ns), started at 16:55 UTC at 8 threads beside run
027. Its tree stage matched trial E. After global routing and antenna repair the flow's
estimate read setup -0.18 ns with TNS -0.37 ns, where run 027 read +0.11 ns and 0.00 at the
same stage; hold read +0.05 ns. Run 025's worst path ends at a gated spine register
(``bank_eligible_miss[47]``), whose capture clock the new tree changes, but the paths of run 028
at this stage were not read. The run was stopped at 17:56 UTC in its sixth
detailed-routing iteration, to free its cores for run 029, which carries the Liberty view
changes (runs/views_derates_trial.rst). No extracted figure of this tree was taken.

What stays open
---------------

The gated spine registers could come within 3.8 ns by the estimate, but the banks' own trees
already stand at 3.8 ns (bank 3: 3.808 ns extracted in run 025), the tree change costs setup
that the ECO would have to make up, and bank 4's earliest sinks at 3.195 ns keep the skew over
all sinks near 0.6 ns. The trunk (1.4 ns from the root mux to the taps, through the repeater
``wire4912`` that repair adds) is where the next attempt has room. The branch is not merged.
