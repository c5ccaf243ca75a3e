#!/usr/bin/env python3
"""Builds the kit update from the installed ASAP7 platform: the banned cells, and wire capacitance raised per layer."""

import argparse
import gzip
import json
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The update: capacitance raised by 10% on M1 to M3 and by 6% on M4 to M7
FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# The smallest drive of these families is banned, in every flavour
DRIVE_FAMILIES = ("INV", "BUF", "NAND2", "NOR2")
DRIVE_CELL = re.compile(r"(?P<family>[A-Z][A-Z0-9]*?)x(?P<drive>\d*p?\d+)(?P<variant>[a-z]*)_\w+$")
# Every cell of these families with four inputs is banned
INPUT_FAMILIES = ("AOI", "OAI")
INPUT_CELL = re.compile(r"(?P<family>AOI|OAI)(?P<groups>\d+)x")
BANNED_INPUTS = 4

LIBERTY_FILE = re.compile(r"_(?P<tag>[A-Z]+)VT_.*\.lib(\.gz)?$")
# Space, comments, complex attributes and simple ones other than area and direction are passed over in runs.
LIBERTY_CALL = r'[A-Za-z_][\w.]*\s*\([^(){};"]*(?:"[^"]*"[^(){};"]*)*\)\s*'
LIBERTY_SIMPLE = r'[A-Za-z_][\w.]*[ \t]*:[ \t]*(?:"[^"]*"|[^\s";{}]+)[ \t]*(?:;|(?=\r?\n))'
LIBERTY_TOKEN = re.compile(rf"""
    (?P<skip>(?:\s+|\\\r?\n|/\*.*?\*/|{LIBERTY_CALL};|(?!(?:area|direction)\b){LIBERTY_SIMPLE})+)
  | (?P<call>{LIBERTY_CALL}\{{)
  | (?P<end>\}})
  | (?P<simple>{LIBERTY_SIMPLE})
""", re.S | re.X)
NAME_AND_ARGS = re.compile(r"([A-Za-z_][\w.]*)\s*\(([^)]*)\)", re.S)
NAME_AND_VALUE = re.compile(r'([A-Za-z_][\w.]*)[ \t]*:[ \t]*"?([^";\n]*)"?')

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
RC_OPTIONS = {
    "set_layer_rc": {"-layer", "-via", "-resistance", "-capacitance", "-corner"},
    "set_wire_rc": {"-layer", "-resistance", "-capacitance", "-corner", "-signal", "-clock"},
}
RC_FLAGS = ("-signal", "-clock")

CAPACITANCE_KINDS = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
RESISTANCE_KINDS = ("RESOVER",)


class KitError(Exception):
    pass


def number(text, where):
    if not NUMBER.match(text):
        raise KitError(f"{where}: '{text}' is not a number")
    return float(text)


def scaled(text, factor):
    """A number of the kit raised by factor, written with twelve significant digits; zero stays as written."""
    value = float(text)
    return text if value == 0 else f"{value * factor:.12g}"


# Platform settings

def platform_setting(platform, name):
    """The path that the platform's config.mk gives a variable, with $(PLATFORM_DIR) put in."""
    path = os.path.join(platform, "config.mk")
    with open(path) as config:
        for line in config:
            match = re.match(rf"\s*(export\s+)?{name}\s*[:?]?=\s*(\S+)\s*$", line)
            if match:
                value = match.group(2).replace("$(PLATFORM_DIR)", platform)
                if "$" in value:
                    raise KitError(f"{path}: {name} = {match.group(2)} names a variable this script does not know")
                return value
    raise KitError(f"{path}: no setting of {name}")


