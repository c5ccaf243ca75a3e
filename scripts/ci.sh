#!/bin/bash
# Checks of every landing: model tests, bench, early constraint checks,
# the shard through global placement and the floorplan check
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-8}
out=build/ci
mkdir -p "$out"

step() {
    echo "== $*"
}

step "reference model"
python3 -m pytest -q tests

step "bench, coverage and mutants on the RTL"
signoff run signoff/mfib.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/signoff_top"
signoff run signoff/mfib_shard.toml -j "$jobs" --only lock,design --out "$out/signoff_shard"

step "shard through placement"
make shard-place NUM_CORES="$jobs"

step "early checks"
signoff run signoff/mfib_shard.toml -j "$jobs" --early "$(make -s shard-place-odb)" --out "$out/early_shard"
make top-synth NUM_CORES="$jobs"
signoff run signoff/mfib.toml -j "$jobs" --early "$(make -s top-synth-netlist)" --out "$out/early_top"

step "floorplan and scan targets"
python3 scripts/check_floorplan.py --level mfib_shard --odb "$(make -s shard-global-place-odb)"

echo "CI PASS"
