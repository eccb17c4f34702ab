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

![Placed block](runs/placed.png)

The design is **not signed off**: the routed layout and the full `signoff` run are
still open (see Status).

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| `clk_mc` setup at ss | 13.333 ns | WNS -0.113 ns at placement, ideal clocks | runs/003_placement_repair.rst |
| Column commands per cycle, all-row-hit reads | at least 0.9 | 0.937 | bench run `workload` |
| Latency of a row-hit read | at most 7 cycles | 6 | bench run `latency` |
| Placed cells | about 38,000 | 44,284 at WINDOW_DEPTH 12 | runs/003_placement_repair.rst |
| Utilization | 46% | 45.96% | runs/003_placement_repair.rst |
| Outline | 2:1, long side east-west | die 3011.16 x 1504.16 um | runs/003_placement_repair.rst |
| `clk_mc` insertion delay, skew | 3.8 ns, 0.6 ns | not measured yet (trunk alone 2.0 to 2.65 ns) | runs/002_trunk_spacing.rst |
| Idle standard-cell power | at most 18% of full load | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| Setup and hold, both corners, both modes | signoff | not run yet | |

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
| `make ci` | The test command: lock, design, bench and mutants in `signoff`, then synthesis to global placement with the constraint, macro and supply checks, the floorplan check and `signoff run --early` |
| `make bench` | The testbench runs alone |
| `make flow` | Synthesis through placement and the `clk_mc` trunk |
| `make views` | Hand-off views |
| `make own-checks` | Four-state reset and scan shift checks on the netlist |
| `make model` | The Murphi models (outside CI) |

`build/` is a scratch folder and may be a link to a larger disk. Every result is
rebuilt from committed files.

## Status

Closed: specification, RTL at full size, testbench (all twelve runs pass, mutant and coverage bars met),
constraints, flow through placement with setup repair, scan chains, the own reset
and scan checks on the placed netlist.

Open: clock tree below the trunk taps, routing, GDS and views, the full `signoff`
run in both modes, the idle power ratio and RTL freeze. Open items stand in
`signoff/pending`.
