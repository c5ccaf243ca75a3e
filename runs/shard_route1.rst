shard_route1: the shard to GDS and its first sign-off run
==========================================================

``make shard-final`` took the shard of commit 29253a6 (with the queue's new
gate enable) from RTL to GDS in 28 min 15 s on 8 threads. The clock tree, the
global route (no overflow, 13% of resources used) and the detailed route (0
violations after 7 iterations, from 7,405) all converged. ORFS's final report
gave a worst setup slack of -21.9 ps.

``signoff run signoff/mfib_shard.toml`` then passed 22 checks, among them
equivalence, RTL match, structure, routing, DRC, LVS, power (57.2 mW, of
which 49.0 mW in the SRAMs), coverage (100% of lines and branches) and mutants
(96.7% over all modules, 85% in control). It failed these::

    fail setup/func/SS: -0.025116 ns, lane_valid[2] to u_queue/g_entry[0].word[5]$_DFF_P_/D;
         57 of 5645 endpoints miss, by 0.492 ns in all
    fail hold/func/FF: -0.000613 ns, g_way[2].u_way.stored_difference[19]$_DFF_P_/QN to
         g_way[1].u_way.stored_difference[12]$_DFF_P_/SI; 2 of 5645 endpoints miss
    fail slew/func/TT: 87.699 ps (at most 60), u_access/stage_ingress[5]$_DFF_P_/CLK; 7 of 2329 pins over
    fail slew/func/SS: 1 pins over; worst place3827/A 0.3561 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
    fail drop/VDD: 0.89329 % (at most 0.5), 6.25 mV at delaybuf_6_clk (118.8, 74.25)
    fail gatesim: reorder slot 9 written while valid (from a random start)

The gate-level failure was in the bench's RTL around the shard: the reorder
buffer's assertion fired at the first edge of a random start, before reset
had acted. The assertions now wait for a reset (commit 9c081da), and gatesim
then passed 24 of 24 runs.

The setup misses are all lane inputs into queue entries. The path has 300 ps
outside, then the input buffer, the enqueue select (about six levels) and a
fan-out of 44 to the entry's data bits, and hold repair had put a buffer on
it, because the input's minimum delay is zero and the gated entry flops are
clocked about 140 ps after the mean. The IR drop builds up in the M1 and M2
rails between the 5.4 um pitch M5 straps, worst at the large clock buffers.
The next step closes these in the flow and by a scripted ECO on the routed
database.

===================== ============== ===========
Figure                shard_place1   shard_route1
===================== ============== ===========
worst setup, SS       +26.1 ps       -25.1 ps
hold, FF              n/a            -0.6 ps
clock-pin slew, TT    n/a            87.7 ps
IR drop               n/a            0.89%
cells (placed)        14,945         19,801
===================== ============== ===========

.. image:: shard_route1/routing.png
