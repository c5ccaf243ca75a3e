#!/usr/bin/env python3
"""Counts the instances of banned cells in gate-level netlists and fails if there is any."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from slvt_share import NetlistError, read_netlist  # noqa: E402

CELL_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def read_banned(path):
    """The banned cells of a list, one a line; blank lines and '#' comments aside."""
    banned = set()
    with open(path) as listing:
        for line_number, line in enumerate(listing, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not CELL_NAME.match(text):
                raise NetlistError(f"{path}:{line_number}: '{text}' is not one cell name")
            banned.add(text)
    if not banned:
        raise NetlistError(f"{path}: no banned cell listed")
    return banned


def banned_instances(path, banned):
    """{cell: instances} of the banned cells in a netlist, over the instance statements of all its modules."""
    found = {}
    for cells in read_netlist(path).values():
        for cell, count in cells.items():
            if cell in banned:
                found[cell] = found.get(cell, 0) + count
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog netlists")
    parser.add_argument("--banned", required=True, help="list of the banned cells, one a line")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        results = [(path, banned_instances(path, banned)) for path in args.netlists]
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        sys.exit(f"banned_cells: {error}")

    print(f"banned cells: {len(banned)}, from {args.banned}")
    failed = 0
    for path, found in results:
        total = sum(found.values())
        print(f"{path}: {total} banned instances")
        for cell, count in sorted(found.items()):
            print(f"  {cell:<28} {count:>8}")
        failed += total > 0
    verdict = "FAIL" if failed else "PASS"
    print(f"CHECK BANNED CELLS {verdict}: banned cells in {failed} of {len(results)} netlists")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
