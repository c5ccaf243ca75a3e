release1: both levels from a clean checkout
============================================

release1 is ``make signoff NUM_CORES=10 TOP_NUM_CORES=10`` in a clean clone
of the repository with an empty build folder, the first build of the RTL
that uses every shard queue's eighth entry (design review D7) and the first
of the present scripts at both levels. It was stopped twice when the shard
missed, and started again after each fix from the stages that make kept.
The clone followed the fixes by ``git pull``; only the files named in each
fix changed under it.

Shard, first route (commit 50515e6)
-----------------------------------

The routed shard missed setup in the flow's own report and in sign-off::

    finish report_worst_slack: worst slack max -10.03 (tns -108.53)
    FAIL  slack  setup/func/SS: -0.015274 ns (at least 0), lane_valid[0] to
          u_queue/g_entry[3].word[20]$_DFF_P_/D; 19 of 6086 endpoints miss

Every failing path runs from a lane valid input through the enqueue order
logic into one queue entry's word mux. Each entry's lane select drives the
entry's 94 word bits, and here one BUFx24 drove 75 of them, spread over the
queue. Its far loads took 150 ps in an AO32x1 against about 40 ps near the
driver. The RTL change of D7 touches only the entry's clock-gate window,
not this path, so the structure was the same in run shard_route2, whose
placement happened to keep the loads closer (+27.5 ps).

The scripted timing ECO on the routed shard (``make shard-eco``, variant
eco) was made the frozen shard, so that the last misses of a routed shard
are repaired on its own extraction (commit 24660e6). Its repair swapped
pins on 10 cells and buffered 4 slew nets, which took its own figure from
-12.5 to +6.1 ps. The incremental route of the changed nets then rerouted
the 75-load net around the existing wires, and the flow's final report
read -74.7 ps::

    u_queue/place3977/Y (BUFx24_ASAP7_75t_SL)  fanout 75, 78.6 fF
    u_queue/_09683_/A3 (AO32x1_ASAP7_75t_L)    slew 364.8 ps, wire 121.6 ps
    slack (VIOLATED) -74.67

Shard, second route (commit 76f8119)
------------------------------------

The cause is the fanout, so the shard's flow constraints now limit it to 24
loads (in the flow's mode only; sign-off's modes carry no fanout limit).
Placement's repair found 94 fanout violations and built a tree for each.
The routed shard met setup in the flow's report by +18.0 ps (TNS 0), with
3,131 um2 of standard cells against 3,028 in run shard_route2. Its worst
hold in the flow's report was -2.7 ps.

The ECO on it added 3 slew buffers and 1 hold buffer (hold from 1.9 to
5.4 ps at its 5 ps margin) and routed the 8 changed nets. That route
stopped with DRT-1231 on an unchanged pin (``u_access/_1662_/A``), removed
the wires of its three nets and started again, and then left 179 markers
through 64 passes, every one a spacing marker between a clock net of the
tree's double-spacing rule and a rail on M1 or M2. The shard's ECO now
routes the whole shard again from its guides (``ECO_ROUTE_ALL = 1``), as
the top's first round does.

Shard ECO from the guides (commit 8947d04)
------------------------------------------

With every wire removed, the ECO's route converged to no marker, and the
flow's final report read +13.1 ps. A sign-off run of this frozen shard from
the clone (``signoff run signoff/mfib_shard.toml -j 3``, outside make
signoff) passed every design check. It failed only ``rebuilt``, since the
pin table had not been written yet in that run (written afterwards from the
same database, it equals ``doc/pins/mfib_shard.csv``), and ``record``, whose
figures in runs/signoff.csv are those of run shard_route2 (make signoff
renews them with ``--record``).

===================== ============== ==================
Figure                shard_route2   release1 shard
===================== ============== ==================
worst setup, SS       +27.5 ps       +13.1 ps
hold, FF              +6.0 ps        +5.0 ps
worst slew, SS        249.2 ps       265 ps
clock-pin slew, TT    32.8 ps        52.4 ps
port-register skew    15.7 ps        21.3 ps
IR drop, VDD / VSS    0.20 / 0.30%   0.25 / 0.34%
cell area             3,028 um2      3,010 um2
power (workload, TT)  57.5 mW        57.4 mW
synthesized cells     16,872         16,530
mutants (all, ctrl)   not run        93.3%, 85%
===================== ============== ==================

