top_place1: the top through placement
=====================================

The top (commit 7784f38 RTL) was synthesized and placed with ``make top-place``
on the views of shard_place2, in 20 min 33 s on 6 threads. The scripts were
those of commit 3203337, except that global placement still ran
routability-driven (the setting ``GPL_ROUTABILITY_DRIVEN = 0`` came after that
step). Earlier trial placements with the first RTL had reached -1,340 ps.
Their worst paths showed three faults in the RTL structure, which were fixed
before this run:

================================================ ========== ==================================
Path                                             Slack      Fix
================================================ ========== ==================================
seed select, rotation and CRC into lane bucket   -1,011 ps  bucket hashed in the shard
one reset register to every control flop         about -1,300 ps  a reset copy per region
port register, 350 um, 48 XOR trees into tags    -307 ps    trees on the request pins in c0
================================================ ========== ==================================

Synthesis gave 39,406 cells including the eight shard instances, so the top's
own logic is about 39,400 cells against the plan's 19,000, most of it in the
reorder buffers' write multiplexers. With eight placed shards of about 20,000
cells the block comes to about 200,000 cells. ``scripts/check_floorplan.py``
passed every item: outline 468.3 x 585.4 um (1.250), shards in two columns
(west R0, east MY), row channels of 10.8 um, the west-edge pin order, scan pins
on the south edge, 6,875 scan flops. ``signoff run --early`` passed lock,
placement, sdc, constrained and exceptions.

From ``3_detailed_place.rpt``::

    tns max -1356.30
    worst slack max -79.87

    Startpoint: u_request_xbar/lane0_data[24]$_DFF_P_
    Endpoint: u_shard0 (rising edge-triggered flip-flop clocked by clk)
      ...  472.19   data arrival time
      -480.68  392.32   library setup time
                -79.87   slack (VIOLATED)

The worst paths are the lane broadcast from the issue registers in the middle
of the spine to the far shards (u_shard0 at the south end), with about 350 ps
of wire and buffers, into the shard's lane inputs, whose view asks 481 ps of
setup because of the shard's own enqueue select (about 560 ps inside, against
the plan's 300 ps outside). The boundary is therefore short by about 80 ps in
total, and placement cannot recover it. The next step is structural: copies
of the issue registers for the north and south halves of the spine, which
halve the broadcast wire, and a shallower enqueue in the shard (the top can
send each lane's queue entry, which it already knows from its occupancy copy).
The top is not yet within the 45 ps of the target.

.. image:: top_place1/placement.png
