#!/usr/bin/env bash
# The checks that CI runs on every landing, each counted as passed or failed
set -uo pipefail

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -2 "$out/$name.log"
  else
    failed=$((failed + 1))
    tail -30 "$out/$name.log"
    echo "FAILED: $name"
  fi
}

# Lock, design description, bench, coverage and mutants
step function signoff run signoff/sweetgum_sched.toml --only lock,design,bench,coverage,mutants --out "$out/signoff"

# The scan flops' next_state behind the shift-mode hold exception, and its damaged case
step scan_data make check-scan-data check-scan-data-case

# The SRAM check derates' direction, which stands in for sign-off's derate item, and its damaged case
step sram_derate make check-sram-derate check-sram-derate-case

# Synthesis to global placement with constraint, macro and supply checks, the floorplan
# check and its damaged case, and early sign-off on the placed database
step flow make ci-flow

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
