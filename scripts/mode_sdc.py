# Each sign-off mode's SDC files of a level, joined into one file a mode
import argparse
import pathlib
import sys
import tomllib


def config_modes(path):
    config = tomllib.loads(path.read_text())
    modes = list(config.get("mode", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        modes += config_modes(pathlib.Path(name))
    return modes


parser = argparse.ArgumentParser()
parser.add_argument("config", type=pathlib.Path)
parser.add_argument("level")
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

modes = config_modes(args.config)
if not modes:
    sys.exit(f"mode_sdc.py: {args.config} names no [[mode]]")

# Old files first, so that a dropped mode leaves none behind
for old in args.out.glob(f"{args.level}_*.sdc"):
    old.unlink()

# A file shared by several modes picks its mode from SIGNOFF_MODE, as in a
# sign-off run, so each copy starts by setting it and the mode's own variables.
for mode in modes:
    lines = [f"set ::env(SIGNOFF_MODE) {mode['name']}"]
    for name, value in mode.get("vars", {}).items():
        lines += [f"set ::env({name}) {{{value}}}", f"set {name} {{{value}}}"]
    for sdc in mode["sdc"]:
        if "$" in sdc:
            sys.exit(f"mode_sdc.py: mode {mode['name']} names {sdc}, whose variable is not resolved here")
        lines.append(pathlib.Path(sdc).read_text().rstrip("\n"))
    target = args.out / f"{args.level}_{mode['name']}.sdc"
    target.write_text("\n".join(lines) + "\n")
    print(f"mode_sdc.py: {target.name} from {', '.join(mode['sdc'])}")
