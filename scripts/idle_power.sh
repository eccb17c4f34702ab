#!/usr/bin/env bash
# Idle over full-load standard-cell power, from signoff's power check of the bench's idle and
# workload runs on the final netlist with its parasitics: idle_power.sh [OUT_DIR]
set -euo pipefail

out=${1:-build/checks/idle_power}
config=signoff/sweetgum_sched.toml
limit=18.0
idle_run=${IDLE_RUN:-idle}
mkdir -p "$out"

# signoff's power_mw holds the macros too, so the standard cells are power_mw less macro_power_mw
standard_cells() {
  python3 - "$1" <<'PY'
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
if "power_mw" not in figures or "macro_power_mw" not in figures:
    sys.exit("no power figures in " + sys.argv[1])
print(figures["power_mw"] - figures["macro_power_mw"])
PY
}

signoff run $config --only power --out "$out/workload" > "$out/workload.log" 2>&1 || true
signoff run $config --only power --out "$out/idle" \
  -D power_run=test=$idle_run -D power_from=${idle_run}_start_ns -D power_to=${idle_run}_end_ns > "$out/idle.log" 2>&1 || true

full=$(standard_cells "$out/workload/report.json") || { echo "IDLE_POWER FAIL: workload power not measured"; exit 1; }
idle=$(standard_cells "$out/idle/report.json") || { echo "IDLE_POWER FAIL: idle power not measured"; exit 1; }

python3 - "$idle" "$full" "$limit" <<'PY'
import sys
idle, full, limit = (float(value) for value in sys.argv[1:])
ratio = 100.0 * idle / full
print(f"standard-cell power: idle {idle:.3f} mW, workload {full:.3f} mW, ratio {ratio:.1f}% (limit {limit}%)")
print("IDLE_POWER PASS" if ratio <= limit else "IDLE_POWER FAIL")
sys.exit(0 if ratio <= limit else 1)
PY
