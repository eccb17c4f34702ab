Routed at +0.04 ns, an ECO of twelve cells, and release 1.0
============================================================

Run 020 is ``make signoff`` from a clean checkout of commit 60aca2b at 8 threads, with the
DFI pins back at 2.76 um. Its ECO stopped on the wire-length fault of run 019, and the run was
resumed from the ECO stage at commit 962460a with ``make final gds reports image views``,
followed by ``signoff run`` and the project's own checks on its database. Run 022 is the
release run: ``make signoff`` from a clean checkout of commit 1d8ffd0, uninterrupted, at 8
threads. No stage input differs between the two (commit 1d8ffd0 changes only the sign-off
configuration), and run 022's database after global routing has the same MD5 sum as run
020's, so the figures below are of one layout. Where a figure is run 020's, it says so. Run 021, a
clean ``make signoff`` at commit 962460a, was stopped in detailed routing when run 020's
sign-off showed the stale crossing entry that commit 1d8ffd0 removes.

Sign-off of run 020
-------------------

``signoff run`` on run 020's database, at commit 962460a without ``--record``::

    SIGNOFF FAIL sweetgum_sched (not signed off): 24 passed; failed: crossings, record;
    open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

* crossings: the configuration's entry for ``scan_out`` matched no crossing, since functional
  mode now bounds the port without a clock. Commit 1d8ffd0 removes it; ``signoff run --only
  crossings`` at that commit on the same database passed.
* record: the run was not made with ``--record``; ``make signoff`` records.
* slack: clk_mc setup +0.035 ns at ss. Hold misses in shift mode only, at 3 of 10,492
  endpoints, by 0.043 ns at ff and 0.012 ns at tt, from ``scan_in[4]`` to
  ``bank[0].u_bank_queue.u_window.header_q[258]/SCD``. The ECO's shift-mode round found no
  miss because it times both corners in one session, where the fast corner takes the slow
  delays; a hold round at ff in a session of its own is the repair.
* electrical: slew at ss up to 1.834 ns against 1.5 ns at 208 pins (``_64554_/C``, on a net
  with ``ANTENNA_89``), on nets that the diodes of the last antenna rounds loaded after the
  last electrical repair; capacitance at the ``dout0`` pins of two SRAMs up to 87 fF against
  the typical view's 27.56 fF.
* clocks: clock pin slew at tt up to 405 ps against 150 ps at 212 of 9,721 pins
  (``bank[4].u_bank_queue.landing_read_pointer/CLK``, run 015: 263 ps at 60 pins), and the
  scan_clk port skew in shift mode 1.618 ns against 1.2 ns at
  ``u_config_registers.staged_manual_mrw[9]``.
* antenna: 3 nets (below).

Function (bench 17 of 17, gate simulation 24 of 24, coverage, mutants, equivalence), DRC, LVS,
IR drop, grid, routing, corners, constraints and goals all passed.

Placement and clock tree
------------------------

Placement held 48,272 cells without taps (9,719 scan flops, 169 clock gates, 5,457 buffers),
570,920 um2 of cells and 49,335 um2 of taps in the 3027.26 x 1501.44 um core: 47.21% with the
SRAMs. Setup at ss on the placement estimate with ideal clocks was +0.175 ns.

Global and detailed routing
---------------------------

Global routing left no edge over capacity. Setup read -1.09 ns before repair and +0.14 ns after
it (TNS 0). Antenna repair at the 10% margin put in 2,179 diodes and 144 jumpers over six
rounds and left 7 nets. Detailed routing took 87 minutes to 0 violations, with no DRT-1231
stop, and its antenna rounds took the nets over the ratio from 92 to 18 to 3 to 2 with 293
diodes.

On sign-off's extraction of the routed database, clk_mc setup at ss read +0.04 ns and hold
+0.03 ns before the ECO (run 015: -1.63 ns at 814 endpoints).

ECO
---

The ECO's repair resized two cells for slew and added one hold buffer; with legalization 12
cells changed, and their 27 nets were laid again on their old guides, none of them lengthened
past the stage's limit (run 015's ECO changed 1,425 cells and laid 8,237 nets again). Its
shift-mode round found no hold miss. The flow's final report then read:

.. code-block:: text

   slow  clk_mc    setup WNS    0.036 ns  TNS      0.000 ns  failing 0
   slow  clk_mc    hold  WNS    0.059 ns  TNS      0.000 ns  failing 0

The same report's fast rows repeat the slow figures, because ``flow/lib/final_report.tcl``
loads both corners in one session, and are not a hold figure at ff; sign-off's own timing is.