def routing_layers(path):
    """Routing layers of the technology LEF, bottom up, and its threshold implants."""
    with open(path) as lef:
        text = lef.read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    words = re.findall(r'""|;|[^\s;]+', text)
    layers = []
    implants = []
    at = 0
    while at < len(words):
        if words[at] == "PROPERTYDEFINITIONS":
            while at < len(words) and words[at:at + 2] != ["END", "PROPERTYDEFINITIONS"]:
                at += 1
            at += 1
        elif words[at] == "LAYER" and at + 2 < len(words) and words[at + 2] != ";":
            name = words[at + 1]
            kinds = set()
            at += 2
            while at < len(words) and words[at:at + 2] != ["END", name]:
                if words[at] == "TYPE" and at + 1 < len(words):
                    kinds.add(words[at + 1])
                at += 1
            if at >= len(words):
                raise KitError(f"{path}: layer {name} has no END")
            if len(kinds) != 1:
                raise KitError(f"{path}: layer {name} has the types {sorted(kinds)}")
            kind = kinds.pop()
            if kind == "ROUTING":
                layers.append(name)
            elif kind == "IMPLANT":
                implants.append(name)
        at += 1
    if not layers:
        raise KitError(f"{path}: no routing layer")
    return layers, implants


def flavours_of(implants, path):
    """Threshold flavours, from the implant pairs <TAG>VTN and <TAG>VTP of the technology."""
    tags = sorted(name[:-3] for name in implants if name.endswith("VTN") and name[:-1] + "P" in implants)
    if not tags:
        raise KitError(f"{path}: no threshold implant pair (<TAG>VTN and <TAG>VTP)")
    return tags


# Liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        return liberty.read()


