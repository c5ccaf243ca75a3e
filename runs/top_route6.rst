top_route6: the result stores, from synthesis to the detailed route
====================================================================

.. image:: top_place8/placement.png
   :alt: The placed top: the shards in two columns, the spine with the middle fence and one fence of result stores at the south end of each shard row

top_route6 is the first build of the top with the result stores in place of
the result crossbar and the reorder buffers' slots (design review D1, commit
5db017a). It also carries the scan chains that end on ungated flops, the grid
of top_ir1 and the edge-rail vias in the grid stage, none of which a routed
top had before. The shard views are those of shard_route2, unchanged.

Placement (top_place7, top_place8)
----------------------------------

The first placement left each pipe's release logic (the OR of the eight
stores, the release register) out of every fence. The placer pulled the
release registers towards the output registers in the strip (``u_rob2``'s
at x = 16.5 um) and into the channels, so the stores' paths to them ran
across half the die::

    u_store0/release_now[48] ... u_rob3/release_data[27]    -77.15   (after legalization)
    worst slack max -77.15
    tns max -299.57

``regions.tcl`` now puts each pipe's release logic into the fence nearest to
the pipe's pins, where its buses enter the spine (pipe 0 with the stores of
row 1, pipes 1 and 2 in the middle fence, pipe 3 with the stores of row 3)::

    regions.tcl: 15098 cells in 97.7 um at mid-spine
    regions.tcl: 4230 store cells in 42.5 um from 25.9 um
    regions.tcl: 4230 store cells in 42.5 um from 170.6 um
    regions.tcl: 4230 store cells in 42.5 um from 358.8 um
    regions.tcl: 4230 store cells in 42.5 um from 460.1 um
    regions.tcl: 149 release cells of pipe 0 in spine_stores_170640, 1.1 um from its pins
    edge_rail_vias.tcl: 274 vias added on the edge rails, 1 stacks left out
    worst slack max 21.44
    tns max 0.00

================ =========== =========== ===========
Placement        top_place6  top_place7  top_place8
================ =========== =========== ===========
Setup at SS      -6.3 ps     -77.2 ps    +21.4 ps
TNS              n/a         -299.6 ps   0
Standard cells   n/a         52,028      52,020
Cell area        6,587 um2   n/a         6,937 um2
================ =========== =========== ===========

(top_place6's figures are those of top_route5's placement, with the frozen
RTL.) The stores take 16,920 cells in four fences where the two reorder-buffer
fences held 20,428.

Clock tree (top_cts6)
---------------------

``make top-do-cts``, 8 threads, 14 min. Before the repair of
``cts_post.tcl`` the tree read -83.7 ps setup and -74.6 ps hold. The repair
brought setup to +0.5 ps (after legalization -5.1 ps, TNS -24.5 ps) and left
hold at -72.6 ps on request inputs (``u_port2/beat_data[41]``, RSZ-0064), as
in top_cts5.

Global route
------------

The global route was tried three times from the same tree.

1. With the router's resistance-aware mode for the critical tenth of the
   nets, it kept 462 gcells in overflow through 18 extra iterations, all on
   two nets, and was stopped::

       violation type: Vertical congestion
           srcs: net:net17859
           comment: capacity:0 usage:1 overflow:1

2. Without that mode the same two nets kept the same 462 gcells, so the mode
   was not the cause. ``net17859`` runs from a repair buffer at (81.1, 312.9)
   um in the channel between rows 1 and 2 to pipe 3's strip reset stage,
   which placement had left at (82.4, 451.4) um in the channel between rows 2
   and 3; ``clknet_4_10_0_clk_regs`` is a clock branch between the same two
   channels. Either can only cross ``u_shard2``, where the global route finds
   no vertical track. ``global_route_pre.tcl`` now moves each load on the far
   side of a shard to the spine's edge at its own channel (8 loads).
3. The third run routed with no overflow after 4 extra iterations (top_route5
   needed 16), with 11% less wire::

       global_route_pre.tcl: 8 loads across a shard moved to the spine's edge
       [INFO GRT-0018] Total wirelength: 1116827 um        (top_route5: 1259168)
       M2  14.50%   M3  15.19%   M4  14.15%   M5  15.82%   M6  4.30%   M7  12.31%

