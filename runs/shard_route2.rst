shard_route2: the shard to GDS with the closure steps
=====================================================

``make shard-final`` took the shard of commit 8fb7d07 (bucket hash in the
shard) to GDS with the scripts of commit a280d30, from 04:44 to 05:40 on 8
threads. The global route had no overflow (14% of resources used) and the
detailed route converged to 0 violations in 7 iterations (from 8,940). ORFS's
final report gave +20.9 ps of setup slack. The ECO stage was not needed.

Each failure of shard_route1 had its own cause and fix:

* IR drop. The drop built up in the M1 and M2 rails of the way-slice
  channels, where a 5.4 um M5 pitch left some channels a single strap pair
  in the middle and clock buffers at the row ends 4 um of thin rail away.
  The M5 straps now repeat at an eighth of the SRAM pair width (5.68 um) and
  are 0.216 um wide, so every channel has straps near both ends of its rows.
* Clock-pin slew. The tree was sized for clock wires on M5, but the router
  had put most leaf nets on M2 and M3, with two to three times the
  resistance. Clock nets are now routed on M4 to M6.
* Setup on the lane inputs and hold on the scan paths. The repair margins
  are now 30 ps for setup and 15 ps for hold, with a 15% slew margin, so the
  hold repair no longer leaves buffers on paths without setup slack.
* Scan output. The stitch leaves a buffer between the last flop and
  ``scan_out``.

``signoff run signoff/mfib_shard.toml`` (out folder mfib_shard_route3) then
failed nothing but the pending list itself, whose shard rows had nothing
left under them, and the record, which had no row yet::

    pass setup/func/SS: 0.027476 ns, u_access/access_flip_a_position[4]$_DFF_P_/QN to g_way[5].u_way.u_sram/u_macro/wd_in[25]
    pass hold/func/SS: 0.023715 ns
    pass slew/func/TT: 32.849 ps (at most 60); 0 of 2549 pins over
    pass port_skew/func/SS/clk: 0.015668 ns (at most 0.045)
    pass drop/VDD: 0.19614 % (at most 0.5)
    pass drop/VSS: 0.30243 % (at most 0.5)

===================== ============== ===========
Figure                shard_route1   shard_route2
===================== ============== ===========
worst setup, SS       -25.1 ps       +27.5 ps
hold, FF              -0.6 ps        +6.0 ps
clock-pin slew, TT    87.7 ps        32.8 ps
IR drop               0.89%          0.30%
cells (placed)        19,801         20,687
cell area             2,863 um2      3,028 um2
utilization           53.5%          54.1%
power                 57.2 mW        57.5 mW
===================== ============== ===========

All figures on SRAM paths rest on the typical-only SRAM view and are
estimates, as is the power of the SRAMs (49.0 mW of the total).

A second full run on the same database with ``--record`` (out folder
mfib_shard_final, with the shard rows taken off the pending list) wrote
``runs/signoff.csv`` and ended ``SIGNOFF PASS mfib_shard: 27 passed``. The
ECO stage (``make shard-eco``) is written, but its detailed route had not
converged when it was stopped, so sign-off ran on the base build and the ECO
remains untried on a routed result.

.. image:: shard_route2/routing.png
