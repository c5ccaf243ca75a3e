Runs
====

One row per run that decided something. Setup is the worst slack at SS in
``func``, hold the worst slack at FF, both in ps. Overflow is the global
route's total overflow, DRC the router's final count, and area the standard
cell area in um2. Figures from ORFS reports have an ideal clock at placement
and estimated parasitics before routing. Every figure that includes an SRAM
path rests on the typical-only SRAM view and is an estimate.

================ ========= ======== ========== ======== ======== ===== ======== =========================================
Run              Level     Commit   Stage      Setup    TNS      Hold  Overflow DRC / area
================ ========= ======== ========== ======== ======== ===== ======== =========================================
shard_place1     shard     29253a6  placement  +26.1    0        n/a   n/a      n/a / 2,359 (placed, 51.6%)
shard_route1     shard     29253a6  GDS        -25.1    -492     -0.6  0        0 / 2,863 (signoff, 53.5%)
shard_place2     shard     7784f38  placement  +28.3    0        n/a   n/a      n/a / 16,880 cells synthesized
shard_route2     shard     a280d30  GDS        +27.5    0        +6.0  0        0 / 3,028 (signoff, 54.1%)
shard_kit1       shard     3956fc9  kit ECO    +13.7    0        +4.1  n/a      0 / 3,098; 50 new nets left open
shard_kit2       shard     3956fc9  kit ECO    +9.9     0        +4.6  n/a      0 / 3,098 (signoff, raised RC)
top_place1       top       3203337  placement  -79.9    -1,356   n/a   n/a      n/a / 84% with the shards
top_place2       top       902daf5  placement  +9.9     0        -8.4  n/a      n/a / 6,135 (84% with the shards)
top_grt1         top       5d17b25  global rt  -16.5    -409     -72.3 161,940  n/a / 30 um spine, tree built
top_place3       top       9c6ed14  placement  +26.0    0        n/a   n/a      n/a / 57.2 um spine
top_cts2         top       d552a09  clock tree n/a      n/a      -35.1 n/a      n/a / stopped, RSZ-0060
top_cts3         top       047d3ea  clock tree -9.0     -49.5    +8.75 n/a      n/a / top_place3's placement
top_place4       top       047d3ea  placement  +12.6    0        n/a   n/a      n/a / rob fences at 30%, density 0.50
top_cts4         top       047d3ea  clock tree -6.2     -84.8    -55.3 n/a      n/a / two request inputs short
top_route1       top       c6b2ea9  det. route +0.06    0        +6.3  0        2,034 / stopped at pass 6
top_cts5         top       092ade7  clock tree -11.3    -172.7   -55.9 n/a      n/a / shard feed from the clock pin
top_route2       top       768cf1c  det. route -20.4    -36.6    +9.2  0        444 / stopped in pass 11
top_route3       top       963c7f9  GDS        -71.8    -2,577   -38.8 0        146 / 1,259 markers left, signoff
top_ir1          top       963c7f9  IR trials  n/a      n/a      n/a   n/a      top_route3 regridded: 1.51% VDD, 1.26% VSS
top_route4       top       a008643  global rt  -6.4     -81.1    -15.3 126      n/a / stopped; decode in the buffers, taken back
top_place5       top       c8a41c0  global rt  -98.1    -489.1   -69.8 2,606    n/a / density 0.33, stopped
top_route5       top       411b024  global rt  -200.7   -2,102   +8.3  0        n/a / new grid; kept for the detailed route
top_place6       top       e944ef1  global rt  -18.0    -1,154   -68.2 32,717   n/a / buffers spread after placement, not kept
top_place7       top       dc5cf0a  placement  -77.2    -299.6   n/a   n/a      n/a / result stores, release logic unfenced
top_place8       top       dc5cf0a  placement  +21.4    0        n/a   n/a      n/a / 6,937; release logic at the pipes' pins
top_cts6         top       dc5cf0a  clock tree -5.1     -24.5    -72.6 n/a      n/a / request inputs short of hold
top_route6       top       8763ab4  GDS        -37.4    -2,291   -41.5 0        0 / 8,014, signoff: no marker, LVS clean, IR 1.96%
top_route7       top       8f6bd43  global rt  +0.24    0        -81.0 0        n/a / new shard views; stopped for top_route6's ECO
top_eco1         top       54b6e5c  ECO        -183.1   -14,130  -21.5 n/a      0 / round 1 on top_route6, signoff without drc
top_eco2         top       e514060  ECO        -79.7    -5,344   -1.6  n/a      0 / 8,217, frozen top, signoff OPEN
top_eco3         top       e514060  ECO        n/a      n/a      n/a   n/a      n/a / killed in its route by the memory limit
top_eco3         top       e846e03  ECO        -17.5    -20.5    -2.7  n/a      0 / round 3 alone; slack, electrical, clocks only
top_eco4         top       cf15729  ECO        +0.06    0        +4.3  n/a      0 / round 4 and Vt stage, frozen top
top_kit1         top       0c3196f  kit ECO    -14.9    -93.5    -40.9 0        0 / kit top, every net routed again
top_kit2         top       ce0ca7a  kit ECO    +1.81    0        -2.4  n/a      0 / round 2; 4 slew pins, 1 clock pin left
top_kit3         top       66264e6  kit ECO    +5.71    0        +3.2  n/a      0 / round 3, incremental route; 1 slew pin left
top_kit4         top       66264e6  kit ECO    +4.61    0        +5.1  n/a      0 / 8,623, kit top, signoff OPEN (drc tool row)
release1         shard     50515e6  GDS        -15.3    n/a      n/a   0        0 / RTL of D7; 19 lane-input endpoints miss in sign-off
release1         shard     24660e6  ECO        -74.7    -1,908   n/a   n/a      n/a / pin swaps; a 75-load net rerouted, flow report
release1         shard     76f8119  GDS        +18.0    0        -2.7  0        0 / 3,131; fanout limit 24, flow report
release1         shard     76f8119  ECO        +18.1    0        n/a   n/a      179 / stuck after DRT-1231, flow report
release1         shard     8947d04  ECO        +13.1    0        +5.0  n/a      0 / 3,010, frozen shard, sign-off passes but the pin table
release1         top       8947d04  global rt  +0.01    0        -53.9 0        n/a / new shard views, flow estimate
release1         top       8947d04  GDS        -23.9    -519     -73.8 0        0 / 8,543; before the ECO rounds, sign-off's timing
release1         shard     b78ba9d  sign-off   +13.1    0        +5.0  n/a      0 / 3,010, frozen shard, SIGNOFF PASS, --release too
release1         shard     b78ba9d  sign-off   +17.9    0        +4.5  n/a      0 / 3,089, kit shard, SIGNOFF PASS, --release too
release1         top       b78ba9d  ECO        -61.8    -1,028   n/a   n/a      0 / round 1, every net again, flow report
release1         top       b78ba9d  ECO        -4.55    -27.7    n/a   n/a      167 / round 2, 324 nets, flow report
release1         top       3c1acc6  ECO        -22.5    -35.1    n/a   n/a      0 / round 3, 63 nets, flow report
release1         top       3c1acc6  sign-off   +5.48    0        +3.8  n/a      0 / round 4; 1 slew pin, 46.2 ps port skew
release1         top       33495df  ECO        n/a      n/a      -7.8  n/a      0 / round 5, 26 nets; 885 ps slew pin, its own Vt stage
release1         top       0f195dc  sign-off   +5.55    0        +5.1  n/a      0 / round 6, frozen top; 1 slew pin (547 ps), 3 checks
release1         top       5f457e6  sign-off   +5.59    0        +5.1  n/a      0 / round 7, scan-enable chain rerooted; OPEN (drc tool row), flat -0.68
release1         top       e759b7b  sign-off   +5.59    0        +5.1  n/a      0 / 8,237, eco8 Vt stage, frozen top, OPEN (drc tool row)
release1         top       ee3c141  kit ECO    -22.2    n/a      n/a   n/a      0 / kit round 1 on eco8, every net again, flow report
release1         top       ee3c141  kit ECO    -2.65    n/a      n/a   n/a      0 / kit round 2, 764 nets, flow report
release1         top       ee3c141  kit ECO    +0.82    0        -5.2  n/a      0 / kit round 3; a clock branch rerooted, 3 checks; stopped
release1         top       4176cb5  kit ECO    +0.44    0        -5.2  n/a      0 / kit round 3 again; 2 slew pins, 3 checks
release1         top       4176cb5  kit ECO    +3.46    0        +1.6  n/a      0 / kit round 4; 2 slew pins (390 ps), sign-off stopped
release1         top       0b2cce3  kit ECO    +5.34    0        +5.0  n/a      0 / kit round 5; sign-off stopped, flat -0.05
release1         top       b2b171e  sign-off   +5.34    0        +5.0  n/a      0 / 8,623, kit6 Vt stage, kit top, OPEN (drc tool row)
release2         shard     3885aea  GDS        +17.96   0        n/a   0        0 / scan_en free in shift mode; flow report
release2         shard     3885aea  ECO        +13.10   0        n/a   n/a      0 / frozen shard, flow report, as release1
release2         shard     3885aea  sign-off   +13.1    0        +5.0  n/a      0 / 3,010, frozen shard, SIGNOFF PASS, --release too (3846228)
release2         shard     3885aea  kit ECO    +21.86   0        n/a   n/a      0 / kit shard, flow report, as release1
release2         shard     3885aea  sign-off   +17.9    0        +4.5  n/a      0 / 3,089, kit shard, SIGNOFF PASS, --release too (e20844e)
release2         top       3885aea  det. route n/a      n/a      n/a   n/a      2 / six passes in 6,135 s; stopped in the first resume part
release2         top       3846228  det. route n/a      n/a      n/a   n/a      0 / resume: 6 markers after part 1, 0 after part 2
release2         top       3846228  GDS        -23.90   -536     -71.4 n/a      0 / before the ECO rounds, flow report, as release1
release2         top       3846228  ECO        -61.8    -1,028   -11.5 n/a      0 / round 1, every net again, flow report, as release1
release2         top       3846228  ECO        -15.34   -119     -9.2  n/a      167 / round 2, 324 nets, three rip-ups kept the same markers, flow report
release2         top       3846228  ECO        -4.73    -4.7     -10.5 n/a      0 / round 3, 167 nets, flow report
release2         top       3846228  ECO        +4.25    0        -7.8  n/a      0 / round 4, 60 nets, flow report
release2         top       eb37cb0  ECO        +4.05    0        -8.4  n/a      0 / round 5, 6 nets, flow report
release2         top       eb37cb0  ECO        +5.47    0        -7.9  n/a      0 / round 6, 5 nets, flow report
release2         top       5b2bcda  ECO        +5.63    0        -8.5  n/a      0 / round 7, reroot of one chain, no slew pin over, flow report
release2         top       5b2bcda  ECO        +5.63    0        -8.5  n/a      0 / eco8, Vt stage, 4 cells to SLVT: frozen top, flow report
release3         shard     f922048  ECO        +13.10   0        n/a   n/a      0 / frozen shard, flow report, as release2
release3         shard     f922048  sign-off   +13.1    0        +5.0  n/a      0 / 3,010, frozen shard, SIGNOFF PASS, as release2
release3         shard     f922048  kit ECO    +21.86   0        n/a   n/a      0 / kit shard, flow report, as release2
release3         shard     f922048  sign-off   +17.9    0        +4.5  n/a      0 / 3,089, kit shard, SIGNOFF PASS, as release2
release3         top       f922048  det. route n/a      n/a      n/a   n/a      2 / six passes in 5,136 s, as release2
================ ========= ======== ========== ======== ======== ===== ======== =========================================

Records: :doc:`shard_place1`, :doc:`shard_route1`, :doc:`shard_place2`, :doc:`shard_route2`, :doc:`shard_kit1` (with shard_kit2), :doc:`top_place1`, :doc:`top_place2`, :doc:`top_grt1`, :doc:`top_place3` (with top_cts2), :doc:`top_cts3`, :doc:`top_place4` (with top_cts4 and top_route1), :doc:`top_route2` (with top_cts5), :doc:`top_route3`, :doc:`top_ir1`, :doc:`top_route4` (with top_place5), :doc:`top_route5` (with top_place6), :doc:`top_route6` (with top_place7, top_place8 and top_cts6), :doc:`top_eco1` (with top_eco2 to top_eco4), :doc:`top_kit1`, :doc:`top_kit2` (with top_kit3 and top_kit4), :doc:`release1`, :doc:`release2`, :doc:`release3`. Hold in the clock-tree and global-route rows is the flow's worst over both corners, on its estimated parasitics.
