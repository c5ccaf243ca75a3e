Integration notes
=================

``mfib`` is a hard block of 495.9 x 619.9 um on ASAP7 whose buses all land on
its west edge. It contains eight placements of the partition ``mfib_shard``,
each with eight ``fakeram_256x128`` macros, and runs on one clock, ``clk``, at
900 ps at SS. Behaviour at the ports is specified in the Interface document,
and the floorplan, clocking and power grid in the plan.

The frozen top is the variant eco8 of run release1, the build of the
present RTL from a clean checkout: seven rounds of timing ECO on the routed
top, each ending with a stage of Vt swaps on the routed database, and a
last Vt stage that keeps a 14 ps margin on the paths into the shards.
Its timing, clocks, slew, IR drop, LVS and own checks pass, and its
sign-off stays open only on the drc markers that the command reports inside
the shards (see Release 1.0). The frozen shard is the timing ECO of the
routed shard of the same run (variant eco). The kit builds of the same run
are the kit update taken by ECO on these two (variants kit and kit6). The
top-level figures below are of run release1 unless another run is named; runs top_eco4 and top_kit4 are
of the RTL before the credit rule was changed to use the eighth queue entry
(design review D7), with the same ports, pin order, outline, clocking and
power plan.

Pins
----

Every signal pin of the top is on the west edge on M4, except the scan pins,
which are on the south edge on M5. The buses follow the pipeline block's
order, with pipes 0 to 3 from south to north on a 0.096 um pitch. Within a
pipe the pins run northward as ``req<p>_valid``, ``req<p>_ready``,
``req<p>_data[0]`` to ``[87]``, ``res<p>_valid`` and ``res<p>_data[0]`` to
``[27]``. ``clk`` and ``rst_n`` sit between pipes 1 and 2 at mid-height.
Positions are pin centres from the lower left corner of the die.

=========================== ===== ======= ========== =====================
Pins                        Edge  Layer   Order      Position (um)
=========================== ===== ======= ========== =====================
pipe 0                      west  M4      0 to 118   y 159.56 to 170.89
pipe 1                      west  M4      119 to 237 y 298.48 to 309.80
``clk``                     west  M4      238        y 309.90
``rst_n``                   west  M4      239        y 310.00
pipe 2                      west  M4      240 to 358 y 310.09 to 321.42
pipe 3                      west  M4      359 to 477 y 449.00 to 460.33
``scan_in[0]`` to ``[7]``   south M5      0 to 7     x 250.28 to 257.00
``scan_en``                 south M5      8          x 257.96
``scan_out[0]`` to ``[7]``  south M5      9 to 16    x 258.92 to 265.64
``VDD``                     grid  M9      23 stripes x 14.8 to 490.0
``VSS``                     grid  M9      23 stripes x 4.0 to 479.2
=========================== ===== ======= ========== =====================

The full tables are committed as ``doc/pins/mfib.csv`` and, for the
partition, ``doc/pins/mfib_shard.csv``, whose signal pins are all on the east
edge on M4. ``make doc-pins`` writes both from the final databases of the
frozen builds, and sign-off compares each committed table with the one
written from the layout it reads. They were equal in run release1's sign-off
of the frozen shard, the kit shard and the frozen top.

Signals route on M1 to M7 in the top and on M1 to M6 in the shards, and M8
and M9 carry only the power mesh. The routing check of run release1's
frozen top found no signal wire on M8 or M9. The LEF abstract blocks each layer that the block
occupies over its whole area, so chip signals must route around ``mfib``.

Timing at the ports
-------------------

``clk`` is the only clock. The block is timed in two modes, ``func`` at 900 ps
and ``shift`` at 10 ns, with 27 ps of setup and 8 ps of hold uncertainty and
5% OCV. A port budget is the time allowed outside the block. Every budget
counts from the mean clock arrival at the top's registers, not from the
``clk`` pin, so the insertion delay of the top's tree is not charged to it.
The SDC takes that reference at the register nearest the mean
(``at_mean_arrival``), and every port register must lie within 45 ps of it.

=================================== ====== ============ ============
Ports                               Mode   Outside, max Outside, min
=================================== ====== ============ ============
``req<p>_valid``, ``req<p>_data``   func   360 ps in    0
``req<p>_ready``                    func   405 ps out   0
``res<p>_valid``, ``res<p>_data``   func   405 ps out   0
``scan_en``, ``scan_in``            func   360 ps in    0
``scan_out``                        func   405 ps out   0
every data port                     shift  2,000 ps     0
=================================== ====== ============ ============

