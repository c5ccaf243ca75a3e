top_route3: the top routed to GDS and through its first sign-off run
=====================================================================

.. image:: top_route3/routing.png
   :alt: The routed top: eight shards in two columns, the spine between them with the reorder buffers and crossbars, the strip along the west edge

Detailed route
--------------

The route stage ran from top_route2's global route, whose inputs had not
changed, with the stage now ending after pass 6 (``make top-do-5_2_route``,
12 threads, scripts of 33d16be). It repeated top_route2's passes exactly and
saved its routing::

    [INFO DRT-0199]   Number of violations = 1259.
    Elapsed time: 2:21:01[h:]min:sec. ... Peak memory: 35491348KB.

The 1,259 markers are end-of-line keep-outs (552), shorts (255), metal
spacing (205), end-of-line spacing (137) and cut spacing (105), on M2 to M4
for the most part. 802 of them lie in one square of the spine, x 240 to 260
um and y 220 to 260 um, at the top of the south reorder-buffer fence, and 166
in the matching place of the north fence. Their nets are the buffers' own
(1,086), the result crossbar's ``rob_select`` (261) and ``write_data``
(113), and the slot clock-gate nets. We did not continue the route
(``make top-routed``), since a part takes about as long as the stage and the
session had to leave time for the sign-off run.

Finishing
---------

``make top-final TOP_RESUME_PARTS=0`` finished the routing as it stood. The
final report then stopped at its grid check::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Right_0/VSS at location (495.882um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The core is the die, so the bottom row's VSS rail lies half outside it.
pdngen gave that rail no via at all, which left the 490 cells of row 0
unconnected. ``flow/mfib/edge_rail_vias.tcl`` now runs before the final
report (``PRE_FINAL_REPORT_TCL``) and moves the via stacks of the rail two
rows inward onto the edge rail. Its first version also put a stack where
pdngen had cut the M5 strap short of ``scan_in[4]``, which shorted the pin to
VSS (found by sign-off's lvs). The script now leaves out a stack whose strap
does not reach the edge::

    edge_rail_vias.tcl: 274 vias added on the edge rails, 1 stacks left out

The router has not seen these vias. They belong in the power grid stage,
which needs a new floorplan, so they are left there for the next build of the
top. The final report, on the flow's own extraction, read -71.8 ps setup
(TNS -2,365 ps, 130 endpoints), 89 hold violations and 1,401 slew
violations, with 3.43% drop on VDD and 2.93% on VSS.

Sign-off
--------

The first run (on the GDS with the stack over ``scan_in[4]``) was stopped
during drc to rebuild the GDS. Its other checks gave the figures below, and
three of its misses were settings of the sign-off configuration, mended and
checked with ``--only``:

* crossings: the top's ``rst_n`` had no ``[[crossing]]`` entry. It now has one
  with the reset scheme.
* structure: ``req1_data[87]`` to ``req3_data[87]`` are unread, because
  configuration beats are honoured on pipe 0 only. They are listed under
  ``[[allow]]``.
* equiv: the eight shard ``scan_in`` pins are tied low in the RTL and joined
  to the top's chains after placement. ``[[inserted]]`` now holds
  ``mfib_shard/scan_in`` at 0 (naming the pins under ``ports`` is refused,
  since they are not ports of the top).

============ ======================================================================
Check        First run of the routed top
============ ======================================================================
slack        -71.8 ps setup at SS, 162 endpoints, TNS -2,577 ps; hold -38.8 ps at
             SS and -33.7 ps at FF, 8 and 28 endpoints
electrical   1,401 pins over 320 ps of slew at SS (worst 618 ps, ``u_port0``)
clocks       port skew 68.7 ps at SS against 45 ps, 8 of 681 port registers
ir           3.29% on VDD, 3.16% on VSS, against 2%
lvs          97 shorts
rtl          192 registers undecided while the shard scan inputs differed
============ ======================================================================

Passed in that run: lock, size, design, bench, coverage, mutants, gatesim
(bench on the final netlist), placement, macros, grid, power, corners,
parasitics, sdc, constrained and exceptions.

The worst setup path starts at the result crossbar's slot register, goes
through the pipe and slot decode (AND4, AND2), over ``rob_select[189]`` into
``u_rob1`` and through an OR5 to the enable of a slot's clock gate, whose
clock comes 360 ps ahead of the flops it gates::

    u_result_xbar/slot[5]$_DFF_P_/QN ... rob_select[189] (net)
    u_rob1/g_slot[9].u_clock_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)
                                -83.36 1178.85   library setup time
                                -71.78   slack (VIOLATED)

The hold misses are scan inputs whose first register is a reorder-buffer
slot flop behind its clock gate, and those flops are also the port registers
that break the port skew. The worst drop stands inside shards (``u_shard5``
at 391, 236 um and ``u_shard0`` at 125, 91 um), where the top's M7 straps,
10.8 um apart, feed each shard's M6 straps.

Second run
----------

The second run, on the rebuilt GDS and with the settings above (scripts of
963c7f9), ended ``SIGNOFF FAIL``, with 21 checks passed and the only failure
a pending row of rtl that had become stale, since rtl now passed (181 of
24,245 compare points rest on 20,000 random cycles). The row has been
removed, so all that fails is now on the pending list::

    SIGNOFF FAIL mfib (not signed off): 21 passed; failed: rtl; open: routing, ir, drc, lvs, slack, clocks, electrical

Slack, slew, port skew and drop read as in the first run. The router's own
check counts 1,201 violations and 240 shorts, and lvs 97 shorts, all at the
markers. drc found 12,869 markers in the 620 windows that it
samples. 146 of them, in nine rules, are at the router's markers. The other
12,723 are M4.W.3 (an M4 width that is an even multiple of the minimum), all
inside shards over their SRAMs, on the M4 enclosures of the shard grid's
via4_5 arrays::

    fail rule/M4.W.3: 12723 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (127.37, 317.57) in mfib, ...

The enclosures land on the SRAMs' M4 supply pins (strips 0.096 um wide
across the macro). In the shard's own run the SRAMs are black boxes taken
as their LEF pins, and drc is clean. In the top's GDS the SRAMs are
empty cells inside the shard's cell, and sign-off does not draw them. Naming
the SRAM's LEF under the top's ``[[macro]]`` gave the same 12,723 markers
(a drc-only run), so that setting was taken out again. This is listed as a
fault of the command (a ``tool:`` row), and the shard's own drc stands in.

