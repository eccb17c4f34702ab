#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus: reset_x.sh NETLIST [OUT_DIR]
set -euo pipefail

netlist=${1:?netlist}
out=${2:-build/checks/reset_x}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# Flops and latches get a 1 ns clock-to-Q, as in the scan shift check, so that no flop
# behind a deeper clock branch captures its neighbour's new value in the same edge.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -o "$out/reset_x.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" scripts/sram_model.v \
  "$netlist" scripts/reset_x_tb.v > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }

vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^RESET_X PASS" "$out/run.log"
