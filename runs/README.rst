Runs
====

Each run that decided something has a record here. Timing is at ss unless a corner is named,
with 5% OCV and the SRAM derate, so every figure on an SRAM path is an estimate from its
typical-only view. Hold is at ff. Overflow is the global router's total after its own
iterations, and DRC is the detailed router's marker count.

=====  ==============================  ===============  ================  ==========  ==========  ========  =======  ===========
run    stage reached                   clk_mc WNS (ns)  clk_mc TNS (ns)   hold (ns)   overflow    DRC       cells    utilization
=====  ==============================  ===============  ================  ==========  ==========  ========  =======  ===========
001    placement, trunk                -2.78            -1176             not run     not run     not run   53,954   45.95%
002    trunk timing only               (as 001)         (as 001)          not run     not run     not run   53,954   45.95%
003    placement with setup repair     -0.113           -1.5              not run     not run     not run   44,284   45.96%
004    clock tree, both corners        -0.09            -0.14             +0.10       not run     not run   46,412   46.04%
005    global route and repair         -0.553           -1.4              +0.10       267         not run   46,499   46.10%
006    global route and repair         -0.350           -0.7              +0.101      210         not run   47,609   46.10%
007    detailed route refused          -1.48            -53               +0.10       210         not run   46,499   46.10%
008    clock tree (three trees)        -0.05            -0.10             +0.10       not run     not run   unread   not read
009    detailed route, stopped         -0.05            -0.32             +0.07       0           51,502    46,571   46.12%
010    detailed route, stopped         -0.14            -0.36             +0.10       0           48,374    unread   not read
011    detailed route refused          -1.10            -62               +0.08       13 (1)      not run   46,571   46.12%
012    detailed route refused          -0.39            -41               +0.10       13 (1)      not run   unread   not read
013    detailed route, stopped         -0.05            -0.32             +0.07       0           9,787     46,571   46.12%
014    sign-off, no ECO                -1.65            -533              -1.02 (2)   0           0         46,665   46.17%
014    sign-off after the ECO          -18.0 (3)        -11,740           -0.49 (2)   0           0         46,665   46.17%
015    sign-off, no ECO                -1.63            -420              +0.057      0           0         46,665   46.17%
015    make signoff, after the ECO     -16.7 (4)        -9,650            +0.045      0           0         46,665   46.17%
016    views of run 015 only           (as 015)         (as 015)          (as 015)    not run     not run   46,665   46.17%
017    global route, stopped           -0.80 (5)        -798              +0.10       517         not run   unread   not read
018    global route, stopped (7)       -1.00 (6)        -1.85             +0.08       202         not run   unread   48%
019    ECO stopped (8)                 +0.08            0                 +0.07       0           0         unread   not read
020    sign-off, after the ECO         +0.035           0                 -0.043 (9)  0           0         48,272   47.21%
022    make signoff, release 1.0       +0.035           0                 -0.043 (9)  0           0         48,272   47.21%
023    make signoff, release 1.1       +0.035           0                 +0.056      0           0         48,272   47.21%
024    detailed route, stopped (10)    (as 023)         (as 023)          (as 023)    0           not read  48,272   47.21%
025    make signoff, rule round        +0.022           0                 +0.057      0           0         48,272   47.21%
026    detailed route, stopped (11)    (as 023)         (as 023)          (as 023)    0           not read  48,272   47.21%
027    make signoff, ECO margin        +0.065           0                 +0.057      0           0         48,272   47.21%
028    detail route, stopped (12)      -0.18            -0.37             +0.05       0           not read  unread   not read
029    make signoff, release 1.2       +0.065           0                 +0.057      0           0         48,272   47.21%
030    detailed route, stopped (13)    -0.08            -0.28             +0.08       0           not read  49,026   not read
031    rule round, stopped (14)        +0.02            0                 +0.02       0           0         49,026   not read
032    make signoff, release 1.3       +0.159           0                 +0.059      0           0         49,026   47.27%
033    repair, stopped (16)            not read         not read          not read    not run     not run   unread   not read
034    detail route, stopped (17)      -0.30            -2.09             -0.04       0           not read  50,090   not read
035    rule round, stopped (18)        -0.16            -0.26             -0.04       0           0         50,211   47.48%
036    make signoff, release 1.4 (19)  +0.159           0                 +0.053      0           0         50,211   47.48%
037    make signoff, release 1.5 (20)  +0.037           0                 +0.048      0           0         50,211   47.48%
=====  ==============================  ===============  ================  ==========  ==========  ========  =======  ===========

