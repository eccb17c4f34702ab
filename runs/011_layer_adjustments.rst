Heavier global-route adjustments
================================

Runs 011 and 012 repeated global routing on the clock-tree databases of runs 009 (density
0.50) and 010 (density 0.45) with adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4,
to move wires off met1 after the met1 shorts of run 009. Nothing before global routing
changed.

The router's own rounds reported no overflow on any layer and moved the demand as
intended:

=============================  ==============  ==============  ==============
met1 / met2 usage              run 009         run 011         run 012
=============================  ==============  ==============  ==============
met1 demand (gcell tracks)     145,117         118,386         127,507
met2 demand                    169,858         158,799         165,124
met3 demand                    122,047         156,097         159,506
met4 demand                    52,114          76,114          73,033
=============================  ==============  ==============  ==============

After repair, legalization and the incremental reroute, though, the stage ended with::

    [WARNING GRT-0115] Global routing finished with congestion.

and its congestion report lists 13 edges over capacity by one track at the spine's middle
(x 1390 to 1990 um, y 745 to 800 um), among the budget, eligibility and candidate nets.
Detailed routing then stopped at once in both runs::

    [ERROR DRT-0352] Input route guides are congested.

Timing also suffered. The repair's own view ended at -0.001 ns (run 011) and -0.077 ns
(run 012), but after legalization and the incremental reroute the global-route estimate
read -1.10 ns (TNS -62 ns) and -0.39 ns (TNS -41 ns), against -0.05 ns in run 009. Which
nets carry the difference was not read.

Next
----

Run 013 takes the settings of run 009 again (0.15 on met1 and met2) and lets detailed
routing run to its end, since run 009 was stopped after three rounds and the later rounds,
which work on the markers' surroundings, were never seen. Run 014 tries 0.30 and 0.25 on met1 and met2 with 50
rounds of congestion repair, on the placement of run 010.

Not checked: detailed routing, DRC, extraction and sign-off timing.
