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

![Routed block of run 025: two rows of four SRAMs, the spine between them, the requestor pins over the columns on the north edge](runs/routed.png)

The design is **not signed off**. Release 1.1 (run 023) is the last release. Run 025, `make
signoff` from a clean checkout of commit 8143113, adds a round of rule repairs on the routed
database and is the best layout: antennas, slack and every port skew pass there, and sign-off
leaves clocks (clock-pin slew at 16 pins) and electrical (slew at 2 pins) open; three of the
project's own checks miss. Every miss stands in `signoff/pending` with its best figure and
cause. The figures below are sign-off's on run 025's database unless a bench run, an own
check or another run is named (runs/024_rule_repairs.rst, runs/020_release_1_0.rst).

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| `clk_mc` setup at ss | 13.333 ns | +0.022 ns (passes); runs 020 and 023: +0.035 ns | run 025, sign-off |
| Hold, func mode | 0 | passes at ss, tt and ff | run 025, sign-off |
| Hold, shift mode | 0 | +0.057 ns worst of both modes (passes); release 1.0: -0.043 ns at ff at 3 endpoints | run 025, sign-off |
| Column commands per cycle, all-row-hit reads | at least 0.9 | 0.937 | bench run `workload` |
| Latency of a row-hit read | at most 7 cycles | 6, also behind seven critical heads | bench runs `latency` |
| Placed cells | about 46,700 planned (measured at WINDOW_DEPTH 12, the smallest allowed) | 48,272 after the RTL changes since freeze | run 020, placement report |
| Die area | 4,560,000 to 4,700,000 um2 | 4,643,700 um2 (3047.52 x 1523.76 um) | run 020, sign-off |
| Utilization | 46% | 47.21% of the 3027.26 x 1501.44 um core | run 020, placement report |
| `clk_mc` insertion delay at ss | at most 3.8 ns | 4.032 ns in the spine, 3.808 ns in bank 3, the other banks within (misses) | run 025, `make check-clock-tree` |
| `clk_mc` skew | at most 0.6 ns | at most 0.40 ns in each bank, 0.691 ns in the spine, 0.837 ns over all (misses) | run 025, `make check-clock-tree` |
| Regional gate enables | positive slack at ss and ff | every gate passes | run 025, `make check-clock-tree` |
| Clock pin slew at tt | 150 ps | 176 ps at 16 of 9,721 pins (misses); run 023: 405 ps at 212 pins | run 025, sign-off |
| Port skew | 0.5 ns (clk_ring 1.5, scan_clk 1.2) | passes on every clock; run 023: scan_clk 1.618 ns | run 025, sign-off |
| Idle standard-cell power | at most 18% of full load | 22.8%, 9.202 over 40.337 mW (misses) | run 025, `make idle-power` |
| Antenna ratio | 400 | no net over (passes); run 023: 4 nets | run 025, sign-off |
| Slew and capacitance | 1.5 ns, the kit's limits | 2 pins at 1.965 ns, the clock mux select net (misses); capacitance passes; run 023: 208 pins, 3 SRAM outputs | run 025, sign-off |
| Static IR drop | 3% per rail | passes | run 025, sign-off |
| Routing, DRC, LVS | clean | clean | run 025, sign-off |
| Scan shift through every chain | no wrong bit | passes | run 025, `make own-checks` |
| Four-state reset | no unknown control output | passes | run 025, `make own-checks` |
| Hand-off Liberty against flat timing | within 0.05 ns | inputs up to 0.402 ns (setup) and 0.384 ns (hold) optimistic (misses); outputs within 0.039 ns | run 025, `make check-views` |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; antenna fails only on its stale pending row (no net over the ratio), clocks and electrical open; at commit f4116a3 antenna passes (Run 025 below); release 1.1: SIGNOFF OPEN, 26 pass, antenna, clocks and electrical open | run 025, `make signoff` |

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
| `scripts/` | The project's own checks (reset, scan shift, floorplan, clock tree) |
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

## Run 025

