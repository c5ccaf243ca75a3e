#!/usr/bin/env python3
"""Four-state Icarus run of mfib through reset: no control output may be unknown once reset has reached it."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_flush import ROOT, CheckError, kit_models, run_tool, write_cell_models  # noqa: E402

# Interface timing, in rising edges counted from E1 and R1
READY_LOW_FROM = 3
VALID_LOW_FROM = 4
READY_HIGH_AT = 263
PIPES = 4


def read_trace(path, cycles):
    if not os.path.exists(path):
        raise CheckError(f"the simulation wrote no {path}")
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit():
                raise CheckError(f"{path}: unreadable row '{line.strip()}'")
            edge, reset, ready, valid, request = fields
            # Pipe p is bit p, the last character of each field.
            rows.append((int(edge), reset, ready[::-1], valid[::-1], request[::-1]))
    if len(rows) != cycles:
        raise CheckError(f"{path}: {len(rows)} rows, {cycles} expected")
    return rows


def check(rows, lookups):
    """Returns the list of failures and a few facts of the run."""
    failures = []
    edges = {row[0]: row for row in rows}
    low = [row[0] for row in rows if row[1] == "0"]
    if not low:
        return ["rst_n is never sampled low"], {}
    first_low = low[0]
    released = [row[0] for row in rows if row[0] > first_low and row[1] == "1"]
    if not released:
        return ["rst_n is never released"], {}
    first_high = released[0]
    ready_due = first_high + READY_HIGH_AT
    facts = {"E1": first_low, "R1": first_high, "reset cycles": first_high - first_low,
             "ready due": ready_due}

    # Unknown control outputs
    for name, column, start in (("req{}_ready", 2, first_low + READY_LOW_FROM - 1),
                                ("res{}_valid", 3, first_low + VALID_LOW_FROM - 1)):
        for pipe in range(PIPES):
            unknown = [row[0] for row in rows if row[0] >= start and row[column][pipe] not in "01"]
            if unknown:
                failures.append(f"{name.format(pipe)} is {edges[unknown[0]][column][pipe]} after {len(unknown)} "
                                f"edges from edge {start} on, the first {unknown[0]}, the last {unknown[-1]}")
        facts[f"{name.format('*')} checked from edge"] = start

    # Reset sequence
    for pipe in range(PIPES):
        early = [edge for edge in range(first_low + READY_LOW_FROM - 1, ready_due)
                 if edge in edges and edges[edge][2][pipe] == "1"]
        if early:
            failures.append(f"req{pipe}_ready high after edge {early[0]}, before the reset walk ends")
        if ready_due not in edges:
            failures.append(f"the run ends before req{pipe}_ready is due after edge {ready_due}")
        elif edges[ready_due][2][pipe] != "1":
            failures.append(f"req{pipe}_ready is {edges[ready_due][2][pipe]} after edge {ready_due} (R1 + 263)")

    # Results of the lookups
    # A beat is taken at edge k when that edge samples valid high and the
    # ready set by edge k - 1 is high.
    taken = [0] * PIPES
    results = [0] * PIPES
    for previous, row in zip(rows, rows[1:]):
        for pipe in range(PIPES):
            if row[4][pipe] == "1" and previous[2][pipe] == "1":
                taken[pipe] += 1
            if row[3][pipe] == "1" and row[0] >= first_low + VALID_LOW_FROM - 1:
                results[pipe] += 1
    for pipe in range(PIPES):
        if taken[pipe] != lookups or results[pipe] != taken[pipe]:
            failures.append(f"pipe {pipe}: {taken[pipe]} of {lookups} lookups taken, {results[pipe]} results")
    facts["lookups taken"] = sum(taken)
    return failures, facts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", action="append", required=True,
                        help="RTL or gate netlist of mfib and its blocks")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--after", type=int, default=300, help="cycles run after ready is due")
    parser.add_argument("--lookups", type=int, default=4, help="lookups on each pipe")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulator step")
    args = parser.parse_args()

    started = time.time()
    try:
        if args.reset_cycles < 8:
            raise CheckError("rst_n must stay low for at least 8 cycles")
        sources = args.source + args.model
        for path in sources:
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
        os.makedirs(args.out, exist_ok=True)

        # Kit cells of the sources
        cells = set()
        for path in args.source:
            with open(path) as handle:
                cells.update(re.findall(r"\b([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s", handle.read()))
        cell_file = os.path.join(args.out, "cells.v")
        write_cell_models(cells, cell_file, kit_models())

        pre_cycles = 4
        cycles = pre_cycles + args.reset_cycles + READY_HIGH_AT + args.after
        trace_file = os.path.join(args.out, "control.trace")
        if os.path.exists(trace_file):
            os.remove(trace_file)
        binary = os.path.join(args.out, "xstate.vvp")
        parameters = {"PRE_CYCLES": pre_cycles, "RESET_CYCLES": args.reset_cycles, "CYCLES": cycles,
                      "LOOKUPS": args.lookups}
        run_tool(["iverilog", "-g2012", "-o", binary, "-s", "xstate_tb",
                  *[f"-Pxstate_tb.{name}={value}" for name, value in parameters.items()],
                  os.path.join(ROOT, "tb/xstate_tb.v"), *sources, cell_file],
                 os.path.join(args.out, "build.log"), args.timeout)
        run_tool(["vvp", "-n", binary, f"+trace={trace_file}"], os.path.join(args.out, "run.log"), args.timeout)

        failures, facts = check(read_trace(trace_file, cycles), args.lookups)
        names = [os.path.relpath(path) for path in args.source]
        if len(names) > 4:
            names = [f"{len(names)} files in {os.path.commonpath(names)}"]
        print(f"mfib from {' '.join(names)}")
        print(", ".join(f"{name} {value}" for name, value in facts.items()))
        for failure in failures:
            print(failure)
        print(f"{cycles} cycles, {len(cells)} kit cell types, {time.time() - started:.0f} s")
        if failures:
            print("XSTATE FAIL")
            return 1
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("XSTATE FAIL")
        return 1
    print("XSTATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
