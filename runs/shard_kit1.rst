shard_kit1: the kit update as an ECO on the frozen shard
=========================================================

``make shard-kit-eco NUM_CORES=4`` took the final database of run
shard_route2 (variant base, left as it was) through the kit update into the
variant kit: the banned cells replaced in place, repair under the raised
wire capacitance, legalization with every unchanged cell locked, an
incremental route of the changed nets, and the flow's final report and GDS.
It took 49 minutes on 4 threads, 45 of them in the detailed route, which
converged to no violation in 7 passes (from 8,495); shard_kit2 took 46.

Cells replaced, by rule:

=========================================== =======
Rule and cells                              Cells
=========================================== =======
next drive, BUFx2 to BUFx3 (R, L, SL)       3,526 + 878 + 62
four inputs, OAI22x1 to OA22x2 + INVx1      35
four inputs, AOI211x1 to AO211x2 + INVx1    29
four inputs, AOI22x1 to AO22x1 + INVx1      7
=========================================== =======

No INVxp33, NAND2xp33 or NOR2xp33 was in the layout, since the flow's own
list already bars every xp drive. The AO or OA gate keeps the old instance
and its name, and an inverter named after it (``_4272__inv`` for
``_4272_``) drives the old output net.

In the ECO's own timing, on the raised extraction, the shard had +10.2 ps of
setup and +7.3 ps of hold slack before the replacement, and +10.2 ps and
+0.15 ps after it: 3,509 of the BUFx2 cells are hold buffers, and BUFx3 is
quicker. Repair added 4 buffers on 2 slew nets and 3 hold buffers, and found
no setup path under its 5 ps margin. Legalization moved 2,452 of the 4,537
replaced cells, 0.1 um on average and 18.3 um at most, since BUFx3 is a site
wider than BUFx2 and most had a locked neighbour at their right. 7,366 nets
were routed again.

The first run's sign-off failed routing, lvs and parasitics on 50 open
nets, all between a new AO or OA gate and its inverter. The replacement ran
before ``global_route -start_incremental``, so the global router had no
guide for those nets and the detailed router left them unrouted. The
incremental route now starts before any edit, in the shared part that
loads the database (run shard_kit2, below). That part runs the extraction
in a session of its own, since extraction rewrites the wires that it reads
and drops the router's patches (36,392 of them in this database), which the
ECO would otherwise write out without them.

Sign-off with the raised rules at SS, TT and FF (``signoff run
signoff/mfib_shard_kit.toml``):

===================== ============== ============ ============
Figure                shard_route2   shard_kit1   shard_kit2
===================== ============== ============ ============
worst setup, SS       +27.5 ps       +13.7 ps     +9.9 ps
hold, FF              +6.0 ps        +4.1 ps      +4.6 ps
worst slew, SS        249.2 ps       262.7 ps     262.6 ps
clock-pin slew, TT    32.8 ps        34.8 ps      34.8 ps
IR drop, VDD / VSS    0.20 / 0.30%   0.20 / 0.31% 0.20 / 0.31%
cell area             3,028 um2      3,098 um2    3,098 um2
power                 57.5 mW        57.9 mW      57.9 mW
cells added           n/a            78           78
cells resized         n/a            4,537        4,537
cells moved           n/a            2,452        2,452
nets rerouted         n/a            7,133        7,196
open nets             0              50           0
===================== ============== ============ ============

Cells added, resized and moved and nets rerouted are sign-off's frozen
figures against the base database. shard_route2's figures are on the kit's
own rules.

shard_kit2 made the same replacements, repairs and moves, and its sign-off
(out folder mfib_shard_kit, with ``--record``) ended ``SIGNOFF PASS
mfib_shard_kit: 29 passed``, the frozen pins, pin order, outline and
placement among them, with the 2,452 moved cells excepted by name. The 50
nets that it routed took 3.8 ps of the setup slack: the worst path, from
``lane_valid[0]`` into the queue's entry 6, passes through two of the new
gate and inverter pairs, one of them on a net that shard_kit1 left open. The worst hold, at FF, runs from ``lane0_data[90]`` into the same
queue.
