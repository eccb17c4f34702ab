Clock balance on the routed database (run 037, release 1.5)
============================================================

Release 1.4 (run 036) listed the clk_mc tree as a miss with more skew than release 1.3 had
listed: 0.757 ns in the spine and 0.852 ns over all 7,091 sinks at ss, against 0.711 and
0.850 ns in run 032 and a limit of 0.6 ns. Its insertion was 4.052 ns in the spine, against
4.110 ns in run 032 and a target of 3.8 ns.

The spread
----------

Each spine sink's clock path was read from run 036's final database with its extracted ss
parasitics (the views' SPEF), driver by driver up to its tap. The spine's latest sinks (3.85 to
4.05 ns, 412 sinks) are all behind the seven synthesis gates that drive level-one buffers and
then leaves: gate ``_70730_`` (the configuration registers, 226 of them) sees its CLK at
2.565 ns with 0.448 ns of slew from its 851 um leaf net, takes 0.63 ns to GCLK with six
clkbuf_16 inputs on it, and its level-one and leaf stages add 0.86 ns more. The earliest sinks
(3.295 to 3.40 ns, 377 sinks in 70 leaves) are the spine's ungated registers, whose leaves the
tree's padding had brought up to the banks' mean, and the leaves of gates that drive their
leaves directly. The banks' earliest sink was bank 6's at 3.200 ns, which with the spine's
latest made the 0.852 ns over all sinks.

The change
----------

A stage between the rule round and the timing ECO, ``flow/lib/balance.tcl`` (``make
balance``), reads the rule round's extracted parasitics at ss, builds the tree below the bank
gates and the spine taps with each node's earliest and latest sink, and slows every branch
whose earliest sink lies more than ``balance_spine_skew`` (0.60 ns, spine) or
``balance_all_skew`` (0.75 ns, banks) ahead of the latest clk_mc sink. A branch is slowed whole
where its latest sink stays ``balance_guard`` (0.03 ns) inside the latest sink and, in a bank,
inside the insertion target, and where the setup paths that its sinks launch keep their slack
at ss or stay at ``balance_launch_margin`` (0 ns) or more; otherwise its children are taken one
by one. At the branch's head a pad cell already in the tree first takes a slower master
(clkbuf_2 to clkbuf_1 or clkdlybuf4s15_1, clkdlybuf4s25_2 to clkdlybuf4s25_1 or
clkdlybuf4s50_1/2), timed in the session on the extracted parasitics, which a resize keeps;
other branches get clkbuf_2 pads ahead of their clock input. No pad goes at a spine tap or on
its net. The changed cells' nets are laid again (``eco_reroute``), the database is extracted at
ss by ``flow/lib/extract.tcl`` in a process of its own, and a second round slows what is still
early. The timing ECO then reads this stage's extracted parasitics at both corners.

Trials
------

All on run 036's build folder, continued at the new stage with the same steps as run 037.

* First trial (81f0e6a): pads only, the spine taps allowed. The plan put one pad ahead of
  ``clk_mc_tap_spine`` and ten ahead of the spine gates' leaf buffers, all among the trunk's
  tap buffers at the spine's center. The incremental global route there took the double width
  off the trunk's last net (GRT-0273) and routed it 2,507 um against 1,530 um; laid again along
  its pins, it raised the column taps' input slew from 0.58 to 1.01 ns, and every sink came up
  to 0.33 ns later: spine 3.699 to 4.298 ns (0.599 ns), all sinks 0.947 ns. Stopped in the ECO.
* Second trial (77b7103): no pad at a spine tap or on its net, and resizes first; 38 pad cells
  resized and 31 pads in the first round, 2 pads in the second. After the stage: spine 3.457 to
  4.057 ns (0.600 ns), all sinks 3.307 to 4.057 ns (0.750 ns), every bank within 3.8 ns. The
  stage had extracted in its own session, and the timing ECO's detailed router then stopped on
  99 wires of the saved database that it read as non-orthogonal (DRT-1010).
* Third trial (fc8d636): extraction in a process of its own. The stage gave the second trial's
  figures to the picosecond and the ECO routed cleanly, but it started from -0.62 ns setup
  (TNS -11.8 ns; run 036: -0.54 ns): a resize had taken ``u_command_selector.issue[62]`` 0.38 ns
  later, and its path to the enable of spine gate ``_70648_`` went from -0.45 to -0.62 ns. The
  ECO's setup repair stopped on RSZ-0074, as in earlier rounds, and its sizing-only repair left
  18 endpoints short (-0.072 ns). Stopped there.

Run 037
-------

Run 037 is run 036's build folder continued at 38ad48b, 8 threads, from 06:26 UTC. The stages
through the rule round kept run 036's databases and parasitics: their inputs differ from run
036's only by the settings file's new last section, ``clock balance``, which they do not read,
and ``make -o`` held them (``grt``, ``route``, ``port_skew``, ``rules`` and their SPEF files).
Every stage from the balance on ran again: ``make final gds reports image views`` ended at
07:50, then sign-off and the own checks ran side by side as in ``make signoff``.

The balance stage (its own log, extracted at ss)::

    clk_mc at ss before the balance
      bank6      638 sinks  min 3.201  max 3.564  skew 0.362 ns
      spine     1986 sinks  min 3.296  max 4.053  skew 0.757 ns
      all       min 3.201  max 4.053  skew 0.851 ns
    round 1 plan: 35 cells resized, 32 branches to pad
    clk_mc at ss after balance round 1 (35 cells resized, 32 pad cells)
      bank1      638 sinks  min 3.213  max 3.509  skew 0.296 ns
      spine     1986 sinks  min 3.392  max 4.053  skew 0.661 ns
      all       min 3.213  max 4.053  skew 0.840 ns
    round 2 plan: 0 cells resized, 4 branches to pad
    clk_mc at ss after balance round 2 (0 cells resized, 4 pad cells)
      bank1      638 sinks  min 3.205  max 3.447  skew 0.242 ns
      spine     1986 sinks  min 3.392  max 4.053  skew 0.661 ns
      all       min 3.205  max 4.053  skew 0.848 ns

The launch guard left these early branches as they were in the first round (launch slack at ss
before the ECO): the pads ahead of two leaves of the spine's ungated registers, one at 3.393 ns
(0.016 ns) and the one of ``u_command_selector.issue[62]`` at 3.406 ns (-0.539 ns), the pad
``clk_mc_pad_05630`` (-0.189 ns), spine gate ``_70643_`` and its copy (-0.016 and -0.189 ns),
spine gate ``_70648_`` (-0.531 ns) and a level-one buffer of spine gate 13 (-0.453 ns); in the
second round the first two again and bank 1's gate (0.127 ns). The first round padded four of bank
1's level-one buffers; the gate then drove four small pad inputs in place of four clkbuf_16
inputs, and its other level-one buffers came 0.08 ns earlier. The second round padded those
four, and the other buffers came earlier again (3.205 ns): a pad under a gate speeds its
unpadded siblings, and the plan does not count that. The first round's relay laid five of the
spine gates' leaf nets again along their pins' trees (the global router sent them round the
spine's middle, as in runs 031 and 035), and one antenna round added a diode.

The timing ECO started from -0.63 ns setup (TNS -5.12 ns) and -0.04 ns hold on the balance
stage's extracted parasitics. Its setup repair stopped on RSZ-0074 and went on by sizing and pin
swaps alone, as in earlier rounds, changed 61 cells in all, laid 159 nets again with no antenna
over the ratio, and the shift round found no hold miss. The final report (extracted, one corner
a session): setup +0.038 ns at ss, hold +0.050 ns at ff and +0.395 ns at ss.

``make check-clock-tree`` on the final database (ns at ss):

=====  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
group  gates  sinks  gate CLK  min    max    skew   ss setup  ss hold  ff setup  ff hold
=====  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
bank0  1      638    1.881     3.381  3.609  0.228  8.022     2.344    11.301    0.752
bank1  1      638    1.855     3.206  3.446  0.240  8.068     2.268    11.306    0.729
bank2  1      638    1.869     3.325  3.554  0.230  8.505     2.419    11.500    0.778
bank3  1      638    1.898     3.344  3.650  0.306  8.165     2.343    11.407    0.744
bank4  1      639    1.881     3.305  3.679  0.373  7.740     2.259    11.184    0.734
bank5  1      638    1.856     3.349  3.546  0.197  7.650     2.317    11.161    0.748
bank6  1      638    1.872     3.328  3.542  0.214  8.377     2.306    11.466    0.737
bank7  1      638    1.897     3.347  3.607  0.260  8.483     2.241    11.494    0.721
spine  84     1986   3.321     3.392  4.053  0.661  0.187     1.363    8.804     0.389
=====  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======

Against run 036 (4.052, 0.757 and 0.852 ns) and run 032 (4.110, 0.711 and 0.850 ns) the spine's
skew is 0.096 ns less and the skew over all sinks 0.005 ns less; insertion is 0.001 ns later
than run 036's and 0.057 ns earlier than run 032's. All three still miss (3.8 and 0.6 ns).

Sign-off at 38ad48b on run 037's database (07:50 to 08:29 UTC): ``SIGNOFF OPEN sweetgum_sched
(not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults,
record``, the derate ``tool:`` row alone open as in run 036. Setup +0.037 ns at ss (run 036:
+0.159 ns) and hold +0.048 ns (run 036: +0.053 ns). Own checks: scan shift through every chain,
the four-state reset check, ``check-views`` (every port within 0.025 ns) and every damaged case
pass; ``idle-power`` passes at 17.8% (7.047 over 39.558 mW; run 036: 17.3%, 6.816 mW idle).
``signoff run --release`` was not run on this database.

What it leaves
--------------

* The skew over all sinks is 0.003 ns inside release 1.3's figure: bank 1's earliest sink sets
  it, and neither padding its gate (launch slack 0.127 ns) nor its level-one buffers (each
  round sped the others) moved it.
* The setup margin after the ECO is +0.038 ns at ss against run 036's +0.160 ns: the balanced
  branches launch later, and the ECO's repair, cut to sizing by RSZ-0074, reached its 0.15 ns
  margin only in its own estimate.
* The launch guard reads setup slack before the timing ECO; it does not weigh hold at ff,
  which the ECO repairs.
