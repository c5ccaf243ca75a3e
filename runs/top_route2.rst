top_cts5 and top_route2: shard feed from the clock pin, second detailed route
=============================================================================

Clock tree (top_cts5)
---------------------

The tree was rebuilt on top_place4's placement with the shard clock pins fed
from the clock pin by BUFx12 120 um apart (scripts at 092ade7).
``make top-cts``, 8 threads, 20 min::

    clock_balance.tcl: built tree, 319.5 to 490.0 ps over 258 groups
    clock_balance.tcl: legalized, 442.1 to 479.9 ps over 258 groups
    cts_post.tcl: u_shard4 chain 1, setup 53.7 ps into the shard, 6.8 ps out of it
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    tns max -172.69
    wns max -11.26
    worst slack min -55.88

Every shard now has positive setup on both sides of its boundary before
repair (u_shard4 was at -44.5 ps on its results in top_cts4). Hold repair
again left a few request inputs short, the worst being
``u_port3/beat_data[55]`` at -57.8 ps. On that path the input delay counts
from the reference register ``u_port1/beat_data[68]``, whose clock comes 68 ps
earlier at FF than the capturing register's. About 37 ps of that is the 5%
OCV on the two branches and about 31 ps is real skew between the two leaf
groups. The path has 377 ps of setup slack, so delay can be added. The
global route's repair did that (below).

Global route (top_route2)
-------------------------

Commit 768cf1c pads the spine's cells over the reorder buffers' height by
two sites a side and legalizes them before the global route. In top_route1
most detailed-route markers stood in 5 um windows packed to 79% there::

    global_route_pre.tcl: 20420 cells padded in the spine from 190.3 to 255.7 um and from 364.0 to 428.5 um
    max displacement            6.0 u

The densest windows came down to about 67%. The global route converged after
15 extra iterations with no overflow, as before::

    Total         13087625       1934361           14.78%             0 /  0 /  0

Repair on the global route's parasitics ended at +0.045 ps setup and +9.2 ps
hold (hold margin 10 ps). The request inputs were mended there. After the
last legalization and incremental route, the stage's own report read
-20.4 ps setup (TNS -36.6 ps). The worst path is lane 3 into ``u_shard4``:
a BUFx2 drives 63 fF and the pin sees 815 ps of slew. There are also 79 slew
violations, mostly on scan inputs and reorder-buffer gates. These are for
the ECO on the routed database (``make top-eco``).

Repair took much longer than in top_route1: repair_design 1,207 s against
38 s, and repair_timing 1,720 s against 325 s. The padding is the only
change in the stage. Whether it causes this was not established.

Detailed route (top_route2)
---------------------------

12 threads, peak 36 GB. It came down as in top_route1, with only slightly
fewer markers from pass 5 on:

====== =========== =========== ========
Pass   top_route1  top_route2  Minutes
====== =========== =========== ========
0      53,592      54,316      24
1      25,819      25,889      35
2      26,327      25,867      30
3      6,202       5,721       26
4      3,241       2,655       14
5      2,034       1,845       10
6                  1,259       10
7                  921         8
8                  733         13
9                  572         18
10                 444         17
====== =========== =========== ========

The padding did not move the markers. Binned in 20 um squares, pass 5 still
has 1,431 of its 1,845 markers in the west half of the spine at y 220 to
260 um, the top of the south reorder-buffer fence beside ``u_shard1``'s pins,
and 344 at y 360 to 400 um, the matching place in the north fence. The nets
there are ``u_rob1``'s own, the result crossbar's ``rob_select`` and
``write_data``, and the slot clock gates' BUFx24 nets. Density was not the
cause: 5 um windows of the middle fence stand at 75 to 81% with almost no
markers. The passes after 7 ran on two to three threads' worth of CPU,
because a few workers in that square held up each pass.

Each reorder buffer takes 160 decoded slot selects from the result crossbar
(eight shards by twenty slots), and all four share the 224 write-data
lines, so every write-data bit has 80 slot loads. In the south fence the
two buffers' 320 selects and the write data leave the middle fence's south
edge within the 57 um of the spine and fan out to 40 slots, which fits
where the markers stand. Decoding the slot inside each buffer would cut its
selects to 48 lines (slot number and valid per shard). That is an RTL
change after freeze, and this record is its reason, should it be made.

The route was stopped in pass 11 at the end of the session, with no
database written, as in top_route1. The route stage now stops after pass 6
and saves its routing, and ``make top-routed`` continues from the saved
routing in parts (``flow/common/route_resume.tcl``), so that no part
outlasts a session. Trials of the continuation on a copy of the routed
shard (scripts of the commit with this record, except where said):

* With the wires of 44 nets removed, an ad-hoc session kept the other
  wires and left 201 and then 146 markers in its first two passes.
* From the clean routing, pass 0 also left 146 markers, so the router's
  first pass reroutes a good deal and each part repeats about one pass of
  work (4 min 46 s on 12 threads for the shard).
* From the clean routing, passes 0 to 2 stayed at 146 markers and the
  router then stopped with ``[ERROR DRT-1231] Pin
  u_queue/g_entry\[5\].write_fields\[21\]$_DFF_P_/SE does not have access
  point``, on a net the trial had not touched (script before the retry below
  was added). The script now removes the wires of such a net and runs the
  part again. With that retry the same trial ran to its end (17 min on 14
  threads) and wrote its database, but the second attempt left 315, 300
  and 296 markers in passes 0 to 2.

So the continuation runs and saves its routing, but on the shard it made a
clean routing worse and did not recover within three passes. Whether the
top's parts converge is not shown; a part should run at least as many
passes as the stage (``TOP_RESUME_ITERATIONS`` is 8).

Not run: the finishing stage, GDS, sign-off and the project's own checks of
the top, since there is no routed database.