Run 025 is `make signoff` from a clean checkout of commit 8143113 at 8 threads, uninterrupted
(12:19 to 15:21 UTC; sign-off ended at 15:04). Its databases after global and after detailed
routing have the MD5 sums of run 023's. A round of rule repairs on the routed database (`flow/lib/rules.tcl`) then split
the nets over the slew and capacitance limits under buffers, resized or copied the clock
drivers over 0.22 ns at ss, buffered the `clk_fab` port and padded the clocks of four scan
port registers; it changed 92 cells, laid 212 nets again and ended with no antenna net. The
timing ECO that follows, on the rule round's own extracted parasitics, changed 4 cells, and
the shift round 5. Sign-off with `--record`:

    SIGNOFF FAIL sweetgum_sched (not signed off): 26 passed; failed: antenna; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Antenna fails only because `signoff/pending` still held its row at commit 8143113 and no net
breaks the rule: "nothing fails under the pending row sweetgum_sched:antenna: remove the row".
Commit f4116a3 changes only `signoff/pending` (and records); `signoff run --only
antenna,clocks,electrical` at that commit on run 025's database gave

    SIGNOFF PARTIAL sweetgum_sched (not signed off): 1 passed; open: clocks, electrical

Of the own checks, scan shift, four-state reset and every damaged case pass;
`check-clock-tree`, `check-views` and `idle-power` miss, so the target exits 1. Run 025 is not
a release, since its own `make signoff` fails on the stale row; release 1.1 stands.

## Open items

Each with its best figure and cause (`signoff/pending`, `runs/024_rule_repairs.rst`):

* Clock pin slew at tt: 176 ps at 16 pins, the registers
  `u_config_registers.staged_refill[96..111]` under one clk_ring leaf whose sinks lie 296 um
  apart; the rule round made it a clkbuf_16, and the flow, timing the resize on the old wires,
  read 0.187 ns at ss where sign-off read 176 ps at tt once laid again.
* Slew at ss: 1.965 ns at the two select pins of the clk_mc clock mux: the rule round put the
  select net's nine loads, which lie at the three clock roots, under one buffer at their
  center.
* Clock tree: the spine's gated registers reach 4.032 ns and bank 3 3.808 ns against 3.8 ns;
  skew 0.837 ns over all sinks against 0.6 ns. The spine's gates are balanced as sinks and each
  adds about 0.45 ns.
* Idle power: 22.8%, 9.202 over 40.337 mW against 18%, most of it the always-running tree that drives the
  copies of the spine's synthesis gates.
* Hand-off Liberty: input arcs up to 0.402 ns (setup) and 0.384 ns (hold) optimistic, since the
  timer writes the model without the derates; the integration notes give the margin to keep.

Commit 9bdadc4 merges the next changes to the rule round, which have not been through a clean
`make signoff`: a clock net over 200 um is split after its resize, a repeater's loads go in
clusters within 400 um, a net that clock copies joined is held to a 25% slew margin, the timing
ECO and the shift round start from a fresh global route, and a setup repair that stops on
RSZ-0074 (a tool stop on a net whose global route misses a pin) is done again with sizing and
swaps alone. On run 023's routed database (runs/024_rule_repairs.rst, trial 6) sign-off then
found no antenna, electrical or clock miss, and setup missed by 0.002 ns at one endpoint. Run
025's figures stand until a clean run of the flow at the last commit.

## Status

Run 025 is the best layout; release 1.1 is the last release. The open items, each with its
cause, are listed above and in `signoff/pending`; `runs/024_rule_repairs.rst` says what each
next attempt should change. The flow at the last commit adds the rule-round changes of trial
6, not yet through a clean run.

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
* Scan port skew, SRAM output capacitance, the `clk_fab` port's capacitance and most of the
  slew misses: the rule round on the routed database, from its extracted parasitics (run 025).
* Shift-mode hold: the shift SDC takes the scan flops' D and DE out of the hold check, which
  `make check-scan-data` proves safe from the cells' next state (run 018), and the ECO's shift
  round times the fast corner alone with its parasitics read before the constraints, which
  closed the last three misses (run 023).
* Function: three RTL faults found by new tests were fixed after freeze (PREab ahead of an MRW
  RESET with a bank open, one startup PREab rather than two, RANK 0 heads admitted ahead of
  critical heads), and the spine registers gained load enables for idle power. Every bench run
  and sign-off's gate simulation pass, and 11 of 13 model cases pass with two not judged
  (doc/verification.rst).
* Views: `make views` writes a self-contained SDC per mode and Liberty per corner, and
  `make check-views` compares the macro view with flat timing.
