top_route4 and top_place5: the slot decode in the reorder buffers, judged at global route
=========================================================================================

top_route4 rebuilt the top from synthesis with two changes: the pipe and slot
decode of the results moved from the result crossbar into each reorder
buffer (design review C3), and the scan chains began and ended on flops
clocked straight from ``clk`` (commit c8a41c0). It was stopped in global
routing, and the RTL went back to the frozen version (commit e944ef1).

Placement and clock tree
------------------------

``make top-grt``, 6 threads. Synthesis, floorplan and placement took 16
minutes, the clock tree 17::

    regions.tcl: 15568 cells in 102.1 um at mid-spine, 12937 in 106.3 um south and 12115 in 103.4 um north of them
    scan_stitch.tcl: chain 0, u_shard0 and 860 flops
    worst slack max 20.74                   (placement)
    clock_balance.tcl: legalized, 435.6 to 479.0 ps over 257 groups
    tns max -81.08
    wns max -6.38
    worst slack min -15.28                  (after the tree's repair)

Each fence of the reorder buffers took 19 to 27% more cells than in
top_route3 (10,214 each), and the middle fence 1,000 fewer: the decode had
moved into the crowded fences.

Global route
------------

Three global routes ran from the same clock-tree database.

The first looped. After 30 iterations the router took the double-width rule
off one gated clock net and began again, four times in 70 minutes. Most of
its overflow was one net between two repair buffers in the channels north
and south of ``u_shard2`` (at x 92 um), which it could only route across the
shard::

    violation type: Vertical congestion
        srcs: net:net21230
        comment: capacity:0 usage:1 overflow:1
        bbox = (107.7300, 340.2900) - (108.3000, 340.8600) on Layer -

``global_route_pre.tcl`` now moves the buffers of such nets into the spine
(39 nets, 77 buffers, commit e0955bc). In the second route that net was gone,
but the overflow stayed at the top of the south fence, x 250 to 290 um and y
230 to 240 um, among the slot clock gates, and swung between 54 and 130
over iterations 15 to 25. The third route took the rule off all 224 gated
clock nets before starting (commit a008643) and read the same:

========= ================= ================= =================
Iteration first route       second route      third route
========= ================= ================= =================
5         1,182             981               876
10        609               172               137
15        617               54                126
20        108               130               stopped
========= ================= ================= =================

In this area each 10 x 5 um window of the fence holds 45 to 58% cells and
1,300 to 1,500 pins after the tree. top_route3's global route, with the
decode in the crossbar, had converged there after 15 iterations. We judged
the decode change a loss and took it back.

Spreading the buffers (top_place5)
----------------------------------

The buffers fill only the 80 um of their 106 um fences next to the middle
fence, at about 38% at placement, because the placement density of 0.50
lets them. Four ways of spreading them were tried on the placement of
top_route4:

* a placement density of 0.33 (a full run to global route, top_place5):
  the buffers filled their fences at 27 to 33%, but setup at placement fell
  to -89.4 ps on the ready loop between the strip and the spine (-98.1 ps
  after the tree), and the global route read 3,068 and then 2,606 overflows
  at iterations 5 and 10, so it was stopped;
* padding of 1 or 3 sites on the buffers' cells: the global placer ignores
  padding set per instance, and nothing moved;
* a partial placement blockage of 25 to 40% over the top 30 to 40 um of the
  south fence: the buffers moved down as intended (13 to 23% in the mouth,
  29 to 35% at the far end), but the placer stopped with GPL-0305 in every
  trial;
* a soft blockage over the top 18 um: GPL-0305 as well.

ECO on top_route3
-----------------

While these ran, ``eco.tcl`` ran on top_route3's final database (9 threads).
Its repair inserted 382 buffers for 420 slew violations, brought setup from
-71.8 ps to +5.0 ps on its own estimate, and added 85 hold buffers, so that
870 cells and 1,860 nets changed. The incremental global route of those nets
then ran for 75 minutes, taking the rule off 26 gated clock nets one at a
time, and was stopped unfinished.

What follows
------------

The next top (commit e944ef1 and later) has the frozen RTL, the chain ends
on ungated flops, the grid of top_ir1 and both global-route changes. The
mouth of the reorder-buffer fences is still open: what remains to try is
the placement of the result registers and of the buffers' write logic
within the spine, not the RTL.

Not run: detailed routing, sign-off and the project's own checks on any of
these databases.