The shard bench's mutant survivors are all in the queue's clock-gate
enables (``lane_valid != 0`` stuck at 1 in two entries, ``distance < 4``
stuck at 1, bit 0 of ``8 - occupancy`` stuck at 1) and one clock-gate input
inverted. The enable mutants let a free entry, or the entry that moves to
the head register at the same edge, load zeros, which no read uses.
Figures on paths through the SRAMs are estimates, since the SRAM has only a
typical view.

Kit shard (commit 8947d04)
--------------------------

``make shard-kit-eco NUM_CORES=4``, run from the clone beside the top's
stages, replaced 4,985 cells by the next drive and 92 four-input AOI and
OAI cells, which took the ECO's own figure under the raised capacitance
from -11.1 ps to +21.9 ps, and routed the shard again from its guides. A
sign-off run from the clone (``signoff run signoff/mfib_shard_kit.toml -j
3``, outside make signoff) passed every check but ``rebuilt`` (no kit pin
table yet) and ``record`` (the recorded figures are shard_kit2's), and
``make check-banned`` found 0 banned cells in the kit shard and failed on
the frozen one. The ECO wrote a new except list,
``signoff/mfib_shard_kit.except.toml``.

===================== ============== ==================
Figure                shard_kit2     release1 kit shard
===================== ============== ==================
worst setup, SS       +9.9 ps        +17.9 ps
hold, FF              +4.6 ps        +4.5 ps
worst slew, SS        262.6 ps       265.6 ps
clock-pin slew, TT    34.8 ps        51.9 ps
IR drop, VDD / VSS    0.20 / 0.31%   0.26 / 0.37%
cell area             3,098 um2      3,089 um2
power                 57.9 mW        57.8 mW
cells added           78             97
cells resized, moved  n/a            5,077, 2,817
nets routed again     7,366          14,242 (all)
===================== ============== ==================

Top (commit 8947d04)
--------------------

The top's views were written from the frozen shard above, and the top was
built from synthesis on them. After the tree and its repair the flow read
-6.6 ps of setup (TNS -82 ps) and -74.3 ps of hold, as run top_cts6 did
(-5.1 and -72.6 ps). The global route had no overflow after two extra
iterations, and its repair left +0.01 ps of setup and -53.9 ps of hold on
the estimate, which the ECO rounds repair as in run top_eco1. The detailed
route left 2 markers after its 6 passes (38.6 minutes, 31.9 GB on 10
threads). The part after it stopped once with DRT-1231 on a scan-enable pin
of a result store (``u_store7/entry_data[68]$_DFF_P_/SE``), removed the
wires of its five nets and went on, and left no marker after pass 8. The
flow's final report read -23.9 ps of setup (TNS -536 ps) and 432 hold
violations, against -37.4 ps (TNS -2,290 ps) for run top_route6.

``signoff run signoff/mfib.toml -D top_variant=base --only
slack,electrical,clocks`` on this routed top, from the clone:

======================== ============== ==================
Figure                   top_route6     release1 top base
======================== ============== ==================
worst setup, SS          -37.4 ps       -23.9 ps (56 endpoints)
worst hold, SS           n/a            -47.8 ps (14 endpoints)
worst hold, FF           -41.5 ps       -73.8 ps (196 endpoints)
slew pins over, SS       109            152 (worst 633 ps, a lane into u_shard0)
port-register skew, SS   n/a            50.5 ps (19 of 681 over 45 ps)
standard cells           n/a            64,608, 8,543 um2
======================== ============== ==================

These are the misses that the top's scripted ECO rounds (``make top-eco``)
repair, as they did for run top_route6. The first round had started when
the run was stopped at the end of the working session, so it left no
stamp and starts again at the next ``make signoff`` in the same clone
(``/var/cache/rel/mfib``). The kit rounds, the sign-off runs, the own checks
and the hand-off views are not yet made.

Shard sign-off (commit b78ba9d)
-------------------------------

``make signoff-mfib_shard signoff-mfib_shard_kit SIGNOFF_JOBS=4``, the
shard half of ``make signoff``, wrote both shards' pin tables and ran
``signoff run --record`` on the frozen and the kit shard, beside the top's
first ECO round::

    SIGNOFF PASS mfib_shard: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS mfib_shard_kit: 29 passed; not applicable: lock, antenna, levels, faults, record

The figures are those of the two runs outside make signoff above, and
runs/signoff.csv now holds them. Both pin tables equal
``doc/pins/mfib_shard.csv`` (``rebuilt`` passes). Mutants caught are 93.3%
of all and 85% of control at both shards, with the survivors listed above.
The lock check had nothing to compare in the clone, whose parent folder
holds no locked limits. With them placed beside the clone, ``signoff run
--release`` then ran on both shards, as ``make signoff-release`` does::

    SIGNOFF PASS mfib_shard: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mfib_shard_kit: 31 passed; not applicable: antenna, levels, faults

Both shards of the new RTL are signed off, with the release bars.

Top ECO rounds (commits b78ba9d to 3c1acc6)
-------------------------------------------

``make top-eco`` ran its four rounds on the routed top, on 10 threads
beside the shard sign-off runs above. Each round's repair closed on its own
figures, which time its new nets on their placement estimate; the flow's
final report then read the route's own extraction:

====== ============================ ============ ========== ===================
Round  Cells added, resized, moved  Own figure   Flow, SS   Route
====== ============================ ============ ========== ===================
eco    872, 45, 4                   +5.09 ps     -61.8 ps   every net, 0 markers
eco2   130, 35, 1                   +5.08 ps     -4.55 ps   324 nets, 167 markers
eco3   23, 11, 1                    +5.22 ps     -22.5 ps   63 nets, 0 markers
eco4   7, 0, 0 (then 4 Vt swaps)    +5.31 ps     +5.48 ps   14 nets, 0 markers
====== ============================ ============ ========== ===================

The second round's route stopped once with DRT-1231 on a scan-enable pin
of a result store (``u_store4/entry_slot[20]$_DFF_P_/SE``), removed the
wires of that flop's five nets and started again, and then kept 167
markers from its third pass to its 64th: shorts and cut spacing on M2 to
V6, 89 of them with a net of a new buffer, beside wires that the route
kept. The ECO route now removes the wires of every net named in a marker
and routes again, up to three times (commit 3c1acc6). The third round's
route, which read the second's layout, cleared all 167 without it.

``make signoff-mfib`` then ran ``signoff run --record`` on the fourth
round, the frozen top as the scripts then stood::

    FAIL  electrical   slew/func/SS: 1 pins over; worst wire34292/A 0.7416 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk: 0.046163 ns (at most 0.045),
          u_port2/beat_data[84]$_DFF_P_/CLK at 0.5825, mean 0.5364; 17 of 681 port registers over
    SIGNOFF FAIL mfib (not signed off): 27 passed; failed: clocks, electrical; open: drc

Setup (+5.48 ps at SS), hold (+3.8 ps), IR drop (1.40% on VDD, 1.20% on
VSS), LVS, routing, the bench on the netlist, equivalence and mutants all
passed. drc stays open on its M4.W.3 'tool:' row alone (11,806 markers,
all inside the shards).

The slew pin is the input of a buffer that the second round added, fed
by one that the fourth added 37 um away in the west strip. The fourth
round timed that net on its estimate (15.6 fF, 2.9 kOhm); routed beside
the kept wires, it came to 55.7 fF and 9.5 kOhm. The port skew comes from
19 port registers of pipes 1 and 2 behind one padding buffer of the tree
(``clkpad_119``), 46.2 ps after the mean arrival of all registers, which
is where sign-off's helper counts the port budgets from.

A fifth round (eco5, commit 33495df) is now the frozen top. It repairs the
slew on the fourth round's extraction, and both before its repair and
after its route gives the clock buffers of port registers more than 38 ps
after the mean the SLVT flavour, one buffer up the tree at a time
(``eco_port_skew.tcl``, measured with sign-off's own arrival helper, which
the SDC sources). On the fourth round's layout that swapped
``clkpad_119`` and ``clkpad_120`` and read 36.5 ps. The kit rounds do the
same.

Fifth and sixth rounds (commits 33495df to 0f195dc)
---------------------------------------------------

The fifth round swapped the two padding buffers before its repair (port
skew 46.2 to 36.5 ps, and 36.5 ps again on its own route), added 12 cells,
resized 1 and routed 26 nets with no marker, and its flow report read
+5.48 ps. It missed in two places, both found in its own logs, so no
sign-off run was made of it:

- Its slew repair put a second BUFx2 (``wire34397``) beside the driver of
  the slow pin, where its estimate met the limit, and the crossing of the
  shard row from it read 885 ps after the route. A buffer half-way can't
  stand over the shard.
- Its hold repair met every endpoint (+5.04 ps), and then the last setup
  pass, at the 5 ps margin, gave one cell the SLVT flavour for
  ``u_port0/beat_shards[28]`` at +1.49 ps. That cell is shared with the
  endpoint's short paths from ``req0_data``, which it left 8.6 ps short of
  hold with 26.8 ps of setup, too little for a buffer at the pin. The Vt
  stage after the route, now hold-aware (commit 1431ea6), gave two cells
  of that path a slower flavour and left it 7.8 ps short.

The sixth round (eco6) is now the frozen top. Before its repair, a buffer
that drives a slow pin across a shard takes BUFx12f in its flavour
(``eco_slew_drivers``), and its last setup pass repairs only real misses
(``ECO_LAST_SETUP_MARGIN = 0``), so that the paths within the margin go to
the hold-aware Vt stage. On the fifth round's extraction the first took
``wire34397`` from BUFx2 to BUFx12f (855 ps at ``wire34292/A``).

The sixth round's hold repair met the one endpoint left (+5.15 ps), its
slew-pin stage still read 723 ps at that pin with the strong driver and
put a BUFx4 half-way, which legalization moved off the shard, and its
route of 5 nets left no marker. ``signoff run --only
slack,electrical,clocks`` on it (commit 0f195dc)::

    FAIL  electrical   slew/func/SS: 1 pins over; worst wire34292/A 0.5474 ns (at most 0.32)
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk: 0.036477 ns (at most 0.045), 0 of 681 port registers over

======================== ================= ================= ======================
Figure                   fourth round      sixth round       limit
======================== ================= ================= ======================
setup, SS                +5.48 ps          +5.55 ps          at least 0
hold, FF                 +3.8 ps (worst)   +5.14 ps          at least 0
slew pins over, SS       1 (741 ps)        1 (547 ps)        320 ps
port-register skew, SS   46.2 ps           36.5 ps           45 ps
clock-pin slew, TT       55.4 ps           55.4 ps           60 ps
======================== ================= ================= ======================

The pin is on the scan-enable tree. Traced back, its buffers run from the
``scan_en`` pin on the south edge up the spine, west through the row
channel at y = 313 um, and from x = 124 um north across the shard row to
the channel at y = 451 um, towards the port registers of pipe 3 in the
west strip. That tree was built by placement's repair, which put its
buffers on straight lines over the shards; every later repair added
buffers beside the old ones. Routed around the shard, the crossing stays
about 55 fF and 9.5 kOhm, so a stronger driver alone only brought it from
885 to 547 ps. The cause is the tree's path, not its drive: the next round
must give this branch buffers along the channels and the spine (or let
the scan-enable tree follow them from placement on), and sign-off then
runs in full.

Seventh round (commits ca9a5ff to 5f457e6)
------------------------------------------

The seventh round (eco7) is now the frozen top. Before its repair,
``eco_slew_reroot`` (``ECO_SLEW_REROOT = 1``, in ``eco_slew_pins.tcl``)
takes each pin over ``ECO_VT_SLEW_PS`` whose driver lies across a shard,
follows its chain of buffers that each drive one buffer up to the net that
has other loads and down to the net with several loads, moves that last
net's loads back to the chain's source, removes the chain, and builds a new
chain of BUFx6f, one each 60 um, along the shortest path round the shards
(a breadth-first search on a 2 um grid that keeps 1.5 um off each shard) to
the point nearest the source and the last loads together. On the sixth
round's extraction::

    eco_slew_reroot: wire34292/A 547.42 ps, chain of 11 buffers from net23502 removed: load_slew33535 BUFx2_ASAP7_75t_L 90234 312930, ...
    eco_slew_reroot: 4 buffers along a 208.0 um path round the blocks to 2 loads: reroot0_0_34414 (31.0, 311.0), reroot0_1_34413 (17.0, 357.0), reroot0_2_34412 (17.0, 417.0), reroot0_3_34411 (17.0, 445.0)
    ECO: 4 cells added, 0 resized, 0 moved; 5 nets to route again

The new branch runs west in the row channel at y = 313 um from
``place23503`` and north in the west edge strip to the port registers of
pipe 3 and the reset stage of pipe 3's strip, which the old one reached
over the shard row, through the spine and back. No other cell changed: the
slew, setup and hold repairs and the Vt stage found nothing to do, and the
route of the 5 nets ended with no marker after four passes. The first
try stopped in the estimate, since the chain's nets stayed in the block
without pins (commit ccd69cf removes them after the whole chain).
``signoff run --only slack,electrical,clocks`` on it (commit ccd69cf,
the pending slew row still listed)::

    FAIL  electrical   13 of 14 items passed, 135 s
            fail pending/slew/*: nothing fails under the pending row mfib:electrical:slew/*: remove the row
    PASS  slack        30 of 30 items passed, 135 s
    PASS  clocks       10 of 10 items passed, 383 s
    figures: period_ns=0.9 setup_slack_ns=0.005591 hold_slack_ns=0.005148

with port-register skew at 37.4 ps and clock-pin slew at 55.4 ps at TT.
The pending slew row went (commit 5f457e6).

Frozen top sign-off (commit 5f457e6)
------------------------------------

``make signoff-mfib SIGNOFF_JOBS=5`` (``signoff run --record``) on the
seventh round. The first try was stopped by the machine's memory limit in
its drc, beside the kit top's first route; the second ran whole::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed, 5069 s
            fail rule/M4.W.3: 11806 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF OPEN mfib (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

======================== ================= ================= ======================
Figure                   fourth round      seventh round     limit
======================== ================= ================= ======================
setup, SS                +5.48 ps          +5.59 ps          at least 0
hold, SS and FF          +4.61, +3.83 ps   +5.70, +5.15 ps   at least 0
slew pins over, SS       1 (741 ps)        0 (worst 304.6)   320 ps
capacitance, SS          11.9 fF (worst)   11.9 fF (worst)   23.0 fF
port-register skew       46.2 ps (SS)      36.4, 37.4,       45 ps
                                           36.7 ps (SS, TT,
                                           FF)
clock-pin slew, TT       55.4 ps           55.4 ps           60 ps
static drop, VDD, VSS    1.40%, 1.20%      1.40%, 1.20%      2.0% (top's share)
power, workload, TT      504.7 mW          504.7 mW          none (an estimate)
LVS                      clean             clean, 0 opens    clean
mutants (all, control)   96.7%, 90%        96.7%, 90%        85%, 70%
drc M4.W.3 ('tool:')     11,806            11,806            open row
======================== ================= ================= ======================

Every power and IR figure rests on the SRAM's typical-only model and is an
estimate. The M4.W.3 markers are the same 11,806 as in the fourth round,
all inside the shards, on the row that ``signoff/pending`` lists as a fault
of the command; every other check passes, so the frozen top is open on that
row alone.

Own checks on the seventh round
-------------------------------

``make -k own-checks`` with the sign-off runs of the frozen shard and of the
seventh round (``CHECK_SHARD_SIGNOFF``, ``CHECK_TOP_SIGNOFF``): scan flush
and four-state runs passed at both levels, and so did clocks (55.4 ps at
TT), the SLVT share (3.20% of all cells) and the IR sum (1.737%, an
estimate). Flat timing failed in one of its eight sessions::

    flat   func   slow          -0.68          -0.68       1       5.70           0.00       0       0  FAIL (setup)
    CHECK FLAT TIMING FAIL: 7 of 8 sessions pass

    Startpoint: u_request_xbar/lane0_data[28]$_DFF_P_
    Endpoint: u_shard7/u_queue/head_write[36]$_DFF_P_
         1   19.26  130.94   74.46  956.71 ^ wire34367/Y (BUFx2_ASAP7_75t_L)
         2   16.22   97.73  103.48 1060.19 ^ place18543/Y (BUFx2_ASAP7_75t_SL)
                                     -0.68   slack (VIOLATED)

The top, timed through the shard's views, read this path at +6.6 ps, above
the ECO's 5 ps margin, so no stage touched it; flat timing reads it 7.3 ps
worse, within the 8.2 ps by which design review D4 found the two apart on
paths into a shard. The fix is a margin on those paths that covers that
difference.

Vt stage on the paths into the shards (commit e759b7b)
------------------------------------------------------

The variant eco8, now the frozen top, is the Vt stage alone
(``eco_data_vt.tcl``) on the seventh round's routed database, with
``ECO_BLOCK_INPUT_MARGIN = 14``: every path that ends at an input pin of a
shard and has less than 14 ps of setup takes SLVT swaps on its slowest
stages, with hold in view, as the setup margin does for every path. No
wire changes, so the seventh round's extraction stands::

    eco_data_vt.tcl: 0 endpoints within 5 ps of setup
    eco_data_vt.tcl: path from u_request_xbar/lane0_data[28]$_DFF_P_, 6.6 ps, 7 data stages
    eco_data_vt.tcl: path from u_request_xbar/lane0_write[27]$_DFF_P_, 8.8 ps, 4 data stages
    eco_data_vt.tcl: path from u_request_xbar/lane0_data[7]$_DFF_P_, 10.4 ps, 6 data stages
    eco_data_vt.tcl: path from u_request_xbar/lane0_write[29]$_DFF_P_, 12.1 ps, 5 data stages
    eco_data_vt.tcl: path from u_request_xbar/lane0_data[5]$_DFF_P_, 13.9 ps, 5 data stages
    eco_data_vt.tcl: 5 paths into 3520 block input pins within 14 ps of setup
    eco_data_vt.tcl: wire34367 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    eco_data_vt.tcl: place18391 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
    eco_data_vt.tcl: place21035 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL

Flat timing of its netlist, on the seventh round's sign-off parasitics
(same wires), before its own sign-off::

    flat   func   slow           0.94           0.00       0       5.70           0.00       0       0  PASS
    flat   func   fast         227.48           0.00       0       4.99           0.00       0       0  PASS

The worst flat path at SS is now ``lane0_write[27]`` into ``u_shard7``'s
queue at +0.94 ps, as before the stage.

``runs/release1/routing.png`` is eco8's layout (cells and macros, written
by ``flow/common/layout_image.tcl`` from its final database at a resolution
of 0.25 and reduced to a third with 16 colours).

Frozen top sign-off, eco8 (commit e759b7b)
------------------------------------------

``make signoff-mfib SIGNOFF_JOBS=14`` (``signoff run --record``) on eco8,
the frozen top, in one run of 58 minutes, beside the kit top's first round::

    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        30 of 30 items passed, 344 s
    PASS  clocks       10 of 10 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 827 s
    PASS  ir           2 of 2 items passed, 937 s
    PASS  routing      6 of 6 items passed, 1691 s
    OPEN  drc          3 of 4 items passed, 3343 s
    SIGNOFF OPEN mfib (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

Its figures are the seventh round's in the table above (+5.59 ps setup at
SS, +5.70 and +5.15 ps hold at SS and FF, no slew pin over, 36.4 ps port
skew at SS, 55.4 ps clock-pin slew at TT, 1.40% and 1.20% drop, 11,806
M4.W.3 markers on the 'tool:' row), with 504.69 mW of power: the three
swaps left every slack figure that sign-off reports as it was, since the
paths that they speed up are not the worst through the views.
runs/signoff.csv holds this run's figures for ``mfib``.

Own checks on eco8
------------------

``make -k own-checks`` with the sign-off runs of the frozen shard and of
eco8: every check passed::

    SCAN FLUSH PASS (shard: 1 chain of 2,549 flops; top: 8 chains, 29,275 flops, 29,797 bits compared)
    XSTATE PASS (shard and top)
    flat   func   slow           0.94           0.00       0       5.70           0.00       0       0  PASS
    flat   func   fast         227.48           0.00       0       4.99           0.00       0       0  PASS
    CHECK FLAT TIMING PASS
    CHECK CLOCKS PASS (clock-pin slew 55.4 ps at TT flat, each clock gate's lead listed)
    whole (mfib + 8 x mfib_shard)        219688   105585   107079     7024    3.20    2.74        0  PASS
    sum            1.737%
    CHECK IR SUM PASS

Kit rounds on the seventh round (stopped)
-----------------------------------------

``make built-top-kit TOP_NUM_CORES=10`` ran beside the frozen top's
sign-off, on the seventh round as the frozen top. Its first round replaced
5,337 cells by the next drive and 5,040 four-input cells, added 5,315,
resized 10,455 and moved 3,145 cells, and routed every net from its guides
with no marker; the flow's report then read -22.2 ps of setup at SS. The
second round (347 cells added, 33 resized, 6 moved, 764 changed nets,
every net routed from the guides, no marker) read -2.65 ps, and its Vt
stage swapped 53 cells to SLVT and gave 20 a slower flavour for hold. The
third round was stopped in its route when the flat-timing miss above made
the frozen top change: a kit build must start from the frozen top, so the
kit rounds run again from eco8. None of these was judged by sign-off.

Kit rounds from eco8
--------------------

``make built-top-kit TOP_NUM_CORES=12`` (then 14) ran the kit rounds again
from eco8, alone on the machine, since the detailed route needs about
35 GB. The first round replaced 5,337 cells by the next drive and 5,040
four-input cells, added 5,315, resized 10,454 and moved 3,145 cells, and
routed every net again from its guides with no marker (-22.2 ps setup in
the flow's report). The second (347 cells added, 33 resized, 6 moved, 764
changed nets) read -2.65 ps, the same figures as on the seventh round.

The third round's reroot step then took a clock branch for a scan-enable
chain::

    eco_slew_reroot: wire23846/A 351.98 ps, chain of 3 buffers from clknet_3_5_1_clk_regs removed:
        clkbuf_4_10_0_clk_regs BUFx24_ASAP7_75t_SL, wire23846 BUFx16f_ASAP7_75t_SL, clkpad_224 BUFx4_ASAP7_75t_L
    eco_slew_reroot: 2 buffers along a 108.0 um path round the blocks to 1 loads

The branch feeds one register, ``u_reset/g_pipe[3].u_strip/rst_n_out``,
from the middle channel by way of the spine and the channel between rows
3 and 4 (276 um to ``wire23846``). The kit's capacitance left its first
wire at 352 ps at SS from a BUFx24, which has no larger size. The reroot
removed three cells of the frozen top's clock tree, which the kit build
must keep, and put its last buffer at the west end of the middle channel,
212 um from the register. A name lookup also took the seventh round's
``reroot0_1_34413`` for the new buffer, so the second new buffer went onto
the scan-enable chain. A quick sign-off of that round (``--only
slack,electrical,clocks``) read 254.7 ps clock-pin slew at TT at the
register and 33 hold misses at FF (-5.24 ps). The round was stopped in the
fourth round's route. The fix (a7c15f8, 4176cb5) leaves chains and
drivers on clock nets to ``eco_slew_pins``, which puts a buffer of the
driver's cell at the middle of the shortest path round the shards, and
finds a new reroot buffer through its loads' net. The frozen rounds met
none of these cases (their logs show no clock pin in these steps), so they
rebuild as they ran. The third round now splits slow pins too::

    eco_slew_reroot: wire23846/A 351.98 ps on clock net clknet_4_10_0_clk_regs, left
    eco_slew_pins: wire23846/A 351.98 ps, driven by clkbuf_4_10_0_clk_regs/Y: BUFx24_ASAP7_75t_SL slewpin_0 at (233.0, 315.0)
    ECO: 64 cells added, 23 resized, 16 moved; 169 nets to route again

Its quick sign-off read +0.44 ps setup at SS, 33 hold misses at FF (-5.24
ps, lane inputs of ``u_shard2``) and two pins over the slew limit
(``u_port0/_1851_/A`` 360.8 ps, ``place21087/A`` 337.2 ps), and its clocks
check passed (57.0 ps clock-pin slew at TT). The fourth
round (118 cells added, 15 resized, 1 moved, 261 nets routed, 0 markers;
22 SLVT swaps in its Vt stage) closed hold. Its full sign-off was stopped
after the checks below, since electrical had failed::

    PASS  frozen       5 of 5 items passed
    PASS  slack        30 of 30 items passed     (+3.46 ps setup at SS, +3.26 and +1.58 ps hold at SS and FF)
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_port0/_2021_/A 0.3905 ns (at most 0.32), place18509/A 0.3516 ns

The first pin ends a 158 um net round a shard (5.25 kOhm, 35 fF
extracted), whose buffer ``repair_design`` had placed 16 um from the
driver, inside the shard, so that legalization moved it into the channel
beside the driver. The second is on a 192 um net in the spine that a hold
buffer had joined. ``repair_design`` buffers a slow net on its estimate
before legalization, and the pins' nets were new in the round, so no
round saw them on an extraction. The fifth round (kit5, 0b2cce3) splits
each pin over 305 ps on the fourth round's extraction at the middle of
its path round the shards, and runs no ``repair_design`` before it.

The fifth round split three pins, each at the middle of its path round
the shards::

    eco_slew_drivers: u_port0/_2021_/A 390.51 ps across a block, driven by u_port0/wire35106: BUFx3_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL
    eco_slew_pins: place18509/A 351.65 ps, driven by place18510/Y: BUFx4_ASAP7_75t_L slewpin_0 at (284.4, 406.5)
    eco_slew_pins: u_port0/_2021_/A 336.37 ps, driven by u_port0/wire35106/Y: BUFx4_ASAP7_75t_L slewpin_1 at (233.0, 183.0)
    eco_slew_pins: place18383/A 312.22 ps, driven by wire34729/Y: BUFx4_ASAP7_75t_L slewpin_2 at (283.1, 426.7)
    ECO: 8 cells added, 2 resized, 0 moved; 19 nets to route again

Its sign-off passed every check that ran (+5.34 ps setup at SS, +6.00
and +5.03 ps hold at SS and FF, no slew pin over, clocks, frozen and the
rest) and was stopped before lvs, ir, routing and drc, when the own flat
timing check, run beside it, read a miss::

    flat   func   slow          -0.05          -0.05       1       6.00           0.00       0       0  FAIL (setup)

The path runs from ``u_request_xbar/lane0_data[47]`` through two hold
buffers and four repair buffers of the spine into ``u_shard3``'s queue
(``head_write[38]``), the same class as the frozen top's seventh round:
the shard's views read the lane paths a few ps better than flat timing
(design review D4). kit6 (e55a9fa) is the frozen top's eco8 stage on
kit5's routed database, with the 14 ps margin on the paths into the
shards::

    eco_data_vt.tcl: 3 paths into 3520 block input pins within 14 ps of setup
    eco_data_vt.tcl: place18666 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
    eco_data_vt.tcl: 1 cells swapped to SLVT

Flat timing on kit6 with the flow's extraction then read +5.34 ps at SS.

Kit top sign-off, kit6 (commit b2b171e)
---------------------------------------

``make signoff-mfib_kit SIGNOFF_JOBS=14`` (``signoff run --record``) on
kit6, the kit top, alone on the machine beside its own checks::

    PASS  electrical   13 of 13 items passed, 340 s
    PASS  slack        30 of 30 items passed, 347 s
    PASS  frozen       5 of 5 items passed, 390 s
    PASS  clocks       10 of 10 items passed, 760 s
    PASS  ir           2 of 2 items passed, 1200 s
    PASS  lvs          7 of 7 items passed, 1206 s
    PASS  routing      6 of 6 items passed, 1929 s
    OPEN  drc          3 of 4 items passed, 3178 s
    SIGNOFF OPEN mfib_kit (not signed off): 30 passed; open: drc; not applicable: antenna, faults, record

Setup is +5.34 ps at SS and hold +6.00 and +5.03 ps at SS and FF, with no
slew pin over the limit (worst 304.6 ps at SS), 57.0 ps clock-pin slew
at TT, 34.8 ps port-register skew at SS, 1.38% VDD and 1.23% VSS drop (an
estimate) and 510.5 mW of power. ``frozen`` passed with the except
list of 3,166 moved cells, and drc is open only on the M4.W.3 'tool:' row
(11,806 markers, all inside the shards). runs/signoff.csv holds this
run's figures for ``mfib_kit``.

Own checks on kit6
------------------

``make -k own-checks-kit`` with the sign-off runs of the kit shard and of
kit6 passed every check but the IR sum, which ran beside the sign-off
before its report was written and failed on it (``CHECK IR SUM FAIL: no
figure for mfib``). ``make check-ir-sum`` with the kit's settings passed
once the report was there::

    SCAN FLUSH PASS (shard: 1 chain of 2,549 flops; top: 8 chains, 29,275 flops, 29,797 bits compared)
    XSTATE PASS (shard and top)
    flat   func   slow           5.34           0.00       0       6.00           0.00       0       0  PASS
    flat   func   fast         234.34           0.00       0       5.09           0.00       0       0  PASS
    CHECK FLAT TIMING PASS
    CHECK CLOCKS PASS (clock-pin slew 57.0 ps at TT flat)
    whole (mfib + 8 x mfib_shard)        226316   105532   113268     7516    3.32    2.85        0  PASS
    CHECK BANNED CELLS PASS (0 banned instances in the kit shard and in kit6)
    sum            1.746%
    CHECK IR SUM PASS

Not run or not checked
----------------------

No full sign-off run was made of the frozen top's fifth or sixth round
(the sixth had only the three checks above), nor of the kit top's third
round; the sign-off runs of its fourth and fifth rounds were stopped part
way, as above. ``signoff run --release`` has not run at either top, where
the drc 'tool:' row would fail it. ``make handoff-shard handoff-top
handoff-shard-kit`` wrote the views of the other three builds in the clone
at commit 7bcf47f, and ``make handoff-top-kit`` the kit top's at commit
b2b171e (``sha256sum -c`` passes on each manifest). runs/signoff.csv holds
eco8's figures for ``mfib`` and kit6's for ``mfib_kit``.