Sign-off drives every input from a ``BUFx4_ASAP7_75t_L`` and loads every
output with 4 fF. ``rst_n`` is asynchronous, so only its wire to the first
synchronizer stage is bounded (900 ps) and its hold is not checked.

The mean arrival counts only the top's own registers, not those inside the
shards. For the budgets to hold on the chip, the pipeline block's registers
on these paths must be clocked at about the same time as the port registers,
so the chip's tree must reach ``clk`` ahead of them by this insertion delay.

========================================== ========= ========= =========
Figure (run release1, frozen top)          SS        TT        FF
========================================== ========= ========= =========
mean clock arrival at the top's registers  536.5 ps  418.2 ps  352.0 ps
worst port register off the mean           36.4 ps   37.4 ps   36.7 ps
========================================== ========= ========= =========

The frozen top meets the output budgets with +242.2 ps of setup at SS
(``scan_out[5]``; +305.1 ps at TT on ``req2_ready``) and +45.8 ps of hold at
FF (``res3_data[25]``). Its worst setup path at SS (+5.59 ps) runs from a
port register to pipe 0's hash, inside the block; at TT and FF the worst
are the inputs (``req3_data[71]``, +154.7 ps and +227.5 ps). In run top_eco4
the input budgets were met by only +0.06 ps at SS, from ``req0_data[54]``
into pipe 0's shard select, so a pipeline block that delivers its request
buses later than the 360 ps budget may miss there.

The Liberty abstract is written from the routed database with the clock
propagated, so its arcs include the top's insertion delay and count from the
``clk`` pin, which is taken at an ideal edge. Each corner is written in an
OpenROAD session of its own from the sign-off SDC without
``set_driving_cell``, because ``write_timing_model`` would otherwise add the
clock port's driver to every arc. Every input pin carries the kit's 320 ps
slew limit. An arc has one table for both analyses, filled from the late one,
so hold read through the abstract can be optimistic (by up to 26 ps at SS in
the shard's views). Hold at the ports is best checked on the netlist and SPEF.

Reset and init_done
-------------------

``rst_n`` is asynchronous to ``clk`` and enters a two-flop synchronizer, so it
can come from any clock domain of the chip. It must be held low for at least
8 cycles with ``clk`` running. Take ``E1`` as the first rising edge that
samples it low. Then ``req<p>_ready`` is low from ``E3``, ``res<p>_valid`` is
low from ``E4``, and every state register is reset by ``E8``. Results due
before ``E4`` still appear, and the other beats accepted before ``E3`` are
dropped without a result.

After release, each shard writes the all-zero codeword to all 256 buckets of
its eight ways and raises its ``init_done``. This flag is internal to ``mfib``
and is not a port. The top lets ``ready`` rise only when all eight flags are
high, so ``req<p>_ready`` rises on all four pipes at edge ``R1 + 263``, where
``R1`` is the first edge that samples ``rst_n`` high. A beat can be accepted
in the cycle after that edge, and this rise of ``ready`` is the pipeline
block's only sign that initialisation has ended. The four-state simulation of
run release1's gate netlists (frozen shard and top) passed with this timeline (the Interface
document, section Reset, has the full rules).

Configuration beats
-------------------

Table writes and the hash seed arrive on pipe 0 only, as beats with
``req0_data[87]`` set. On pipes 1 to 3 that bit is ignored. The type is in
bits 86:85, and the fields are given in the Interface document, section
Request beats.

==== ========= ====================================================
Type Beat      Result
==== ========= ====================================================
0    stage     none, loads the staging register (key and way)
1    write     one all-zero acknowledgement on ``res0``
2    seed      one all-zero acknowledgement on ``res0``
3    reserved  one all-zero acknowledgement on ``res0``
==== ========= ====================================================

An acknowledgement is a result like any other, exactly 20 cycles after the
beat's issue and in pipe 0's order. It reads the same as a miss with bit 27
clear, so the pipeline block tells the two apart by order. Pipe 0's results
come in the order its beats were accepted, and a stage beat returns none. A
lookup on any pipe accepted after a write's acknowledgement has appeared on
``res0`` sees that write, and before then the order is free. A seed change
leaves the entries in the buckets of the old hash, so the seed should be set
while the table is empty (the Interface document, section Ordering).

Supply and power
----------------

