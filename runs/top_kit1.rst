top_kit1: the kit update as an ECO on the frozen top
====================================================

``make top-kit-eco`` ran on the frozen top (variant eco4, run top_eco4) with
the scripts of commit 0c3196f, on 10 threads. It reads eco4's layout against
an extraction with the raised wire capacitance of the kit update, and times
the shards through the views of the kit shard (run shard_kit2), one corner a
session. The repair times the nets that it makes or reconnects on their
placement estimate (``ECO_ESTIMATE_NEW_NETS``).

Replacement and repair
----------------------

Under the raised capacitance the frozen top starts at -37.0 ps setup and
-7.7 ps hold. The banned cells are replaced in place::

    kit_eco: next drive: BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 2896 cells
    kit_eco: next drive: BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, 2254 cells
    kit_eco: next drive: BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL, 128 cells
    kit_eco: four inputs: OAI22x1_ASAP7_75t_R -> OA22x2_ASAP7_75t_R + INVx1_ASAP7_75t_R, 4734 cells
    kit_eco: four inputs: OAI22x1_ASAP7_75t_L -> OA22x2_ASAP7_75t_L + INVx1_ASAP7_75t_L, 243 cells
    kit_eco: four inputs: AOI211x1_ASAP7_75t_R -> AO211x2_ASAP7_75t_R + INVx1_ASAP7_75t_R, 45 cells
    kit_eco: four inputs: AOI22x1_ASAP7_75t_R -> AO22x1_ASAP7_75t_R + INVx1_ASAP7_75t_R, 19 cells
    kit_eco: four inputs: AOI211x1_ASAP7_75t_L -> AO211x2_ASAP7_75t_L + INVx1_ASAP7_75t_L, 13 cells
    kit_eco: four inputs: AOI22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_L + INVx1_ASAP7_75t_L, 2 cells
    kit_eco: rule next drive, 5278 cells replaced
    kit_eco: rule four inputs, 5056 cells replaced

The new output nets of the four-input gates count as reconnected, so about
10,200 nets were timed on the estimate from then on. The repair::

    [INFO RSZ-0038] Inserted 42 buffers in 36 nets.                        (-29.07, -10.94)
    [INFO RSZ-0051] Resized 61 instances: 13 up, 0 up match, 0 down, 48 VT (+2.99)
    [INFO RSZ-0032] Inserted 52 hold buffers.                               (+2.99, +2.88)
    worst slack max 5.14      worst slack min 2.88
    ECO: 5302 cells added, 10388 resized, 2878 moved; 23885 nets to route again

The first attempt at the route left the incremental global route running on
one thread for over 15 minutes, and was stopped. A global route of every net
takes about a minute, so ``ECO_GLOBAL_ROUTE_ALL`` was added.

First route
-----------

In the second attempt the global route still kept the unchanged nets' wires
and routed the 23,885 changed nets around them (GRT-0101, extra iterations
to remove overflow), and the detailed route then routed the whole top from
those guides. It reached no marker after pass 5 (24,557, 4,946, 3,794, 106,
0) in 35 minutes, but the extraction of the result read::

    worst slack max -85.42      worst slack min -8.36
    Startpoint: u_reset/g_pipe[3].u_strip/rst_n_out$_DFF_P_   704.13 clock network delay (propagated)
    Endpoint: u_rob3/res_data[6]$_SDFF_PN0_                     -85.42 slack (VIOLATED)
    eco_data_vt.tcl: u_shard0/lane0_data[40] 409.57 ps, driven by place18243/Y

with 72 pins over 305 ps of slew, most of them lanes into the shards, and 62
endpoints within the setup margin, on which ``eco_data_vt.tcl`` swapped 152
cells. The changed nets, among them clock nets of the tree's padding, had
taken detours around the wires that the global route kept. The route of the
eco rounds had the same structure, but with 102 to 693 changed nets.

``eco_route.tcl`` now removes every wire before the global route when
``ECO_GLOBAL_ROUTE_ALL = 1``, so every net is routed again, and
``make top-kit-reroute`` resumed the ECO from its database saved before the
route (``5_4_eco_grt.odb``, placement and repair unchanged). The global
route of all 57,141 nets took 58 s with no overflow (1,139,081 um, against
1,116,827 um in run top_route6).

Second route
------------

