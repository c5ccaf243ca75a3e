top_kit2 and top_kit3: timing rounds of the kit top on its own extraction
=========================================================================

The kit top of run top_kit1 (variant kit) replaced every banned cell, but its
route of every net missed setup by 14.9 ps, hold by 40.9 ps at FF and the
slew limit on 55 pins. Two more ECO rounds ran on it, each from the one
before (``make top-kit2``, ``make top-kit3``, both part of
``make top-kit-eco``), on 12 threads.

Why top_kit1 missed
-------------------

The worst hold paths of top_kit1 run from pipe 0's port stores into the
request crossbar. Their data paths are as in the frozen top; the capture
clock is not. Read in a session of its own at FF on each layout's final
extraction::

    clkbuf_4_12_0_clk_regs/Y -> clkbuf_leaf_105_clk_regs/A   eco4: 13.0 ps, slew 59 ps
                                                             kit:  59.4 ps, slew 179 ps
    u_request_xbar/lane0_data[11]$_DFF_P_/CLK                eco4: 383.9 ps   kit: 437.2 ps
    hold slack                                               eco4: +15.4 ps   kit: -39.8 ps

The clock net ``clknet_4_12_0_clk_regs`` has the same length and layers in
both layouts (171 against 174 um, M4 and M5), but the global route of every
net gave it another Steiner tree: on the SPEF, the leaf buffer
``clkbuf_leaf_105_clk_regs`` sits 1,500 ohm from its driver, against 457 ohm
in the frozen top. Its registers were clocked 53 ps later. The clock nets'
total length hardly changed (59,564 against 59,529 um over 2,140 nets), so
the tree builder's balance, not the wire, was lost.

The setup miss from ``u_reset/g_pipe[3].u_strip/rst_n_out`` is not a new
clock: that register is clocked at 682 ps at SS in both layouts (a long
branch through ``wire21982`` and ``clkpad_224``). Its data net doubled
(14.7 to 28.8 fF, slew 156 to 384 ps at SS) in the route of every net.

Port budgets on the extraction
------------------------------

The SDC counts the port budgets from the register nearest the mean clock
arrival, picked when the SDC is read. The ECO read it before its
extraction, so every round picked ``u_port1/g_entry[0].stored[12]`` on
timing without wires. On the kit top's extraction that register is clocked
at 537.8 ps at SS and 349.0 ps at FF, against means of 547.4 and 358.9 ps;
the register picked with the extraction, ``u_store2/entry_slot[11]``, lies
within 0.8 ps of both. Sign-off picks its own at each corner. The ECO thus
read hold on the inputs 7 to 9 ps worse at FF than sign-off, and setup on
them about 10 ps better at SS, which is the 6 ps that the frozen top's ECO
read better than sign-off on its input paths (run top_eco4).
``eco_load.tcl`` now reads the SDC again after the extraction, and the
extraction after it (``ECO_PORT_BUDGETS_EXTRACTED``, on from top_kit2 on).

top_kit2
--------

A round of ``eco.tcl`` on top_kit1's final database, against its extraction,
with the port budgets as above and new nets on their estimate. The global
route was incremental (the changed nets only), so the clock nets kept their
wires, and the detailed route ran from the guides (``ECO_ROUTE_ALL``)::

    eco_load: port budgets count from u_store2/entry_slot[11]$_DFF_P_/CLK
    worst slack max -14.91      worst slack min -40.93
    [INFO RSZ-0038] Inserted 88 buffers in 77 nets.
    [INFO RSZ-0051] Resized 61 instances: 9 up, 0 up match, 0 down, 52 VT     (+3.04)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.        (-3.80, u_port1/beat_shards[13])
    worst slack max 5.01        worst slack min -5.62
    ECO: 648 cells added, 54 resized, 7 moved; 1393 nets to route again

The detailed route reached no marker after pass 5 (26,566, 5,762, 4,726,
124, 6, 0) in 28 minutes at a peak of 38.7 GB. On its extraction the round
read -27.6 ps setup (``u_port0/_1832_``, an INVx1 that drives 213 ps of
wire) and -2.4 ps hold. The clock Vt stage swapped no driver, and the data
Vt stage swapped 62 cells to SLVT, after which the flow's final report read
+1.8 ps setup.