The stage's repair started from -163.8 ps over 374 endpoints (the release
output ``u_rob3/res_data`` into the strip) and ended at +0.024 ps. Its hold
repair stopped at -27.5 ps on request inputs (RSZ-0064). The stage's own
report then read -0.66 ps. ``global_route_post.tcl``, new in this run, times
the routes of the stage's last incremental route and repairs setup on them,
which ended at +0.02 ps setup and -27.3 ps hold (TNS 0). In top_route5 that
last incremental route had moved one inverter by a row and rerouted its
170 um net through the spine on M2 and M3 (from 181 to 299 um, 266 ps), which
nothing timed before the report's -200.7 ps; the same repair on a copy of
top_route5 took it to +0.015 ps.

Detailed route
--------------

``make top-do-5_2_route``, 10 threads. The route converged with no marker
after pass 4, in 42 minutes at a peak of 30.7 GB::

    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 42:10.72[h:]min:sec. ... Peak memory: 30693532KB.

====== =========== =========== ===========
Pass   top_route2  top_route3  top_route6
====== =========== =========== ===========
0      54,316      54,316      21,653
1      25,889      25,889      4,493
2      25,867      25,867      3,978
3      5,721       5,721       136
4      2,655       2,655       0
6      1,259       1,259
====== =========== =========== ===========

