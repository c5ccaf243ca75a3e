"""Holds a hand-off SDC's read-back to its writer: a clean read, and the same slack at every port."""
import argparse
import math
import sys


class CheckError(Exception):
    pass


def read_log(path):
    """Messages printed while the SDC was read, and whether the read ended."""
    messages = []
    state = "before"
    with open(path) as log:
        for line in log:
            text = line.rstrip("\n")
            if text.startswith("readback: reading"):
                state = "reading"
            elif text == "readback: read" and state == "reading":
                state = "read"
            elif state == "reading" and text.strip():
                messages.append(text)
            elif text.startswith("readback: FAIL"):
                messages.append(text)
    if state != "read":
        messages.append("the read did not end")
    return messages


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.split()
            if len(fields) != 5:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                values = [math.inf if field == "INF" else float(field) for field in fields[1:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            if fields[0] in rows:
                raise CheckError(f"{path}:{number}: port {fields[0]} listed twice")
            rows[fields[0]] = values
    if not rows:
        raise CheckError(f"{path}: no port")
    return rows


def compare(written, readback, tolerance):
    """The worst difference and the number of timed ports; raises on a mismatch."""
    if set(written) != set(readback):
        missing = sorted(set(written) ^ set(readback))
        raise CheckError(f"the tables list different ports ({', '.join(missing[:5])})")
    worst = 0.0
    timed = 0
    for port, values in written.items():
        if any(math.isfinite(value) for value in values):
            timed += 1
        for value, other in zip(values, readback[port]):
            if math.isinf(value) or math.isinf(other):
                if value != other:
                    raise CheckError(f"{port}: slack {value} written, {other} read back")
                continue
            worst = max(worst, abs(value - other))
            if abs(value - other) > tolerance:
                raise CheckError(f"{port}: slack {value} ps written, {other} ps read back")
    if not timed:
        raise CheckError("no port is timed")
    return worst, timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", help="port slacks of the writer's session")
    parser.add_argument("readback", help="port slacks of the plain session")
    parser.add_argument("log", help="log of the plain session")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    args = parser.parse_args()
    try:
        messages = read_log(args.log)
        if messages:
            raise CheckError("the read printed: " + " | ".join(messages[:5]))
        worst, timed = compare(read_table(args.written), read_table(args.readback), args.tolerance)
    except (CheckError, OSError) as error:
        print(f"SDC READBACK FAIL: {error}")
        return 1
    print(f"SDC READBACK PASS: {timed} ports timed, slacks within {worst:.3f} ps of the writer's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
