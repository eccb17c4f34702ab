# sweetgum-sched

sweetgum-sched is the budget-regulated LPDDR2 command scheduler of the chip's only
LPDDR2-600 x32 channel. Eight requestors send requests through asynchronous FIFOs,
a budget regulator caps each requestor's bandwidth per regulation period, an
admission arbiter takes one request per cycle into eight bank queues (each a
256x32 SRAM backlog and a window in flops), and a selector with bank and rank timers
sends one command per cycle over a DFI 1:4 interface, with a tag to the data path
for every column command. A register ring carries the configuration. The block is
one flat level in sky130hd at 75 MHz (ss, 1.60 V, 100 C), with a planned `clk_mc`
trunk and one regional clock gate per bank.

![Routed block of run 037: two rows of four SRAMs, the spine between them, the requestor pins over the columns on the north edge](runs/routed.png)

The design is **not signed off**. Release 1.5 is run 037, the layout of release 1.4's RTL and
constraints with the flow's clock balance stage (commit 38ad48b): sign-off reads
`SIGNOFF OPEN sweetgum_sched (not signed off): 28 passed; open: sdc; not applicable: frozen,
rebuilt, levels, faults, record`. Its one open item is sign-off's SDC derate item, which reads the
SRAM's early check factor below 1 as helping where the macro's negative hold times make it
pessimistic; it stands in `signoff/pending` as a `tool:` row, with `make check-sram-derate` in
its place. The clk_mc clock tree misses its insertion and skew targets
in the spine and over all sinks, with less skew than releases 1.3 and 1.4 listed, and the
placed cell count misses the requirement's estimate; both stand in `signoff/pending` with
their figures and causes. The layout figures below are sign-off's on run 037's database, the
function figures the bench's on the RTL at the head, unless another run is named
(runs/037_clock_balance.rst).

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| `clk_mc` setup at ss | 13.333 ns | +0.037 ns (passes); run 036: +0.159 ns | run 037, sign-off |
| Hold, func mode | 0 | passes at ss, tt and ff | run 037, sign-off |
| Hold, shift mode | 0 | +0.048 ns worst of both modes (passes); run 036: +0.053 ns | run 037, sign-off |
| Column commands per cycle, all-row-hit reads | at least 0.9 | 0.937 | bench run `workload` |
| Latency of a row-hit read | at most 7 cycles | 6, also behind seven critical heads | bench runs `latency` |
| Placed cells | about 38,000 | 50,211 at WINDOW_DEPTH 12, the smallest allowed (misses, because the early estimate left out the eligibility copies, the age matrices and the scan flops; run 032: 49,026) | run 037, placement report (run 035's placement) |
| Die area | 4,560,000 to 4,700,000 um2 | 4,643,700 um2 (3047.52 x 1523.76 um) | run 037, sign-off |
| Utilization | 46% | 47.48% of the 3027.26 x 1501.44 um core | run 037, placement report (run 035's placement) |
| `clk_mc` insertion delay at ss | at most 3.8 ns | 4.053 ns in the spine (misses; run 036: 4.052 ns, run 032: 4.110 ns); every bank within, bank 4 at 3.679 ns | run 037, `make check-clock-tree` |
| `clk_mc` skew | at most 0.6 ns | at most 0.38 ns in each bank, 0.661 ns in the spine, 0.847 ns over all 7,091 sinks (misses; run 036: 0.757 and 0.852 ns, run 032: 0.711 and 0.850 ns) | run 037, `make check-clock-tree` |
| Regional gate enables | positive slack at ss and ff | every gate passes (spine: 0.187 ns setup at ss) | run 037, `make check-clock-tree` |
| Clock pin slew at tt | 150 ps | passes | run 037, sign-off |
| Port skew | 0.5 ns (clk_ring 1.5, scan_clk 1.2) | passes on every clock | run 037, sign-off |
| Idle standard-cell power | at most 18% of full load | 17.8%, 7.047 over 39.558 mW (passes); run 036: 17.3% | run 037, `make idle-power` |
| Antenna ratio | 400 | no net over (passes) | run 037, sign-off |
| Slew and capacitance | 1.5 ns, the kit's limits | passes | run 037, sign-off |
| Static IR drop | 3% per rail | passes | run 037, sign-off |
| Routing, DRC, LVS | clean | clean | run 037, sign-off |
| Scan shift through every chain | no wrong bit | passes | run 037, `make own-checks` |
| Four-state reset | no unknown control output | passes | run 037, `make own-checks` |
| Hand-off Liberty against flat timing | within 0.05 ns | every port within 0.025 ns (passes); output hold, not judged, up to 0.045 ns optimistic | run 037, `make check-views` |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass and sdc is open on the derate `tool:` row; run 032: SIGNOFF PASS | run 037, sign-off at 38ad48b |

SRAM figures rest on the macro's typical-only Liberty view, derated by 2.3 at ss
and 0.6 at ff, and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the message protocol and the charge-and-pick pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow library (`flow/lib`) and the block's setup, floorplan and clock files |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `scripts/` | The project's own checks (reset, scan shift, floorplan, clock tree) and the integration notes' figures |
| `doc/` | Plan, interface, integration notes, verification plan, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed EDA tools (Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout), the sky130A PDK in `$PDK_ROOT`, and
the machine's `signoff` command, which is the project's sign-off. The Murphi
models need `rumur` (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants in `signoff`, the scan-data proof, then synthesis to global placement with the constraint, macro and supply checks, the floorplan check and `signoff run --early` |
| `make bench` | The testbench runs alone |
| `make flow` | Synthesis through routing, GDS, reports, layout picture and the clock tree report |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDCs, pin order |
| `make signoff` | Rebuilds every level from a clean build folder and runs `signoff` and the own checks |
| `make check-views` | The delivered LEF, Liberty and netlist timed as a macro against flat timing at ss, with its damaged case |
| `make check-scan-data` | Proof from the Liberty that every scan flop loads SCD while SCE is 1, behind the shift-mode hold exception, with its damaged case |
| `make integration-notes RUN=NNN` | Writes the figures of `doc/integration.rst` from run NNN's reports and views in `build/` (`NOTES_BUILD=` for another folder); `make integration-notes-case` shows it stopping on a damaged SDC header |
| `make check-sram-derate` | The direction of every SRAM check derate in both SDCs, from the macro's Liberty, with its damaged case (`check-sram-derate-case`); it stands in for sign-off's derate item |
| `make own-checks` | Four-state reset and scan shift checks on the netlist, each with its damaged case |
| `make idle-power` | Idle over full-load standard-cell power from `signoff`'s power check of two bench runs |
| `make model` | The Murphi models (outside CI) |
| `make model-cases` | Every counterexample of the models in `tests/cases/model_*.txt` as a directed test of the bench, one PASS or FAIL line per case |

`build/` is a scratch folder and may be a link to a larger disk. Every result is
rebuilt from committed files.

## Release 1.0

Release 1.0 is commit 1d8ffd0. Later commits add records and documents, and commit ec3e6c0
the shift-mode hold fix (Status).

* `make signoff` from a clean checkout of 1d8ffd0 at 8 threads, uninterrupted (run 022,
  1 h 55 min to the views, then sign-off and the own checks side by side):
  `SIGNOFF OPEN sweetgum_sched (not signed off): 25 passed; open: antenna, slack, clocks,
  electrical`. Of the project's own checks, scan shift through every chain, the four-state
  reset check and every damaged case pass; `check-clock-tree`, `check-views` and
  `idle-power` miss, so the target exits 1. Its figures are in `runs/signoff.csv`.
* `signoff run signoff/sweetgum_sched.toml --release` on its database (run 022, started after the views):
  `SIGNOFF FAIL sweetgum_sched (not signed off): 26 passed; failed: antenna, slack, clocks,
  electrical`, the four open items failing under the release bars.

Run 022's layout is run 020's: its final DEF has the same MD5 sum, and no stage input differs
between the two commits.

## Release 1.1

Release 1.1 is commit ec3e6c0, whose ECO shift round closes the shift-mode hold misses of
release 1.0. Later commits add records and documents only.

* `make signoff` from a clean checkout of ec3e6c0 at 8 threads, uninterrupted (run 023,
  07:34 to 10:18 UTC): `SIGNOFF OPEN sweetgum_sched (not signed off): 26 passed; open:
  antenna, clocks, electrical`. Slack passes in both modes at every corner (setup +0.035 ns,
  hold +0.056 ns). The own checks give release 1.0's figures: scan shift, four-state reset
  and every damaged case pass; `check-clock-tree`, `check-views` and `idle-power` (22.3%)
  miss, so the target exits 1. Its figures are in `runs/signoff.csv`.
* `signoff run signoff/sweetgum_sched.toml --release` on its database (run 023):
  `SIGNOFF FAIL sweetgum_sched (not signed off): 27 passed; failed: antenna, clocks,
  electrical`.

Its database after global routing has the same MD5 sum as runs 020 and 022. The ECO's shift
round added five hold buffers and laid 18 nets again, and one of them, `net438` into
`bank[4].u_bank_queue.u_window.header_q[292]/SCD`, now breaks the antenna rule (6,265 against
2,956 with its diode): the round checked no antenna after its reroute. Release 1.1's open
items were antenna (4 nets), clock-pin slew (405 ps at 212 pins), scan_clk port skew (1.618 ns)
and slew (208 pins), with the own checks' misses (runs/020_release_1_0.rst); run 025 closes the
antennas and the port skew and narrows the other two.

## Release 1.5

Release 1.5 is release 1.4's RTL and constraints laid out with the flow of commit 38ad48b,
whose clock balance stage on the routed database, between the rule round and the timing ECO,
slows the clk_mc branches that run early: a pad cell at a branch's head takes a slower master,
or a clkbuf_2 goes ahead of the branch, wherever the branch's latest sink stays inside the
latest clk_mc sink and its launched paths keep their setup slack (`flow/lib/balance.tcl`,
runs/037_clock_balance.rst). Later commits add records and documents only.

* Run 037: run 036's build folder continued at 38ad48b from the balance stage on, 06:26 to
  07:50 UTC for the flow and views; the stages through the rule round kept run 036's databases,
  since their inputs differ only by the settings file's new last section, which they do not
  read. Then sign-off and the own checks side by side, as in `make signoff`:
  `SIGNOFF OPEN sweetgum_sched (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record` (07:50 to 08:29
  UTC). Setup +0.037 ns at ss and hold +0.048 ns. Of the own checks, scan shift through every
  chain, the four-state reset check, `check-views`, `idle-power` (17.8%) and every damaged case pass;
  `check-clock-tree` misses. Its figures are in `runs/signoff.csv`.
* The balance stage resized 35 pad cells and added 36 pads; the timing ECO changed 61 cells.
  `make check-clock-tree` on run 037's database: spine 3.392 to 4.053 ns (0.661 ns of skew), all
  7,091 sinks 0.847 ns, every bank within 3.8 ns and 0.6 ns, every regional gate's enable
  meeting setup and hold at ss and ff.
* `signoff run --release` was not run on its database; on run 036's it failed on the derate
  `tool:` row alone.
* In the same sign-off, design, bench, coverage and mutants pass as in release 1.4 (column rate
  0.937, latency 6 cycles; the mutants left are 15, 23, 30 and 107). Idle power is 0.23 mW
  higher than run 036's.
* The integration notes' figures are written by `make integration-notes RUN=037` from run 037's
  reports and views.

## Release 1.4

Release 1.4 is the RTL, constraints and flow of commit 2619141. Later commits add records,
documents and a model case file written again from its model (`model_refusal_after_grant`).
Against release 1.3:

* Budgets: at a period boundary a budget covers the requestor's waiting requests (the largest of
  REFILL, the reservation and, while a request waits, COST_ACT + COST_HIT), so an apply that
  lowers a REFILL or raises a cost no longer strands admitted requests in a window or behind a
  write hold; an ACT needs COST_ACT + COST_HIT; and no ACT is sent in the 8 cycles before a
  refresh falls due.
* The refresh count runs while `dfi_init_complete` is low, `dfi_init_start` takes the reset at a
  `clk_mc` edge, and every `reqN_ready` falls at once when `rst_mc_n` asserts, through a
  `clk_fab` reset synchronizer of that reset (listed as a reset crossing for sign-off).
* The SRAM derates also scale the macro's setup and hold times (`-cell_check`).
* Flow: a net that an ECO reroute leaves over the length limit is laid again by the detailed
  router along its pins' spanning tree (runs/033_budget_refresh_mends.rst).

Results:

* Run 036: run 035's build folder (`make signoff` from a clean checkout of b3ab663, 8 threads,
  synthesis to detailed routing, whose inputs are those of 2619141) continued with the same
  steps as `make signoff` from extraction of the routed database on, 22:15 to 23:28 UTC for the
  flow and views; then sign-off and the own checks side by side. Sign-off at 3d7791f failed
  only `crossings`, on the new reset synchronizer that no `[[crossing]]` entry listed; with the
  entry (2619141) sign-off on the same database, 00:12 to 01:07 UTC, reads `SIGNOFF OPEN
  sweetgum_sched (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt,
  levels, faults, record`. Setup +0.159 ns at ss and hold +0.053 ns. Of the own checks, scan shift through every chain, the four-state
  reset check, `check-views`, `idle-power` (17.3%) and every damaged case pass;
  `check-clock-tree` misses. Its figures are in `runs/signoff.csv`.
* `signoff run --release` on its database: `SIGNOFF FAIL sweetgum_sched (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, levels, faults` (00:11 to 01:16 UTC, beside the sign-off above), the derate `tool:` row failing under the release bars.
* In the same sign-off, design, bench, coverage and mutants pass 14, 17, 3 and 2 items (column
  rate 0.937, latency 6 cycles; the mutants left are 15, 23, 30 and 107, each in
  doc/verification.rst with the reason no run can see it). Every new directed step fails on the
  RTL of release 1.3. The Murphi models pass with the new guard and a refresh grid, and catch
  all 14 seeded faults. `make model-cases`: 9 of 13 cases pass, and the other four are listed
  in doc/verification.rst.

## Release 1.3

Release 1.3 is the flow and RTL of commit 516c667 (branch idle3, merged). Later commits add
records and documents only.

* `make signoff` from a clean checkout of 516c667 at 8 threads, uninterrupted (run 032, 00:13
  to 03:00 UTC): `SIGNOFF PASS sweetgum_sched: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`. Setup +0.159 ns at ss and hold +0.059 ns. Of the own checks, scan
  shift through every chain, the four-state reset check, `check-views`, `idle-power` (16.9%)
  and every damaged case pass; `check-clock-tree` misses, so the target exits 2. Its figures
  are in `runs/signoff.csv`.
* `signoff run --release` was not run on its database.

Since release 1.2 the spine's synthesis gates stay single with leaf buffers below them, the
leaves of the spine's ungated registers span at most 200 um, the admission arbiter's
reservations clear only when set (an RTL change after freeze, proved equivalent register by
register), and the final report times each corner in a session of its own
(runs/030_single_spine_gates.rst).

## Release 1.2

Release 1.2 is commit 7164c29. Later commits add records and documents only.

* `make signoff` from a clean checkout of 7164c29 at 8 threads, uninterrupted (run 029,
  17:57 to 20:36 UTC): `SIGNOFF PASS sweetgum_sched: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`. Setup +0.065 ns at ss and hold +0.057 ns. Of the own checks, scan
  shift through every chain, the four-state reset check, `check-views` and every damaged case
  pass; `check-clock-tree` and `idle-power` miss, so the target exits 1. Its figures are in
  `runs/signoff.csv`.
* `signoff run signoff/sweetgum_sched.toml --release` on its database (run 029): `SIGNOFF PASS
  sweetgum_sched: 30 passed; not applicable: frozen, rebuilt, levels, faults`.

Run 029's databases through the ECO have the MD5 sums of run 027's, `make signoff` at commit
16f9dc8, which gave the same sign-off result (runs/026_eco_setup_margin.rst). Since release
1.1 the rule round on the routed database splits nets over the slew and capacitance limits,
resizes or copies clock drivers over 0.22 ns at ss, pads the scan port registers' clocks and
repairs antennas after every reroute (runs/024_rule_repairs.rst); the timing ECO repairs to a
setup margin of 0.15 ns; and the Liberty views carry the derates on their input check arcs
(runs/views_derates_trial.rst).

## Open items

Each with its best figure and cause (`signoff/pending`):

* Sign-off's SDC derate item, a `tool:` row: it reads the SRAM's early `-cell_check` factor
  below 1 as helping, but the macro's hold times are negative, so that factor lengthens the
  hold check. `make check-sram-derate` (in CI, with its damaged case) checks the direction of
  every SRAM check derate in its place.
* Placed cells: about 38,000 required, 50,211 placed in run 037, whose placement is run 035's (run 032: 49,026).
* Clock tree: the spine's gated registers reach 4.053 ns against 3.8 ns, with 0.661 ns of skew
  in the spine and 0.847 ns over all clk_mc sinks against 0.6 ns (run 037; run 036: 4.052, 0.757
  and 0.852 ns; run 032: 4.110, 0.711 and 0.850 ns). Each spine gate drives leaf buffers below
  it, which took idle power within its limit and put the gated registers a leaf later; taking
  the gates' tap out (run 028) cost setup at global route. The clock balance stage slows the
  early branches but leaves those whose launched paths have no setup slack to give before the
  timing ECO: the spine's earliest leaf (3.392 ns), the leaf of
  `u_command_selector.issue[62]` and bank 1's gate (bank 1 from 3.206 ns). The trunk, 1.4 ns
  from the root mux to the taps, is where the next attempt has room for insertion
  (runs/028_spine_gate_taps.rst, runs/030_single_spine_gates.rst, runs/037_clock_balance.rst).

## Status

Release 1.5 (run 037) is the best layout, of the RTL with the mends, and passes every sign-off
item but the SDC derate item that stands as a `tool:` row. The
project's clock tree check misses, with less skew than any earlier release listed, after the
attempts recorded in `runs/`, and stands in `signoff/pending`.

Closed since run 015, the last layout before these, each at its cause:

* Setup: the wire model was fitted to sign-off's extraction (run 017) and the requestor pins
  spread over the four SRAM columns, which took global routing from 202 edges over capacity
  to none (run 019). The routed block met setup before the ECO (+0.04 ns), and the ECO changed
  12 cells and laid 27 nets again (run 020; run 015: 1,425 cells and -16.7 ns).
* Pin access: sdfrtp flops keep a site free beside tap cells, and no detailed route since has
  stopped on DRT-1231 (runs 019 and 020).
* Antennas: diodes at a 10% margin at global route and in rounds after detailed routing took
  the count from 86 nets to 3 (run 020), and antenna rounds after every ECO reroute to none
  (run 025).
* Scan port skew, SRAM output capacitance, the `clk_fab` port's capacitance, slew and
  clock-pin slew: the rule round on the routed database, from its extracted parasitics (runs
  025 and 027).
* Setup after the rule round: the timing ECO repairs to 0.15 ns, since sign-off's extraction
  read the worst path 0.08 ns slower than the flow's (run 027).
* Shift-mode hold: the shift SDC takes the scan flops' D and DE out of the hold check, which
  `make check-scan-data` proves safe from the cells' next state (run 018), and the ECO's shift
  round times the fast corner alone with its parasitics read before the constraints, which
  closed the last three misses (run 023).
* Function: three RTL faults found by new tests were fixed after freeze (PREab ahead of an MRW
  RESET with a bank open, one startup PREab rather than two, RANK 0 heads admitted ahead of
  critical heads), and the spine registers gained load enables for idle power, the reservation
  registers of the admission arbiter too (run 030). In release 1.4 five more faults found
  at the ports were mended (above), each with a directed step that fails before its mend.
  Every bench run passes, and 9 of 13 model cases pass with four listed
  (doc/verification.rst).
* Idle power: each spine gate stays single with leaf buffers below it, where the always-running
  tree used to reach 346 copies of 79 gates, and the admission arbiter's reservations clear only
  when set: 16.9% against 18% (run 032; run 029: 23.1%, runs/030_single_spine_gates.rst).
* Views: `make views` writes a self-contained SDC per mode and Liberty per corner, whose input
  check arcs come from a model written on Liberty and SPEF copies scaled by the derates, and
  `make check-views` compares the macro view with flat timing (run 029).
