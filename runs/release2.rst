release2: scan_en timed in shift mode, hand-off SDCs that stand alone
=====================================================================

release2 is ``make signoff`` in a clean clone of the repository with an
empty build folder, the first build with ``scan_en`` free in the shift mode
of both levels (commit 79db81a). Until then both shift modes held
``scan_en`` at 1 by case analysis, so its input budget applied to a constant
and OpenSTA removed every arc from it: no mode timed a path from ``scan_en``
to a scan flop's SE pin or to a clock gate's test enable, at either level.
The flow's own constraints leave ``scan_en`` free, so placement's repair
had already buffered the net and fixed its hold at the 900 ps clock, whose
hold check is the same as the shift mode's.

The run was started at commit 3885aea as ``make shard-eco NUM_CORES=14``
and then ``make -j3 signoff NUM_CORES=4 TOP_NUM_CORES=11 SIGNOFF_JOBS=4``
(a first start at 79db81a was stopped in synthesis to take a comment change
in ``mfib_select``). The clone later took the hand-off and flat timing
scripts by ``git pull`` (commit 39bd6c7), which no running stage read.

Frozen shard
------------

The shard's flow and its timing ECO repeat run release1's frozen shard: the
flow's final report reads +17.96 ps before the ECO and +13.10 ps after it,
and sign-off's figures are release1's to the last digit (setup, hold, cell
area, wire length and power in ``runs/signoff.csv``). ``signoff run
signoff/mfib_shard.toml --record`` gives SIGNOFF PASS with 29 checks
passing. It now times 14,817 endpoints against 12,248 before: the 2,549
scan flops' SE pins and the 20 clock gates' test enables. The shift mode's
worst hold at SS is now a ``scan_en`` path::

    PASS  hold/shift/SS    0.02648 ns (at least 0), scan_en to u_queue/g_entry[6].seed[12]$_DFF_P_/SE
    PASS  hold/shift/FF    0.004996 ns (at least 0), u_access/lookup_key[62]$_DFF_P_/QN to g_way[5].u_way.group[1]$_DFF_P_/SI

The flat timing check's shift sessions now report the worst setup and hold
path to each group and fail where a group has none. On the frozen shard
(flow SPEF), with the shard SDC before commit 79db81a and after it:

============================== ==================== =======================
Shift mode, shard level        before (held at 1)   after (free)
============================== ==================== =======================
setup to a scan flop's SE, SS  no path              +7,505.87 ps
setup to a scan flop's SE, FF  no path              +7,668.19 ps
hold to a scan flop's SE, SS   no path              +26.74 ps
hold to a scan flop's SE, FF   no path              +11.60 ps
setup to a clock gate's SE, SS no path              +7,450.70 ps
setup to a clock gate's SE, FF no path              +7,650.64 ps
hold to a clock gate's SE, SS  no path              +244.06 ps
hold to a clock gate's SE, FF  no path              +131.82 ps
session verdict                FAIL                 PASS
============================== ==================== =======================

No repair was needed at the shard. The lines are in
``runs/release2/scan_enable_shard.txt`` and sign-off's slack items in
``runs/release2/signoff_shard_slack.txt``.

Kit shard
---------

The kit update's ECO on the frozen shard also repeats release1's: 97 cells
added, 5,077 resized and 2,817 moved, and +21.86 ps in the flow's final
report. ``signoff run signoff/mfib_shard_kit.toml --record`` gives SIGNOFF
PASS with 30 checks passing, again with 14,817 endpoints timed against
12,248, and its other figures are release1's. ``make check-banned
CHECK_BANNED_LEVEL=shard CHECK_SHARD_VARIANT=kit`` found 0 of the 51 banned
cells in its netlist. The shift mode's worst hold
is a ``scan_en`` path at SS and TT::

    PASS  hold/shift/SS    0.01897 ns (at least 0), scan_en to u_queue/g_entry[6].seed[12]$_DFF_P_/SE
    PASS  hold/shift/TT    0.011423 ns (at least 0), scan_en to u_queue/g_entry[6].seed[12]$_DFF_P_/SE

The flat timing check's shift sessions on the kit shard, on sign-off's
extraction, read +19.00 ps of hold at SS and +7.93 ps at FF to a scan
flop's SE pin, and +227.61 ps and +122.36 ps to a clock gate's test enable
(``runs/release2/scan_enable_shard_kit.txt``). The raised wire capacitance
takes sign-off's worst ``scan_en`` hold at SS from +26.48 ps (frozen shard)
to +18.97 ps, and the paths still need no repair.

