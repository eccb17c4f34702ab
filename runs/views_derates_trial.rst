Liberty input arcs with the derates, on run 025's views
=======================================================

Run 025's ss Liberty was optimistic at every input against flat timing of the delivered
netlist and SPEF, by up to 0.402 ns for setup (``ring_in_addr[8]``) and 0.384 ns for hold
(``ring_in_data[9]``), against the check's 0.05 ns. The trial rewrote the Liberty views from run
025's final database, SPEF and SDC in a scratch folder at one thread and compared them with
``scripts/check_views.tcl``, run by hand with the commands of ``make check-views``. No stage of
the flow was run again.

Cause
-----

``write_timing_model`` sets the SDC's derates aside while it writes a model, and its version
here has no option to keep them. Every check arc is therefore nominal, while flat timing
takes 5% late and early on cells and wires, on the data path and the clock path apart. Timing
the flat block with the derates removed one kind at a time showed how the gap is made up, as
slack taken by the derates (ns):

====================  ==========  =====  =====  ==========  ==========
port and check        all         cells  wires  data path   clock path
====================  ==========  =====  =====  ==========  ==========
ring_in_addr[8] setup 0.468       0.433  0.035  0.298       0.160
ring_in_data[9] hold  0.348       0.315  0.034  0.129       0.220
req1_data[16] setup   0.282       0.248  0.034  0.112       0.170
req1_data[16] hold    0.296       0.261  0.035  0.112       0.184
====================  ==========  =====  =====  ==========  ==========

Against flat timing without derates, the nominal model was within 0.067 ns for setup and
0.039 ns for hold. What remained was a group offset on the ring inputs (0.06 ns pessimistic for
setup, 0.045 ns optimistic for hold) from the clk_ring port slew. ``flow/lib/port_slew.tcl``
wrote each port's ``slew_max`` property, which is the falling slew alone, so the model timed
clk_ring from 0.191 ns where flat timing has 0.352 ns on the rising edge::

    clk_ring slew_max=0.191031 slew_max_rise=0.351970 slew_max_fall=0.191031

Fix
---

``flow/lib/timing_model.tcl`` writes a second model after the nominal one, on copies of the
cell Liberty and of the SPEF read as the corner's min and max views. Each Liberty copy gets
``k_process_cell_rise`` and ``k_process_cell_fall`` of 1.0 and an operating condition whose
process is the early or late factor, which scales every cell delay by that factor and leaves
slews and check times alone. Each SPEF copy has its resistances scaled by the same factor. The
timer then takes early delays on the capture clock and late ones on the data for setup, and
the reverse for hold, just as the derates do, so no split between clock and data cells is
needed. That split would not have been clean anyway, because clk_ring's path runs through two
``buf_16`` repeaters (``wire4914``, ``wire4913``) ahead of its root mux. Only the setup and hold
arcs of the second model are kept. Its clock-to-output arcs would be derated twice, since the
top derates the block's instance. Both copies are deleted after the session.

Timed flat with these copies in place of the derates, the five ports tried came out 0.006 to
0.021 ns more pessimistic than with ``set_timing_derate``. The SRAM's own derates are not
copied, because no input path passes through an SRAM's cell arcs.

Port slews are now written per edge. With the rising slew right, the model's clock-to-output
arcs turned out 0.04 ns longer than flat timing on every output (``dfi_cs_n_p0``: 6.272 ns in
the macro against 6.229 ns flat). The timer had counted the SDC's 0.01 pF ``set_load`` into
each output's delay, and the top's load went on again through the table, whose values fell by
0.0405 ns when the model was written without it. ``make`` now strips ``set_load`` from the
model's SDC as it already stripped ``set_driving_cell``.

Results
-------

Macro slack less flat slack at ss, from ``check_views.report.txt`` (ns):

==================================  =============  ======  ======  ======
Liberty                             check          mean    least   most
==================================  =============  ======  ======  ======
run 025                             input setup    0.238   0.130   0.402
run 025                             input hold     0.258   0.229   0.384
run 025                             output setup   -0.025  -0.039  0.012
run 025                             output hold    0.043   0.032   0.064
derated checks (3eb50a7)            input setup    -0.021  -0.071  -0.003
derated checks (3eb50a7)            input hold     0.002   -0.014  0.047
port slews by edge (c501da2)        input setup    -0.010  -0.023  0.001
port slews by edge (c501da2)        input hold     -0.010  -0.018  -0.005
port slews by edge (c501da2)        output setup   -0.043  -0.048  -0.034
port slews by edge (c501da2)        output hold    0.060   0.049   0.085
without set_load (dbeeca6)          input setup    -0.010  -0.023  0.001
without set_load (dbeeca6)          input hold     -0.010  -0.018  -0.005
without set_load (dbeeca6)          output setup   -0.001  -0.004  0.000
without set_load (dbeeca6)          output hold    0.028   0.021   0.054
==================================  =============  ======  ======  ======

The derated checks leave the outputs as in run 025. The port slews by edge alone, without the
derated checks, left the inputs at 0.457 ns (setup) and 0.331 ns (hold). With the Liberty
copies but without the SPEF copies, the inputs came within -0.002 to +0.017 ns (setup) and
-0.002 to +0.020 ns (hold), a little optimistic, probably because scaled cell tables already
slow the wires through the delay calculator's driver model. The SPEF copies stay, so that the
view errs on the pessimistic side. The last Liberty passes every judged line::

    input_setup      304     -0.010     -0.023      0.001  req1_data[18] (flat 5.038, macro 5.015)
    input_hold       304     -0.010     -0.018     -0.005  ring_in_addr[5] (flat 1.519, macro 1.502)
    output_setup     144     -0.001     -0.004      0.000  ring_out_addr[4] (flat 25.545, macro 25.541)
    output_hold      144      0.028      0.021      0.054  ring_out_addr[4] (flat 2.212, macro 2.266)
    check_views: 0 failures

The damaged-arc case still fails as it must (output setup 3.461 ns), and the shift and func
flat sessions gave no warning beyond the SRAM derate's. Each Liberty view now takes 71 to 72 s
to write at one thread on the loaded machine, against 35 to 37 s for the nominal model alone.

Not checked
-----------

* The tt and ff views were written (their derated check arcs move by about 0.16 and 0.10 ns
  on ``req1_data[16]``) but not compared, since the check times ss only.
* Output hold is still not judged. The Liberty holds one clock-to-output delay, the late one,
  and the macro reads it up to 0.054 ns optimistic.
* Per-instance ``set_pvt`` would give the same scaling without the operating condition, but
  ``sta`` stopped with a segmentation fault on ``set_pvt`` once the timing graph existed, so
  it was not used.
* The trial has not been through ``make views`` and ``make signoff``. The views row in
  ``signoff/pending``, the README and the integration notes' input margin keep run 025's
  figures until a run writes its views with these commits.
