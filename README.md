# Ostrich-MFIB

Ostrich-MFIB is the multicast (S,G) route table of the router, with lookups
from four packet pipes. It holds 16,384 entries (key of VRF, source and group,
expected ingress interface, 14-bit replication group index and flags, with
SEC-DED) in eight identical shard partitions of eight 256x128 SRAMs each, and
returns one 28-bit result per lookup exactly 20 cycles after issue. It is
hardened on ASAP7 at 1.11 GHz (900 ps at SS, 0.63 V, 100 C) as the top `mfib`
over eight placements of the partition `mfib_shard`.

![The routed top: eight shard partitions in two columns, the spine between them with the issue logic in the middle and a fence of result stores at the south end of each shard row, the port registers along the west edge](runs/release1/routing.png)

**Status.** The RTL uses the eighth entry of every shard queue (design
review D7), and both levels and both builds of it were made from a clean
checkout by `make signoff` (run release1, see `runs/release1.rst`). Both
shards are signed off: `signoff run --record` gives SIGNOFF PASS for the
frozen shard (+13.1 ps setup at SS, +5.0 ps hold at FF, 0.25% and 0.34% IR
drop) and for its kit-update ECO (+17.9 ps setup, +4.5 ps hold, no banned
cell), and `signoff run --release` passes at both (commit b78ba9d). The
frozen top (variant eco8: seven rounds of timing ECO on the routed top and
a Vt stage on the paths into the shards) and the kit top (variant kit6:
the kit update as an ECO on eco8, four timing rounds on its own extraction
and the same Vt stage) pass every sign-off check but drc, which stays open
only on its 'tool:' row, and their own checks pass, flat timing included.
The frozen top reads +5.59 ps setup at SS, +5.15 ps hold at FF, 36.4 ps
port skew and 1.40% IR drop (commit e759b7b); the kit top reads +5.34 ps,
+5.03 ps, 34.8 ps and 1.38% (commit b2b171e).

The shift mode of both levels now leaves `scan_en` free under its 2 ns
budget, so sign-off and the flat timing check time its setup and hold to
every scan flop's SE pin and every clock gate's test enable at 10 ns (run
release2, see `runs/release2.rst`). Release2 rebuilds all four builds from
a clean checkout. So far its frozen shard, which repeats release1's layout,
passes sign-off with those paths timed (+26.5 ps hold at SS on a `scan_en`
path, 2,569 more endpoints), and so does its kit shard (+19.0 ps), both
with `--release` too. Its frozen top has been through all eight of its
ECO rounds (eco8, commit 5b2bcda): no router marker,
no pin over the slew limit, and +5.63 ps of setup at SS in the flow's
final report. On it, as on the routed top before the ECO, the flat timing
check's shift sessions find `scan_en` paths to the SE pins of scan flops
and clock gates of both levels, where the old SDC gave no path; its
`func` session at SS misses by 0.14 ps on one path into `u_shard7` on the
flow's extraction, which the check judges again on sign-off's. The
frozen top's sign-off, the kit top's rounds and the two top hand-off sets
did not run in release2, whose build folder is gone. Run release3 (see
`runs/release3.rst`) builds all four again from a clean checkout with the
same scripts: its two shards repeat release2's sign-off figures (SIGNOFF
PASS, commit f922048), and its top is in detailed routing. The tops'
figures below are still release1's, whose shift mode held `scan_en` at 1,
so no sign-off has timed `scan_en` at the tops yet. The hand-off SDCs are
plain files for each mode and corner, read back in a plain OpenSTA
session; only the two shard sets are written so far (release3, f922048).

The drc row that keeps both tops open is the M4.W.3 markers that the
command reports inside the shards, because it reads the SRAMs there as
empty cells, even with the top's `[[macro]]` of the SRAM naming its LEF
and Liberty (a fault of the command, listed in `signoff/pending`), so
neither top is signed off. The ports, pins, outlines, floorplans and power
plan are the same in all four builds. The figures of the RTL before D7
(runs shard_route2, top_eco4, shard_kit2, top_kit4) stay in the table
beside the present ones. Every open item stands in `signoff/pending` and
in the Release 1.0 notes.

## Targets and results

Each figure names its run and the commit of the scripts that made it. The
frozen build is the layout before the kit update, and the kit build is its
ECO under the update.