The detailed route from the new guides reached no marker after pass 6
(26,536, 5,262, 4,569, 148, 3, 0) in 45 minutes on 10 threads, at a peak of
32.4 GB. It did not bring the timing back::

    worst slack max -62.91      worst slack min -40.93
    Startpoint: u_reset/g_pipe[3].u_strip/rst_n_out$_DFF_P_   682.85 clock network delay (propagated)
    Endpoint: u_rob3/res_data[2]$_SDFF_PN0_                     -62.91 slack (VIOLATED)
    Startpoint: u_request_xbar/lane0_data[0]$_DFF_P_ ... Endpoint: u_shard4   -50.00 slack (VIOLATED)
    eco_data_vt.tcl: u_shard7/lane3_data[20] 663.30 ps, driven by place19086/Y

with 140 pins over 305 ps of slew, most of them lanes into the shards, and
90 endpoints within the setup margin; ``eco_data_vt.tcl`` swapped 250 cells.
The lane into ``u_shard7`` and ``u_shard3`` above has the same driver
(``place19086``, BUFx3) as in the frozen top, where it met the slew limit,
so its wire is what changed: a route of every net at once places the lanes
differently from the base route, which the eco rounds kept for every net
they did not change. The repair's own figures (+5.1 ps setup, +2.9 ps
hold) rested on the old routes of the unchanged nets and on the placement
estimate of the 10,606 changed ones, and neither held.

What is known and what was not done
-----------------------------------

- The kit top is routed with no marker, but misses setup, hold and slew by
  the figures of its sign-off below. It has not had a timing round on its
  own extraction, which is what closed the frozen top (runs top_eco2 to
  top_eco4).
- Why the launch clock of ``u_reset/g_pipe[3].u_strip/rst_n_out`` arrives
  at 683 ps, against a mean of about 540 ps, was not traced in this run.
  That register was moved beside its clock buffer in run top_eco1. (Run
  top_kit2 found the same 682 ps in the frozen top, and the miss in the
  register's data net, which the route of every net doubled.)
- The next step is a timing round on the kit build's extraction (eco.tcl
  with ``ECO_ESTIMATE_NEW_NETS``, about 55 minutes), then the Vt stage, as
  for the frozen top.

Sign-off
--------

``signoff run signoff/mfib_kit.toml`` (commit 0c3196f, 8 threads) held the
kit top to the frozen top: ``frozen`` passed with the 2,878 moved cells of
the except list that the ECO writes (``signoff/mfib_kit.except.toml``), and
``rebuilt`` found the kit top's pin table equal to the frozen one. Lock,
size, structure, design, placement, crossings, equiv, grid, macros,
parasitics, corners, power, rtl, mutants, exceptions, constrained, sdc,
lvs, ir, routing, bench, coverage and gatesim passed. It failed::

    fail setup/func/SS: -0.014911 ns, u_reset/g_pipe[3].u_strip/rst_n_out$_DFF_P_/QN to u_rob3/res_data[19]$_SDFF_PN0_/D; 13 of 21394 endpoints miss
    fail hold/func/FF: -0.040926 ns, u_port0/g_entry[1].stored[99]$_DFF_P_/QN to u_request_xbar/g_shard[0].issued[1]$_SDFF_PN0_/SI; 214 of 21393 endpoints miss
    fail slew/func/SS: 55 pins over; worst u_shard7/lane3_data[20] 0.642 ns (at most 0.32)
    fail slew/func/TT: 62.819 ps (at most 60), u_reset/g_shard[5].u_shard/rst_n_out$_DFF_P_/CLK; 1 of 8883 pins over

and drc stayed open only on the M4.W.3 'tool:' row (12,076 markers, all
inside the shards). Port-register skew was 34.3 ps at SS.

============================= =============== =============== ===============
Figure                        top_eco4        top_kit1 repair top_kit1
============================= =============== =============== ===============
Setup at SS                   +0.06 ps        +5.1 ps (own)   -14.9 ps, 13
Hold at FF                    +4.3 ps         +2.9 ps (own)   -40.9 ps, 214
Slew over 320 ps at SS        0               n/a             55 pins
Clock-pin slew at TT          59.2 ps         n/a             62.8 ps
IR drop VDD, VSS (estimate)   1.36%, 1.45%    n/a             1.40%, 1.37%
Power on the workload (TT)    504.7 mW        n/a             509.8 mW
Cells (block)                 217,296         n/a             223,222
============================= =============== =============== ===============

Own checks on the kit build (``make own-checks-kit`` steps, with sign-off's
extraction): no banned cell in either level's netlist, scan flush of the
eight chains, four-state runs and the SLVT share (4.58%) pass. Flat timing
fails with -17.9 ps setup at SS on 40 endpoints and -40.9 ps hold at FF,
the clock report fails on the same 62.8 ps clock pin as sign-off, and the
IR sum passes (1.71%).

The kit top's hand-off views (``make handoff-top-kit``) were written from
this layout, extracted and characterised on the updated platform, for
integration trials only.