Worst clk_mc setup paths at ss, from the final report of run 020::

     0.036  u_command_selector.issue[61]$_DFF_P_/Q -> bank[5].u_bank_queue.u_picker.candidate[14]$_DFFE_PN0P_/D
     0.076  u_command_selector.issue[61]$_DFF_P_/Q -> bank[5].u_bank_queue.u_picker.candidate[15]$_DFFE_PN0P_/D
     0.098  u_command_selector.issue[58]$_DFF_P_/Q -> _67682_/D
     0.105  u_command_selector.issue[62]$_SDFF_PN0_/Q -> u_budget_regulator.bank_eligible_miss[47]$_DFF_PN0_/D
     0.106  u_command_selector.issue[58]$_DFF_P_/Q -> _67685_/D
     0.122  u_config_registers.streak_limit[1]$_DFF_PN0_/Q -> bank[3].u_bank_queue.u_picker.candidate[11]$_DFFE_PN0P_/D
     0.124  u_command_selector.issue[61]$_DFF_P_/Q -> bank[5].u_bank_queue.u_picker.candidate[10]$_DFFE_PN0P_/D
     0.135  u_config_registers.streak_limit[1]$_DFF_PN0_/Q -> bank[3].u_bank_queue.u_picker.candidate[40]$_DFFE_PN0P_/D
     0.146  u_command_selector.issue[62]$_SDFF_PN0_/Q -> _67528__copy_8/GATE
     0.147  u_command_selector.issue[62]$_SDFF_PN0_/Q -> _67528__copy_7/GATE

They all start at the selector's issue register, which launches at 3.62 ns behind a spine
clock gate and its padding buffer, and cross the spine to a bank's picker in 12 ns of logic.

The routed block is ``runs/routed.png``.

Clock tree
----------

``make check-clock-tree`` on the final database with its SPEF at ss, with the enable slacks at
ff from a session of that corner alone (run 020):

=======  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
group    gates  sinks  gate CLK  min    max    skew   ss setup  ss hold  ff setup  ff hold
=======  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======
bank0    1      638    1.829     3.255  3.479  0.224  6.931     2.292    10.882    0.739
bank1    1      638    1.984     3.449  3.723  0.274  7.148     2.265    10.955    0.734
bank2    1      638    2.021     3.425  3.687  0.262  6.983     2.333    10.900    0.740
bank3    1      638    2.017     3.404  3.803  0.399  7.072     2.297    10.926    0.742
bank4    1      639    1.827     3.191  3.408  0.217  7.392     2.129    11.037    0.685
bank5    1      638    1.982     3.458  3.723  0.265  7.008     2.351    10.912    0.757
bank6    1      638    2.020     3.446  3.715  0.270  7.047     2.305    10.921    0.734
bank7    1      638    2.016     3.444  3.737  0.293  7.060     2.319    10.924    0.743
spine    346    1993   3.577     3.401  4.026  0.624  0.146     1.205    8.848     0.325
=======  =====  =====  ========  =====  =====  =====  ========  =======  ========  =======

Every regional gate's enable meets setup and hold at ss and ff. Seven banks lie within the
3.8 ns insertion target, bank 3 misses it by 3 ps, and the spine's latest sinks reach
4.026 ns, with 0.624 ns of skew in the spine and 0.835 ns over all 7,098 clk_mc sinks against
0.6 ns (run 015: 4.12 ns and 0.626 ns). A session of its own on the final database found 463
of the spine's 2,339 clock pins after 3.8 ns, all behind the spine's synthesis clock gates: the
gates' own CLK pins arrive at up to 3.58 ns, the level of the spine's ungated registers, and
each gate adds about 0.45 ns (``_67528__copy_5``, 0.45 ns, behind a ``clk_mc_pad`` buffer on
the worst setup path's launch). The gates are built as sinks of the spine's tree like its
registers; the next tree should balance the gates' sinks rather than the gates, with no padding
ahead of a gate.

Idle power
----------

``make idle-power`` (run 020): standard-cell power 8.903 mW idle against 39.972 mW on the
workload, 22.3% against 18% (run 015: 10.47 over 42.46 mW, 24.7%). Of the idle figure,
6.92 mW is clock power. By instance, the spine gates' tree (27 clkbuf_16 and 81 clkbuf_8)
takes 2.89 mW, the spine registers' tree 0.83 mW, other clkbuf_16 1.07 mW, the 436 clock gate
cells 1.14 mW, and the flops of the request FIFOs, on the ungated clk_fab tree, 0.84 mW; the
gated banks' flops take 0.21 mW. The spine's 79 synthesis gates were copied to 346 to limit
each one's fanout, and the always-running tree that drives the copies is the largest single
item. Fewer copies with the buffering below each gate, and the FIFOs' storage behind a write
enable gate, are the next changes.

Views
-----

``make check-views`` (run 020) compares the block's Liberty and LEF, timed as one instance at
ss against the delivered SDC, with flat timing of the delivered netlist and SPEF:

=============  =====  =========  ==========  ==========  =======================
check          ports  mean (ns)  least (ns)  most (ns)   worst port
=============  =====  =========  ==========  ==========  =======================
input setup    304    +0.087     +0.040      +0.400      ``ring_in_addr[8]``
input hold     304    +0.446     +0.234      +0.510      ``req1_data[16]``
output setup   144    -0.012     -0.039      +0.205      ``req3_ready``
output hold    144    +0.033     -0.060      +0.043      ``req1_ready``
=============  =====  =========  ==========  ==========  =======================

It fails on the input arcs, as in run 016, and now also on ``req3_ready``'s output setup,
0.205 ns optimistic. A second attempt at the inputs added to each input's check arcs the slack
that the derates take from its worst flat path (flat slack without derates less flat slack with
them). On this database it overcorrected setup to 0.31 ns pessimistic and left hold up to
0.16 ns optimistic, since the timer's model is not the plain nominal path that the attempt
assumed, so it was not committed. The Liberty's input arcs stay an open item, with the
integration notes' margin.

Antennas
--------

Sign-off's antenna check (run 020) found 3 nets over the ratio, all on met3 (run 015: 86 after
the ECO, 66 before it): ``net5204`` at ``_67521__copy_5/GATE`` (870 against 400),
``net5210`` at ``_67519__copy_4/GATE`` (678) and ``_02204_`` at ``_41398_/C`` (499). The
first two are enables of copied spine clock gates, which the router's diodes did not bring
under the ratio ("Unable to repair antennas on net with diodes"); a layer hop or a buffer near
the gates on the routed database is the repair still to try.