Cells are placed cells without taps or fill, counted at placement before the tree. From run
007 on, WNS and TNS after global routing are the stage's global-route estimate after repair
and legalization, and the DRC column of a stopped detailed route is the marker count of its
last round. (1) Edges listed in the congestion report after the incremental reroute, which
detailed routing refused. (2) Hold in shift mode at ss; functional hold passes. (3) With the
clk_mc trunk open after the ECO's reroute. (4) From 14 nets that the ECO's reroute laid around
the SRAM columns. The figures of runs 014 and 015 are sign-off's, with its own extraction,
and hold is the worst of both modes from run 015 on. Runs 004 and 005 time both corners in
one session; 004 rests on placement parasitics and 005 on global-route parasitics after
repair. The scan_out[6] path sets the WNS of 005, and its TNS counts the 11 endpoints left. (5) Global-route estimate with the fitted wire model, when the repair was stopped. (6) The
same estimate after repair and before antenna repair; utilization is the design area's. (7) The
detailed route that followed was cut off with its machine and not run again. (8) Routed and
extracted, before the ECO, which stopped on a fault of its own script; the DFI pins stood at the
wrong pitch, so no later figure was taken. (9) Hold in shift mode at ff, 3 endpoints from
scan_in[4]; functional hold passes at every corner. Run 022, the release run, has the layout of
run 020 and the same sign-off figures (runs/020_release_1_0.rst). (10) Stopped when trials on
run 023's routed database showed its commit's faults (runs/024_rule_repairs.rst); run 024's
database after global routing, and run 025's after global and after detailed routing, have the
MD5 sums of run 023's. (11) Stopped once trial g on run 023's routed database had shown its commit's setup
miss (runs/026_eco_setup_margin.rst). (12) A trial of the spine gates' tree on the branch
tree-trials, stopped to free its cores for run 029; WNS, TNS and hold are the global-route
estimate after antenna repair (runs/028_spine_gate_taps.rst). (13) Single spine gates with leaves below them and
the reservation registers' RTL change, stopped in its first detailed-routing iteration for run
031; WNS, TNS and hold are the global-route estimate after antenna repair, and cells were
counted on run 031's placement database, which has the same MD5 sum. (14) Detailed routing
ended clean; the rule round stopped on its length limit (one net at 256 um against 240). The
figures are the global-route estimate after antenna repair; trial 31 finished this layout with
the limit at 2.5 times: setup +0.127 ns and hold +0.051 ns at sign-off, clock-pin slew over at
2 pins, idle power 16.2% (runs/030_single_spine_gates.rst). (15) From a clean checkout of the
branch idle3 at 516c667; sign-off's figures (runs/030_single_spine_gates.rst). (16) The SRAM check derates
alone (373ae04), stopped for the RTL mends. (17) The RTL mends without the refresh lookahead
(bcb40fa), stopped once the design review had found that case; global-route estimate after
antenna repair, cells at detailed placement. (18) From a clean checkout of b3ab663; global-route
estimate after antenna repair, cells and utilization from its placement report; detailed routing ended clean and the
rule round stopped on its length limit (runs/033_budget_refresh_mends.rst). (19) Run 035's build
folder continued at 3d7791f from extraction of its routed database, the stages before it
unchanged by content; sign-off at 2619141 (runs/033_budget_refresh_mends.rst). (20) Run 036's
build folder continued at 38ad48b from the new clock balance stage, the stages through the rule
round kept; sign-off's figures (runs/037_clock_balance.rst).
