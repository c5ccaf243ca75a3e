top_grt1: the top's first clock tree and global route
=====================================================

The placed top of top_place2 went through ``make top-cts`` and the start of
``make top-route`` with the scripts of commit 5d17b25 (clock tree) before the
leaf balance gained its feed from the clock pin and its two-corner target.

Clock tree
----------

The stock tree builder made an H-tree over the whole die. Its branches cross
the shards and reach the spine and the channels by detours, and register
latency spread over 370 to 557 ps at SS. Variants of the builder's own
options (``-balance_levels``, ``-obstruction_aware``, smaller clusters,
BUFx12 lists, wider macro clusters) gave the same spread, within 20 ps. The
late ones sat in the spine between rows 1 and 2, fed by one wire buffer from
the middle channel across a shard::

    clkbuf_4_1_0_clk_regs  (115, 289)  352 ps
    wire19145              (132, 290)  376 ps
    wire19144              (164, 151)  462 ps   140 um across u_shard1
    clkbuf_leaf_100        (248, 213)  596 ps   at its flops

``flow/mfib/clock_balance.tcl`` now moves each late leaf buffer to an
earlier tree net close by and pads each early leaf with BUFx4 delay buffers
between its net and its registers. At SS alone that brought the leaves to
494 to 535 ps. The shard clock branches of ``flow/mfib/cts_post.tcl`` then
balanced each shard's input and output setup slack, for example::

    u_shard0 chain 1, setup 185.8 ps into the shard, -171.3 ps out of it
    u_shard0 earlier, setup -23.1 ps into the shard, 47.4 ps out of it
    u_shard0 chain 2, setup 0.2 ps into the shard, 21.3 ps out of it

After repair the tree stage ended at -16.5 ps setup (TNS -409 ps) and
-72.3 ps hold at FF. The hold misses were the request inputs of pipe 3,
whose port registers in the north-west corner of the strip sat 35 ps after
the mean at FF though only 7 ps after it at SS: their feed is one 197 um wire
across u_shard2, whose delay does not shrink at FF as the cells' do. The
balance now feeds that corner from the clock pin along the strip and
balances the mean of SS and scaled FF latency. In a trial on the same tree
the leaves then spread over 472 to 509 ps (-35 to +23 ps at SS, -18 to
+22 ps at FF around the mean).

Global route
------------

Global routing did not converge. After 14 of its 30 extra iterations, at
about two minutes each, it was stopped, and a run with one iteration and
``-allow_congestion`` gave the map::

    Layer   Resource   Demand   Usage   Overflow
    M2      1561507    332654   21.3%     9514
    M3      1931814    521596   27.0%    92650
    M4      1469117    307303   20.9%    10211
    M5      1416731    342583   24.2%    36420
    M6       897134     89126    9.9%     3153
    M7       903782    216481   24.0%     9992
    Total   8180085   1809743   22.1%   161940

Binned by location, almost all of it lay in the 29.6 um spine and the shard
pin bands beside it, at the two ends of the issue-cycle fence (y = 120 to
200 um and 400 to 460 um), where the lanes bound for the outer shards pass
the pipes' buses and the results. North and south the spine has only M3, M5
and M7, because M7 over a shard can be reached only from a channel. The
spine is therefore doubled (``TOP_SPINE = 60`` before rounding) and the top
placed again; see the next record.