def read_liberty(path):
    """{cell: (area, input pins)} of one Liberty file.

    A pin of a bus or bundle without its own direction takes the group's.
    """
    text = liberty_text(path)
    cells = {}
    stack = []
    cell = None
    at = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != at:
            break
        at = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        token = match.group()
        if kind == "call":
            name, args = NAME_AND_ARGS.match(token).groups()
            names = [arg.strip().strip('"') for arg in args.split(",")]
            group = {"name": name, "direction": None}
            if name == "cell" and [entry["name"] for entry in stack] == ["library"]:
                cell = {"name": names[0], "area": None, "pins": []}
            elif name in ("pin", "bus", "bundle") and cell is not None:
                group["pins"] = names
                group["outer"] = stack[-1] if stack[-1]["name"] in ("bus", "bundle") else None
                if name == "pin":
                    cell["pins"].append(group)
            stack.append(group)
        elif kind == "end":
            if not stack:
                raise KitError(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: '}}' closes no group")
            group = stack.pop()
            if group["name"] == "cell" and cell is not None and len(stack) == 1:
                if cell["name"] in cells:
                    raise KitError(f"{path}: cell {cell['name']} is defined twice")
                cells[cell["name"]] = cell_entry(path, cell)
                cell = None
        else:
            name, value = NAME_AND_VALUE.match(token).groups()
            if name == "area" and cell is not None and stack[-1]["name"] == "cell":
                cell["area"] = number(value.strip(), f"{path}: area of {cell['name']}")
            elif name == "direction" and cell is not None and "pins" in stack[-1]:
                stack[-1]["direction"] = value.strip()
    if at != len(text):
        line = text.count("\n", 0, at) + 1
        raise KitError(f"{path}:{line}: unparsed Liberty text: {text[at:at + 40].splitlines()[0]!r}")
    if stack:
        raise KitError(f"{path}: group {stack[-1]['name']} is not closed at the end of the file")
    if not cells:
        raise KitError(f"{path}: no cell")
    return cells


def cell_entry(path, cell):
    """(area, number of input pins) of a cell read from the Liberty."""
    name = cell["name"]
    if cell["area"] is None:
        raise KitError(f"{path}: cell {name} has no area")
    inputs = 0
    for pin in cell["pins"]:
        direction = pin["direction"] or (pin["outer"] or {}).get("direction")
        if direction is None:
            raise KitError(f"{path}: cell {name}, pin {pin['pins'][0]} has no direction")
        inputs += len(pin["pins"]) if direction == "input" else 0
    return cell["area"], inputs


def read_flavours(lib_dir, flavours):
    """{flavour: {cell: (area, inputs)}} of every Liberty file of each flavour, the files read, and area differences.

    The corners of a cell must agree on its inputs. Where they differ on its area, the smallest is taken and the
    difference noted.
    """
    by_flavour = {tag: {} for tag in flavours}
    files = {tag: [] for tag in flavours}
    areas = {}
    seen = set()
    for name in sorted(os.listdir(lib_dir)):
        match = LIBERTY_FILE.search(name)
        if not match or match.group("tag") not in by_flavour:
            continue
        path = os.path.join(lib_dir, name)
        real = os.path.realpath(path)
        if real in seen:
            continue
        seen.add(real)
        tag = match.group("tag")
        files[tag].append(path)
        for cell, (area, inputs) in read_liberty(path).items():
            known = by_flavour[tag].setdefault(cell, (area, inputs))
            if known[1] != inputs:
                raise KitError(f"{path}: cell {cell} has {inputs} inputs here, {known[1]} in another file")
            areas.setdefault(cell, set()).add(area)
            by_flavour[tag][cell] = (min(known[0], area), inputs)
    for tag in flavours:
        if not files[tag]:
            raise KitError(f"{lib_dir}: no Liberty file of flavour {tag}")
    differences = {cell: sorted(values) for cell, values in sorted(areas.items()) if len(values) > 1}
    return by_flavour, files, differences


def drive_value(text):
    """Drive of a cell name: xp33 is 0.33, x1p5 1.5, x12 12."""
    return float(("0" + text if text.startswith("p") else text).replace("p", "."))


def smallest_drives(by_flavour):
    """The smallest drive of each family and flavour; among equal drives the smallest area, ties all kept."""
    banned = {}
    for tag, cells in sorted(by_flavour.items()):
        for family in DRIVE_FAMILIES:
            members = []
            for cell, (area, _) in cells.items():
                if not cell.startswith(family + "x"):
                    continue
                match = DRIVE_CELL.match(cell)
                if not match or match.group("family") != family:
                    raise KitError(f"cell {cell}: no drive is read from the name")
                members.append((drive_value(match.group("drive")), area, cell))
            if not members:
                raise KitError(f"no {family} cell in flavour {tag}")
            least = min(members)[:2]
            for drive, area, cell in members:
                if (drive, area) == least:
                    banned[cell] = {"family": family, "flavour": tag, "drive": drive, "area": area,
                                    "family_cells": len(members)}
    return banned


def four_input_cells(by_flavour):
    """Every AOI and OAI cell whose Liberty gives four inputs; the name's input groups must agree."""
    banned = {}
    for tag, cells in sorted(by_flavour.items()):
        for cell, (area, inputs) in cells.items():
            if not cell.startswith(INPUT_FAMILIES):
                continue
            match = INPUT_CELL.match(cell)
            if not match:
                raise KitError(f"cell {cell}: no input groups are read from the name")
            named = sum(int(digit) for digit in match.group("groups"))
            if named != inputs:
                raise KitError(f"cell {cell}: the name gives {named} inputs, the Liberty {inputs}")
            if inputs == BANNED_INPUTS:
                banned[cell] = {"family": match.group("family"), "flavour": tag, "inputs": inputs, "area": area}
    for family in INPUT_FAMILIES:
        if not any(entry["family"] == family for entry in banned.values()):
            raise KitError(f"no {family} cell with {BANNED_INPUTS} inputs in any flavour")
    return banned


def settings_naming(config_path, banned, flavours):
    """Settings of the platform's config.mk that name a banned cell, with $(PRIMARY_VT_TAG) as each flavour."""
    found = []
    with open(config_path) as config:
        for line_number, line in enumerate(config, 1):
            text = line.split("#", 1)[0]
            setting = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=", text)
            cells = sorted({word for tag in flavours
                            for word in re.findall(r"\w+", text.replace("$(PRIMARY_VT_TAG)", tag)) if word in banned})
            if cells:
                name = setting.group(1) if setting else "a line"
                found.append(f"config.mk:{line_number}: {name} names {', '.join(cells)}")
    return found


# Layer RC

def update_rc_line(line, where, factors, estimate_factor):
    """A set_layer_rc or set_wire_rc line with its capacitance raised, and what changed (None if nothing)."""
    words = line.split()
    command = words[0]
    options = {}
    at = 1
    while at < len(words):
        option = words[at]
        if option not in RC_OPTIONS[command] or option in options:
            raise KitError(f"{where}: {command} option '{option}' is not understood here")
        if option in RC_FLAGS:
            options[option] = True
            at += 1
            continue
        if at + 1 >= len(words):
            raise KitError(f"{where}: {command} {option} has no value")
        options[option] = words[at + 1]
        at += 2
    for option in ("-resistance", "-capacitance"):
        if option in options:
            number(options[option], f"{where}: {option}")
    if command == "set_layer_rc" and ("-layer" in options) == ("-via" in options):
        raise KitError(f"{where}: set_layer_rc names neither one layer nor one via")
    if "-capacitance" not in options:
        return line, None
    if "-via" in options:
        raise KitError(f"{where}: a via with a capacitance is not understood")
    layer = options.get("-layer")
    if layer is not None:
        factor = factors.get(layer)
        target = layer
    else:
        factor = estimate_factor
        target = "wire estimate " + " ".join(option for option in RC_FLAGS if option in options)
    if factor is None:
        return line, None
    old = options["-capacitance"]
    new = scaled(old, factor)
    updated = re.sub(r"(-capacitance\s+)" + re.escape(old) + r"(?=\s|$)", lambda match: match.group(1) + new,
                     line, count=1)
    return updated, {"layer": target.strip(), "factor": factor, "old": old, "new": new}


def update_rc_file(path, factors, estimate_factor, sources=None):
    """Text of a layer RC script with capacitance raised, and the changes.

    Comments, blank lines, set_layer_rc and set_wire_rc are understood; with sources, a 'source' of a file by that
    name is pointed at the updated copy. Any other line is an error.
    """
    lines = []
    changes = []
    with open(path) as rc:
        for line_number, line in enumerate(rc, 1):
            where = f"{path}:{line_number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                lines.append(line)
            elif words[0] in RC_OPTIONS:
                updated, change = update_rc_line(line.rstrip("\n"), where, factors, estimate_factor)
                lines.append(updated + "\n")
                if change:
                    changes.append(change)
            elif words[0] == "source" and sources and len(words) == 2 and os.path.basename(words[1]) in sources:
                target = sources[os.path.basename(words[1])]
                lines.append(f"source {target}\n")
                changes.append({"source": words[1], "now": target})
            else:
                raise KitError(f"{where}: line not understood: {line.strip()}")
    return "".join(lines), changes


def check_layers_raised(path, changes, factors):
    raised = {change["layer"] for change in changes if "layer" in change}
    missing = [layer for layer in factors if layer not in raised]
    if missing:
        raise KitError(f"{path}: no capacitance of {', '.join(missing)} to raise")


# Extraction rules

def update_rules(path, layer_names, factors):
    """Text of the OpenRCX rules with the capacitance of each metal raised, and per layer the tables and values raised.

    Rows of the sections OVER, UNDER, DIAGUNDER and OVERUNDER are spacing, coupling capacitance, fringe capacitance
    and resistance: the two capacitances change. Rows of RESOVER are spacings and resistance, and stay.
    """
    with open(path) as rules_file:
        lines = rules_file.read().split("\n")
    out = []
    counts = {}
    section = None
    layer_count = None
    at = 0
    while at < len(lines):
        where = f"{path}:{at + 1}"
        line = lines[at]
        words = line.split()
        at += 1
        if not words or line.strip() == "Extraction Rules for OpenRCX" or words in (["DIAGMODEL", "ON"],
                                                                                   ["DIAGMODEL", "OFF"]):
            pass
        elif words[0] == "LayerCount" and len(words) == 2 and words[1].isdigit():
            layer_count = int(words[1])
            if layer_count != len(layer_names):
                raise KitError(f"{where}: LayerCount {layer_count}, but the technology has "
                               f"{len(layer_names)} routing layers")
        elif words[0] in ("DensityRate", "DensityModel") or words[:2] == ["END", "DensityModel"]:
            values = words[2:] if words[0] == "END" else words[1:]
            if not values:
                raise KitError(f"{where}: {line.strip()} has no number")
            for word in values:
                number(word, where)
            section = None
        elif words[0] == "Metal":
            if layer_count is None:
                raise KitError(f"{where}: a Metal section before LayerCount")
            metal, kind, table = metal_heading(words, layer_count, where)
            out.append(line)
            if not table:
                section = (metal, kind, width_line(lines, at, path))
                out.append(lines[at])
                at += 1
                continue
            if section is None or section[:2] != (metal, kind):
                raise KitError(f"{where}: table '{line.strip()}' stands outside its section Metal {metal} {kind}")
            layer = layer_names[metal - 1]
            factor = factors.get(layer) if kind in CAPACITANCE_KINDS else None
            for width in section[2]:
                at, raised = copy_table(lines, at, out, width, factor, path)
                if factor is not None:
                    tables, values = counts.get(layer, (0, 0))
                    counts[layer] = (tables + 1, values + raised)
            continue
        else:
            raise KitError(f"{where}: line not understood: {line.strip()}")
        out.append(line)
    if layer_count is None:
        raise KitError(f"{path}: no LayerCount")
    missing = [layer for layer in factors if not counts.get(layer, (0, 0))[1]]
    if missing:
        raise KitError(f"{path}: no capacitance of {', '.join(missing)} to raise")
    return "\n".join(out), counts


def metal_heading(words, layer_count, where):
    """(metal, kind, table) of a Metal line; table is empty on a section's heading, else the layers around it."""
    if len(words) >= 3 and words[1].isdigit() and 1 <= int(words[1]) <= layer_count:
        metal = int(words[1])
        kinds = CAPACITANCE_KINDS + RESISTANCE_KINDS
        if len(words) == 3 and words[2] in kinds:
            return metal, words[2], []
        if len(words) == 4 and words[2] in kinds and words[3].isdigit():
            return metal, words[2], [int(words[3])]
        if len(words) == 6 and words[2] == "OVER" and words[4] == "UNDER" and words[3].isdigit() \
                and words[5].isdigit():
            return metal, "OVERUNDER", [int(words[3]), int(words[5])]
    raise KitError(f"{where}: section '{' '.join(words)}' is not understood")


def width_line(lines, at, path):
    """The widths of a section's 'WIDTH Table N entries: ...' line; each of its tables has one DIST table a width."""
    words = lines[at].split() if at < len(lines) else []
    if words[:2] != ["WIDTH", "Table"] or len(words) < 4 or not words[2].isdigit() or words[3] != "entries:" \
            or len(words) != 4 + int(words[2]):
        raise KitError(f"{path}:{at + 1}: a section heading is not followed by 'WIDTH Table N entries: ...'")
    return [number(word, f"{path}:{at + 1}") for word in words[4:]]


def copy_table(lines, at, out, width, factor, path):
    """Copies one DIST table to out, its capacitances raised by factor; the line after it and the values raised."""
    words = lines[at].split() if at < len(lines) else []
    if len(words) != 5 or words[:2] != ["DIST", "count"] or not words[2].isdigit() or words[3] != "width":
        raise KitError(f"{path}:{at + 1}: a table does not start with 'DIST count N width W'")
    if number(words[4], f"{path}:{at + 1}") != width:
        raise KitError(f"{path}:{at + 1}: a table of width {words[4]} where the section's WIDTH Table gives {width:g}")
    out.append(lines[at])
    rows = int(words[2])
    raised = 0
    for index in range(at + 1, at + 1 + rows):
        where = f"{path}:{index + 1}"
        fields = lines[index].split() if index < len(lines) else []
        if len(fields) != 4:
            raise KitError(f"{where}: a row of {rows} is not four numbers: {' '.join(fields) or 'end of file'}")
        for field in fields:
            number(field, where)
        if factor is not None:
            new = [fields[0], scaled(fields[1], factor), scaled(fields[2], factor), fields[3]]
            raised += sum(1 for old, value in zip(fields, new) if old != value)
            out.append(" ".join(new) if new != fields else lines[index])
        else:
            out.append(lines[index])
    end = at + 1 + rows
    if end >= len(lines) or lines[end].split() != ["END", "DIST"]:
        raise KitError(f"{path}:{end + 1}: a table of {rows} rows is not closed by END DIST here")
    out.append(lines[end])
    return end + 1, raised


# Output

def mirror(platform, target, written):
    """The platform under target: the files in written with their new text, every other file linked to the kit's."""
    for folder, dirs, files in os.walk(platform):
        relative = os.path.relpath(folder, platform)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in list(dirs):
            if os.path.islink(os.path.join(folder, name)):
                dirs.remove(name)
                files.append(name)
        for name in files:
            key = os.path.normpath(os.path.join(relative, name))
            path = os.path.join(target, key)
            if key in written:
                with open(path, "w") as copy:
                    copy.write(written.pop(key))
            else:
                os.symlink(os.path.realpath(os.path.join(folder, name)), path)
    if written:
        raise KitError(f"{platform}: no file {', '.join(sorted(written))} to replace")


def inside(platform, path):
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(platform))
    if relative.startswith(".."):
        raise KitError(f"{path} lies outside the platform {platform}")
    return relative


