#!/usr/bin/env python3
"""Direction of the SRAM check-arc derates.

Usage: check_sram_derate.py LIBERTY SDC [SDC ...]

For every setup and hold arc of the macro's input pins the check value is read from the
Liberty, and every '-cell_check' derate on the macro is read from each SDC with the corner
role it sits under. OpenSTA multiplies a setup time by the late factor and a hold time by the
early one, so a factor is pessimistic when it moves the check value up: above 1 for a positive
value, below 1 for a negative one. Any optimistic pair, a corner role without both factors,
or a file without the arcs fails the check.
"""

import re
import sys


def fail(message):
    print(f"check_sram_derate: FAIL: {message}")
    sys.exit(1)


def read_checks(path):
    checks = {"setup": [], "hold": []}
    pin = None
    kind = None
    table = None
    number = r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?'
    with open(path) as handle:
        for line in handle:
            if table is not None:
                table += line
            else:
                found = re.search(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if found:
                    pin = found.group(2)
                    kind = None
                if re.search(r'\b(timing|internal_power|leakage_power)\s*\(', line):
                    kind = None
                found = re.search(r'timing_type\s*:\s*"?(\w+)"?', line)
                if found:
                    kind = found.group(1)
                found = re.search(r'\bvalues\s*\((.*)', line)
                if found and kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                    table = found.group(1)
            if table is not None and ");" in table:
                numbers = [float(value) for value in re.findall(number, table.split(");")[0])]
                if not numbers:
                    fail(f"{path}: no value read for {kind} of pin {pin}")
                checks[kind.split("_")[0]].extend((pin, value) for value in numbers)
                table = None
    if not checks["setup"] or not checks["hold"]:
        fail(f"{path}: no setup or no hold arcs found")
    return checks


def read_factors(path):
    factors = {}
    role = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.match(r'\s*(slow|fast|default)\s*\{', line)
            if found:
                role = found.group(1)
            found = re.search(r'set_timing_derate\s+-cell_check\s+-(early|late)\s+([0-9.]+)\s+\$sram', line)
            if found:
                if role is None:
                    fail(f"{path}:{number}: check derate outside a corner role")
                factors.setdefault(role, {})[found.group(1)] = float(found.group(2))
    if set(factors) != {"slow", "fast", "default"}:
        fail(f"{path}: check derates for corner roles {sorted(factors)}, expected default, fast and slow")
    for role, pair in factors.items():
        if set(pair) != {"early", "late"}:
            fail(f"{path}: corner role {role} has check derates {sorted(pair)}, expected early and late")
    return factors


def main():
    if len(sys.argv) < 3:
        fail("usage: check_sram_derate.py LIBERTY SDC [SDC ...]")
    checks = read_checks(sys.argv[1])
    failures = 0
    for sdc in sys.argv[2:]:
        for role, pair in sorted(read_factors(sdc).items()):
            for kind, edge in (("setup", "late"), ("hold", "early")):
                factor = pair[edge]
                for pin, value in checks[kind]:
                    if value * factor < value:
                        print(f"check_sram_derate: {sdc} {role}: {kind} of {pin} {value:+.3f} ns becomes "
                              f"{value * factor:+.3f} ns with -{edge} {factor}, optimistic")
                        failures += 1
                values = [value for _, value in checks[kind]]
                print(f"check_sram_derate: {sdc} {role}: {kind} times {min(values):+.3f} to "
                      f"{max(values):+.3f} ns, -{edge} {factor}")
    if failures:
        fail(f"{failures} optimistic check derates")
    print("check_sram_derate: every SRAM check derate moves its check the pessimistic way")


if __name__ == "__main__":
    main()
