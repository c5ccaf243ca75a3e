top_place3 and top_cts2: the top with a 57 um spine
====================================================

After the global route of top_grt1 overflowed in the spine, the spine was
doubled (commit 9c6ed14, RTL of 7784f38 unchanged). ``make
top-place`` then took 11 min 51 s on 8 threads::

    floorplan.tcl: 495.94 x 619.92 um, strip 19.98, spine 57.24, channels 10.80, end bands 25.92 um
    regions.tcl: 16575 cells in 106.1 um at mid-spine, 10214 south and 10214 north of them
    worst slack max 26.00         (after repair_legal.tcl)
    tns max 0.00

``scripts/check_floorplan.py --level mfib`` passed every item on the placed
database (outline 1.25:1, columns, 10.8 um channels, pin order, scan flops).
The picture shows the issue-cycle fence at mid-spine, now 106 um tall, with
the reorder buffers packed close against it rather than spread north and
south.

The clock-tree stage (top_cts2, ``make top-cts``, commit of this record)
did not finish. The leaf balance worked as in its trial (462 to 504 ps over
172 leaves, the north-west corner of the strip fed from the clock pin), and
six of the eight shard chains balanced their input and output slack. The two
south shards found no tree net early enough within 150 um::

    cts_post.tcl: u_shard0 chain 1, setup 249.4 ps into the shard, -224.6 ps out of it
    clock_balance.tcl: no tree net 257.0 ps earlier near clkbuf_u_shard0_0 at 231 93
    cts_post.tcl: u_shard4 chain 1, setup 160.9 ps into the shard, -84.2 ps out of it

With the shorter issue fence the results of the outer shards travel about
200 um to the result registers, so they need the shard clock well ahead of
the top's registers. Hold repair then met 6,671 endpoints short at FF and
stopped after 10,889 buffers::

    final | 43 | 10889 | 0 | +0.4% | -35.116 | -1347.329 | u_port0/beat_data[41]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Binned by start and end before repair, the misses were spread over the whole
top: the request inputs (about 540 endpoints, -41 to -102 ps), reorder
buffer to reorder buffer (1,262, -48 ps), port to request crossbar (434,
-54 ps), and the lanes into the shards (606, -118 ps, most of them into the
two south shards, whose clock stayed late). Not yet done: an early clock
source for the outer shards (a chain from the root along the spine), hold
margin within the reorder buffers' gated branches, and the route.

.. image:: top_place3/placement.png