def check_output(out):
    """The output folder must be absent or an earlier update, which is replaced."""
    if os.path.lexists(out) and not os.path.isfile(os.path.join(out, "summary.json")):
        raise KitError(f"{out} exists and holds no kit update (no summary.json); it is left as it is")


def replace_folder(part, out):
    """Puts the finished part in place of out."""
    check_output(out)
    if os.path.lexists(out):
        shutil.rmtree(out)
    os.rename(part, out)


def build(args):
    platform = os.path.abspath(args.platform)
    out = os.path.abspath(args.out)
    check_output(out)
    config = os.path.join(platform, "config.mk")
    tech_lef = platform_setting(platform, "TECH_LEF")
    set_rc = platform_setting(platform, "SET_RC_TCL")
    rcx_rules = platform_setting(platform, "RCX_RULES")
    layer_names, implants = routing_layers(tech_lef)
    flavours = flavours_of(implants, tech_lef)
    unknown = [layer for layer in FACTORS if layer not in layer_names]
    if unknown:
        raise KitError(f"{tech_lef}: no routing layer {', '.join(unknown)}")

    by_flavour, liberty_files, area_differences = read_flavours(os.path.join(platform, "lib", "NLDM"), flavours)
    by_drive = smallest_drives(by_flavour)
    by_inputs = four_input_cells(by_flavour)
    banned = sorted(set(by_drive) | set(by_inputs))

    # A wire estimate without a layer stands for a mix of layers, and takes the largest factor.
    estimate_factor = max(FACTORS.values())
    set_rc_key = inside(platform, set_rc)
    rules_key = inside(platform, rcx_rules)
    platform_out = os.path.join(out, os.path.basename(platform))
    set_rc_text, set_rc_changes = update_rc_file(set_rc, FACTORS, estimate_factor)
    check_layers_raised(set_rc, set_rc_changes, FACTORS)
    rules_text, rules_counts = update_rules(rcx_rules, layer_names, FACTORS)
    layer_rc = None
    if args.layer_rc:
        layer_rc = update_rc_file(args.layer_rc, FACTORS, estimate_factor,
                                  {os.path.basename(set_rc): os.path.join(platform_out, set_rc_key)})

    texts = {
        "banned_cells.txt": "".join(cell + "\n" for cell in banned),
        "banned_cells.mk": "# Cells banned by the kit update, for DONT_USE_CELLS=\"... $(KIT_DONT_USE)\"\n"
                           f"KIT_DONT_USE = {' '.join(banned)}\n",
    }
    if layer_rc:
        texts[os.path.basename(args.layer_rc)] = layer_rc[0]
    replaced = {set_rc_key: set_rc_text, rules_key: rules_text}
    files = [os.path.join(os.path.basename(platform), key) for key in replaced] + list(texts) + ["summary.json"]
    summary = {
        "platform": platform,
        "output": out,
        "flavours": flavours,
        "liberty_files": {tag: [os.path.basename(path) for path in paths] for tag, paths in liberty_files.items()},
        "banned": {
            "smallest_drive": {
                "rule": f"smallest drive of each of {', '.join(DRIVE_FAMILIES)} in each flavour, by the name's "
                        "drive and then the Liberty area",
                "count": len(by_drive), "cells": by_drive},
            "four_input_aoi_oai": {
                "rule": f"every {' and '.join(INPUT_FAMILIES)} cell with {BANNED_INPUTS} input pins in the Liberty",
                "count": len(by_inputs), "cells": by_inputs},
            "total": len(banned),
        },
        "cells_with_areas_that_differ_by_corner": area_differences,
        "platform_settings_naming_banned_cells": settings_naming(config, set(banned), flavours),
        "capacitance_factors": FACTORS,
        "wire_estimate_factor": estimate_factor,
        "layer_rc": {os.path.basename(set_rc): set_rc_changes},
        "extraction_rules": {layer: {"factor": FACTORS[layer], "tables": tables, "values": values}
                             for layer, (tables, values) in sorted(rules_counts.items())},
        "files": files,
    }
    if layer_rc:
        summary["layer_rc"][os.path.relpath(os.path.abspath(args.layer_rc), ROOT)] = layer_rc[1]
    texts["summary.json"] = json.dumps(summary, indent=2) + "\n"

    part = out + ".part"
    if os.path.lexists(part):
        shutil.rmtree(part)
    try:
        mirror(platform, os.path.join(part, os.path.basename(platform)), replaced)
        for name, text in texts.items():
            with open(os.path.join(part, name), "w") as output:
                output.write(text)
        replace_folder(part, out)
    except BaseException:
        shutil.rmtree(part, ignore_errors=True)
        raise
    return summary


