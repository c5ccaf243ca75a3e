top_place4, top_cts4 and top_route1: reorder buffers spread, first detailed route
=================================================================================

Placement (top_place4)
----------------------

With the reorder-buffer fences sized for 30% and a placement density of
0.50 (commit 047d3ea), ``make top-place`` took 12 min on 8 threads::

    regions.tcl: 16575 cells in 106.1 um at mid-spine, 10214 in 92.7 um south and 10214 in 92.7 um north of them
    worst slack max 12.57
    tns max 0.00

The floorplan check passed every item. The reorder buffers now cover about
62 um of the spine's height on each side (5% to 95% of their cells) against
42 um before, so they stand at about 42% instead of 61%. Setup at placement
fell from +26.0 to +12.6 ps.

============================ ============= =============
Figure                       top_place3    top_place4
============================ ============= =============
setup at placement, ps       +26.0         +12.6
reorder buffers, um of spine 42 and 41     61 and 60
============================ ============= =============

Clock tree (top_cts4)
---------------------

``make top-cts``, 8 threads, 19 min, same scripts as top_cts3::

    clock_balance.tcl: built tree, 319.5 to 490.0 ps over 258 groups
    clock_balance.tcl: 79 idle tree buffers removed
    clock_balance.tcl: legalized, 442.1 to 479.9 ps over 258 groups
    cts_post.tcl: u_shard4 chain 1, setup 130.9 ps into the shard, -44.5 ps out of it
    worst slack max -99.50
    worst slack min -100.09
    [INFO RSZ-0046] Found 6014 endpoints with hold violations.
    final |       5 |       7 |            0 |    +0.3% | -55.322 | -77.314 | u_port3/beat_data[63]$_DFF_P_/D
    tns max -84.84
    wns max -6.23

Hold repair left two request inputs short (-55.3 ps, TNS -77 ps), and
setup ended at -6.2 ps. The south-east shard wants its clock about 90 ps
earlier than its chain from the split net can bring it (-44.5 ps on its
results, +130.9 ps on its lanes). A feed straight from the clock pin with
BUFx12 120 um apart was tried afterwards on the same placement, in an
analysis copy of the stage (before repair), and balanced every shard with
both sides positive::

    cts_post.tcl: u_shard0 chain 3, setup 44.5 ps into the shard, 27.5 ps out of it
    cts_post.tcl: u_shard4 chain 1, setup 53.7 ps into the shard, 6.8 ps out of it
    cts_post.tcl: u_shard7 chain 1, setup 23.3 ps into the shard, 40.9 ps out of it

That feed came into the scripts with the commit that adds this paragraph, so the
routed top of top_route1 still has the feed from the split net.

Global route (top_route1)
-------------------------

The first iteration of a trial on this tree overflowed by 6,573 (20,748
before), nearly all of it in the west half of the spine at y 200 to
240 um, where pipe 0's holding buffers cross the reorder buffers. The flow's
global route then converged after 15 extra iterations::

    Total         13087699       1929767           14.74%             0 /  0 /  0

and its repair brought setup to +0.06 ps and hold to +6.3 ps, on the flow's
estimates from the global route (hold margin 10 ps)::

    final |       3 |     294 |       38 |      2 |    18 |    +0.0% |    0.061 |    -2708.3 |        0.0 |      0 | u_port2/beat_shards\[23\]$_DFF_P_/D
    final |       0 |       8 |            0 |    +0.0% |   6.319 |   0.000 | u_rob2/g_slot[16].stored[12]$_DFF_P_/SI

The detailed route (12 threads, peak 35 GB) came down over its first six
passes, and was stopped in its seventh, at the session's end, with 2,034
markers left. No GDS and no sign-off run of the top exist yet.

====== ======== ========
Pass   Markers  Minutes
====== ======== ========
0      53,592   23
1      25,819   33
2      26,327   29
3      6,202    26
4      3,241    14
5      2,034    11
====== ======== ========

Pass 5 left 2,034 markers, mostly eolKeepOut, shorts and spacing on M2 to
M4, as in the earlier passes. The shard's route went 8,940, 2,052, 1,661,
91, 15, 15, 0 in 36 minutes.

.. image:: top_place4/placement.png