The first four rows are of the present RTL as well, with the bench
passing on it at 5596f62 (`signoff run --only lock,design,bench,coverage,mutants`).

| Target | Specification | Frozen build | Kit build |
|---|---|---|---|
| Uniform lookups per cycle | at least 3.99 | 3.9995 (bench `workload`, 7784f38); 4.0000 on the present RTL (5596f62) | same RTL |
| Hot-shard lookups per cycle | at least 0.99 | 1.000 (bench `hot_shard`, 7784f38); 1.000 on the present RTL, with a queue at eight entries (5596f62) | same RTL |
| Coverage (lines, branches) | at least 90% | 100%, 100% (`make test`, 7784f38); the same at 5596f62 | same RTL |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 90% (release1, eco8's sign-off, e759b7b); before D7: 96.7%, 95% (top_eco4 sign-off, 0c3196f) | same RTL; 96.7%, 90% (release1, kit6 sign-off, b2b171e); before D7: 96.7%, 95% (top_kit4 sign-off) |
| Shard sign-off | SIGNOFF PASS | SIGNOFF PASS with `scan_en` timed in shift mode (release2, 3885aea), and with `--release` (release2, 3846228); release1: the same before the change (b78ba9d); before D7: shard_route2, a280d30 | SIGNOFF PASS with `scan_en` timed in shift mode (release2, 3885aea), and with `--release` (release2, e20844e); release1: the same before the change (b78ba9d); before D7: shard_kit2, 3956fc9 |
| Shard setup at SS, hold at FF | at least 0 | +13.1 ps, +5.0 ps (release1, 8947d04 scripts; the same in release2, whose shift mode's worst hold at SS is +26.5 ps on `scan_en`); before D7 +27.5 ps, +6.0 ps (shard_route2) | +17.9 ps, +4.5 ps (release1); before D7 +9.9 ps, +4.6 ps (shard_kit2) |
| Shard clock-pin slew at TT | at most 60 ps | 52.4 ps (release1); before D7 32.8 ps (shard_route2) | 51.9 ps (release1); before D7 34.8 ps (shard_kit2) |
| Shard static IR drop | at most 0.5% | 0.25% VDD, 0.34% VSS (release1); before D7 0.30% (shard_route2) | 0.26%, 0.37% (release1); before D7 0.31% (shard_kit2) |
| Shard port-register skew at SS | within 45 ps of the mean | 21.3 ps (release1); before D7 15.7 ps (shard_route2) | in sign-off, passed (release1, shard_kit2) |
| Banned cells of the kit update | none | n/a | 0 in the shard (release1, `make own-checks-kit`); 0 at the top (`make check-banned`, release1, kit6); before D7: 0 and 0 (shard_kit2, top_kit4) |
| Top sign-off | SIGNOFF PASS | open only on the M4.W.3 'tool:' row: SIGNOFF OPEN with 29 checks passing (release1, eco8, e759b7b); before D7: the same (top_eco4, 13442f7) | open only on the M4.W.3 'tool:' row: SIGNOFF OPEN with 30 checks passing (release1, kit6, b2b171e); before D7: the same (top_kit4, 66264e6) |
| Top global route | no overflow | 0 after 4 extra iterations (top_route6, 5829991) | 0; every net routed again in the first round, the changed nets only from the third round on (169, 261 and 19 nets) (release1, kit to kit5) |
| Top detailed route | no marker | 0 router markers (release1, eco8's sign-off routing check; its seventh round routed 5 nets with 0 markers left); before D7: 0 after pass 4 (top_route6) and after pass 9 of each ECO round (top_eco4) | 0 router markers (release1, kit6; every round of the kit build left 0 router markers) |
| Top setup at SS | at least 0 | +5.59 ps (release1, eco8, e759b7b); before D7: +0.06 ps (top_eco4, cf15729) | +5.34 ps (release1, kit6, b2b171e); before D7: +4.61 ps (top_kit4, 66264e6) |
| Top hold at SS, FF | at least 0 | +5.70 ps, +5.15 ps (release1, eco8); before D7: +5.4 ps, +4.3 ps (top_eco4) | +6.00 ps, +5.03 ps (release1, kit6); before D7: +3.2 ps, +5.1 ps (top_kit4) |
| Top slew | at most 320 ps | no pin over at any corner, worst 304.6 ps at SS (release1, eco8, after the seventh round built the scan-enable branch again round the shards); before D7: no pin over at SS (top_eco4) | no pin over at any corner, worst 304.6 ps at SS (release1, kit6, after the fifth round split three slow pins); before D7: no pin over, worst 304 ps (top_kit4) |
| Top clock-pin slew at TT | at most 60 ps | 55.4 ps (release1, eco8); own clock report passes, with each clock gate's lead; before D7: 59.2 ps (top_eco4) | 57.0 ps (release1, kit6); own clock report passes; before D7: 52.6 ps (top_kit4) |
| Top port-register skew at SS | within 45 ps of the mean | 36.4 ps (37.4 ps at TT) (release1, eco8); before D7: 38.5 ps (top_eco4) | 34.8 ps (release1, kit6); before D7: 33.6 ps (top_kit4) |
| Top static IR drop | at most 2.0% (its share of 2.5%) | 1.40% VDD, 1.20% VSS, an estimate (release1, eco8); before D7: 1.36% VDD, 1.45% VSS, an estimate (top_eco4) | 1.38% VDD, 1.23% VSS, an estimate (release1, kit6); before D7: 1.40% VDD, 1.34% VSS (top_kit4) |
| Top DRC, LVS | clean | no marker but 11,806 M4.W.3 on SRAM pins inside the shards that sign-off reads without the SRAMs' abstracts (a tool fault; the same with the SRAM's LEF and Liberty named at the top); LVS clean (release1, eco8); before D7: 11,968 and clean (top_eco4) | no marker but 11,806 M4.W.3 inside the shards (the same tool fault, with the SRAM's LEF and Liberty named at the top); LVS clean (release1, kit6); before D7: 12,076 and clean (top_kit4) |
| Top bench on the final netlist, equivalence, RTL match | pass | pass (release1, eco8); before D7: pass (top_eco4) | pass (release1, kit6); before D7: pass (top_kit4) |
| Static IR sum of both levels (own check) | at most 2.5% | 1.74% (0.34% shard, 1.40% top), an estimate (`make check-ir-sum`, release1, eco8, e759b7b); before D7: 1.75% (top_eco4) | 1.75% (0.37% shard, 1.38% top), an estimate (`make own-checks-kit`, release1, kit6); before D7: 1.71% (top_kit4) |
| Flat timing across both levels (own check) | at least 0 | +0.94 ps setup at SS, +4.99 ps hold at FF (`make check-flat-timing`, release1, eco8, e759b7b; the seventh round read -0.68 ps); before D7: +0.06 ps, +4.3 ps (top_eco4) | +5.34 ps setup at SS, +5.09 ps hold at FF (`make own-checks-kit`, release1, kit6; kit5 read -0.05 ps); before D7: +1.29 ps, +5.10 ps (top_kit4) |
| Scan flush, four-state runs (own checks) | pass | pass on 8 chains (release1, eco8); before D7: pass (top_eco4) | pass on 8 chains (release1, kit6); before D7: pass (top_kit4) |
| Top outline | 1.25:1, long side west | 495.9 x 619.9 um (1.250) (top_place4, 047d3ea) | kept |
| Channels between partitions | at most 12 um | 10.8 um between the shard rows; the 57.2 um spine between the columns is the top's logic region, 19.9% utilized (7,078 um2 of cells in 35,484 um2; its fences are sized for 35 to 45%) (top_route6, 8763ab4) | kept |
| Routing layers | shard M1-M6, top M1-M7 | as set (top_place1, shard_place2) | kept |
| SLVT share | at most 28% of cells | 3.84% shard, 1.16% top's own cells, 3.20% whole (`make check-slvt`, release1, eco8); before D7: 5.57% shard, 4.57% block (top_eco4) | 3.85% shard, 1.80% top's own cells, 3.32% whole (`make own-checks-kit`, release1, kit6); before D7: 5.55% shard, 4.63% block (top_kit4) |
| Cells | about 200,000 | 219,688 routed (8 x 20,904 + 52,456) (`make check-slvt`, release1, eco8); before D7: 217,296 (top_eco4) | 226,316 routed (8 x 21,001 + 58,308) (`make own-checks-kit`, release1, kit6); before D7: 223,948 (top_kit4) |

Figures on paths through the SRAMs rest on the macro's typical-only timing
view and are estimates.

## Known weaknesses

- Placement's repair buffers long nets such as the scan-enable tree on
  straight lines, over the shards where no buffer can stand. In run
  release1 one such branch crossed a shard row and read 547 to 885 ps at
  SS after six ECO rounds; the seventh round found the chain and built it
  again along the channel and the edge strip (`eco_slew_reroot`). The
  placement stage itself still does this, so each new build relies on that
  ECO step.
- The shard's timing views read paths into a shard up to 7.3 ps better
  than flat timing of both levels (run release1: +6.6 ps through the views,
  -0.68 ps flat, on a lane path into `u_shard7`). The frozen top's Vt stage
  now keeps a 14 ps margin on those paths, and flat timing reads +0.94 ps
  at SS there: the lane paths into the shards have the least margin of the
  block. The kit top met the same case (-0.05 ps flat on its fifth round,
  into `u_shard3`) and takes the same stage (kit6, +5.34 ps flat).
- The ECO's `repair_design` buffers a slow net on its estimate before
  legalization, so a buffer that it puts over a shard ends up beside the
  driver, and the pin can leave the route over the limit (run release1:
  `u_port0/_2021_/A` at 390 ps at SS after the fourth kit round, on a
  158 um net round a shard). The kit build's fifth round splits such pins
  on the extraction at the middle of their path round the shards; the
  frozen rounds have no such round, and a new build may need one.
- In run release1 the slew ECO's reroot step first took a clock branch for
  a buffer chain and removed three cells of the frozen top's clock tree in
  the kit build's third round, which the kit build must keep; that round
  was run again after the step was made to leave clock nets, whose slow
  pins the split step now takes.
- The frozen top of the RTL before D7 (run top_eco4) met setup at SS by
  only +0.06 ps, on input paths from `req0_data` and `req1_data` to the
  port's shard select. The ECO's own
  timing read these paths about 6 ps better than sign-off (+6.1 ps against
  +0.1 ps from `req0_data[54]`). The cause was found in the kit build's
  second round (run top_kit2): the ECO read the SDC before the extraction,
  so the register from which the port budgets count, the one nearest the
  mean clock arrival, was picked on timing without wires
  (`u_port1/g_entry[0].stored[12]` in every round), and its clock on the
  extraction lay 7.4 ps from that of the register picked with it. The kit
  build's second round reads the SDC again after the extraction
  (`ECO_PORT_BUDGETS_EXTRACTED`), and the frozen top's rounds now do so in
  every round; in run release1 the frozen top's worst setup path at SS is
  inside the block (+5.59 ps), and its inputs are not the worst.
- The frozen top's ECO rounds and the kit top's second round route the
  whole top again from their guides (28 to 39 minutes on 12 threads),
  because routing only the changed nets stopped with DRT-1231 on pins of
  unchanged flops beside changed cells in run top_eco1. The new route moved
  the worst slack by 12 to 33 ps against the repair's own figure (runs
  top_eco4, top_kit2), which the Vt stage on the routed database then
  repaired. The kit top's third and fourth rounds route only their changed
  nets and keep every other wire (`ECO_ROUTE_ALL = 0`); they met no
  DRT-1231 and kept the repair's figures within 2 ps (runs top_kit3,
  top_kit4). The frozen top's later rounds now route the same way; in run
  release1 its second round met DRT-1231 once, and its retry, which removes
  the wires of the flop's nets, went past it. The same round ends with 167
  markers between new and kept wires; removing the wires of the nets named
  in them and routing again gave the same report three times in run
  release2, so the rip-up now stops once a retry changes nothing, and the
  next round's route clears them (release1, and release2's third round).