def report(summary):
    out = summary["output"]
    banned = summary["banned"]
    print(f"kit update of {summary['platform']} in {out}")
    print(f"flavours: {' '.join(summary['flavours'])}; "
          f"{sum(len(files) for files in summary['liberty_files'].values())} Liberty files read")
    for key in ("smallest_drive", "four_input_aoi_oai"):
        print(f"banned, {banned[key]['rule']}: {banned[key]['count']}")
        for cell, entry in sorted(banned[key]["cells"].items()):
            print(f"  {cell:<28} area {entry['area']:g}")
    print(f"banned cells in all: {banned['total']}")
    for note in summary["platform_settings_naming_banned_cells"]:
        print(f"note: the platform's {note}, now banned")
    factors = ", ".join(f"{layer} x{factor:g}" for layer, factor in summary["capacitance_factors"].items())
    print(f"capacitance: {factors}; wire estimates without a layer x{summary['wire_estimate_factor']:g}")
    for name, changes in summary["layer_rc"].items():
        for change in changes:
            if "source" in change:
                print(f"  {name}: source {change['source']} -> {change['now']}")
            else:
                print(f"  {name}: {change['layer']} capacitance {change['old']} -> {change['new']}")
    for layer, entry in summary["extraction_rules"].items():
        print(f"  extraction rules: {layer} x{entry['factor']:g}, {entry['values']} values in {entry['tables']} tables")
    for name in summary["files"]:
        print(f"wrote {os.path.join(out, name)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"),
                        help="installed platform (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "kit_update"),
                        help="folder of the update, replaced on each run (default: build/kit_update)")
    parser.add_argument("--layer-rc", help="the project's own layer RC script, written updated into the folder too")
    args = parser.parse_args()
    try:
        summary = build(args)
    except (OSError, UnicodeDecodeError, KitError) as error:
        sys.exit(f"kit_update: {error}")
    report(summary)


if __name__ == "__main__":
    main()
