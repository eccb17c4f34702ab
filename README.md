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

![Placed block of run 014: eight SRAMs in two rows, logic in the spine between them](runs/placed.png)

The design is **not signed off**. The block is routed and `signoff` has run on it in both
modes (run 014); every miss stands in `signoff/pending`. The routed and filled layout is in
`runs/routed.png`.

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| `clk_mc` setup at ss | 13.333 ns | -1.65 ns routed, before the ECO; -18.0 ns after it, with the trunk left open by its reroute | runs/014_routed.rst |
| Hold, shift mode | 0 | -1.02 ns at ss before the ECO, -0.49 ns after; functional hold passes | runs/014_routed.rst |
| Column commands per cycle, all-row-hit reads | at least 0.9 | 0.937 | bench run `workload` |
| Latency of a row-hit read | at most 7 cycles | 6 | bench run `latency` |
| Placed cells | about 38,000 | 46,665 at WINDOW_DEPTH 12 | runs/014_routed.rst |
| Utilization | 46% | 46.17% (core 3027.26 x 1501.44 um, die 3047.50 x 1523.20 um) | runs/014_routed.rst |
| `clk_mc` insertion delay at ss | at most 3.8 ns | 3.30 ns at most, per regional gate (extracted, open trunk, so optimistic) | runs/014_routed.rst |
| `clk_mc` skew | at most 0.6 ns | 0.17 to 0.38 ns per group, 0.54 ns over all (same caveat) | runs/014_routed.rst |
| Clock pin slew at tt | 150 ps | 526 ps (misses) | runs/014_routed.rst |
| Idle standard-cell power | at most 18% of full load | 23.6% (misses) | runs/014_routed.rst |
| Static IR drop | 3% per rail | passes | runs/014_routed.rst |
| Routing, DRC, LVS | clean | clean before the ECO; two trunk opens after it | runs/014_routed.rst |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass | runs/014_routed.rst |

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
| `make ci` | The test command: lock, design, bench, coverage and mutants in `signoff`, then synthesis to global placement with the constraint, macro and supply checks, the floorplan check and `signoff run --early` |
| `make bench` | The testbench runs alone |
| `make flow` | Synthesis through routing, GDS, reports, layout picture and the clock tree report |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDCs, pin order |
| `make signoff` | Rebuilds every level from a clean build folder and runs `signoff` and the own checks |
| `make own-checks` | Four-state reset and scan shift checks on the netlist, each with its damaged case |
| `make idle-power` | Idle over full-load standard-cell power from `signoff`'s power check of two bench runs |
| `make model` | The Murphi models (outside CI) |
| `make model-cases` | Every counterexample of the models in `tests/cases/model_*.txt` as a directed test of the bench, one PASS or FAIL line per case |

`build/` is a scratch folder and may be a link to a larger disk. Every result is
rebuilt from committed files.

## Status

RTL freeze: the RTL in `rtl/` is frozen from run 009 on (see the plan, RTL freeze), and a
later change needs a reason from a report, a review or a failing test. Coverage is held in
CI.

Open: the ECO with the trunk left in place (committed, not run), hold repair in shift mode,
clock leaf sizes for the 150 ps slew limit, clk_fab port skew, antenna repair after the
ECO, scan shift on chains 5 and 7, the idle power ratio, and five failing model cases
(doc/verification.rst).