The supply pins are 23 ``VDD`` and 23 ``VSS`` vertical stripes on M9, 21.6 um
apart, and the chip's grid must reach every one of them. Inside, the top joins each shard's M6 supply
straps from M7 and carries its mesh on M8 and M9. The static IR-drop budget
of 2.5% is split between 0.5% in each shard and 2.0% in the top's grid, from
M9 down to the shard pins. Sign-off takes the M9 stripes as ideal supplies, so
any drop in the chip's grid comes on top of these figures.

The SRAM has only a typical view, and its power is only what that view and
the 3 mW per macro of the sign-off settings give, so every power and IR figure
is an estimate. The activity comes from the bench's ``workload`` run without
cell delays, which leaves glitch power out.

================================================ ============= ============
Figure (estimates, workload, TT)                 Value         Run
================================================ ============= ============
power of the block, with 459.3 mW in the shards  504.7 mW      release1
power of one shard (49.0 mW of it in the SRAMs)  57.4 mW       release1
static drop in the shard, VDD and VSS            0.25%, 0.34%  release1
static drop in the top's grid, VDD and VSS       1.40%, 1.20%  release1
sum of both levels (``make check-ir-sum``)       1.74%         release1
================================================ ============= ============

The release1 figures are of the frozen shard and of the frozen top's
seventh round (its last stage changed three cells' flavour and no wire).

Scan
----

Every flip-flop is a scan flop. The top has eight chains from ``scan_in[s]``
to ``scan_out[s]``, and chain ``s`` threads shard ``s``. The chains are
stitched by location in the layout, so the RTL ties ``scan_out`` low and the
chains exist only in the netlist. In run release1 (frozen top) chains 0 to 6 hold 3,660
flops each and chain 7 holds 3,655. Chain 7 inverts, so its ``scan_out``
gives the complement of what was shifted in. The scan flush of the run's
netlists passed on all eight chains.

``scan_en`` must be held low in functional operation. The ``func`` SDC sets
it to 0, and sign-off's equivalence proofs hold it and each shard's
``scan_in`` at 0, so functional behaviour is proved only with it low. There
is no separate test-mode pin. ``scan_en`` also drives the test enable of every
clock gate and holds the gates open during shift. The ``shift`` mode runs
``clk`` at 10 ns (100 MHz) and leaves ``scan_en`` free under its 2,000 ps
budget, so its fall before a capture edge and its rise after it are timed
for setup at SS and for hold at FF to the SE pin of every scan flop and the
test enable of every clock gate, at both levels. The capture edge itself is
timed as a shift edge at 10 ns. Sign-off has no separate mode for capture.

Hand-off views
--------------

``make handoff`` writes one set of views for each of four builds into
``build/handoff/<variant>/<level>/``. It runs no flow and reads the final
databases that ``make shard-eco``, ``make top-eco``, ``make shard-kit-eco``
and ``make top-kit-eco`` write, which ``make signoff`` runs in that order.
In the present flow the frozen shard is the variant ``eco`` and the frozen
top the variant ``eco8``. The shard sets were written from the builds of run
release2 in its clean clone, the frozen shard's at commit 39bd6c7 and the
kit shard's at commit e20844e (each manifest names its commit with 0 files
changed, and ``sha256sum -c`` passes on each). The top sets of run release2
are not written yet. Those of run release1 (commits 7bcf47f and b2b171e)
carried SDCs that sourced the sign-off tool's ``sdc.tcl`` and timed no
``scan_en`` path in shift mode, so they are superseded.

===================== ============ ======= ================================
Target                Level        Variant Build
===================== ============ ======= ================================
``handoff-shard``     mfib_shard   eco     frozen shard, run release2
``handoff-top``       mfib         eco8    frozen top, not yet in release2
``handoff-shard-kit`` mfib_shard   kit     kit ECO on the shard, release2
``handoff-top-kit``   mfib         kit6    kit ECO on the top, not yet
===================== ============ ======= ================================

Each set contains the GDS, the gate-level netlist, the LEF abstract, the
Liberty abstract and SPEF at SS, TT and FF, one SDC for each sign-off mode
and corner (``<level>_<mode>_<corner>.sdc``), the pin order table and
``manifest.sha256``. The top's Liberty abstract reads the shard views that
the top was built with. The SPEF is copied from the sign-off run when that
run read the same database, and is otherwise extracted with the platform's
rules. The kit sets are characterised and extracted on the updated platform.

