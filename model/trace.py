#!/usr/bin/env python3
"""Turn a rumur counterexample into the stimulus format of tests/cases."""

import argparse
import re
import sys


def read_trace(path):
    """Return the error message and a list of (rule line, state) steps."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]

    try:
        start = next(i for i, line in enumerate(lines) if "error trace for the error" in line)
    except StopIteration:
        sys.exit(f"{path}: no counterexample")
    end = next(i for i, line in enumerate(lines) if line.startswith("End of the error trace"))

    message = next(line.strip() for line in lines[start + 1:end] if line.strip())
    steps = []
    state = {}
    for line in lines[start + 1:end]:
        if line.startswith(("Startstate", "Rule")):
            steps.append([line, None])
        elif ":" in line and steps and not line.startswith("\t"):
            name, value = line.split(":", 1)
            state[name] = value
            steps[-1][1] = dict(state)
    for step in steps:
        if step[1] is None:
            step[1] = dict(state)
    return message, steps


def parameters(rule):
    return dict(re.findall(r"(\w+): (\w+)", rule))


BANKS = 2
ROWS = 2


def decode_arrival(n):
    """Arrival number of the pipeline model as (requestor, direction, bank, row)."""
    if n == 0:
        return None
    if n <= 2 * BANKS * ROWS:
        k = n - 1
        return 0, "write" if k >= BANKS * ROWS else "read", k % BANKS, (k // BANKS) % ROWS
    return 1, "write", n - 1 - 2 * BANKS * ROWS, 0


def pipeline_lines(steps):
    """The rule fired at the edge that ends cycle c. Its new request is at
    the FIFO output from cycle c + 1, while its stalls and PREab act on the
    selector's choice in cycle c."""
    out = []
    for cycle, (rule, _) in enumerate(steps[1:]):
        args = parameters(rule)
        for bank in ("0", "1"):
            if args[f"refuse{bank}"] == "true":
                out.append((cycle, f"stall bank {bank}"))
        if args["refresh"] == "true":
            out.append((cycle, "preab"))
        request = decode_arrival(int(args["n"]))
        if request:
            out.append((cycle + 1, "request {} {} bank {} row {}".format(*request)))
    out.sort(key=lambda item: item[0])
    last = len(steps) - 1
    return [f"{cycle} {event}" for cycle, event in out] + [f"{last} end"]


def messages_lines(steps):
    out = []
    first = parameters(steps[0][0])
    for bank, key in enumerate(("open0", "open1")):
        row = first[key]
        if row != "2":
            out.append(f"0 device bank {bank} open row {row}")
    step = 0
    held = False
    for rule, _ in steps[1:]:
        step += 1
        args = parameters(rule)
        name = re.search(r'"([^"]*)"', rule).group(1)
        if name == "request admitted":
            direction = "write" if args["write"] == "true" else "read"
            event = f"request {args['r']} {direction} bank {args['b']} row {args['w']}"
        elif name == "software queues a manual command":
            event = {"MANUAL_MRW": "manual mrw", "MANUAL_MRW_RESET": "manual mrw_reset"}[args["m"]]
        elif name == "refresh falls due":
            event = "refresh"
        elif name == "clk_mc reset":
            event = "reset mc"
        elif name == "clk_fab reset":
            event = f"reset fab {args['r']}"
        elif name == "selector refuses the candidate":
            event = f"stall bank {args['b']}"
        elif name == "write hold changes":
            held = not held
            event = "write_hold on" if held else "write_hold off"
        elif name == "bank clock gate closes":
            event = f"idle bank {args['b']}"
        else:
            step -= 1
            continue
        out.append(f"{step} {event}")
    out.append(f"{step + 1} end")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--model", choices=("pipeline", "refresh", "messages"), required=True)
    parser.add_argument("--state", action="store_true", help="print the state after every step")
    args = parser.parse_args()

    message, steps = read_trace(args.log)
    print(f"# {message}")
    if args.state:
        for rule, state in steps:
            print(rule)
            for name, value in state.items():
                if value != "Undefined":
                    print(f"    {name} = {value}")
        return
    lines = messages_lines(steps) if args.model == "messages" else pipeline_lines(steps)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
