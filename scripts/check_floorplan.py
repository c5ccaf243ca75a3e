#!/usr/bin/env python3
"""Holds a placed database and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the plan
TARGETS = {
    "mfib_shard": {"top_layer": "M6", "utilization": (0.49, 0.55), "macros": 8, "channel_um": 12.0},
    "mfib": {"top_layer": "M7", "aspect": (1.20, 1.30), "macros": 8, "channel_um": 12.0},
}
HALO_UM = 2.0

# Runs inside openroad -python: reads the database, prints one fact per line
PROBE = r'''
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
def um(value):
    return value / dbu
def source(net):
    # follow buffers back to the port that drives the net
    for _ in range(256):
        if net is None:
            return "-"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return net.getName()
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return net.getName()
for row in block.getRows():
    box = row.getBBox()
    print("row", row.getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
die = block.getDieArea()
core = block.getCoreArea()
print("die", um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
print("core", um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    kind = "macro" if master.isBlock() else master.getType()
    print("inst", inst.getName(), master.getName(), kind, inst.getOrient(), inst.getPlacementStatus(),
          um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "SE":
            print("scan_enable", inst.getName(), source(iterm.getNet()))
for bterm in block.getBTerms():
    net = bterm.getNet()
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            print("pin", bterm.getName(), bterm.getSigType(), shape.getTechLayer().getName(),
                  um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()))
'''


def read_database(odb_path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as probe:
        probe.write(PROBE)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", probe.name, odb_path],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(probe.name)
    facts = [line.split() for line in result.stdout.splitlines()
             if line.split() and line.split()[0] in ("die", "core", "inst", "pin", "row", "scan_enable")]
    if result.returncode != 0 or not any(fact[0] == "die" for fact in facts):
        sys.exit(f"check_floorplan: openroad could not read {odb_path}:\n{result.stderr[-2000:]}")
    return facts


def flow_setting(config, name):
    pattern = re.compile(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", re.M)
    match = pattern.search(open(config).read())
    return match.group(1) if match else None


class Verdict:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, what):
        print(f"{'pass' if ok else 'FAIL'}  {what}")
        if not ok:
            self.failures += 1


def check(level, facts, config):
    verdict = Verdict()
    target = TARGETS[level]
    die = [float(value) for value in next(fact for fact in facts if fact[0] == "die")[1:]]
    core = [float(value) for value in next(fact for fact in facts if fact[0] == "core")[1:]]
    insts = [fact for fact in facts if fact[0] == "inst"]
    pins = [fact for fact in facts if fact[0] == "pin" and fact[2] not in ("POWER", "GROUND")]
    macros = [fact for fact in insts if fact[3] == "macro"]
    cells = [fact for fact in insts if fact[3] != "macro"]

    def box(fact):
        return [float(value) for value in fact[6:10]]

    # Routing layers
    top_layer = flow_setting(config, "MAX_ROUTING_LAYER")
    verdict.expect(top_layer == target["top_layer"], f"MAX_ROUTING_LAYER is {top_layer}, target {target['top_layer']}")
    layer_number = int(target["top_layer"][1:])
    high_pins = sorted({pin[1] for pin in pins if int(re.sub(r"\D", "", pin[3]) or 0) > layer_number})
    verdict.expect(not high_pins, f"no signal pin above {target['top_layer']} ({len(high_pins)} found)")

    # Macros placed and turned to face their channels
    verdict.expect(len(macros) == target["macros"], f"{len(macros)} macros, target {target['macros']}")
    verdict.expect(all(fact[5] in ("FIRM", "LOCKED", "COVER") for fact in macros), "every macro is fixed")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if level == "mfib_shard":
        row = sorted(macros, key=lambda fact: box(fact)[0])
        orients = [fact[4] for fact in row]
        verdict.expect(orients == ["MY", "R0"] * (len(row) // 2), f"SRAM pairs face each other: {' '.join(orients)}")
        gaps = [round(box(row[i + 1])[0] - box(row[i])[2], 3) for i in range(0, len(row) - 1, 2)]
        verdict.expect(all(abs(gap - target["channel_um"]) < 0.05 for gap in gaps), f"way-slice channels {gaps} um")
        south = {round(box(fact)[1], 3) for fact in row}
        verdict.expect(south == {round(core[1], 3)}, f"SRAM row on the south edge of the core ({sorted(south)})")
        used = sum((box(fact)[2] - box(fact)[0]) * (box(fact)[3] - box(fact)[1])
                   for fact in insts if fact[3] in ("macro", "CORE"))
        low, high = target["utilization"]
        verdict.expect(low <= used / core_area <= high,
                       f"utilization {used / core_area:.3f} within {low}..{high} (52% at the start)")
        east = die[2]
        off_edge = sorted({pin[1] for pin in pins if abs(float(pin[6]) - east) > 0.01})
        verdict.expect(not off_edge, f"every signal pin on the east edge ({len(off_edge)} elsewhere: {off_edge[:4]})")
        clock = [pin for pin in pins if pin[1] == "clk"]
        middle = (die[1] + die[3]) / 2
        verdict.expect(bool(clock) and abs((float(clock[0][5]) + float(clock[0][7])) / 2 - middle) < 0.1 * (die[3] - die[1]),
                       "clk at mid-height of the pin edge")
    else:
        width, height = die[2] - die[0], die[3] - die[1]
        low, high = target["aspect"]
        verdict.expect(low <= height / width <= high, f"outline {width:.1f} x {height:.1f} um, long side west ({height / width:.3f})")
        columns = {}
        for fact in macros:
            columns.setdefault(round(box(fact)[0], 2), []).append(fact)
        verdict.expect(len(columns) == 2, f"shards in two columns ({len(columns)} found)")
        if len(columns) == 2:
            west, east = (columns[key] for key in sorted(columns))
            verdict.expect(all(fact[4] == "R0" for fact in west) and all(fact[4] == "MY" for fact in east),
                           "west column R0, east column MY")
            for column in (west, east):
                stack = sorted(column, key=lambda fact: box(fact)[1])
                channels = [round(box(stack[i + 1])[1] - box(stack[i])[3], 3) for i in range(len(stack) - 1)]
                verdict.expect(all(channel <= target["channel_um"] + 0.01 for channel in channels),
                               f"row channels {channels} um, at most {target['channel_um']}")
        west_edge = die[0]
        bus_pins = [pin for pin in pins if re.match(r"(req|res)\d|clk$|rst_n$", pin[1])]
        off_edge = sorted({pin[1] for pin in bus_pins if abs(float(pin[4]) - west_edge) > 0.01})
        verdict.expect(not off_edge, f"request, result, clock and reset pins on the west edge ({len(off_edge)} elsewhere)")
        scan = [pin for pin in pins if pin[1].startswith("scan")]
        verdict.expect(bool(scan) and all(abs(float(pin[5]) - die[1]) < 0.01 for pin in scan), "scan pins on the south edge")

        # Pin order: pipes south to north, request beside result, bits ascending
        def centre(pin):
            return (float(pin[5]) + float(pin[7])) / 2
        order = sorted((pin for pin in bus_pins if re.match(r"(req|res)\d", pin[1])), key=centre)
        pipes = [int(pin[1][3]) for pin in order]
        verdict.expect(pipes == sorted(pipes), "pipes 0 to 3 from south to north")
        for pipe in range(4):
            group = [pin[1] for pin in order if int(pin[1][3]) == pipe]
            for bus in (f"req{pipe}_data", f"res{pipe}_data"):
                bits = [int(re.search(r"\[(\d+)\]", name).group(1)) for name in group if name.startswith(bus + "[")]
                verdict.expect(bits == sorted(bits) and bits, f"{bus} bits ascend northward")
            kinds = [name[:3] for name in group]
            changes = sum(1 for first, second in zip(kinds, kinds[1:]) if first != second)
            verdict.expect(changes == 1, f"pipe {pipe}: request bus beside result bus")
        clock = [pin for pin in pins if pin[1] in ("clk", "rst_n")]
        middle = (die[1] + die[3]) / 2
        verdict.expect(len(clock) == 2 and all(abs(centre(pin) - middle) < 0.1 * height for pin in clock),
                       "clk and rst_n at mid-height")

    # Keep-outs around macros: no row, and so no legal cell site, in a halo
    rows = [[float(value) for value in fact[2:6]] for fact in facts if fact[0] == "row"]
    near = 0
    for macro in macros:
        x0, y0, x1, y1 = box(macro)
        for a0, b0, a1, b1 in rows:
            if a0 < x1 + HALO_UM - 0.01 and a1 > x0 - HALO_UM + 0.01 and b0 < y1 + HALO_UM - 0.01 and b1 > y0 - HALO_UM + 0.01:
                near += 1
    verdict.expect(rows and not near, f"no row within the {HALO_UM} um macro halo ({near} found)")

    # Scan flops
    flops = [fact for fact in cells if re.match(r"(DFF|SDF)", fact[2])]
    plain = [fact[1] for fact in flops if not fact[2].startswith("SDF")]
    verdict.expect(flops and not plain, f"{len(flops)} flops, all scan flops ({len(plain)} plain)")
    enables = {fact[2] for fact in facts if fact[0] == "scan_enable"}
    verdict.expect(enables and all(re.search(r"scan_en", net) for net in enables),
                   f"scan enables on scan_en nets ({sorted(enables)[:3]})")

    return verdict.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", help="ORFS design config (default flow/LEVEL/config.mk)")
    args = parser.parse_args()
    config = args.config or os.path.join(ROOT, "flow", args.level, "config.mk")
    for path in (args.odb, config):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")
    failures = check(args.level, read_database(args.odb), config)
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
