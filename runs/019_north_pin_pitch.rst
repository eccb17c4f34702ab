North pin pitch, and an ECO that stopped on a wire length
==========================================================

Run 019 is ``make signoff`` from a clean checkout of commit f19d170 at 8 threads. It is the
first run with the requestor pins at 5.52 um and with ``scan_out`` bounded as an asynchronous
output in functional mode. It routed, and stopped in the ECO on a fault of the ECO's own
script.

Overflow at the north edge
--------------------------

Run 018's global route left 202 edges over capacity in the 35 um strip along the north edge,
where the requestor pins stood at 2.76 um over one SRAM column and sent about 87 nets each way
along the strip, whose five rows of gcells hold about 18 tracks each. On a copy of run 018's
database after the shift-mode stage, with the pins at 5.52 um (twelve met2 tracks) so that the
groups span the four columns, the first global route left no edge over capacity, and setup
before repair read -1.27 ns where it had read -2.48 ns. The pitch went into
``flow/sweetgum_sched/setup.tcl`` as ``north_pin_pitch``.

``scan_out`` in functional mode
-------------------------------

Run 018's worst setup path after global-route repair was ``scan_out[0]`` at -1.01 ns. Chain 0
ends on a clk_fab FIFO word, ``requestor[4].u_request_fifo.storage[31]``, and with the port
timed against clk_mc with shift mode's 10 ns budget, the path fell under the clk_fab to clk_mc
crossing bound, 3.3 ns for 2 mm to the west edge. In functional mode scan_en is low and nothing
outside samples the chain ends, so ``constraints/func.sdc`` now bounds them like ``scan_in``,
by one clk_mc period from the register's clock pin, without a hold check. Shift mode keeps the
10 ns budget against scan_clk. On run 018's global-route database the port then read +8.99 ns.

Global and detailed routing
---------------------------

Synthesis to the end of global routing took 16 minutes. Global routing left no edge over
capacity (run 018: 202), setup read -0.79 ns before repair and -0.03 ns after it, hold
+0.10 ns. Antenna repair at the 10% margin put in 1,889 diodes and 147 jumpers over six rounds,
and left one net. Detailed routing reached 0 violations in 95 minutes with no DRT-1231 stop,
and its three antenna rounds took the nets over the ratio from 101 to 12 to 1 with 256
diodes. On sign-off's extraction of the routed database, clk_mc setup at ss read +0.08 ns and
hold +0.07 ns, before any ECO.

Two faults, found after the run had started
-------------------------------------------

* The ECO's timing repair found no setup or hold miss and resized two cells for slew. Its
  reroute then stopped on the length check that it runs on every rerouted net::

      Error: eco.tcl, 32 TypeError in method 'dbu_to_microns', argument 1 of type 'int'

  ``dbWire``'s ``getLength`` reaches Tcl as a pointer to a 64-bit count, not as a number. The
  length is now read from ``report_wire_length`` (commit 962460a), after a first fix that
  divided the pointer by the database units failed the same way on this database.
* CI's floorplan check failed on commit f19d170::

      FAIL 90 pins dfi_* on the south edge except {dfi_address_p2[10]} ...

  The south edge's rows had taken the north edge's pitch, since both used one variable, and at
  5.52 um the DFI row ran on past the first SRAM column's west edge. The south rows keep
  2.76 um again (commit 60aca2b). This run's layout has the DFI pins at 5.52 um, so none of its
  figures beyond the ones above were taken.

Runs 020 and 021 carry both fixes (``runs/020_release_1_0.rst``).
