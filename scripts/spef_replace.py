#!/usr/bin/env python3
"""Replaces the parasitics of the listed nets in an extracted SPEF by those of an estimate.

OpenSTA drops every parasitic network that it holds when it reads a SPEF, so
an ECO that adds or reconnects nets on an extracted layout reads one file in
which those nets carry the placement estimate and all others keep their
extraction.
"""

import argparse
import sys

from flat_spef import Spef, SpefError, number, write_head, write_net


def plain(name):
    return name.replace("\\", "")


def replace(extracted, estimate, names, out_path):
    cap_scale = estimate.unit("*C_UNIT") / extracted.unit("*C_UNIT")
    res_scale = estimate.unit("*R_UNIT") / extracted.unit("*R_UNIT")
    wanted = {plain(name) for name in names}
    estimated = {}
    for net in estimate.nets:
        name = plain(estimate.name(net.name))
        if name in wanted:
            estimated[name] = net
    missing = sorted(wanted - set(estimated))
    if missing:
        raise SpefError(f"{estimate.path}: no estimate of {len(missing)} nets, first {missing[0]}")

    kept = 0
    with open(out_path, "w") as out:
        write_head(out, extracted)
        for net in extracted.nets:
            if plain(extracted.name(net.name)) not in wanted:
                write_net(out, net.name, net.total, net.connections, net.caps, net.resistors)
                kept += 1
        for name in sorted(estimated):
            net = estimated[name]
            caps = [fields[:-1] + [number(float(fields[-1]) * cap_scale)] for fields in net.caps]
            resistors = [fields[:-1] + [number(float(fields[-1]) * res_scale)] for fields in net.resistors]
            write_net(out, net.name, net.total * cap_scale, net.connections, caps, resistors)
    return kept, len(estimated)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction")
    parser.add_argument("--estimate", required=True, help="SPEF of the placement estimate")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.nets) as listing:
            names = [line.strip() for line in listing if line.strip()]
        if not names:
            raise SpefError(f"{args.nets}: no net named")
        kept, estimated = replace(Spef(args.extracted), Spef(args.estimate), names, args.out)
    except (OSError, ValueError, SpefError) as error:
        sys.exit(f"spef_replace: {error}")
    print(f"spef_replace: {kept} extracted nets kept, {estimated} nets from the estimate")


if __name__ == "__main__":
    main()