Each SDC is the mode's constraints as sign-off reads them on that corner's
SPEF, written out by ``write_sdc``. Every port budget therefore names the
register that it counts from (``-reference_pin``), the one nearest the mean
clock arrival at that corner, and the file sources nothing. An integrator
reads it with the set's netlist, the corner's Liberty (the kit's cells, the
SRAM's view and, at the top, the shard's abstract) and its SPEF, with
propagated clocks. ``make handoff`` reads every written SDC back this way in
a plain OpenSTA session and fails if the read prints any message or if any
port's setup or hold slack differs from the writer's by more than 0.01 ps.

The manifest is written last, so a folder without one is incomplete. Its
first line gives the commit and the number of files changed in the work tree
(0 for a build from a clean checkout), and its second line the source of the
SPEF. The checksums below them are checked in the folder with::

    cd build/handoff/eco8/mfib
    head -2 manifest.sha256
    sha256sum -c manifest.sha256

Kit update
~~~~~~~~~~

The late kit update bans the smallest drive of INV, BUF, NAND2 and NOR2 in
every Vt, and every four-input AOI and OAI cell. It also raises wire
capacitance by 10% on M1 to M3 and by 6% on M4 to M7. ``make kit-update``
builds the updated platform from the installed one. The kit ECO replaces each
banned cell of the frozen database in place, by the next allowed drive or by
the AO or OA gate of the same inputs with an inverter behind it. It then
repairs timing under the raised capacitance and legalizes only the changed
cells. The shard's ECO routes the shard again from its guides (run
release1; in run shard_kit2 it routed the changed nets incrementally). The
top's first round routes every net again from a new global route, and
timing rounds follow on its own extraction, the later ones routing only the
nets that they change. The RTL, pins, pin order, outline and macro
placement are kept, and the sign-off of the kit shard in runs shard_kit2
and release1 found no change to the shard's pins, pin order or outline.

============================= =============== ============ ============ ============
Shard figure                  shard_route2    shard_kit2   release1,    release1,
                                                           frozen       kit
============================= =============== ============ ============ ============
worst setup, SS               +27.5 ps (est.) +9.9 ps      +13.1 ps     +17.9 ps
hold, FF                      +6.0 ps         +4.6 ps      +5.0 ps      +4.5 ps
drop, VDD and VSS (estimate)  0.20%, 0.30%    0.20%, 0.31% 0.25%, 0.34% 0.26%, 0.37%
power (estimate)              57.5 mW         57.9 mW      57.4 mW      57.8 mW
cells resized, added          n/a             4,537, 78    n/a          5,077, 97
cells moved, nets rerouted    n/a             2,452, 7,196 n/a          2,817, all
banned cells left             n/a             0            n/a          0
============================= =============== ============ ============ ============

Runs shard_route2 and shard_kit2 are of the RTL before D7. The setup path
of run shard_route2 ends at an SRAM input, hence the estimate.

At the top the first kit round replaced 5,337 cells by the next drive
(BUFx2 by BUFx3) and 5,040 four-input gates, nearly all OAI22x1, by an OA
gate and an inverter, and routed every net again. Four timing rounds on
its own extraction followed (kit2 to kit5), the last three routing only
the nets that they changed, and a Vt stage with the frozen top's 14 ps
margin on the paths into the shards (kit6). Sign-off judges kit6, and its
views are the kit top's hand-off. The counts below compare each build
with the frozen top it came from.

============================= ================ ================ ============
Top figure                    release1, frozen release1, kit    top_kit4
                              (eco8)           (kit6)           (before D7)
============================= ================ ================ ============
worst setup, SS               +5.59 ps         +5.34 ps         +4.61 ps
hold, SS and FF               +5.70, +5.15 ps  +6.00, +5.03 ps  +3.2, +5.1 ps
pins over the slew limit, SS  0                0                0
clock-pin slew, TT            55.4 ps          57.0 ps      52.6 ps
port-register skew, SS        36.4 ps          34.8 ps     33.6 ps
drop, VDD and VSS (estimate)  1.40%, 1.20%     1.38%, 1.23%         1.40%, 1.34%
power (estimate)              504.7 mW         510.5 mW    510.1 mW
cells added, resized, moved   n/a              5,852, 11,014,   6,028,
                                               3,166            10,714,
                                                                2,885
nets routed again             n/a              all, then 169,   52,028
                                               261 and 19
banned cells left             n/a              0                0
============================= ================ ================ ============

The kit top's first round gives the clock nets new Steiner trees in its
route of every net, which moved some registers' clock by up to 53 ps
against the frozen top in run top_kit1; the later rounds repair hold
around that with buffers. The mean clock arrival at the top's registers,
from which the port budgets count, is 540.5 ps at SS, 420.2 ps at TT and 352.8 ps at FF in the kit top
(run release1).
