#!/usr/bin/env python3
"""Adds the static IR drop of each level, from its sign-off report, and holds the sum to the design's limit."""

import argparse
import json
import math
import sys

FIGURE = "ir_drop_pct"


def level_drop(level, path):
    """The worst static IR drop of one level, in percent of the supply."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except OSError as error:
        raise ValueError(f"{level}: no sign-off report: {error}")
    except json.JSONDecodeError as error:
        raise ValueError(f"{level}: {path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise ValueError(f"{level}: {path} holds no report")
    if report.get("top") != level:
        raise ValueError(f"{level}: {path} is the report of {report.get('top')!r}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{level}: the IR check was not run in {path}")
    figures = report.get("figures")
    figure = figures.get(FIGURE) if isinstance(figures, dict) else None
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure) or figure < 0:
        raise ValueError(f"{level}: {path} gives no {FIGURE} figure (found {figure!r})")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="TOP=REPORT",
                        help="level's top module and its sign-off report.json")
    parser.add_argument("--limit", type=float, default=2.5, help="most IR drop of all levels together, in percent")
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        level, _, path = entry.partition("=")
        if not level or not path:
            sys.exit(f"ir_sum: --level {entry} is not TOP=REPORT")
        if level in [name for name, _ in levels]:
            sys.exit(f"ir_sum: level {level} is given twice")
        levels.append((level, path))

    total = 0.0
    failed = []
    print(f"static IR drop, limit {args.limit:g}% of the supply for all levels together")
    for level, path in levels:
        try:
            drop = level_drop(level, path)
        except ValueError as error:
            print(f"{level:<12} missing: {error}")
            failed.append(level)
            continue
        total += drop
        print(f"{level:<12} {drop:7.3f}%  {path}")
    if failed:
        print(f"CHECK IR SUM FAIL: no figure for {', '.join(failed)}")
        sys.exit(1)
    print(f"{'sum':<12} {total:7.3f}%")
    if total > args.limit:
        print(f"CHECK IR SUM FAIL: {total:.3f}% is over {args.limit:g}%")
        sys.exit(1)
    print("CHECK IR SUM PASS")


if __name__ == "__main__":
    main()
