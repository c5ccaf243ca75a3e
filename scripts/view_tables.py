#!/usr/bin/env python3
"""Puts measured input checks and the kit's slew limit into a block's timing model."""

import argparse
import gzip
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
TIMING = re.compile(r"^      timing\(\) \{\n(.*?)^      \}\n", re.M | re.S)
SCALAR = re.compile(r'^        (rise|fall)_constraint\(scalar\) \{\n          values\("[^"]*"\);\n        \}\n', re.M)
TEMPLATE = "constrained_transition"


class ViewError(Exception):
    pass


def read_margins(path):
    margins = {}
    with open(path) as table:
        header = table.readline().split()
        keys = [tuple(name.split("_")) for name in header[2:]]
        for line in table:
            port, transition, *values = line.split()
            row = {key: None if value == "INF" else float(value) for key, value in zip(keys, values)}
            margins.setdefault(port, {})[float(transition)] = row
    if not margins:
        raise ViewError(f"{path}: no margins")
    return margins


def kit_limit(paths):
    """The tightest slew limit the kit's cells state, in ps."""
    limit = None
    for path in paths:
        unit = None
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as liberty:
            for line in liberty:
                if found := re.match(r'\s*time_unit\s*:\s*"?(\w+)"?\s*;', line):
                    unit = TIME_UNITS[found.group(1)]
                elif found := re.match(r"\s*(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)\s*;", line):
                    if unit is None:
                        raise ViewError(f"{path}: a slew limit ahead of the time unit")
                    value = float(found.group(1)) * unit
                    limit = value if limit is None else min(limit, value)
    if limit is None:
        raise ViewError("the kit's libraries state no slew limit")
    return limit


def table(values):
    return ", ".join(f"{value:.4f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty from write_timing_model")
    parser.add_argument("--margins", required=True, help="setup and hold of each input port at each transition")
    parser.add_argument("--kit", nargs="+", required=True, help="the corner's standard-cell Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    margins = read_margins(args.margins)
    transitions = sorted(next(iter(margins.values())))
    if any(sorted(row) != transitions for row in margins.values()):
        raise ViewError(f"{args.margins}: the ports were measured at different transitions")
    limit = kit_limit(args.kit)
    text = open(args.model).read()
    written = set()

    def check(match, port, kind):
        edge = match.group(1)
        values = [margins[port][transition][(kind, edge)] for transition in transitions]
        if None in values:
            raise ViewError(f"{port}: the model has a {kind} check on {edge}, the measurement has no path")
        written.add((port, kind, edge))
        return (f"        {edge}_constraint({TEMPLATE}) {{\n"
                f'          values("{table(values)}");\n'
                f"        }}\n")

    def timing(match, port):
        body = match.group(1)
        found = re.search(r"timing_type : (\w+);", body)
        if not found or found.group(1) not in CHECKS:
            return match.group(0)
        kind = CHECKS[found.group(1)]
        return "      timing() {\n" + SCALAR.sub(lambda m: check(m, port, kind), body) + "      }\n"

    def pin(match):
        port, body = match.groups()
        if "      direction : input;\n" not in body:
            return match.group(0)
        if "      clock : true;\n" not in body and port not in margins:
            return match.group(0)
        body = body.replace("      direction : input;\n",
                            f"      direction : input;\n      max_transition : {limit:g};\n", 1)
        if port in margins:
            body = TIMING.sub(lambda m: timing(m, port), body)
        return f'    pin("{port}") {{\n{body}    }}\n'

    text = PIN.sub(pin, text)

    # Every measured check must land in the model, and no scalar check may be left.
    measured = {(port, kind, edge) for port, rows in margins.items()
                for (kind, edge), value in rows[transitions[0]].items() if value is not None}
    if measured - written:
        missing = sorted(measured - written)
        raise ViewError(f"{len(missing)} measured checks have no arc in the model, first {missing[0]}")
    if re.search(r"_constraint\(scalar\)", text):
        raise ViewError("the model keeps scalar checks on ports that were not measured")

    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{", ".join(f"{transition:g}" for transition in transitions)}");\n'
                f"  }}\n")
    first = text.index("  lu_table_template(")
    text = text[:first] + template + text[first:]
    with open(args.out, "w") as view:
        view.write(text)
    print(f"{args.out}: {len(written)} checks over {len(transitions)} transitions, "
          f"max_transition {limit:g} ps on the inputs")


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        sys.exit(f"view_tables: {error}")