Hand-off SDCs
-------------

``make handoff-shard`` wrote the frozen shard's set at commit 39bd6c7 (0
files changed in the work tree, SPEF from the sign-off run). Each of the six
SDCs (``func`` and ``shift`` at SS, TT and FF) was read back in a plain
OpenSTA session with the set's netlist, Liberty and SPEF, and every one
gave::

    SDC READBACK PASS: 478 ports timed, slacks within 0.000 ps of the writer's

The writer's port slacks are sign-off's: ``scan_en`` reads +26.480 ps of
hold at SS in shift mode and ``lane_valid[0]`` +7,428.770 ps of setup, as
in the items above. Every port budget carries a ``-reference_pin`` (954 in
``mfib_shard_func_slow.sdc``, at
``u_queue/g_entry[4].word[70]$_DFF_P_/CLK``). The read-back's unit tests
fail, as they should, on a file that sources another, on a changed budget,
on a name that matches nothing and on an unparsed slack table.

Top
---

The top's flow ran beside the shards' sign-off and kit ECO on 11 threads.
Its detailed route took 6,135 s for its six passes and left 2 markers, as in
run release1. The first resume part was stopped at the end of the first
session. Started again, that part left 6 markers, all M2 spacing between
clock nets of the port registers near (144, 307) um, and the second part
left none after pass 8. The flow's final report of the routed top reads
-23.90 ps of setup at SS (TNS -536.06 ps) and -71.39 ps of hold, release1's
figures, before the ECO rounds that repair them.

The flat timing check's shift sessions on this routed top (variant base,
flow SPEF, the frozen shard's sign-off SPEF), with the top's shift SDC
before commit 79db81a and after it:

============================== ==================== =======================
Shift mode, top level (flat)   before (held at 1)   after (free)
============================== ==================== =======================
setup to a scan flop's SE, SS  no path              +2,766.13 ps
setup to a scan flop's SE, FF  no path              +4,853.42 ps
hold to a scan flop's SE, SS   no path              +97.66 ps
hold to a scan flop's SE, FF   no path              +53.50 ps
setup to a clock gate's SE, SS no path              +2,707.05 ps
setup to a clock gate's SE, FF no path              +4,835.87 ps
hold to a clock gate's SE, SS  no path              +383.95 ps
hold to a clock gate's SE, FF  no path              +211.44 ps
============================== ==================== =======================

Both sessions fail on hold paths elsewhere (-41.89 ps at SS, -73.84 ps at
FF), which the ECO rounds repair, and the old SDC's sessions also fail on
the four groups without a path. The sessions read 29,275 SE pins of scan flops and 296 clock
gates across both levels. The worst setup path to a clock gate's test
enable runs from the port through a chain of 38 buffers at the top, most
of them from placement's repair and driving 35 to 65 loads on the way,
and 4 in ``u_shard7``. It arrives 5.17 ns after the port at SS, which
leaves 2.7 ns of the 10 ns shift cycle. The
lines are in ``runs/release2/scan_enable_top_base.txt``.

The first ECO round (started again with ``make -j3 signoff`` and the same
counts) repeated release1's round: 872 cells added, 45 resized and 4
moved, every net routed again from its guides with no marker, and -61.81
ps of setup (TNS -1,027.68 ps) and -11.49 ps of hold in its flow report.
The second round added 130 cells, resized 35 and moved 1, as in release1.
Its route of 324 nets, started again from the round's beginning, ended
with 167 markers (shorts and cut spacing on M2 to V6, as in release1). The
ECO route then removed the wires of the 86 nets named in them and routed
again three times, 40 minutes each, and every retry wrote a drc report
identical to the one before it. The round ended with -15.34 ps of setup
(TNS -119.34 ps) and -9.19 ps of hold in its flow report.
``eco_route.tcl`` now stops the rip-up when a retry leaves the report
unchanged; the clone took it by ``git pull`` (commit eb37cb0) before the
fifth round, and no later round has needed a rip-up. The third round
added 73 cells, resized 14 and moved 1, and the route of its 167 nets
cleared every marker: -4.73 ps of setup at SS in its flow report. The
later rounds each routed with no marker left (the seventh is told below):

======= ================= ====== ===================== ========
Round   Cells added,      Nets   Flow report setup at  Duration
        resized, moved    routed SS (TNS)
