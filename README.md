# Ostrich-MFIB

Ostrich-MFIB is the multicast (S,G) route table of the router, with lookups
from four packet pipes. It holds 16,384 entries (key of VRF, source and group,
expected ingress interface, 14-bit replication group index and flags, with
SEC-DED) in eight identical shard partitions of eight 256x128 SRAMs each, and
returns one 28-bit result per lookup exactly 20 cycles after issue. It is
hardened on ASAP7 at 1.11 GHz (900 ps at SS, 0.63 V, 100 C) as the top `mfib`
over eight placements of the partition `mfib_shard`.

![The routed top: eight shard partitions in two columns, the spine between them with the crossbars and the reorder buffers, the port registers along the west edge](runs/top_route3/routing.png)

**Status.** The design is not signed off. The RTL is frozen at commit
7784f38 (16,872 cells in the shard, 39,406 in the top with the eight shard
instances; see the plan's RTL freeze section). The full-size RTL passes its
bench, coverage and mutants in sign-off. The shard partition has been routed
to GDS, and its own `signoff` run gives SIGNOFF PASS (run shard_route2,
recorded in `runs/signoff.csv`). The top has been routed to GDS and through
a full `signoff` run (run top_route3). Its detailed route stopped after
pass 6 with 1,259 markers, nearly all of them in the reorder-buffer fences,
and the GDS carries them. In that run the top passes its bench on the final
netlist, equivalence, the RTL comparison, crossings, placement, grid,
macros, power, the constraint checks and the level check. It misses setup
by 71.8 ps and hold by 38.8 ps at SS, slew on 1,401 pins, the port skew of
the scan inputs, static IR drop (3.29% against 2%), routing, DRC and LVS
(97 shorts), all at the markers or for the ECO, which has not run. Every
open item stands in `signoff/pending`. Since that run the top's grid, the
ends of its scan chains and its global-route preparation have changed
(runs top_ir1, top_route4 and top_route5), and the top has not been
detailed-routed again.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Uniform lookups per cycle | at least 3.99 | 3.9995 | bench `workload`, 7784f38 |
| Hot-shard lookups per cycle | at least 0.99 | 1.000 | bench `hot_shard`, 7784f38 |
| Coverage (lines, branches) | at least 90% | 100%, 100% | `make test` (coverage), 7784f38 |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 95% (29 of 30, 19 of 20) | top_route3 sign-off run, 963c7f9 |
| Shard placed setup at SS, 900 ps | within 45 ps | +28.3 ps | shard_place2, 7784f38 |
| Top placed setup at SS, 900 ps | within 45 ps | +12.6 ps | top_place4, 047d3ea |
| Top setup and hold after the tree (flow estimates) | at least 0 | -11.3 ps setup, -55.9 ps hold on a few inputs | top_cts5, 092ade7 |
| Top global route | no overflow | 0 after 16 iterations; then -200.7 ps setup, +8.3 ps hold (flow estimates) | top_route5, 411b024 |
| Top detailed route | no marker | 1,259 after pass 6, left in the GDS | top_route3, 963c7f9 |
| Top routed setup at SS | at least 0 | -71.8 ps, 162 endpoints | top_route3, 963c7f9 |
| Top hold at SS, FF | at least 0 | -38.8 ps, -33.7 ps (scan inputs) | top_route3, 963c7f9 |
| Top slew | at most 320 ps | 1,401 pins over at SS, worst 618 ps | top_route3, 963c7f9 |
| Top port-register skew at SS | within 45 ps of the mean | 68.7 ps at the scan inputs' first registers | top_route3, 963c7f9 |
| Top static IR drop | at most 2.0% (its share of 2.5%) | 3.29% VDD, 3.16% VSS; 1.51%, 1.26% with the present grid laid over that layout (estimate) | top_route3, 963c7f9; top_ir1, 960b03b |
| Top DRC, LVS | clean | 146 DRC markers at the router's markers, and 12,723 on SRAM pins inside the shards that sign-off reads without the SRAMs' abstracts (listed as a tool fault); 97 LVS shorts | top_route3, 963c7f9 |
| Top bench on the final netlist, equivalence, RTL match | pass | pass | top_route3, 963c7f9 |
| Flat timing across both levels (own check) | at least 0 | -94.4 ps setup, -38.8 ps hold | `make check-flat-timing`, top_route3 |
| Shard routed setup at SS | at least 0 | +27.5 ps | shard_route2, a280d30 |
| Shard hold at FF | at least 0 | +6.0 ps | shard_route2, a280d30 |
| Shard clock-pin slew at TT | at most 60 ps | 32.8 ps | shard_route2, a280d30 |
| Shard static IR drop | at most 0.5% (its share of 2.5%) | 0.30% | shard_route2, a280d30 |
| Shard DRC, LVS, routing, equivalence | clean | clean | shard_route2, a280d30 |
| Shard port-register skew at SS | within 45 ps of the mean | 15.7 ps | shard_route2, a280d30 |
| Shard starting utilization | 52% | 51.6% | shard_place1, 29253a6 |
| Top outline | 1.25:1, long side west | 495.9 x 619.9 um (1.250) | top_place4, 047d3ea |
| Channels between partitions | at most 12 um | 10.8 um (spine 57.2 um) | top_place4, 047d3ea |
| Routing layers | shard M1-M6, top M1-M7 | as set, checked on the placed databases | top_place1, shard_place2 |
| SLVT share | at most 28% of cells | 5.6% shard, 4.55% block (215,323 cells) | `make check-slvt`, top_route3 |
| Cells | about 200,000 | 215,323 routed (8 x 20,687 + 49,827); 174,000 synthesized | `make check-slvt`, top_route3 |

Figures on paths through the SRAMs rest on the macro's typical-only timing
view and are estimates. The runs and their records are in `runs/`.

## Known weaknesses

- The top is not yet signed off. Its first global route, with a 30 um
  spine, overflowed by 161,940 (run top_grt1). After the spine was doubled
  the clock tree had to be rebuilt in groups with the clock gates on the
  register tree (run top_cts3), and the reorder buffers spread to about 42%
  (run top_place4) before the global route converged (run top_route1). The
  detailed route converges slowly at the mouth of each reorder-buffer fence,
  where the result crossbar's 160 decoded selects per buffer and the shared
  write data meet the slots (802 of the 1,259 markers left in run top_route3
  lie in one 20 x 40 um square there). Spreading the cells did not help
  (run top_route2). The worst setup paths run through the same selects into
  the slots' clock gates. Moving the slot decode into each buffer was
  built in run top_route4: it put a quarter more cells into the fences, the
  global route then overflowed at the same place, and the RTL went back to
  the frozen version. A lower placement density cost 110 ps of setup, and
  the placer stopped on placement blockages over the mouth (run top_route4).
  The top since commit 411b024 keeps chains of repair buffers out of shard
  crossings and routes gated clock nets without the tree's double width.
  With the frozen RTL and the new grid its global route converges with no
  overflow (run top_route5), but the stage ends 200.7 ps short of setup at
  SS on pipe 0's path into `u_hash0`, through one slow net from the
  channel south of `u_shard1` to the spine, so its detailed route has not
  been started.
- The routed top's supply mesh drops 3.29% on VDD and 3.16% on VSS against
  its 2% share, worst at the shards, whose current reaches the M9 straps
  through 10.8 um of M7 and 21.6 um of M8 (run top_route3). The grid now
  adds M7 and M8 straps over the shards, which read 1.51% and 1.26% laid
  over that layout (run top_ir1, an estimate until a top is routed with
  it).
- In run top_route3 the scan chains began on reorder-buffer slot flops
  behind their clock gates, which missed hold from the scan inputs and broke
  the port skew of the scan ports. Chains now begin and end on ungated flops
  (commit c8a41c0); no routed top has this yet.
- The top's drc check reads the SRAMs inside the shards' GDS as empty
  cells, not as black boxes drawn from their LEF as in the shard's own run,
  so every via of the shard grid that lands on an SRAM counts as an M4
  width marker (12,723 in run top_route3). This is a fault of the
  sign-off command at this level (a 'tool:' row in `signoff/pending`); the
  shard's own clean drc run stands in for the inside of the shards.
- The bottom row's rails got their vias from a script after routing
  (`flow/mfib/edge_rail_vias.tcl`, before the final report), so the router
  did not see them. They belong in the power grid stage at the next build
  of the top's floorplan.
- The project's own checks on the routed top (run top_route3): scan flush
  PASS through 8 chains (27,267 flops), four-state runs PASS on the RTL and
  the final netlist, flat timing FAIL (-94.4 ps setup on lane 0 into
  `u_shard4`'s queue, a path that sign-off times through the shard's view
  and does not list, and -38.8 ps hold as in sign-off), clock check PASS
  (51.3 ps clock-pin slew at TT), SLVT 4.55% of 215,323 cells, IR sum FAIL
  (3.594% against 2.5%). On the shard,
  the SRAM clock pins arrive 130 to 264 ps at TT against 205 to 237 ps at
  the registers; the check reports this skew and does not judge it, since
  the specification sets no limit.
- The lane broadcast across the shard boundary has little margin: with the
  placed shard's views the top missed by 80 ps (run top_place1), and with the
  routed shard's views it meets by 10 ps (run top_place2).
- The top's own logic is about 39,400 cells against the plan's 19,000, most
  of it in the reorder buffers' write multiplexers. It is under the size
  limit of 1.5 times the planned 38,000.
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

The test command is `make test`, which CI runs through `.ci/run` (19 min on
6 cores at ef931e9): the model's and the own checks' unit tests,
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
