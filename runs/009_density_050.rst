Spread placement and the first detailed route
=============================================

Runs 009 and 010 took the RTL of run 006 through the flow of commit a0983d6: the chains of
run 008, tree 3 of run 008, and a placement spread for routing. Run 009 placed at a target
density of 0.50 and run 010 at 0.45, both with a 15 um soft blockage in front of every
SRAM's pin edge. Both ran side by side from the floorplan to detailed routing, which was
stopped after its third round.

Placement, trees and global routing
-----------------------------------

The placed logic now spans about 1.75 mm of the spine in run 009 and 1.9 mm in run 010,
against 1.4 mm in run 007, and the band in front of the SRAMs' pins stays clear.

=====================================  ==============  ==============  ==============
figure                                 run 007         run 009         run 010
=====================================  ==============  ==============  ==============
target density                         0.60            0.50            0.45
placed cells                           46,499          46,571          not read
setup after placement repair (ns)      -0.27           +0.01           0.00
clk_mc sinks after the tree (ns)       3.33 to 4.24    3.30 to 3.78    3.39 to 3.78
setup / hold after the tree (ns)       -0.07 / +0.10   0.00 / +0.10    -0.05 / +0.10
global-route overflow                  210             0               0
setup after global-route repair (ns)   -0.35           -0.05           -0.14
setup TNS after repair (ns)            -0.7            -0.32           -0.36
hold after repair, ff (ns)             +0.10           +0.07           +0.10
nets left with antenna violations      18              4               12
=====================================  ==============  ==============  ==============

Setup and hold at global route are the stage's own estimate after its repair, with
global-route parasitics.

Detailed routing
----------------

With no overflow the router accepted the guides, but its rounds made little headway::

    [INFO DRT-0199]   Number of violations = 74915.
    [INFO DRT-0199]   Number of violations = 52753.
    [INFO DRT-0199]   Number of violations = 51502.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0      0   7988      0   2321      0   1004    135
    Short                0      0  33034     14   5897      0    863    100

Run 010 stood at 48,374 after its second round with the same mix (32,008 met1 shorts). A
round took 11 to 13 minutes, so both runs were stopped.

Two thirds of the markers are met1 shorts. The global router had been told that met1 keeps
85% of its tracks (an adjustment of 0.15), but met1 also carries the rails and every
cell's pins, so the guides asked for more met1 than the detailed router can lay. The next
runs take the adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, which push the
global route onto met2 and met3, and keep everything before global routing as it is.

Not checked: detailed routing to the end, DRC, extraction and sign-off timing.