``signoff run --only slack,electrical,clocks,frozen`` on it (run
top_kit2, commit ce0ca7a): frozen passed with 2,884 excepted cells, setup
+1.81 ps at SS, and three misses were left::

    fail hold/func/FF: -0.002409 ns, u_store0/write_pointer[4]$_SDFF_PN0_/QN to u_shard0/scan_in; 1 of 21393 endpoints miss
    fail slew/func/SS: 4 pins over; worst u_port2/_1270_/A 0.329 ns (at most 0.32), u_port0/_1899_/A 0.3274 ns
    fail slew/func/TT: 62.966 ps (at most 60), u_reset/g_shard[5].u_shard/rst_n_out$_DFF_P_/CLK; 1 of 8883 pins over

The slow pins sit at the far end of long wires from repair buffers that are
SLVT already (``place20892``, BUFx3: 141 ps at its output, 329 ps at the
pin), so no Vt swap reaches them. The slow clock pin is driven by
``clkpad_398``, a BUFx4 already SLVT with 11 registers (84.6 ps at SS).

top_kit3
--------

A round of ``eco.tcl`` on top_kit2's final database that routes only what
it changes: the global route is incremental and the detailed route keeps
every unchanged wire (``ECO_ROUTE_ALL = 0``), so the extraction that the
repair read stays true for the rest of the top. Two steps are new:
``eco_clock_drivers.tcl`` resizes the SLVT driver of a register clock pin
slower than 80 ps at SS to the next larger buffer, and ``eco_hold_pins.tcl``
puts buffers at the data pins that the hold repair leaves (none were left
this time)::

    eco_load: port budgets count from u_store2/entry_slot[32]$_DFF_P_/CLK
    worst slack max 1.81        worst slack min -2.76
    eco_clock_drivers: u_reset/g_shard[5].u_shard/rst_n_out$_DFF_P_/CLK 84.6 ps, driven by clkpad_398 (BUFx4_ASAP7_75t_SL)
    eco_clock_drivers: clkpad_398 BUFx4_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL
    [INFO RSZ-0038] Inserted 16 buffers in 20 nets.
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT      (+5.33, -8.22)
    [INFO RSZ-0032] Inserted 43 hold buffers.                               (+5.33, +5.05)
    ECO: 62 cells added, 6 resized, 1 moved; 136 nets to route again

