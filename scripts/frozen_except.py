#!/usr/bin/env python3
"""Except list of sign-off's [frozen] placement for an ECO of two rounds.

Reads the COMPONENTS of three DEFs: the frozen build, the ECO's first round
and its last round (rounds in between need no DEF: legalization moves only
new and resized cells, so a later move shows as a cell that differs from the
first round's, or as a register moved beside its clock leaf). A standard cell of the frozen build whose place or
orientation differs in the last round is listed, grouped by its reason:
- moved in the first round: the group that the first round wrote for it
  (its own except list, --first-except);
- otherwise resized by the last round's repair (its cell differs from the
  first round's), since legalization moves only new and resized cells;
- otherwise a register that the last round moved beside its clock leaf.
Any other move, and any cell of the frozen build missing from the last
round, is an error: the ECO keeps every cell and moves only those.
Physical-only cells (fill, decap, taps) are not listed.
Names are written as sign-off prints them: hierarchy with '.', no escapes.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|ICG)")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if not inside or not line.strip().startswith("-"):
                continue
            text = line
            while not text.rstrip().endswith(";"):
                more = stream.readline()
                if not more:
                    raise SystemExit(f"frozen_except: {path}: component without end: {line.strip()}")
                text = text.rstrip() + " " + more
            match = COMPONENT.match(text)
            if not match:
                raise SystemExit(f"frozen_except: {path}: unparsed component: {text.strip()}")
            name, master, _, x, y, orient = match.groups()
            if PHYSICAL.match(master):
                continue
            cells[name] = (master, int(x), int(y), orient)
    raise SystemExit(f"frozen_except: {path}: no END COMPONENTS")


def signoff_name(name):
    return name.replace("\\", "").replace("/", ".")


def first_groups(path):
    groups = {}
    group = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("# "):
                group = text[2:]
            elif text.startswith('"'):
                if group is None:
                    raise SystemExit(f"frozen_except: {path}: name before any group: {text}")
                groups[text.strip('",')] = group
            elif text and text not in ("[frozen]", "except = [", "]"):
                raise SystemExit(f"frozen_except: {path}: unparsed line: {text}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="DEF of the frozen build")
    parser.add_argument("--first", required=True, help="DEF of the ECO's first round")
    parser.add_argument("--final", required=True, help="DEF of the ECO's last round")
    parser.add_argument("--first-except", required=True, help="except list of the first round")
    parser.add_argument("--resized", default="resized by a later round's repair")
    parser.add_argument("--clock-leaf", default="register moved beside its clock leaf by a later round")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frozen = components(args.frozen)
    first = components(args.first)
    final = components(args.final)
    groups = first_groups(args.first_except)
    listed = {}
    errors = []
    for name, (master, x, y, orient) in frozen.items():
        if name not in final:
            errors.append(f"{name} ({master}) is missing from the last round")
            continue
        if final[name][1:] == (x, y, orient):
            continue
        key = signoff_name(name)
        if key in groups:
            group = groups[key]
        elif name in first and first[name][0] != final[name][0]:
            group = args.resized
        elif REGISTER.match(final[name][0]):
            group = args.clock_leaf
        else:
            errors.append(f"{name} ({master}) moved with its cell unchanged in the last round")
            continue
        listed.setdefault(group, []).append(key)
    unmoved = [name for name in groups if name not in listed.get(groups[name], [])]
    if errors:
        for error in errors[:20]:
            print(f"frozen_except: {error}", file=sys.stderr)
        raise SystemExit(f"frozen_except: {len(errors)} cells break the ECO's rules")
    with open(args.out, "w") as out:
        out.write("[frozen]\nexcept = [\n")
        for group in sorted(listed):
            out.write(f"    # {group}\n")
            for name in sorted(listed[group]):
                out.write(f'    "{name}",\n')
        out.write("]\n")
    total = sum(len(names) for names in listed.values())
    for group in sorted(listed):
        print(f"frozen_except: {len(listed[group])} cells: {group}")
    print(f"frozen_except: {total} cells listed; {len(unmoved)} of the first round's are back in place")


if __name__ == "__main__":
    main()
