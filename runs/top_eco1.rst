top_eco1 to top_eco4: the timing ECO on the routed top
========================================================

top_eco1 is the scripted ECO (``make top-eco``, variant eco) on the final
database of run top_route6, and gives the frozen top. It reads top_route6's
layout against its own extraction and times the shards through the views of
commit cb37957 (derated, tabled over input slew, with the 320 ps limit on the
shard's inputs), which top_route6 itself was built without. It ran on 12
threads with the scripts of commit 54b6e5c.

Repair
------

Read through the new views, top_route6 starts where its sign-off left it::

    worst slack max -37.37      worst slack min -43.75      tns max -2435.66

The views' slew limit on the shard inputs adds to the slew misses, so the
slew repair buffered 593 nets (181 with the old views). Setup and hold then
closed on the ECO's parasitics::

    [INFO RSZ-0038] Inserted 852 buffers in 593 nets.
        final | ... |    5.339 | ... | u_port3/beat_shards\[38\]$_DFF_P_/D    (setup, 80 resized)
        final | ... |   5.003 |   0.000 | u_store0/entry_slot[20]$_DFF_P_/D    (hold, 247 buffers)
    ECO: 2288 cells added, 67 resized, 9 moved; 3796 nets to route again

Before the repair, ``eco_clock_leaves.tcl`` moved pipe 3's strip reset stage
(``u_reset/g_pipe[3].u_strip/rst_n_out``) from the spine's edge back beside
its clock buffer ``clkpad_224``, 142.9 um away, and gave its data input a
BUFx4 at the spine's edge. That register had the 149.2 ps clock slew of
top_route6 (limit 60 ps at TT). No other register lies more than 59.3 um from
its clock leaf's driver.

Detailed route
--------------

The first two attempts routed only the changed nets from the existing wires,
and both stopped with DRT-1231 on pins of unchanged flops in the result
stores::

    [ERROR DRT-1231] Pin u_store1/entry_slot\[29\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_store0/entry_data\[344\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_store1/entry_data\[155\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_store1/entry_data\[345\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_store7/entry_data\[47\]$_DFF_P_/SI does not have access point

Each time, a new or resized cell abutted the flop's left edge (for example
``hold32247`` beside ``entry_slot[29]`` and ``wire30458`` beside
``entry_data[155]``), and the pin's net had kept its wires until a later pass
ripped it up. Removing the wires of that pin's net, and then those of all
nets on the flop, let the router past each pin, but every stop threw away
the passes before it, and new pins failed in later passes (two in the third
pass of the second attempt). Removing the wires of every cell that abuts a
changed cell (1,942 of them) did not prevent it either, so that step was not
kept. The third attempt removed every wire and routed the whole top from its
guides (``ECO_ROUTE_ALL = 1``), with new guides only for the changed nets.

It converged to no marker after pass 8 in 33 minutes on 12 threads (22,794,
5,491, 4,376, 265, 130, 7, 1, 1, 0), in 44 minutes for the whole ECO.

Sign-off
--------

``signoff run signoff/mfib.toml -D top_variant=eco`` passed lock, rebuilt,
size, placement, design, structure, crossings, equivalence, grid, bench,
macros, parasitics, corners, coverage, gatesim, rtl, power, exceptions,
constrained, sdc, lvs, ir, routing and mutants, and was stopped in drc once
top_eco2 was under way. It failed where the ECO had been sure::

    fail setup/func/SS: -0.18311 ns, u_request_xbar/lane0_data[64]$_DFF_P_/QN to u_shard7/lane0_data[64]; 307 of 21394 endpoints miss
    fail hold/func/FF: -0.021503 ns, u_request_xbar/lane2_data[6]$_DFF_P_/QN to u_shard1/lane2_data[6]; 11 of 21393 endpoints miss
    fail slew/func/SS: 43 pins over; worst place18465/A 0.375 ns
    fail slew/func/TT: 64.992 ps (at most 60), u_reset/g_pipe[0].u_strip/rst_n_out$_DFF_P_/CLK; 2 of 8883 pins over

The worst path runs from the lane register through a hold buffer of the
flow, three BUFx2 hold buffers of the ECO and two BUFx2 slew buffers of the
ECO to ``u_shard7``, and reaches the shard's pin at 174 ps of slew, where the
shard's view asks 237 ps of setup. The ECO read the layout's extraction, and
the resizer times a net that it makes without wire (EST-0027): the 852 slew
buffers split long lanes into nets that it saw as free. Estimating every net
from the placement and reading the extraction over it is refused
(EST-0104), and on this layout the placement estimate read -207.5 ps and the
global route -279.1 ps against sign-off's -183.1 ps, so neither served for
a repair. The second round (top_eco2) therefore repairs on this round's own
extraction, where every net of the first round now has its wire, with a
setup repair that only resizes and swaps (no new net) and a slew repair at
a 5% margin.

The two clock pins over 60 ps at TT are both driven by ``clkpad_218``, a
BUFx4 of the tree's padding, 33 um away. With its SLVT flavour, which has
the same footprint, they read 59.3 and 58.4 ps on this run's TT
parasitics, so ``eco_clock_vt.tcl`` swaps the driver of every register clock
pin over 80 ps at SS after the route (two drivers here).

Own checks on this database: scan flush, four-state runs and SLVT share
passed (4.48% of 216,989 cells).

top_eco2: the second round
--------------------------

The second round (variant eco2, the frozen top) read top_eco1's database
against its extraction, where every net of the first round has its wire,
and started where top_eco1's sign-off had ended (-183.11 ps setup, -21.50 ps
hold). Its setup repair only resized and swapped Vt and pins
(``ECO_SETUP_MOVES = size``), and its slew repair kept a 5% margin; at 30%
it had buffered 726 nets against 43 pins over the limit, and that attempt
was stopped before its route::

    [INFO RSZ-0038] Inserted 81 buffers in 69 nets.
        final | ... |    5.085 | ... | u_port1/beat_shards\[44\]$_DFF_P_/D    (setup, 205 resized)
        final | ... |   5.039 |   0.000 | u_port2/beat_shards[10]$_DFF_P_/D    (hold, 152 buffers)
    ECO: 233 cells added, 148 resized, 32 moved; 693 nets to route again

Routed from the guides again, it converged to no marker after pass 7
(22,680, 5,225, 4,411, 247, 54, 17, 17, 0), in 39 minutes for the whole
round. ``eco_clock_vt.tcl`` then found 12 register clock pins over 80 ps at
SS, all behind ``clkpad_218`` and ``clkpad_398``, and gave both drivers the
SLVT flavour.

.. image:: top_eco2/routing.png
   :alt: The frozen top after the second ECO round

Sign-off of top_eco2 (``signoff run signoff/mfib.toml``, 44 minutes on 10
threads) passed everything but these::

    fail setup/func/SS: -0.079715 ns, u_port0/beat_data[86]$_DFF_P_/QN to u_hash0/g_entry[0].stored_seed_tag[2]$_DFF_P_/D; 176 of 21394 endpoints miss
    fail hold/func/FF: -0.001613 ns, u_request_xbar/lane0_write[43]$_DFF_P_/QN to u_shard1/lane0_data[135]; 1 of 21393 endpoints miss
    fail slew/func/SS: 9 pins over; worst u_port3/_1314_/A 0.3755 ns (at most 0.32)
    fail rule/M4.W.3: 11860 of 'M4 vertical width may not be an even integer multiple of its minimum width'   (the 'tool:' row)

and the clocks check failed only on its stale pending row, which is now
removed. The worst setup path is pipe 0's beat from its port register in
the strip through ``u_port0/wire30328`` (top_eco1) and ``u_port0/wire32479``
(top_eco2), two BUFx2 repeaters of the slew repair on a 210 um crossing,
which reach 163 ps and 97 ps of slew; the repair saw both nets without wire.

=============================== =============== =============== ===============
Figure                          top_route6      top_eco1        top_eco2
=============================== =============== =============== ===============
Setup at SS                     -37.4 ps, 124   -183.1 ps, 307  -79.7 ps, 176
Hold at FF                      -41.5 ps        -21.5 ps        -1.6 ps, 1
Slew over 320 ps at SS          109 pins        43 pins         9 pins
Clock-pin slew at TT            149.2 ps        65.0 ps         59.0 ps
Port-register skew at SS        37.0 ps         n/a             38.7 ps
IR drop VDD, VSS (estimate)     1.96%, 1.54%    n/a             1.39%, 1.45%
DRC other than M4.W.3, LVS      clean           n/a (stopped)   clean
M4.W.3 inside the shards (tool) 12,076          n/a             11,860
Power on the workload (TT)      503.6 mW        n/a             504.7 mW
=============================== =============== =============== ===============

Own checks on top_eco2: scan flush of the eight chains, four-state runs,
SLVT share (4.55% of 217,222 cells), clocks (59.0 ps at TT) and the IR sum
(1.76%) pass. Flat timing reads -79.7 ps setup at SS, equal to sign-off's,
and passes hold at FF (+2.7 ps, where sign-off, through the shard's view,
reads -1.6 ps).

A third round on top_eco2's extraction (variant eco3) repaired to +5.2 ps
and +5.0 ps on its own figures with 21 slew buffers, 48 resized cells and 17
hold buffers, and was killed by the kernel's memory limit in the first pass
of its route, while sign-off's drc of top_eco2 ran beside it.

top_eco3: the third round
-------------------------

The third round ran again alone, with the scripts of commit e846e03 on 12
threads, and repeated the repair exactly (21 slew buffers in 20 nets, 48
resized, 17 hold buffers; ``ECO: 38 cells added, 37 resized, 2 moved; 157
nets to route again``). Its route from the guides reached no marker after
pass 8 (22,742, 5,428, 4,357, 200, 11, 3, 3, 0) in 32 minutes, at a peak of
34.4 GB. ``eco_clock_vt.tcl`` found no register clock pin over 80 ps at SS.

Sign-off's timing, electrical and clocks checks (``signoff run
signoff/mfib.toml -D top_variant=eco3 --only slack,electrical,clocks``)::

    fail setup/func/SS: -0.017537 ns, u_port3/beat_valid$_SDFF_PN0_/QN to u_port3/req_ready$_SDFF_PN0_/D; 4 of 21394 endpoints miss
    fail hold/func/FF: -0.002673 ns, u_request_xbar/lane3_data[73]$_DFF_P_/QN to u_shard7/lane3_data[73]; 1 of 21393 endpoints miss
    fail slew/func/SS: 3 pins over; worst u_port0/_1948_/A 0.3538 ns (at most 0.32)
    PASS  clocks       10 of 10 items passed

Pipe 0's crossing now meets. The worst path is inside pipe 3's strip: the
launching register sits on a clock leaf 180 ps later than the capturing
one, and its data passes ``u_port3/wire30300``, a BUFx2 of the first round
that drives 32 fF at 217 ps of slew. The round saw that net at its old
length, since it had been resized around it, and the 21 new slew buffers'
nets were again timed without wire.

The fix is the one that the three rounds point to: the repair must time the
nets that it makes. ``eco_parasitics.tcl`` writes the repaired database,
estimates its parasitics from the placement in a session of its own, and
replaces in the extracted SPEF only the nets that are new or reconnected
(``scripts/spef_replace.py``), since OpenSTA drops all parasitics at each
read. It runs after the slew, setup and hold repairs, and a last setup pass
that only resizes follows (``ECO_ESTIMATE_NEW_NETS = 1``). On the shard's
kit ECO it read 148 and then 154 changed nets from the estimate. The fourth
round (variant eco4) repairs top_eco3 this way.

top_eco4: the fourth round, with its new nets estimated
-------------------------------------------------------

The fourth round (variant eco4, the frozen top) read top_eco3's database
against its extraction with ``ECO_ESTIMATE_NEW_NETS = 1``, on 12 threads.
It started where top_eco3's sign-off had ended (-17.54 ps setup, -2.67 ps
hold) and read the estimate of the changed nets after each step::

    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    eco_parasitics: 20 changed nets timed on the placement estimate     (-17.54, -2.67)
        final | ... |    5.223 | ... | u_port1/beat_shards\[44\]$_DFF_P_/D    (setup, 14 resized)
    eco_parasitics: 22 changed nets timed on the placement estimate     (+3.31, -2.67)
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco_parasitics: 73 changed nets timed on the placement estimate     (+3.31, +5.10)
    worst slack max 5.22      worst slack min 5.10                       (after the last sizing pass)
    ECO: 36 cells added, 15 resized, 1 moved; 102 nets to route again

The route from the guides reached no marker after pass 9 (22,888, 5,171,
4,452, 304, 121, 33, 23, 23, 0) in 31 minutes, at a peak of 36.1 GB.
Sign-off's timing checks then read::

    fail setup/func/SS: -0.006883 ns, u_port3/beat_shards[4]$_DFF_P_/QN to u_hash3/g_entry[3].stored_seed_tag[1]$_DFF_P_/D; 3 of 21394 endpoints miss
    fail slew/func/SS: 1 pins over; worst u_port0/_1881_/A 0.3373 ns (at most 0.32)
    hold at FF +4.3 ps, clocks pass

So the repair now agrees with the extraction of its own placement, and what
remains, about 12 ps, is the new route: every round routes the whole top
again from its guides, and each net's wire comes out a little different.
A fifth round would meet the same noise. The slow pin had been driven by
``u_port0/wire32737``, a BUFx2 of an earlier round, whose slew the repair
at a 5% margin did not see as a miss.

The last misses were therefore fixed on the routed database itself, where
nothing is routed again. ``eco_data_vt.tcl`` (stage 5_6_data_vt) extracts
the routed top, gives the SLVT flavour to the driver of every pin over
305 ps at SS and, on the worst path to each endpoint within the 5 ps
margin, to the longest stages until a fifth of their delay covers the
shortfall. The flavour keeps the cell's footprint and pins, so the routing
and its extraction stand. The resizer's own Vt move crashed in the global
router's callback, and swapping a cell in the session broke the timing
graph of the hierarchical top, so the stage reads the paths from
report_checks and swaps the cells in the database after its last timing
query. It swapped 11 cells (4 slow-pin drivers, 7 path cells), and a second
run of the stage on its result read::

    worst slack max 5.80
    eco_data_vt.tcl: u_port0/_1881_/A 307.66 ps, driven by u_port0/wire32737/Y
    eco_data_vt.tcl: 0 endpoints within 5 ps of setup

Sign-off of top_eco4 (``signoff run signoff/mfib.toml``, commit 13442f7, 10
threads) passed lock, rebuilt, size, structure, design, placement, crossings, equiv,
grid, macros, parasitics, electrical, slack, corners, power, rtl, mutants,
exceptions, constrained, clocks, sdc, lvs, ir, bench, coverage and gatesim.
An earlier run of its timing checks alone (``--only slack,electrical,clocks``)
on the same database printed::

    figures: period_ns=0.9 setup_slack_ns=6.4e-05 hold_slack_ns=0.004332

Its routing check was killed by the memory limit (``openroad exited with
-9``) while the kit ECO routed beside it, and that run was stopped in its
drc to give the route the memory. Routing, drc and power ran again alone
(``--only routing,drc,power``, run top_eco4 part 2) and IR once more for the
IR sum. Neither part ran the record step, so the top's rows of
``runs/signoff.csv`` are still those of run top_eco2. Routing passed, and
drc was open only on the M4.W.3 'tool:' row (11,968 markers, all inside the
shards). The worst setup paths are now the
input budgets from ``req0_data`` and ``req1_data`` into the ports' shard
select (+0.06 ps); the ECO's own timing read them about 6 ps better.

=============================== =============== =============== ===============
Figure                          top_eco2        top_eco3        top_eco4
=============================== =============== =============== ===============
Setup at SS                     -79.7 ps, 176   -17.5 ps, 4     +0.06 ps
Hold at FF                      -1.6 ps, 1      -2.7 ps, 1      +4.3 ps
Slew over 320 ps at SS          9 pins          3 pins          0
Clock-pin slew at TT            59.0 ps         59.5 ps         59.2 ps
Port-register skew at SS        38.7 ps         39.6 ps         38.5 ps
IR drop VDD, VSS (estimate)     1.39%, 1.45%    n/a             1.36%, 1.45%
=============================== =============== =============== ===============

Own checks on top_eco4 (with sign-off's extraction): scan flush of the
eight chains, four-state runs, flat timing (+0.06 ps setup at SS, +4.3 ps
hold at FF, equal to sign-off's), clocks (59.2 ps at TT), SLVT share (4.57%
of 217,296 cells) and the IR sum (1.75%) pass.

.. image:: top_eco4/routing.png
   :alt: The frozen top after the fourth ECO round
