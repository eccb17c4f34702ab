clk_mc trunk spacing and column position
========================================

The trunk runs from the ``clk_mc`` pin at the southwest corner through ``u_clock_mux_mc``, up the
west side to the spine and east along it, with a ``clkbuf_16`` every ``trunk_spacing`` and one
``clkbuf_16`` tap per SRAM column for the two bank gates there. We timed it alone at ss on the
placed database of run 001 (placement parasitics, clock wires estimated on met3), from the pin to
each bank gate's CLK pin. The budget leaves the trunk about 2.2 ns of the 3.8 ns insertion limit.

Spacing
-------

Each stage costs 0.45 to 0.6 ns at ss whatever its wire, so the number of stages decides the
delay. Columns 2 and 3 sit on the last stage's net and come out slowest.

==========  ======  =========================  =========================
spacing     stages  banks 0, 1 (and 4, 5)      banks 2, 3 (and 6, 7)
==========  ======  =========================  =========================
0.9 mm      4       1.863, 2.444 ns            2.487, 2.885 ns
1.0 mm      4       1.949, 1.935 ns            2.598, 2.875 ns
1.1 mm      3       2.023, 2.013 ns            2.629, 2.669 ns
1.2 mm      3       2.107, 2.102 ns            2.631, 2.671 ns
1.4 mm      3       1.494, 2.263 ns            2.309, 2.668 ns
1.6 mm      2       1.572, 2.362 ns            2.414, 2.454 ns
==========  ======  =========================  =========================

With the resized core of run 001 and 1.1 mm, the gates see 2.050, 2.025, 2.588 and 2.645 ns
(banks 0 to 3, the same for 4 to 7).

Columns moved west
------------------

The plan's fallback moves the SRAM columns west by up to 300 um. With ``column_shift`` at 300 um
and 1.1 mm spacing the gates see 1.481, 2.005, 2.489 and 2.507 ns, so the farthest gate gains
only 0.14 ns while the spread between gates grows to 1.03 ns, and ``clk_mc`` WNS at placement
fell from -2.78 to -4.52 ns. We kept the columns centred and the planned 1.1 mm spacing.

Outcome
-------

At 1.1 mm the trunk misses its 2.2 ns share by 0.45 ns at banks 2, 3, 6 and 7. With the
planned 0.42 ns gate and 0.89 ns leaf tree the total there would be about 3.96 ns against
3.8 ns. Only fewer stages helps: 1.6 mm spacing brings the worst gate to 2.45 ns (total
about 3.77 ns), at the price of a wider spacing than the plan allows. The clock tree run will
settle this with real leaf trees.
