# Ostrich-MFIB

Ostrich-MFIB is the multicast (S,G) route table of the router, with lookups
from four packet pipes. It holds 16,384 entries (key of VRF, source and group,
expected ingress interface, 14-bit replication group index and flags, with
SEC-DED) in eight identical shard partitions of eight 256x128 SRAMs each, and
returns one 28-bit result per lookup exactly 20 cycles after issue. It is
hardened on ASAP7 at 1.11 GHz (900 ps at SS, 0.63 V, 100 C) as the top `mfib`
over eight placements of the partition `mfib_shard`.

![The routed shard partition: eight SRAMs in mirrored pairs along the south edge, way slices in the channels between them, queue and select logic in the north-east band next to the pin edge](runs/shard_route1/routing.png)

**Status.** The design is not signed off. The full-size RTL passes its bench
in sign-off at both levels. The shard has been routed to GDS and through a
full `signoff` run, which failed on setup (-25 ps), clock-pin slew, one slew,
the scan output buffer and IR drop (see `signoff/pending`). The top is being
taken through placement. The RTL is not yet frozen.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Uniform lookups per cycle | at least 3.99 | 3.9995 | bench `workload`, 9c081da |
| Hot-shard lookups per cycle | at least 0.99 | 1.000 | bench `hot_shard`, 9c081da |
| Shard setup slack at SS, 900 ps | at least 0 | -25.1 ps routed (+26.1 ps placed) | shard_route1 (shard_place1), 29253a6 |
| Shard hold slack at FF | at least 0 | -0.6 ps | shard_route1, 29253a6 |
| Shard clock-pin slew at TT | at most 60 ps | 87.7 ps | shard_route1, 29253a6 |
| Shard static IR drop | at most 0.5% (its share of 2.5%) | 0.89% | shard_route1, 29253a6 |
| Shard starting utilization | 52% | 51.6% placed | shard_place1, 29253a6 |
| Shard DRC, LVS, routing | clean | clean | shard_route1, 29253a6 |
| Shard SLVT share | at most 28% of cells | under 1% | shard_place1, 29253a6 |
| Coverage (lines, branches) | at least 90% | 100%, 100% | shard_route1, 29253a6 |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 85% | shard_route1, 29253a6 |
| Top placed setup at SS | within 45 ps of 900 ps | not yet measured | |
| Top IR drop, outline, channels | 2.0%, 1.25:1, 12 um | not yet measured | |

Figures on paths through the SRAMs rest on the macro's typical-only timing
view and are estimates. The runs and their records are in `runs/`.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`: the model's
unit tests, `signoff run --only lock,design,bench` at both levels, the shard
through placement, `signoff run --early` at both levels, and the floorplan
check of the placed shard. Other targets:

| Command | What it does |
|---|---|
| `make bench` | bench of the top on the RTL, in sign-off |
| `make cases` | bench vectors from the reference model (`model/gen_cases.py`) |
| `make model` | Murphi models of the credit and reorder protocol (needs `rumur`) |
| `make shard-place`, `make shard-final` | the shard through placement, or to GDS |
| `make top-place` | the top through placement, on the shard's views |

Tools: the machine's `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7
platform as installed, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for `make model`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the top and the shard, one module per file |
| `sim/` | the project's model of `fakeram_256x128`, which overwrites on a write |
| `tb/`, `tests/` | the top-level testbench, its generated vectors and the model's unit tests |
| `model/` | Python reference model, vector generator and Murphi models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS configuration and the project's hook scripts, by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification and design review |
| `runs/` | table of runs and their records |
| `scripts/` | CI steps and the floorplan check |