- The present flow does not rebuild the layouts of the runs before
  release1 (top_route6, top_eco4, top_kit4 and earlier): the top's views,
  its global-route preparation and its ECO rounds have changed since. Run
  release1 is the first build of the present scripts at both levels.
- The top's drc check reads the SRAMs inside the shards' GDS as empty
  cells, not as black boxes drawn from their LEF as in the shard's own run,
  so every via of the shard grid that lands on an SRAM counts as an M4
  width marker (11,806 in run release1's frozen top, 11,968 in run top_eco4
  and 12,076 in run top_kit4, all
  again with the top's `[[macro]]` of the SRAM naming its LEF and Liberty). This
  is a fault of the sign-off command at this level (a 'tool:' row in
  `signoff/pending` for each top); the shard's own clean drc runs stand in
  for the inside of the shards.
- The kit top's first round routed every net again, which gave the clock
  nets new Steiner trees and cost up to 53 ps of skew (run top_kit1); the
  later rounds repaired around that skew with hold buffers rather than
  restore the frozen top's clock wires.
- The lane broadcast across the shard boundary has little margin: with the
  placed shard's views the top missed by 80 ps (run top_place1), and with the
  routed shard's views it meets by 10 ps (run top_place2).
- Seeds whose low four bits are 1 or 2 rotate the key too little to spread
  keys that collide under another seed (12 colliding keys reached only 4 and
  9 buckets in the bench's model, against 11 or 12 from 3 upward).
- The decoder's outcome for a syndrome above 110 with odd parity needs three
  bit errors, which the two flips of a write cannot inject, so no bench run
  reaches it.
- Mutant survivors on the present RTL (29 of 30 and 18 of 20 caught, at
  5596f62): `occupancy[0]` stuck at 1 in the queue's refill test, and
  `distance < 4` stuck at 1 in its gate window, drawn in two entries. Both
  change no output, by reasoning, not by proof: the first leaves every
  compare against 1 as it was, and the second only lets free entries beyond
  the next four load zeros, which no read uses.
- The RTL assertions start at the first reset through a flag with an initial
  value, which only simulation uses.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run` (22 min on
8 cores of a new machine at 05c3ba4, from a clean clone with an empty HOME and
no FLOW_HOME; 18 min on 14 cores at 7d69edb). `.ci/run` installs Debian's
packages that the checks use and pytest from PyPI, in a virtual environment of
the `python3` on PATH. The test command runs the model's and the own checks' unit tests,
`signoff run --only lock,design,bench,coverage,mutants` at the top and
`--only lock,design` at the shard, the shard through placement, the top
through synthesis, `signoff run --early` at both levels, and the floorplan
check of the placed shard. Other targets:

| Command | What it does |
|---|---|
| `make bench` | bench of the top on the RTL, in sign-off |
| `make cases` | bench vectors from the reference model (`model/gen_cases.py`) |
| `make model` | Murphi models of the credit and reorder protocol (needs `rumur`) |
| `make shard-place`, `make shard-final`, `make shard-eco` | the shard through placement, or to GDS, or its timing ECO on the routed database (variant `eco`, the frozen shard) |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the top through placement, its clock tree, its global route, or to GDS, on the shard's views; the detailed route continues in parts (`make top-routed`), and markers left after the last part stay in the GDS for sign-off to judge |
| `make top-eco` | seven rounds of timing ECO on the routed top (variants eco to eco7), the first routed from its guides and the later ones only on their changed nets, with SLVT drivers for slow register clock pins and for the clock buffers of late port registers, from the fourth on Vt swaps on the routed database for the last setup, slew and hold misses, and in the seventh a buffer chain that crosses a shard built again round it; then a Vt stage alone with a 14 ps margin on the paths into the shards (eco8, the frozen top); a stopped run starts again at the round it left |
| `make -j3 signoff` | both levels to GDS and their timing ECOs, the kit-update ECO at both levels, `signoff run` on all four builds (each as soon as its build is done, on `SIGNOFF_JOBS` cores), then the project's own checks on the frozen and the kit builds; `make signoff-release` then runs `signoff run --release` on the same four builds |
| `make shard-kit-eco`, `make top-kit-eco` | the kit update (`make kit-update`) as an ECO on the frozen shard (variant `kit`) or top (variant `kit`, then four timing rounds on its own extraction, `kit2` to `kit5`, and a Vt stage with a 14 ps margin on the paths into the shards, `kit6`, the kit top); `signoff/mfib_shard_kit.toml` and `signoff/mfib_kit.toml` judge them; `make top-kit-reroute` repeats the first top round's route from its database saved before it, `make top-kit2` to `top-kit5` one later round, and `make top-kit-except` writes the kit top's except list |
| `make handoff` | hand-off views of the four builds under `build/handoff/VARIANT/LEVEL` (`handoff-shard`, `handoff-top`, `handoff-shard-kit`, `handoff-top-kit` one at a time), with a plain SDC for each mode and corner that is read back in an OpenSTA session of its own and must give sign-off's port slacks |
| `make check-banned` | the kit update's banned cells in one level's netlist (`CHECK_BANNED_LEVEL=shard` or `top`; `CHECK_SHARD_VARIANT=kit` or `CHECK_TOP_VARIANT=kit6` for the ECO) |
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
