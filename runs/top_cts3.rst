top_cts3: the top's clock tree in groups, shard feeds and port buffers
======================================================================

The clock-tree stage of top_cts2 stopped in hold repair. Its tree had three
faults, each read from the paths of an analysis copy of that stage:

- The tree builder hangs the 112 clock gates on a tree of their own, which
  shares only the first 100 ps with the registers' tree. A scan path from a
  gated reorder-buffer slot to the release register then carried about
  300 ps of clock path on each side with no common part, and the 5% derate
  on both took 30 ps of its hold slack before any skew.
- Each shard clock pin hung from the nearest leaf, about 450 ps into the
  tree. A shard's own tree adds about 150 ps below its pin, so its inputs
  missed hold (lanes -118 ps, reset -100 ps, scan_en -250 ps) and the two
  south shards missed setup on their results by 225 ps.
- The far corners of the strip were moved to a net near the clock pin and
  then padded with about 300 ps of BUFx4, and the rest of the tree was padded
  up to them, to 462 to 504 ps.

Changes
-------

``flow/mfib/clock_balance.tcl`` now balances groups: the registers on one
leaf net, or those behind one clock gate. Every gate moves onto the
registers' tree at a net about one gate delay ahead of its registers, and
the gates' own tree is then removed (104 buffers). A late group is fed from
an earlier net by a chain of BUFx12 that starts at the source and puts one
buffer every 60 um along the strip, the spine or a channel, never over a
shard. Chains are costed at 0.7 ps/um at SS, which is what they measured.

``flow/mfib/cts_post.tcl`` feeds each shard clock pin by a chain of its own
from the net where the tree splits (net19155, at 133, 310 um in the middle
channel), then adds BUFx4 at its end until the setup slack into the shard
equals the slack out of it. It puts a BUFx4 on every port (356 inputs, 128
outputs): an input drove its register's pin directly, where hold repair
adds no delay, and an input's budget counts from a reference register with
no common clock path, so the derate costs it about 50 ps of hold at this
insertion delay. The SDC is now read once the tree is complete, so that the
reference register is chosen on the final tree, and hold repair may use the
kit's HB delay cells.

Result
------

``make top-cts`` on the placement of top_place3, 8 threads, 20 min::

    clock_balance.tcl: built tree, 338.3 to 494.4 ps over 251 groups
    clock_balance.tcl: 104 idle tree buffers removed
    clock_balance.tcl: legalized, 447.4 to 484.9 ps over 251 groups
    cts_post.tcl: u_shard0 chain 1, setup 34.7 ps into the shard, -14.3 ps out of it
    cts_post.tcl: u_shard1 chain 7, setup 105.5 ps into the shard, 79.2 ps out of it
    cts_post.tcl: u_shard4 chain 1, setup 87.4 ps into the shard, -37.1 ps out of it
    [INFO RSZ-0046] Found 6093 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -78.013 | -57830.137 | u_shard1/scan_in
    final |       0 |      10 |            0 |    +0.3% |   9.376 |   0.000 | u_port1/beat_shards[46]$_DFF_P_/D
    tns max -49.50
    wns max -8.99
    worst slack min 8.75

============================== ============ ============
Figure (flow parasitics)       top_cts2     top_cts3
============================== ============ ============
group latency at SS, ps        462 to 504   447 to 485
hold before repair, ps         -250         -78.0
hold endpoints before repair   6,671        6,093
hold after repair, ps          -35.1 (stop) +8.75
setup after repair, ps         n/a          -9.0 (TNS -49.5)
============================== ============ ============

The two south shards still balance at about zero on both sides: their lanes
and results each span about 200 um of spine. The figures are the flow's,
with clock wires estimated on M5 and signal wires from placement.

Global route of this tree
-------------------------

A trial global route of the balanced tree (before repair) overflowed by
20,748 after its first iteration (161,940 with the 30 um spine), and 30
extra iterations did not converge in 70 minutes, so it was stopped::

    M3             3099019        469930           15.16%             1 / 11 / 10712
    M5             2276584        303055           13.31%             1 /  7 / 5974
    Total         13087506       1757220           13.43%            14 / 25 / 20748

Binned by location, 21,000 of it lay in the west half of the spine beside
the reorder buffers (x 225 to 250 um, y 200 to 280 and 360 to 400 um). The
buffers had packed at 61% against the middle fence, in 42 um of the spine's
height, while their fences reached the die's edge. Their fences are now
sized for 30% and placed against the middle fence, and the placement
density is 0.50 (the strip's pockets and the middle fence stand at 32 to
45%). The top is being placed again with these; see the next record.