======= ================= ====== ===================== ========
eco3    73, 14, 1         167    -4.73 ps (-4.73 ps)   66 min
eco4    26, 4, 0          60     +4.25 ps (0)          73 min
eco5    3, 0, 0           6      +4.05 ps (0)          75 min
eco6    1, 1, 1           5      +5.47 ps (0)          82 min
eco7    4, 0, 0           5      +5.63 ps (0)          88 min
======= ================= ====== ===================== ========

The fifth round was stopped in its route at the end of the third session
and run again from its start in the fourth. After the sixth round one
input pin was still over the slew limit at SS: ``wire34292/A`` at 537.33
ps, the end of a chain of 11 buffers whose driver lies across a shard
from it. The
seventh round's reroot, which builds such a chain again round the shards,
stopped at its first chain with STA-0566: the line that finds each new
buffer through its loads' net had lost a bracket, so ``get_cells`` got the
instance and the method name as two arguments. That line came in with
commit a7c15f8, after run release1, whose rounds never reached it. It was
mended at commit 5b2bcda, which the clone took by ``git pull``, and the
round was run again from its start: it removed the 11 buffers and built 4
along a 208 um path round the shards. Its flow report has no pin over
the slew limit (the worst 16.0 ps under 320 ps at SS).

The eighth round, the Vt stage alone with the 14 ps margin on the paths
into the shards, swapped 4 cells to SLVT and gives the frozen top (eco8):
+5.63 ps of setup at SS in the flow's final report, no slew pin over, and
+4.72 ps of hold in the Vt stage's own timing.

The flat timing check's sessions on the frozen top (flow SPEF of eco8, the
frozen shard's sign-off SPEF; the top's sign-off has not run, so its
extraction is not used), with the top's shift SDC before commit 79db81a
and after it:

============================== ==================== =======================
Shift mode, top level (flat)   before (held at 1)   after (free)
============================== ==================== =======================
setup to a scan flop's SE, SS  no path              +2,798.76 ps
setup to a scan flop's SE, FF  no path              +4,894.87 ps
hold to a scan flop's SE, SS   no path              +95.20 ps
hold to a scan flop's SE, FF   no path              +50.77 ps
setup to a clock gate's SE, SS no path              +2,739.68 ps
setup to a clock gate's SE, FF no path              +4,877.32 ps
hold to a clock gate's SE, SS  no path              +384.72 ps
hold to a clock gate's SE, FF  no path              +209.77 ps
session verdict                FAIL                 PASS
============================== ==================== =======================

The shift sessions' worst hold elsewhere is +5.48 ps at SS and +4.72 ps at
FF, so the ECO rounds needed no repair of their own on the ``scan_en``
paths. The ``func`` session at SS reads -0.14 ps of setup on one path,
from ``u_request_xbar/lane0_write[27]$_DFF_P_`` at the top to
``u_shard7/u_queue/head_write[39]$_DFF_P_`` inside the shard, which the
rounds judged through the shard's views with their margin; this is a miss
of the flat check on the flow's extraction until the check runs again on
sign-off's (in run release1 the check read +0.94 ps on its frozen top). The lines are in
``runs/release2/scan_enable_top_eco8.txt``.

A first retry of drc on this top (``signoff run signoff/mfib.toml -D
top_variant=base --only drc``) ran 15 windows at once beside the ECO's
route and slowed it, so it was stopped with 199 of its 620 windows done.
Those windows already hold 32 M4.W.3 markers, all in window 154 near
(127, 318) um inside ``u_shard2``, so signoff 1.6d still reads the SRAMs inside the shards' GDS
as empty cells, and both M4.W.3 rows stay in ``signoff/pending``. The top's
sign-off runs drc again.

Release bars
------------

``signoff run --release`` gave SIGNOFF PASS on the kit shard (31 passed, at
commit e20844e) and on the frozen shard (30 passed, at commit 3846228). The
frozen shard's first try at e20844e failed only ``record``, on exceptions
and timed endpoints: the committed record held release1's figures there,
because the kit shard's ``--record`` had been copied over the frozen shard's
rows. With the record mended it passed.

Not run yet
-----------

At this commit the frozen top (eco8) is built but its sign-off, its own
checks and its hand-off set have not run, so no sign-off has yet timed
``scan_en`` at the top. The kit top's views of the kit shard are written
(``make top-kit-views``), and all of its rounds (kit to kit6), its
sign-off, own checks and hand-off set are still to run.
