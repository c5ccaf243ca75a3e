shard_place1: the shard through placement
=========================================

The full-size shard (``WAYS = 8``) was synthesized and placed with
``make shard-place`` (NUM_CORES=8, 4 min 34 s from a clean build) at the RTL of
commit 29253a6.

Synthesis gave 15,161 cells including the 8 SRAMs, 13,206 um2 of which
1,966 um2 is logic. That is well under the plan's estimate of 22,500 cells a
shard. Together with the top (about 37,000 cells in its first synthesis) the
block comes to about 160,000 cells before placement and about 190,000 placed,
so ``WAYS`` stays at 8, the value within 6 to 8 nearest the planned 200,000.

The first synthesis had 35% SLVT cells against the 28% limit, so synthesis now
maps to LVT and RVT and leaves SLVT to timing repair (1 cell after placement).
``swapMaster`` refuses DFFHQN to SDFH because the pin counts differ, so the
scan swap rebuilds each flop under its own name.

The core is 205.0 x 129.6 um at 51.6% utilization. The way-slice channels are
37% to 58% full after the halos. A trial global route had no overflow.

From ``3_detailed_place.rpt``::

    detailed place report_tns
    tns max 0.00
    detailed place report_worst_slack
    worst slack max 26.14

The worst path runs from ``lane_valid[0]`` through nine cells of the enqueue
select into a queue entry. A trial clock tree moved the worst path to the
enable of a queue entry's clock gate (-20 ps): the gate's enable waited for
the lane order. The gate now opens for every free entry among the next four
when any lane is valid, so its enable is one OR of the lane valid bits after
registers, and an entry that takes no lane loads zeros.

.. image:: shard_route1/placement.png
