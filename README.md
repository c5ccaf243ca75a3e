# Ostrich-MFIB

Ostrich-MFIB is the multicast (S,G) route table of the router, with lookups
from four packet pipes. It holds 16,384 entries (key of VRF, source and group,
expected ingress interface, 14-bit replication group index and flags, with
SEC-DED) in eight identical shard partitions of eight 256x128 SRAMs each, and
returns one 28-bit result per lookup exactly 20 cycles after issue. It is
hardened on ASAP7 at 1.11 GHz (900 ps at SS, 0.63 V, 100 C) as the top `mfib`
over eight placements of the partition `mfib_shard`.

![The routed top: eight shard partitions in two columns, the spine between them with the issue logic in the middle and a fence of result stores at the south end of each shard row, the port registers along the west edge](runs/top_route6/routing.png)

**Status.** The design is not signed off. The RTL was frozen at commit
7784f38, and its result path was then redesigned (design review D1): each
shard's results wait in a result store beside its result pins until their
release, and each pipe's release ORs the eight stores, in place of the
result crossbar and the 20-slot reorder buffers. Port behaviour and stages
are unchanged, and the bench, coverage, mutants and both Murphi models pass
on it. The shard partition is routed to GDS and its `signoff` run gives
SIGNOFF PASS (run shard_route2). The top was built again with the stores
(run top_route6): its global route had no overflow and its detailed route no
marker after pass 4, and its `signoff` run passes routing, LVS, IR drop
(1.96% against 2%), grid, equivalence, the bench on the final netlist and
the goals. It misses setup by 37.4 ps and hold by 41.5 ps at FF (pipe 0's
strip-to-spine crossing and request inputs), slew on 109 pins and the clock
slew of 3 pins. The scripted ECO repaired the first three on its own
extraction, but its detailed route stopped on two pins without access
(DRT-1231), so no ECO database exists. The drc markers left are the 'tool:' row inside the shards. The shard's sign-off was
repeated on the new RTL files (SIGNOFF PASS), and the top's level check
passes on it. Every open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Uniform lookups per cycle | at least 3.99 | 3.9995 | bench `workload`, 7784f38 |
| Hot-shard lookups per cycle | at least 0.99 | 1.000 | bench `hot_shard`, 7784f38 |
| Coverage (lines, branches) | at least 90% | 100%, 100% | `make test` (coverage), 7784f38 |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 95% (29 of 30, 19 of 20) | top_route6 sign-off run, 8763ab4 |
| Shard placed setup at SS, 900 ps | within 45 ps | +28.3 ps | shard_place2, 7784f38 |
| Top placed setup at SS, 900 ps | within 45 ps | +21.4 ps | top_place8, dc5cf0a |
| Top setup and hold after the tree (flow estimates) | at least 0 | -5.1 ps setup, -72.6 ps hold on request inputs | top_cts6, dc5cf0a |
| Top global route | no overflow | 0 after 4 extra iterations; +0.02 ps setup, -27.3 ps hold after the stage's repair (flow estimates) | top_route6, 5829991 |
| Top detailed route | no marker | 0 after pass 4 (42 min on 10 threads) | top_route6, 8763ab4 |
| Top routed setup at SS | at least 0 | -37.4 ps, 124 endpoints | top_route6, 8763ab4 |
| Top hold at SS, FF | at least 0 | -32.4 ps, -41.5 ps (request inputs) | top_route6, 8763ab4 |
| Top slew | at most 320 ps | 109 pins over at SS, worst 397 ps | top_route6, 8763ab4 |
| Top port-register skew at SS | within 45 ps of the mean | 37.0 ps | top_route6, 8763ab4 |
| Top static IR drop | at most 2.0% (its share of 2.5%) | 1.96% VDD, 1.54% VSS | top_route6, 8763ab4 |
| Top DRC, LVS | clean | no marker but 12,076 on SRAM pins inside the shards that sign-off reads without the SRAMs' abstracts (listed as a tool fault); LVS clean | top_route6, 8763ab4 |
| Top bench on the final netlist, equivalence, RTL match | pass | pass | top_route6, 8763ab4 |
| Static IR sum of both levels (own check) | at most 2.5% | 2.27% (0.30% shard, 1.96% top) | `make check-ir-sum`, top_route6 |
| Flat timing across both levels (own check) | at least 0 | -37.4 ps setup, -41.5 ps hold, equal to sign-off's | `make check-flat-timing`, top_route6 |
| Shard routed setup at SS | at least 0 | +27.5 ps | shard_route2, a280d30 |
| Shard hold at FF | at least 0 | +6.0 ps | shard_route2, a280d30 |
| Shard clock-pin slew at TT | at most 60 ps | 32.8 ps | shard_route2, a280d30 |
| Shard static IR drop | at most 0.5% (its share of 2.5%) | 0.30% | shard_route2, a280d30 |
| Shard DRC, LVS, routing, equivalence | clean | clean | shard_route2, a280d30 |
| Shard port-register skew at SS | within 45 ps of the mean | 15.7 ps | shard_route2, a280d30 |
| Shard after the kit update (ECO, raised wire capacitance) | sign-off passes, no banned cell | SIGNOFF PASS; +9.9 ps setup at SS, +4.6 ps hold at FF, 0 banned cells | shard_kit2, 3956fc9 |
| Shard starting utilization | 52% | 51.6% | shard_place1, 29253a6 |
| Top outline | 1.25:1, long side west | 495.9 x 619.9 um (1.250) | top_place4, 047d3ea |
| Channels between partitions | at most 12 um | 10.8 um between the shard rows; the 57.2 um spine between the columns is the top's logic region, 19.9% utilized (7,078 um2 of cells in 35,484 um2; its fences are sized for 35 to 45%) | top_route6, 8763ab4 |
| Routing layers | shard M1-M6, top M1-M7 | as set, checked on the placed databases | top_place1, shard_place2 |
| SLVT share | at most 28% of cells | 5.6% shard, 4.51% block (214,701 cells) | `make check-slvt`, top_route6 |
| Cells | about 200,000 | 214,701 routed (8 x 20,687 + 49,205); 35,033 synthesized in the top | `make check-slvt`, top_route6 |

