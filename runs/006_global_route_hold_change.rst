Global routing after the write-hold change
==========================================

This run took the RTL of commit 398166a (the write hold ends only with its read's column
command, and the held bank goes first) through the flow of commit e48f1e3 to global routing,
repair at both corners and antenna repair (``make final``). The stage then stopped on its
last timing report, because diode insertion had left the design without global-route
parasitics::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

so no database was saved and detailed routing did not start. The report now comes ahead of
the antenna repair. Timing is at ss and ff with global-route parasitics, 5% OCV and the SRAM
derate, so figures on SRAM paths are estimates.

Global routing ended with 210 overflowing edges, against 267 in run 005, nearly all on met3
and met4 at the spine's center::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met3            547083        147330           26.93%             2 /  0 / 161
    met4            346362         64480           18.62%             1 /  2 / 48
    Total          2307353        580356           25.15%             3 /  3 / 210

Setup repair started from 807 failing endpoints and ended at -0.350 ns with 20 endpoints
left (-0.7 ns in all), the worst on a ``scan_out`` port::

        final |  7 | 767 | 154 | 2 | 93 | +0.2% | -0.350 | -595.0 | -0.7 | 3 | scan_out[5]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path is the 10 ns output budget of ``scan_out`` in func mode, measured from a chain
end that the stitcher leaves far from the west edge. Its fix belongs to the chain order (end
each chain near its pin), not to the RTL. The other endpoints of the 20 were not read in this
session, so whether the charge-and-pick loop closes at global route is not known yet. Hold repair added 150 buffers and ended at +0.101 ns at ff, and antenna repair 854 diodes.

=============================  ==============  ==============
figure                         run 005         run 006
=============================  ==============  ==============
overflow after global route    267             210
clk_mc WNS after repair (ns)   -0.553          -0.350
worst endpoint                 scan_out[6]     scan_out[5]
hold WNS at ff (ns)            +0.10           +0.101
antenna diodes                 1,782           854
cells at legalization          46,499          47,609
=============================  ==============  ==============

Not checked: detailed routing, DRC, extraction and sign-off timing; this run did not reach
them, and the fixed stage has not been run yet.
