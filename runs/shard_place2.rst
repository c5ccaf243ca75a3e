shard_place2: the shard with the bucket hash, through placement
===============================================================

The top's first placements showed that the bucket CRC at the head of the
holding buffer could not close (about -1,000 ps into the lane registers), so
the bucket is now hashed in the shard, from its head register into a new
access register one cycle before the SRAMs, and the lanes carry the seed in
force at issue (commit 8fb7d07). This run placed that shard with
``make shard-place`` at commit 7784f38, with the grid and scan changes of
commit a280d30 in the working tree, in 5 min 7 s on 6 threads.

Synthesis gave 16,880 cells (shard_place1: 15,161), the difference being the
hash and the access register of about 150 flops. From
``3_detailed_place.rpt``::

    tns max 0.00
    worst slack max 28.33

``scripts/check_floorplan.py`` passed every item on the global placement.

===================== ============== ============
Figure                shard_place1   shard_place2
===================== ============== ============
synthesized cells     15,161         16,880
worst setup, SS       +26.1 ps       +28.3 ps
===================== ============== ============

.. image:: shard_place2/placement.png
