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

![Placed block: eight SRAMs in two rows, logic in the spine between them](runs/placed.png)

The design is **not signed off**: the routed layout and the full `signoff` run are
still open (see Status).

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| `clk_mc` setup at ss | 13.333 ns | WNS -0.350 ns after global route and repair (20 endpoints, the worst on `scan_out[5]`) | runs/006_global_route_hold_change.rst |
| Hold at ff | 0.05 ns uncertainty | +0.101 ns after global route and repair | runs/006_global_route_hold_change.rst |
| Column commands per cycle, all-row-hit reads | at least 0.9 | 0.937 | bench run `workload` |
| Latency of a row-hit read | at most 7 cycles | 6 | bench run `latency` |
| Placed cells | about 38,000 | 47,609 at WINDOW_DEPTH 12, after global-route repair | runs/006_global_route_hold_change.rst |
| Utilization | 46% | 46.10% | runs/005_global_route.rst |
| Outline | 2:1, long side east-west | 2:1, core 1502 um tall | runs/004_clock_tree.rst |
| `clk_mc` insertion delay at ss | at most 3.8 ns | 3.52 to 3.71 ns at the bank sinks; 4.42 ns at the spine (misses) | runs/004_clock_tree.rst |
| `clk_mc` skew | at most 0.6 ns | 0.11 to 0.29 ns within each bank; 0.97 ns in the spine and 1.12 ns overall (misses) | runs/004_clock_tree.rst |
| Idle standard-cell power | at most 18% of full load | not measured yet (needs the routed layout) | |
| Static IR drop | 3% per rail | not measured yet | |
| Sign-off in both modes | SIGNOFF PASS | function group passes (lock, design, bench, coverage, mutants); layout groups not run yet | |

Run 006 used the RTL of commit 398166a with the flow of commit e48f1e3; run 004 (clock
tree) used the RTL of commit 51f349a. The bench figures come from the current commit.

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

Closed: specification, Murphi models, RTL at full size, testbench (all twelve runs
pass, mutant and coverage bars met), constraints for both modes, flow through
placement, clock trees and global routing, scan chains, and the own reset and scan
checks on the placed netlist.

Open: detailed routing, GDS and views, the full `signoff` run in both modes, the
spine's clock insertion and skew, setup after global routing (-0.35 ns), the idle
power ratio and RTL freeze. The RTL is not frozen yet, because the routed timing
may still call for a pipeline change in the charge-and-pick loop.
