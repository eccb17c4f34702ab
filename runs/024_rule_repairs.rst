Rule repairs on the routed database: antennas, slew, clock-pin slew and scan port skew
=======================================================================================

Run 023 (release 1.1) left sign-off open on three items, each on the routed database and each
after the last repair that could see it:

* antenna: 4 nets on met3, two of them enables of copied spine clock gates where the route
  stage's diode rounds ended over the ratio, one (``net438``) laid again by the ECO's shift
  round, which checked no antenna after its reroute;
* electrical: slew over 1.5 ns at 208 pins on four nets (two scan enable nets of about 120
  loads and 1.1 pF, ``_30490_`` from an a22oi_4 with a diode, and their pins), the ``dout0``
  pins of two SRAMs over the typical view's 27.56 fF, and the ``clk_fab`` port over the 353 fF
  of its driving cell;
* clocks: clock-pin slew at tt up to 405 ps against 150 ps at 212 pins (15 nets: leaves of up
  to 19 sinks, spine gate copies and a column tap), and the scan_clk port skew in shift mode,
  1.618 ns against 1.2 ns at ``u_config_registers.staged_manual_mrw[9]``, the last register of
  chain 7, on the clk_ring tree.

The ECO's ``repair_design`` found 3 slew misses where the extracted parasitics showed 211: after
``global_route -start_incremental`` it timed on wire-load estimates (EST-0027), and with
``estimate_parasitics -global_routing`` it stopped on RSZ-0074 (a global route that reaches 26
of a net's 27 pins) on the routed database. The rules below therefore read every pin from the
extracted parasitics and make their own edits. All trials ran on run 023's routed database
(``route.odb`` and its two SPEF files, whose database after global routing has the MD5 sum of
runs 020 to 023) in a scratch folder, at 8 threads for the rounds and 6 for the rest.

The rules
---------

``flow/lib/port_skew.tcl`` times the routed database in shift mode at ss alone and finds the
register at each of the 16 scan ports. Their mean arrival was 5.965 ns, and four stood more
than 0.8 ns ahead of it (the limit 1.2 ns less a guard of 0.4 ns; sign-off had read run 023's
clk_fab port registers 0.25 ns further from the mean than the flow's extraction did)::

    scan_in[0]    requestor[4].u_request_fifo.u_sync_mc_flush.first_stage[0]  4.895 ns, 0.45 ns of pads
    scan_in[1]    u_reset_sync_fab.first_stage                                 4.895 ns, 0.45 ns of pads
    scan_out[0]   requestor[4].u_request_fifo.storage[31]                      4.972 ns, 0.36 ns of pads
    scan_out[7]   u_config_registers.staged_manual_mrw[9]                      4.446 ns, 0.90 ns of pads

Each gets the fewest pad cells (clkdlybuf4s25_2, 0.45 ns; clkbuf_2, 0.18 ns) that reach the
mean less 0.8 ns with the least overshoot, since ``storage[31]`` also holds a clk_fab port path
in func mode, where the limit is 0.5 ns; on sign-off's run 023 figures its pads move it from
the clk_fab mean (4.437 ns) to about 0.36 ns after it.

``flow/lib/eco_rules.tcl`` then, from the extracted parasitics at both corners:

* clock nets over 0.22 ns at ss (sign-off's tt and ss figures on the same leaves stand at 1.62
  to 1.66 to one, so 0.22 ns is about 10% inside 150 ps at tt): a clkbuf_8 becomes a
  clkbuf_16, and a gate copy, or a net over 1.5 times the figure, has its loads split over
  copies of its driver that stand beside it;
* data nets with a pin over 1.35 ns (10% inside 1.5) or a driver over its capacitance limit: a
  repeater's loads go under buf_8 buffers at their clusters' centers, at most 32 loads each; a
  logic cell's or a macro's loads under one buf_4 beside the driver; an input port over its
  driving cell's limit gets a buffer at the pin (clkbuf_16 on ``clk_fab``);
* the pads above, ahead of each register's clock pin.

Trials
------

Run 024, ``make signoff`` at commit d99dca9 (the rules inside the ECO's first round), was
stopped in detailed routing once the trials below showed that commit's faults. Its database up
to global routing was the same as run 023's.

1. Rules, setup and hold repair in one round (commit d99dca9's scripts): 150 cells changed,
   324 nets laid again, and the stage stopped on its length check with 10 nets lengthened
   past 1.5 times their old route, up to ``net4981`` from 4 to 628 um. Two kinds: nets whose
   loads the rules had moved (a legitimate new span), and nets of cells that legalization had
   pushed aside, laid around congestion.
2. Legalization with every unchanged cell locked: 75 cells changed, 161 nets laid again. The
   placer does not keep a locked cell's padding clear, and seven reset flops lost their free
   left site (DPL-0011), so cells that ``set_padding`` pads stay free. Four nets still came back
   over the bound, measured now against the longer of the old route and the rectilinear
   minimum spanning tree of the net's pins: ``net3014`` 843 to 1,342 um, ``candidate[4]`` 440
   to 938 um, ``_02177_`` 436 to 865 um, and a level-one clock net 1,463 to 3,198 um.
3. A net over the bound loses its wires once and is laid again on a fresh global route of the
   whole design (the incremental route only adds to the spine's congestion, GRT-0115): the
   three nets came back within it and detailed routing ended at 0 violations. The antenna
   rounds then went 6, 2, 1 and 0 nets (27 diodes). The shift round that followed read hold
   at -0.29 ns at ff from the pads on scan paths, changed 19 cells and left 0 antenna nets.

``signoff run --only antenna,electrical,clocks,slack`` on trial 3's database::

    SIGNOFF FAIL sweetgum_sched (not signed off): 0 passed; failed: antenna, slack;
    open: clocks, electrical

* antenna: no net over the ratio; it fails only because the pending row covers nothing.
* clocks: the scan_clk port skew passes; clock-pin slew at tt 157.7 ps at 32 pins, all
  clk_ring leaves (``u_config_registers.staged_refill[63]``) that sign-off read at 0.255 ns at
  ss where the flow read them under 0.235.
* electrical: 13 pins up to 3.131 ns at ``u_clock_mux_mc.scan_nand/B``: the rule had put the
  mux select net's 9 loads under a buf_4 beside its buf_16 driver, so the weaker cell drove the
  long wire; and ``clk_fab`` at 372.8 fF.
* slack: setup -0.363 ns at 49 endpoints, hold -0.125 ns (ss), -0.162 (tt), -0.082 (ff). The
  setup paths launch under ``clk_spine_registers_level_one_04692``, whose net the two copies of
  a split leaf, placed at their clusters' centers, took to 617 fF and 0.93 ns of slew; the hold
  paths launch from the bank leaves that became clkbuf_16. The round's own timing repair had
  timed the edited nets on wire-load estimates and saw neither.

Commit 8143113 answers each: the rules form a round of their own (``flow/lib/rules.tcl``,
``rules.odb``), extracted at both corners before the timing ECO, which then repairs on that
round's parasitics; copies of a clock driver stand beside it; a repeater's net gets its
buffers at the loads; a port over its limit gets a buffer at the pin; clock nets are held to
0.22 ns at ss. Run 025 is ``make signoff`` from a clean checkout of that commit.

Trial 4, commit 8143113's scripts
---------------------------------

The rule round on run 023's routed database changed 92 cells (30 clock drivers resized, 26
copies, 12 data nets under buffers, the ``clk_fab`` port buffer and 6 pad cells) and laid 212
nets again; six nets came back over the length bound and all six were within it after the
relay. Antenna rounds went 12, 3, 1 and 0 nets. The rule round's extracted parasitics read
setup -0.02 ns and hold -0.07 ns; the timing ECO changed 4 cells, the shift round 5, and
neither left an antenna net. ``signoff run --only antenna,electrical,clocks,slack``::

    SIGNOFF FAIL sweetgum_sched (not signed off): 1 passed; failed: antenna;
    open: clocks, electrical

* slack: passes, setup +0.022 ns, hold +0.057 ns.
* antenna: no net over the ratio (the pending row fails, as above).
* clocks: the scan_clk port skew passes; clock-pin slew at tt 176.1 ps at 16 pins, the 16
  registers ``u_config_registers.staged_refill[96..111]`` under ``clk_gate_6_leaf_04702``: a
  clkbuf_8 that the rule made a clkbuf_16, over sinks 296 um apart. The flow read it at 0.187 ns
  at ss after the resize, on the old wires; sign-off read it at 176 ps at tt once laid again.
* electrical: the clock mux select net at 1.965 ns at ``u_clock_mux_mc.scan_nand/B``, its nine
  loads at the three clock roots under one buf_8 at their center; the ``clk_fab`` port passes.

Run 025
-------

``make signoff`` from a clean checkout of commit 8143113 at 8 threads, uninterrupted from 12:19
to 15:21 UTC (sign-off ended at 15:04, the last own check, the damaged idle-power case, at
15:21). Its databases after global and after detailed routing have the MD5 sums of run 023's, and
its rule round, timing ECO and shift round changed the cells that trial 4 changed (92, 4 and 5).
Sign-off with ``--record``::

    SIGNOFF FAIL sweetgum_sched (not signed off): 26 passed; failed: antenna;
    open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

* antenna: no net breaks the rule; the item fails because ``signoff/pending`` at commit
  8143113 still held the antenna row ("nothing fails under the pending row").
* slack: every item passes, setup +0.022 ns and hold +0.057 ns (run 023: +0.035 and +0.056).
* clocks: the scan_clk port skew passes; clock-pin slew at tt 176.1 ps at 16 of 9,721 pins,
  ``u_config_registers.staged_refill[96..111]`` (trial 4's figure).
* electrical: 2 pins at 1.965 ns, ``u_clock_mux_mc.scan_nand/B`` and ``select_inverter/A``;
  capacitance passes at every corner.
* DRC, LVS, routing, IR drop, gate simulation, mutants, equivalence and the rest pass.

Own checks: scan shift (8 chains, 0 wrong bits), four-state reset and every damaged case as
they must be. ``check-clock-tree``: spine insertion 4.032 ns and bank 3 3.808 ns against 3.8 ns,
skew 0.691 ns in the spine and 0.837 ns over all sinks (run 023: 4.026, 3.803, 0.624 and 0.835);
the split spine leaves brought the spine's earliest sinks from 3.402 to 3.340 ns. Every
regional gate's enable meets setup and hold at ss and ff (spine setup at ss +0.100 ns).
``check-views``: inputs 0.402 ns (setup) and 0.384 ns (hold) optimistic, outputs within
0.039 ns (run 023: 0.400, 0.510 and 0.205). ``idle-power``: 9.202 over 40.337 mW, 22.8% (run
023: 22.3%), the rule round's 26 clock driver copies and resized leaves adding to the clock
tree.


Worst setup paths of run 025 at ss, func mode, from sign-off's timing (slack, endpoint, startpoint)::

    +0.022  u_budget_regulator.bank_eligible_miss[47]/D       <- u_command_selector.issue[62]/Q
    +0.025  bank[5].u_bank_queue.u_picker.candidate[15]/D     <- u_command_selector.issue[62]/Q
    +0.043  bank[5].u_bank_queue.u_picker.candidate[14]/D     <- u_command_selector.issue[62]/Q
    +0.072  bank[5].u_bank_queue.u_picker.candidate[10]/D     <- u_command_selector.issue[62]/Q
    +0.101  _67528__copy_8/GATE                               <- u_command_selector.issue[62]/Q
    +0.102  _67528__copy_7/GATE                               <- u_command_selector.issue[62]/Q
    +0.127  bank[3].u_bank_queue.u_picker.candidate[11]/D     <- u_config_registers.streak_limit[1]/Q
    +0.137  bank[3].u_bank_queue.u_picker.candidate[40]/D     <- u_config_registers.streak_limit[1]/Q
    +0.141  bank[5].u_bank_queue.u_picker.candidate[13]/D     <- u_command_selector.issue[62]/Q
    +0.158  u_budget_regulator.bank_eligible_miss[2]/D        <- u_command_selector.issue[62]/Q

Trials 5 and 6, branch rules-trials
-----------------------------------

Both on run 023's routed database again, with the scripts of the branch ``rules-trials``
(commits 23a3ff1 and 226a0a7 for trial 5, 51ac343 for trial 6), which main does not carry:

* a clock net over the figure whose sinks span more than 200 um (box half perimeter) is split
  after its resize, since the resize is timed on the old wires;
* a repeater's over-slew loads go in clusters within 400 um (150 um put one scan enable net's
  123 loads under 47 buffers, and that first attempt was stopped);
* the timing ECO and the shift round start from a fresh global route of the whole design;
* a setup repair that stops on RSZ-0074 is done again with sizing and pin swaps alone.

Trial 5: the rule round split ``clk_gate_6_leaf_04702`` (296 um) and 13 other resized leaves,
put the clock mux select net under two buffers and the scan enable nets under 9 and 16, and
changed 116 cells in all; its parasitics read setup -0.08 ns and hold -0.07 ns. The timing ECO
stopped on RSZ-0074 in ``repair_timing`` (``rebuffer3949``, net3940, a route reaching 1 of its
2 pins) with the fresh global route as well, first while buffering and then, in the retry
without buffering, while removing that buffer; the retry now skips buffer removal too, and
the ECO then changed 6 cells. ``signoff run --only antenna,electrical,clocks,slack`` on the
result::

    SIGNOFF FAIL sweetgum_sched (not signed off): 1 passed; failed: antenna, clocks;
    open: electrical

Antenna and clocks fail only on their pending rows, which cover no miss: clock-pin slew and
every port skew pass. Slack passes (setup +0.017 ns, hold +0.057 ns). Electrical: 10 pins at
1.566 ns, the scan enable pins of ``_67523_``, ``_67524_`` and their copies, on a net that had
read under 1.35 ns before the clock rule added copies' pins to it, pins that carry no extracted
parasitics when the electrical rule reads it.

Trial 6 holds a net that a clock driver's copy joined to a 25% margin (1.125 ns) in the
electrical rule. Its rule round changed 129 cells, among them three more scan enable nets and
three gate enable nets under buffers; six nets came back over the length bound and were within
it after the relay, and the antenna rounds went 9 and 0 nets. The timing ECO read setup -0.08 ns
and hold -0.07 ns, stopped on RSZ-0074 in its setup repair and changed 5 cells with the retry;
the shift round changed 5. ``signoff run --only antenna,electrical,clocks,slack`` (at commit
51ac343, whose pending list still holds the three rows)::

    SIGNOFF FAIL sweetgum_sched (not signed off): 0 passed; failed: antenna, slack, clocks,
    electrical

Antenna, electrical and clocks fail only on their pending rows, each "nothing fails under the
pending row": no antenna net, no slew or capacitance miss, no clock-pin slew or port skew miss.
Slack misses setup by 0.002 ns at one endpoint, ``u_command_selector.issue[62]`` to
``u_budget_regulator.bank_eligible_miss[47]``, the endpoint that the retry without buffering
was left with (hold +0.057 ns).

Next: the ECO's setup repair with a margin that covers the flow's extraction against sign-off's
(it reads 0.0 today), and the pending rows of the items that a run is expected to close narrowed
in the same commit, since a row with nothing under it fails its check (run 025's antenna row).