Shift-mode hold at ff
---------------------

The ECO's shift-mode round had found no hold miss on this database, where sign-off found three
at ff. The round's session had two faults. It loaded both corners, and with both in one
session the fast corner takes the slow corner's delays (the final report's fast rows equal its
slow ones). And it read the constraints before the parasitics: the port budgets count from
a register that the constraints pick near the clock's mean arrival when they are read, and
before the SPEF that pick was not sign-off's. Sign-off's path counts ``scan_in[4]`` from the
clock of ``bank[4].u_bank_queue.u_window.header_q[161]`` at 2.041 ns at ff; the data reaches
bank 0's ``header_q[258]`` through two buffers 0.236 ns later, that register's clock arrives
at 2.330 ns, and with the 0.05 ns uncertainty and the flop's hold time the path misses by
0.043 ns.

On a copy of run 020's ECO database (4 threads), the round with the fast corner alone but the
constraints read first still read hold at +0.04 ns, so the order is what hid the misses. Commit
ec3e6c0 runs the round on the fast corner alone, with its SPEF read before the constraints.
The round then read hold at -0.042 ns, TNS -0.081 ns, as sign-off did, put in five hold buffers (ten cells changed, 18
nets laid again, 0 violations after detailed routing), and ``signoff run --only slack`` on the
result passed every item (setup +0.035 ns, hold +0.056 ns), failing only on the pending row
that no longer had a miss to cover. Run 023 is ``make signoff`` from a clean checkout of that
commit.

Release run 022
---------------

``make signoff`` from a clean checkout of commit 1d8ffd0 at 8 threads ran uninterrupted from
06:34 to 09:19 UTC, the views written at 08:28. Its final DEF has the same MD5 sum as run 020's,
its final report the same figures, and sign-off with ``--record``::

    SIGNOFF OPEN sweetgum_sched (not signed off): 25 passed; open: antenna, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

with the open items' figures as run 020's above and crossings passing. The own checks gave
the same figures as on run 020 (clock tree 4 misses, views 3 misses, idle 22.3%; scan shift,
four-state reset and every damaged case as they must be), so the target exits 1.

``signoff run signoff/sweetgum_sched.toml --release`` on run 022's database, started after the
views and run beside the target's own sign-off::

    SIGNOFF FAIL sweetgum_sched (not signed off): 26 passed; failed: antenna, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

The four items that the pending list holds open fail under the release bars, with the same
figures.

Release run 023
---------------

``make signoff`` from a clean checkout of commit ec3e6c0 at 8 threads ran uninterrupted from
07:34 to 10:18 UTC, its views written at 09:34. Its database after global routing has the same MD5
sum as runs 020 and 022, and its ECO's first round the same 12 cells. The shift round read
hold at -0.04 ns (TNS -0.08 ns), as sign-off had on run 020, changed 10 cells and laid 18 nets
again. Sign-off with ``--record``::

    SIGNOFF OPEN sweetgum_sched (not signed off): 26 passed; open: antenna, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack passed every item (setup +0.035 ns, hold +0.056 ns). Clocks and electrical are as in run
020. Antenna has a fourth net, ``net438`` on met3 into
``bank[4].u_bank_queue.u_window.header_q[292]/SCD`` at 6,265 against 2,956 with its diode,
one of the nets that the shift round laid again; neither ECO round checks antennas after its
reroute, and the next change is a diode round on the rerouted nets there. The own checks gave
run 020's figures (idle 8.903 over 39.973 mW, 22.3%).

``signoff run --release`` on its database::

    SIGNOFF FAIL sweetgum_sched (not signed off): 27 passed; failed: antenna, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults
