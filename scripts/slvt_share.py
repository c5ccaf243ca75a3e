#!/usr/bin/env python3
"""Counts the cells of each level's netlist by threshold voltage and holds the SLVT share to its limit."""

import argparse
import re
import sys

VTS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "specparam", "genvar"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def read_lef(paths):
    """{cell: (class, area in um2)} of every MACRO in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        properties = False
        with open(path) as lef:
            for line in lef:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = fields[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif fields[0] == "MACRO" and len(fields) == 2 and name is None:
                    name = fields[1]
                    cells[name] = ["", None]
                elif name and fields[0] == "CLASS" and not cells[name][0]:
                    cells[name][0] = " ".join(fields[1:])
                elif name and fields[0] == "SIZE" and len(fields) == 4 and fields[2] == "BY":
                    cells[name][1] = float(fields[1]) * float(fields[3])
                elif name and fields == ["END", name]:
                    name = None
    missing = sorted(cell for cell, (kind, area) in cells.items() if area is None or not kind)
    if missing:
        raise NetlistError(f"no CLASS or SIZE in the LEF for {', '.join(missing[:5])}")
    return {cell: tuple(entry) for cell, entry in cells.items()}


def tokens(path):
    """(token, line) pairs of a Verilog file, comments and attributes left out."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.M)
    line = 1
    at = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", at, match.start())
        at = match.start()
        yield match.group(), line


def read_netlist(path):
    """{module: {cell: count}} of the instances in each module of a structural netlist."""
    modules = {}
    module = None
    statement = []
    for token, line in tokens(path):
        if module is None:
            if token == "module":
                statement = [(token, line)]
                module = ""
            else:
                raise NetlistError(f"{path}:{line}: '{token}' outside a module")
            continue
        if token == "endmodule":
            if statement:
                raise NetlistError(f"{path}:{statement[0][1]}: statement with no ';' before endmodule")
            module = None
            continue
        statement.append((token, line))
        if token != ";":
            continue
        words = [word for word, _ in statement]
        first_line = statement[0][1]
        statement = []
        if words[0] == "module":
            module = words[1].lstrip("\\")
            if module in modules:
                raise NetlistError(f"{path}:{first_line}: module {module} defined twice")
            modules[module] = {}
        elif words[0] in DECLARATIONS:
            continue
        else:
            cell = instance_cell(words)
            if cell is None:
                raise NetlistError(f"{path}:{first_line}: unparsed statement: {' '.join(words[:8])}")
            modules[module][cell] = modules[module].get(cell, 0) + 1
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def instance_cell(words):
    """The cell of 'CELL [#(...)] NAME (...);', or None for anything else."""
    if not re.match(r"\\?[A-Za-z_]", words[0]) or words[-1] != ";":
        return None
    at = 1
    if words[at] == "#":
        at = skip_group(words, at + 1)
        if at is None:
            return None
    if at >= len(words) or not re.match(r"\\?[A-Za-z_]", words[at]):
        return None
    at += 1
    if at >= len(words) or words[at] != "(":
        return None
    end = skip_group(words, at)
    if end != len(words) - 1:
        return None
    return words[0].lstrip("\\")


def skip_group(words, at):
    """Index after the parenthesized group that starts at words[at]."""
    if at >= len(words) or words[at] != "(":
        return None
    depth = 0
    for index in range(at, len(words)):
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def vt_of(cell):
    for suffix, vt in VTS:
        if cell.endswith(suffix):
            return vt
    return None


class Count:
    def __init__(self):
        self.cells = {"LVT": 0, "RVT": 0, "SLVT": 0}
        self.area = {"LVT": 0.0, "RVT": 0.0, "SLVT": 0.0}
        self.physical = 0
        self.macros = {}
        self.blocks = {}

    def add(self, other, times=1):
        for vt in self.cells:
            self.cells[vt] += times * other.cells[vt]
            self.area[vt] += times * other.area[vt]
        self.physical += times * other.physical
        for name, count in other.macros.items():
            self.macros[name] = self.macros.get(name, 0) + times * count


def count_module(name, modules, home, level, lef, memo):
    """Cells of a module, opened down through the modules of its own netlist; other levels' modules are blocks."""
    if (name, level) in memo:
        return memo[(name, level)]
    count = Count()
    for cell, number in modules[name].items():
        if cell in modules and (level is None or home[cell] == level):
            count.add(count_module(cell, modules, home, level, lef, memo), number)
        elif cell in modules:
            count.blocks[cell] = count.blocks.get(cell, 0) + number
        elif cell not in lef:
            raise NetlistError(f"cell {cell} of {name} is in no LEF and no netlist")
        elif any(word in lef[cell][0] for word in PHYSICAL_CLASSES):
            count.physical += number
        elif lef[cell][0].startswith("BLOCK"):
            count.macros[cell] = count.macros.get(cell, 0) + number
        else:
            vt = vt_of(cell)
            if vt is None:
                raise NetlistError(f"cell {cell} of {name} has no Vt suffix")
            count.cells[vt] += number
            count.area[vt] += number * lef[cell][1]
    memo[(name, level)] = count
    return count


def top_module(path, modules):
    inside = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in inside]
    if len(tops) != 1:
        raise NetlistError(f"{path}: {len(tops)} modules are instantiated by no other: {' '.join(tops)}")
    return tops[0]


def row(label, count, limit):
    cells = sum(count.cells.values())
    area = sum(count.area.values())
    if cells == 0:
        return f"{label:<34} no standard cells", False
    share = 100.0 * count.cells["SLVT"] / cells
    area_share = 100.0 * count.area["SLVT"] / area
    passed = share <= limit
    text = (f"{label:<34} {cells:>8} {count.cells['LVT']:>8} {count.cells['RVT']:>8} {count.cells['SLVT']:>8}"
            f" {share:>7.2f} {area_share:>7.2f} {count.physical:>8}  {'PASS' if passed else 'FAIL'}")
    return text, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="one netlist per level")
    parser.add_argument("--top", required=True, help="module of the whole design")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--limit", type=float, default=28.0, help="most SLVT cells, in percent")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        modules = {}
        home = {}
        levels = []
        for path in args.netlists:
            found = read_netlist(path)
            for name in found:
                if name in modules:
                    raise NetlistError(f"{path}: module {name} is also in {home[name]}")
                home[name] = path
            modules.update(found)
            levels.append((top_module(path, found), path))
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is in none of the netlists")
        memo = {}
        rows = []
        for name, path in levels:
            own = count_module(name, modules, home, path, lef, memo)
            rows.append((f"{name} own cells" if own.blocks else name, own))
        blocks = count_module(args.top, modules, home, home[args.top], lef, memo).blocks
        parts = "".join(f" + {number} x {block}" for block, number in sorted(blocks.items()))
        rows.append((f"whole ({args.top}{parts})", count_module(args.top, modules, home, None, lef, memo)))
    except (OSError, ValueError, NetlistError) as error:
        sys.exit(f"slvt_share: {error}")

    print(f"SLVT share, limit {args.limit:g}% of the cells (fill, taps and decaps aside; macros not counted)")
    print(f"{'level':<34} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7} {'area %':>7} {'physical':>8}")
    failed = 0
    for label, count in rows:
        text, passed = row(label, count, args.limit)
        print(text)
        failed += not passed
        if count.macros:
            print(f"{'':<34} macros: {', '.join(f'{n} x {m}' for m, n in sorted(count.macros.items()))}")
    if failed:
        print(f"CHECK SLVT FAIL: {failed} of {len(rows)} rows over {args.limit:g}% or without cells")
        sys.exit(1)
    print("CHECK SLVT PASS")


if __name__ == "__main__":
    main()