(top_route3 repeated top_route2's passes from the same global route.) The
route part that follows (``make top-route-resume``) now reads the empty
marker report and goes straight to the antennas, of which it found none,
since a further pass would only reroute a clean layout. Fill, the final
report and the GDS merge (``make top-do-5_3_fillcell``, ``top-do-5_route``,
``top-do-finish``, ``top-do-gds``) took 11 minutes.

.. image:: top_route6/routing.png
   :alt: The routed top of run top_route6

Sign-off
--------

``signoff run signoff/mfib.toml -j 12 --record``, 43 minutes (drc 2,576 s
of it). 22 checks pass, among them routing, lvs, ir, grid, equiv, gatesim,
bench, mutants, coverage, crossings, constrained and the goals::

    FAIL  routing      nothing fails under the pending row mfib:routing: remove the row
    FAIL  lvs          nothing fails under the pending row mfib:lvs: remove the row
    FAIL  ir           nothing fails under the pending row mfib:ir: remove the row
    OPEN  drc          fail rule/M4.W.3: 12076 of 'M4 vertical width ...'
    OPEN  slack        fail setup/func/SS: -0.037366 ns ... u_port0/beat_data[85] to u_port0/g_entry[3].stored[14]; 124 of 21394 endpoints miss
                       fail hold/func/FF: -0.041493 ns ... req2_data[12] to u_port2/beat_data[12]; 159 of 21393 endpoints miss
    OPEN  clocks       fail slew/func/TT: 149.19 ps (at most 60), u_reset/g_pipe[3].u_strip/rst_n_out$_DFF_P_/CLK; 3 of 8883 pins over
                       pass port_skew/func/SS/clk 0.036969 ns (at most 0.045)
    OPEN  electrical   fail slew/func/SS: 109 pins over; worst u_port0/_1868_/A 0.3969 ns
    FAIL  levels       mfib_shard: build/signoff/mfib_shard_final/report.json says PASS, but changed since: rtl/mfib_reset.sv, rtl/mfib_rob.sv, rtl/mfib.sv

=============================== ======================= =======================
Check                           top_route3              top_route6
=============================== ======================= =======================
Router markers                  1,259                   0
DRC (other than M4.W.3)         146                     0
M4.W.3 inside the shards (tool) 12,723                  12,076
LVS                             97 shorts               clean
Setup at SS                     -71.8 ps, 162 endpoints -37.4 ps, 124 endpoints
Hold at SS, FF                  -38.8, -33.7 ps         -32.4, -41.5 ps
Slew over 320 ps at SS          1,401 pins, worst 618   109 pins, worst 397
Port-register skew at SS        68.7 ps                 37.0 ps
Clock-pin slew at TT            51.3 ps                 149.2 ps (3 pins)
IR drop VDD, VSS                3.29%, 3.16%            1.96%, 1.54%
Power on the workload (TT)      504.7 mW                503.7 mW
=============================== ======================= =======================

The worst setup path is pipe 0's crossing from its port register in the
strip to its holding buffer in the spine (c1), and the hold misses are
request inputs into port registers clocked up to 75 ps after the ports'
mean, which the flow's hold repair left at -27.5 ps (RSZ-0064). Both, and
the slew pins, are for the scripted ECO, which has not run on this build.
The three clock pins over the slew limit come from the global route's
preparation, which had moved pipe 3's strip reset stage to the spine and so
lengthened its clock leaf. Since commit 8f6bd43 a register on the far side
of a shard stays and gets a buffer at the spine's edge.

The level check failed because the shard's sign-off run (shard_route2) reads
the top's RTL files in its bench, and those changed with the stores. The
shard's run was repeated on the same layout with the present RTL files
(SIGNOFF PASS, 29 checks), and ``signoff run --only levels`` at the top then
passed.

Own checks
----------

============================== =====================================================
Check                          Result
============================== =====================================================
scan flush                     PASS, 29,275 flops
four-state runs                PASS on the gate netlists; PASS on the RTL after
                               commit 640a60b (Icarus had stopped on the release
                               selects in a procedural loop)
flat timing                    FAIL: -37.37 ps setup at SS, -32.39 ps hold at SS and
                               -41.49 ps at FF, equal to sign-off's
clocks                         FAIL at TT: 149.2 ps clock-pin slew (the three pins
                               above)
SLVT share                     PASS, 4.51% of 214,701 cells
IR sum                         PASS, 0.302% + 1.964% = 2.266% against 2.5%
============================== =====================================================

Flat timing now agrees with the top's view of the shards on the worst paths,
since those are the top's own. The lane paths into the shards are no longer
the worst, but the views of this build still lack the derates and the slew
tables of commit cb37957, so they read the lanes optimistically; the next
build of the top uses the new views.

ECO on the routed top
---------------------

The scripted ECO (``eco.tcl`` as in ``make top-eco``, variant eco, 8 and 12
threads) read top_route6's final database against its own extraction and
repaired it::

    worst slack max -37.37      worst slack min -43.75      tns max -2289.88   (read)
    [INFO RSZ-0038] Inserted 167 buffers in 181 nets.                        (slew)
        final | ... |    5.339 | ... | u_port3/beat_shards\[38\]$_DFF_P_/D     (setup)
        final | ... |   5.003 |   0.000 | u_store0/entry_slot[20]$_DFF_P_/D     (hold, 269 buffers)
    ECO: 830 cells added, 61 resized, 4 moved; 1651 nets to route again

Its detailed route then stopped in the first pass, at 60% with about 5,000
markers::

    [ERROR DRT-1231] Pin u_store1/entry_slot\[29\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_store0/entry_data\[344\]$_DFF_P_/SE does not have access point

Both pins are on scan enable nets of 33 and 41 pins. We tried it twice more:
with a free site on each side of every new and resized cell, and with the
cells resized to the same width kept in place. Both stopped on the same two
pins, so the placement of their neighbours is not the cause, and the two
changes were taken back. The cause is not yet found, and no ECO database
was written, so the misses above stand.

top_route7: the new shard views, to global route
------------------------------------------------

A second build from synthesis (``build/flow_top_v``, commit 8f6bd43 for its
global route) used the shard views of commit cb37957, with the derates, the
input-slew tables and the 320 ps limit on the shard's input pins. It
stopped after the global route, since the detailed route and the ECO of
top_route6 could not both run in the session's memory.

====================== ============== ==============
Figure                 top_route6     top_route7
====================== ============== ==============
Placement, setup at SS +21.4 ps       +17.5 ps
Tree, setup / hold     -5.1 / -72.6   -0.1 / -83.2
Global route overflow  0 (4 extra)    0 (2 extra)
Wire                   1,116,827 um   1,127,163 um
Repair starts at       -163.8 ps      -57.5 ps
Setup after the stage  +0.02 ps       +0.24 ps
Hold after the stage   -27.3 ps       -81.0 ps
====================== ============== ==============

With the new views the placement's repair buffered 33 nets for slew and
capacitance, and the global route's repair started on a lane into
``u_shard4`` (``u_shard4/lane0_data[1]``), which the old views hid. The
preparation moved 16 loads across shards to the spine and reached one
register by a buffer. Hold repair stopped at -81.0 ps on request inputs
into ``u_port0``'s port registers (730 endpoints at first): the same class as
top_route6's, for the ECO.

