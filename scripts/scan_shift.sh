#!/usr/bin/env bash
# Shift a pattern through every scan chain of a netlist: scan_shift.sh NETLIST CHAINS [OUT_DIR]
set -euo pipefail

netlist=${1:?netlist}
chains=${2:?chain report}
out=${3:-build/checks/scan_shift}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# Chain lengths from the stitcher's report, which must name all eight
lengths=$(sed -n 's/^chain \([0-9]\): \([0-9]*\) flops.*/+length\1=\2/p' "$chains")
if [ "$(echo "$lengths" | wc -w)" -ne 8 ]; then
  echo "SCAN_SHIFT FAIL: $chains does not give eight chain lengths"
  exit 1
fi

# Flops and latches get a 1 ns clock-to-Q and every other cell none. With zero delay a flop
# behind a clock gate and its padding buffers sees its edge a few delta cycles after the
# flop ahead of it on the chain has already changed, and captures the new bit.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -o "$out/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" scripts/sram_model.v \
  "$netlist" scripts/scan_shift_tb.v > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }

vvp -n "$out/scan_shift.vvp" $lengths > "$out/run.log" 2>&1 || true
tail -10 "$out/run.log"
grep -q "^SCAN_SHIFT PASS" "$out/run.log"