Power at the signed-off period is 504.7 mW, with each shard at the 57.5 mW
of its own run. The level check passed: the shard's run shard_route2 stands
for this GDS and RTL.

The project's own checks on this layout (``make -k own-checks``):

================= ======== ==============================================================
Check             Verdict  Figures
================= ======== ==============================================================
check-scan-shard  PASS     1 chain, 2,549 flops
check-scan-top    PASS     8 chains, 27,267 flops, 6,882 shift cycles
check-xstate      PASS     RTL and final netlist
check-flat-timing FAIL     flat -94.4 ps setup at SS (lane 0 into ``u_shard4``'s queue),
                           -38.8 ps hold at SS, -33.7 ps at FF; the shard alone passes
check-clocks      PASS     clock-pin slew 51.3 ps at TT over 27,331 pins read flat
check-slvt        PASS     4.55% of 215,323 cells
check-ir-sum      FAIL     3.594% (0.302% shard, 3.292% top) against 2.5%
================= ======== ==============================================================

Read flat, the shards' registers first moved the mean clock arrival that the
port budgets count from (495 to 678 ps at SS), and the request inputs showed
-152 ps. ``scripts/flat_timing.tcl`` now takes the mean over the top's own
registers, as sign-off does with the shards as blocks, and then its hold
equals sign-off's at both corners. Its setup is 23 ps worse than sign-off's,
on lane 0 into ``u_shard4``'s queue, a path that sign-off times through the
shard's view. The flat path passes a 210 ps hold buffer (HB4xp67) in the
spine and shows no clock reconvergence pessimism removal, where sign-off's
worst path took 32 ps. We have not yet found which of the two views is
right there.

What follows
------------

* The markers, the worst setup paths and ``rob_select`` all meet at
  the reorder buffers' write side. A trial in a separate worktree moved the
  pipe and slot decode into each buffer, so that the four buffers share 64
  lines (valid, pipe and slot of each shard) in place of 160 decoded selects
  each. Bench, coverage and mutants passed on it (29 of 30 and 19 of 20
  caught, with the same two survivors), and at placement the crossbar's lines
  into each fence fell from 597 to 332 (south) and 574 to 298 (north), and
  the slot clock-gate path gained 24 ps. The buffers grew by about 3,600
  cells, and the pins in the two mouth windows rose by 11%. It has not been
  routed.
* The top's supply mesh needs more metal over the shards to reach 2%.
* The scan chains should begin on a strip register and not on a gated slot.
* The ECO (``make top-eco``) for slew, setup and hold has not run.

Not run: the continuation of the detailed route, the ECO, and the top's
antenna repair (the route stage skips it while markers are left).