Figures on paths through the SRAMs rest on the macro's typical-only timing
view and are estimates. The runs and their records are in `runs/`.

## Known weaknesses

- The top is not yet signed off. Run top_route6 misses setup by 37.4 ps
  at SS on pipe 0's crossing from the strip into the spine, hold by 41.5 ps
  at FF on request inputs whose port registers are clocked up to 75 ps after
  the ports' mean (the flow's hold repair stops at -27.5 ps with RSZ-0064),
  and slew on 109 pins. The scripted ECO (`make top-eco`) repaired them on
  its own extraction (+5.3 ps setup, +5.0 ps hold, 181 slew nets), but its
  detailed route stopped three times with DRT-1231 on the same two scan
  enable pins in `u_store0` and `u_store1`, and wrote no database; the cause
  is not yet found.
- Three clock pins of run top_route6 reach 149 ps of slew at TT against
  60 ps: the global route's preparation moved a register across a shard to
  the spine and so lengthened its clock leaf. Since commit 8f6bd43 such a
  register gets a buffer instead, which no routed top has yet.
- The shard views of run top_route6 were written before commit cb37957,
  which adds the derates and input-slew tables that `write_timing_model`
  leaves out. Through the old views the top read up to 111 ps more slack on
  the lanes into the shards than flat timing; with the new views the two
  agree within 8.2 ps on run top_route3. In top_route6 the lanes are not the
  worst paths, and flat timing equals sign-off's there. Timed through the
  new views, 677 shard input pins of run top_route3 exceed the 320 ps slew
  limit that those views now state, which the top's repair must fix. A top
  built with the new views (run top_route7) reached the global route with no
  overflow and +0.24 ps setup, its repair starting on a lane into `u_shard4`
  that the old views hid; it has not been routed.
- The top's drc check reads the SRAMs inside the shards' GDS as empty
  cells, not as black boxes drawn from their LEF as in the shard's own run,
  so every via of the shard grid that lands on an SRAM counts as an M4
  width marker (12,076 in run top_route6). This is a fault of the
  sign-off command at this level (a 'tool:' row in `signoff/pending`); the
  shard's own clean drc run stands in for the inside of the shards.
- The lane broadcast across the shard boundary has little margin: with the
  placed shard's views the top missed by 80 ps (run top_place1), and with the
  routed shard's views it meets by 10 ps (run top_place2).
- Seeds whose low four bits are 1 or 2 rotate the key too little to spread
  keys that collide under another seed (12 colliding keys reached only 4 and
  9 buckets in the bench's model, against 11 or 12 from 3 upward).
- The credit rule keeps a shard queue at seven entries at most, so its
  eighth entry is never used.
- The decoder's outcome for a syndrome above 110 with odd parity needs three
  bit errors, which the two flips of a write cannot inject, so no bench run
  reaches it.
- Mutant survivors of the last run (`signoff run --only mutants` at the top,
  29 of 30 and 19 of 20 caught): `occupancy[0]` stuck at 1 in the queue's
  refill test and `distance < 4` stuck at 1 in its gate window. Both change no
  output, by reasoning, not by proof. The stored tag bit of `mfib_hash` that
  survived before is caught by the bench run `reseed_waiting`.
- The RTL assertions start at the first reset through a flag with an initial
  value, which only simulation uses.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run` (12 min on
12 cores at a7e6a79): the model's and the own checks' unit tests,
`signoff run --only lock,design,bench,coverage,mutants` at the top and
`--only lock,design` at the shard, the shard through placement, the top
through synthesis, `signoff run --early` at both levels, and the floorplan
check of the placed shard. Other targets:

| Command | What it does |
|---|---|
| `make bench` | bench of the top on the RTL, in sign-off |
| `make cases` | bench vectors from the reference model (`model/gen_cases.py`) |
| `make model` | Murphi models of the credit and reorder protocol (needs `rumur`) |
| `make shard-place`, `make shard-final` | the shard through placement, or to GDS |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the top through placement, its clock tree, its global route, or to GDS, on the shard's views; the detailed route continues in parts (`make top-routed`), and markers left after the last part stay in the GDS for sign-off to judge |
| `make signoff` | both levels to GDS, `signoff run` at each, then the project's own checks |
| `make shard-kit-eco` | the kit update (`make kit-update`) as an ECO on the routed shard, into the variant `kit`; `signoff run signoff/mfib_shard_kit.toml` judges it |
| `make check-banned` | the kit update's banned cells in one level's netlist (`CHECK_BANNED_LEVEL=shard` or `top`; `CHECK_SHARD_VARIANT=kit` for the ECO) |
| `make check-scan-shard`, `check-scan-top`, `check-xstate`, `check-flat-timing`, `check-clocks`, `check-slvt`, `check-ir-sum` | the project's own checks, one at a time |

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