The detailed route met no DRT-1231 and reached no marker after pass 5
(1,045, 60, 39, 2, 2, 0); the round took 34 minutes in all at a peak of
38.0 GB. On its extraction it read +4.99 ps setup and +3.22 ps hold, and
the data Vt stage swapped 6 cells. The quick sign-off check (``--only
slack,electrical,clocks,frozen``, commit 66264e6's scripts) passed frozen
(2,885 excepted cells), slack (+5.71 ps setup at SS, +3.23 ps hold) and
clocks, and left one pin over the slew limit::

    fail slew/func/SS: 1 pins over; worst u_port2/_1270_/A 0.3303 ns (at most 0.32)

``repair_design`` had not buffered that net: it is 118 um long, driven by an
SLVT BUFx3 (``place20892``), with 36.0 fF of wire against 25.8 fF in the
frozen top on the same two pins, the route of every net in top_kit1 having
taken another path. The wire, not the driver, is slow (141 ps at the
driver's output, 329 ps at the pin).

top_kit4
--------

The same round on top_kit3, with ``eco_slew_pins.tcl`` after the slew
repair (``ECO_SLEW_PINS``): every input pin slower than 305 ps at SS gets a
BUFx4 half-way between its driver and itself::

    [INFO RSZ-0038] Inserted 1 buffers in 7 nets.
    eco_slew_pins: u_port2/_1270_/A 330.26 ps, driven by u_port2/place20892/Y: slewpin_0 at (176.8, 315.5)
    eco_slew_pins: u_port2/_1281_/A 319.73 ps, driven by u_port2/place20916/Y: slewpin_1 at (176.4, 315.5)
    eco_slew_pins: place17468/A 319.43 ps, driven by place17469/Y: slewpin_2 at (173.4, 312.7)
    eco_slew_pins: u_port2/_1298_/A 313.67 ps, driven by u_port2/place20936/Y: slewpin_3 at (178.7, 318.5)
    [INFO RSZ-0032] Inserted 11 hold buffers.
    worst slack max 5.71        worst slack min 5.01
    ECO: 16 cells added, 1 resized, 0 moved; 34 nets to route again

The detailed route kept every other wire and reached no marker after pass 3
(235, 22, 21, 0); the round took 36 minutes at a peak of 38.0 GB. On its
extraction it read +5.00 ps setup and +4.33 ps hold, and no pin over 305 ps;
the Vt stages swapped nothing. Its except list holds 2,885 cells
(``make top-kit-except``): the first round's 2,878 and 7 that later rounds
resized in place of a banned or slow cell and legalization moved.

Sign-off of top_kit4
--------------------

``signoff run signoff/mfib_kit.toml --record`` (flow scripts of commit
66264e6, sign-off files as in the commit that adds this record, 10 threads,
48 minutes) gave SIGNOFF OPEN: every check passed but drc, which
stays open only on the M4.W.3 'tool:' row::

    PASS  frozen       5 of 5 items passed          note: placement: frozen.except allows 2885 changes
    PASS  electrical   13 of 13 items passed        0 pins over; worst place18108/A 0.3042 ns (at most 0.32)
    PASS  slack        30 of 30 items passed        setup +4.613 ps at SS, hold +3.169 ps at SS, +5.102 ps at FF
    PASS  clocks       10 of 10 items passed        52.63 ps at TT; port skew 33.6 ps at SS
    PASS  ir           2 of 2 items passed          1.402% VDD, 1.335% VSS
    PASS  lvs, routing, equiv, rtl, gatesim, bench, mutants, power and the rest
    OPEN  drc          fail rule/M4.W.3: 12076 ... [open: tool: ...]

For this run the top's ``[[macro]]`` of ``fakeram_256x128`` names the
SRAM's LEF and Liberty as well as its model (``signoff/mfib.settings.toml``),
so that the top's drc might read the SRAMs inside the shards' GDS as black
boxes, as the shard's own run does. The count did not change (12,076, as in
run top_kit1 without them): sign-off still reads those SRAMs as empty cells.
The kit shard's own drc (run shard_kit2) is clean on the same via arrays.
A drc-only run of the frozen top (top_eco4, ``--only drc`` at commit
06e76b5) with the same settings read 11,968 M4.W.3 markers, as before.

Own checks (``make own-checks-kit``, then ``make check-ir-sum`` on this
run's report): no banned cell in either level's netlist, scan flush of the
eight chains and of the shard, four-state runs, flat timing (+1.29 ps setup
at SS, +3.17 ps hold at SS, +5.10 ps at FF, all pass), clocks, SLVT share
(4.63% of 223,948 cells) and the IR sum (1.71%) pass.

============================= =============== =============== ===============
Figure                        top_eco4        top_kit1        top_kit4
============================= =============== =============== ===============
Setup at SS                   +0.06 ps        -14.9 ps        +4.61 ps
Hold at FF (worst, corner)    +4.3 ps         -40.9 ps        +5.10 ps (+3.17 at SS)
Slew over 320 ps at SS        0               55 pins         0 (worst 304 ps)
Clock-pin slew at TT          59.2 ps         62.8 ps         52.6 ps
Port-register skew at SS      38.5 ps         34.3 ps         33.6 ps
IR drop VDD, VSS (estimate)   1.36%, 1.45%    1.40%, 1.37%    1.40%, 1.34%
Power on the workload (TT)    504.7 mW        509.8 mW        510.1 mW
Cells (block)                 217,296         223,222         223,948
Excepted moved cells          n/a             2,878           2,885
============================= =============== =============== ===============

Over the four rounds, by sign-off's frozen check against top_eco4: 6,028
cells added, 10,714 resized, 2,885 moved, none removed, 52,028 nets routed
again.

.. image:: top_kit4/routing.png
   :alt: The kit top after its fourth round, from the flow's final routing picture
