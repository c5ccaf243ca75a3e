top_ir1: more M7 and M8 over the shards for the top's static drop
==================================================================

The routed top of run top_route3 dropped 3.29% on VDD and 3.16% on VSS in
sign-off's ir check, against the top's 2.0%. The worst nodes were one per
shard, east column worse on VDD and west column worse on VSS::

    3.292 % (at most 2), 23 mV at u_shard5 (391.257, 235.797)
    3.1557 % (at most 2), 22.1 mV at u_shard0 (124.659, 90.693)

Cause
-----

In this measurement each shard's 57.5 mW enters the grid at the midpoint of
each of its 24 M6 supply straps per net, on the shard's centre line (x =
124.659 um in the west column, 391.257 um in the east), about 3.4 mA at each.
From there the current runs along the 0.288 um M6 pin strap to the nearest
M7 strap of its net, up to 5.9 um away, along the 0.544 um M7 strap to an M8
strap up to 10.8 um away, and along M8 to an M9 strap, which sign-off takes as
the source. The via arrays (V6 4 x 7 cuts, V7 21 x 7, V8 14 x 14) add
little. The three metal legs each cost several mV, and the largest segment
currents, about 7 mA, are on M8 beside the west centre line.

Trials
------

Each trial ran the changed ``pdn.tcl`` on a copy of top_route3's
floorplan database, moved the supply shapes that changed into a copy of its
routed ``6_final.odb``, and ran ``signoff run signoff/mfib.toml --only ir``
on it (about 12 minutes each, 2 threads). The unchanged script reproduced the
routed grid, and the baseline figures, exactly.

===== ========================================================= ========= =========
Trial Change                                                    VDD       VSS
===== ========================================================= ========= =========
0     none                                                      3.292%    3.156%
1     M7 over the shard columns, a strap of each net every      1.330%    1.209%
      5.4 um; core M8 at 7.2 um pitch everywhere
2     M7 over the shard columns only                            2.091%    1.848%
3     M7 at 5.4 um pitch in the shards' macro grid              2.474%    2.228%
4     M7 as in trial 2; M8 at 7.2 um pitch in the shards'       1.507%    1.260%
      macro grid only, joined to M7 and M9
===== ========================================================= ========= =========

Both layers need the metal. M7 alone leaves VDD over 2%. M7 straps in the
shards' macro grid replace the core's M7 there rather than add to it, so
trial 3 gains less. Trial 4 keeps the spine's M7 and M8 as they were, so the
north-south buses of the spine lose no track, and its worst node is now the
clock buffers at (137, 310) in the middle channel, whose own rails and via
stacks set the figure::

    1.5074 % (at most 2), 10.6 mV at clkmove_100_1 (137.484, 310.23)
    1.2603 % (at most 2), 8.82 mV at clkmove_101_1 (137.484, 310.5)

Trial 4 is now in ``flow/mfib/pdn.tcl``. Over the shard columns the extra
M7 straps take four more 0.544 um straps of each 10.8 um, about a third of
the M7 tracks there, where the routed top had 211 um of signal M7.

Not checked
-----------

The figures come from top_route3's routing with the new supply shapes laid
over it (13 of its M7 segments, 28 um, overlap new straps), so they are
estimates until a top routed with this grid has been through sign-off. No
DRC, LVS, routing or timing check ran on the trial databases.
