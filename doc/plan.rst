Ostrich-MFIB plan
=================

``mfib`` is the multicast (S,G) route table of the router. The chip places two
copies, each serving four packet pipes of 1.6 Tb/s. Each pipe sends one lookup
per cycle, and line rate down to 160-byte packets (180 bytes on the wire) is
1.11 Gpps, which sets the clock at 900 ps. The block is built on ASAP7 as
eight identical shard partitions (``mfib_shard``) under a top (``mfib``), and
is signed off at both levels at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, and for hold also at the fast corner.

The ports, formats, timing at the ports and reset are specified in the
Interface document. This document gives the structure behind them, the sizes
and margins derived for it, and the floorplan, clocking and power plan.

Structure
---------

A lookup carries a 76-bit key (VRF, source, group) and its ingress interface.
The top hashes the key with a seeded CRC to one of eight shards and one of
256 buckets. A bucket has ``WAYS`` ways, one per 256x128 single-port SRAM,
and the shard reads all ways of the bucket in one cycle, corrects each word
(SEC-DED), compares the keys and returns a 28-bit result. The table therefore
holds ``8 * 256 * WAYS`` entries, 16,384 at ``WAYS = 8``.

============================ ======================================================
Unit                         Content
============================ ======================================================
``mfib_port`` (4)            port register and ``ready`` (strip), four-entry
                             holding buffer (spine)
``mfib_config``              configuration decode, staging and seed registers
``mfib_hash`` (4)            shard tags of the buffer entries, per seed
``mfib_request_xbar``        credit copies, round-robin grant, issue lanes
``mfib_result_store`` (8)    result register and 13-entry result store beside
                             each shard's result pins
``mfib_rob`` (4)             release of one pipe from the eight stores, release
                             and output register
``mfib_reset``               reset synchronizer and distribution
``mfib_shard`` (8)           queue, access, ``WAYS`` way slices, select
============================ ======================================================

The first synthesis (ORFS with the project's settings, slow corner) counted
15,161 cells in a shard, 8 of them SRAMs, and about 37,000 in the top's own
logic, where the four reorder buffers' write multiplexers take about 14,000.
Placed, the shard has about 19,800 cells with its clock tree and repair
buffers, so the block comes to about 8 x 19,800 + 37,000 = 195,000 cells.
``WAYS`` is therefore kept at 8, the value within the allowed 6 to 8 that
comes nearest the planned 200,000. A way is about 700 cells of a shard, so
7 ways would take the total further below it, and lose an eighth of the
table.

Inside the shard, ``mfib_shard_queue`` holds eight entries and takes up to
four a cycle, ``mfib_shard_access`` dequeues one entry a cycle and drives the
SRAMs (and walks them at reset), each ``mfib_way`` corrects its SRAM's word
beside the macro and compares the key, and ``mfib_select`` picks the lowest
matching way into the result register. Only a match bit, 27 bits of payload
and an error flag per way travel from the way slices to the select logic.

Pipeline
--------

Cycles count from the handshake at the port (c0). The issue cycle is c2 when
the shard has a credit.

====== ================================================== ==============
Cycle  Stage                                              Place
====== ================================================== ==============
c0     seed-free shard bits of the key, port register     west strip
c1     crossing into the buffer, shard tag for the seed   channel, spine
c2     credit check and grant (issue)                     spine
c3     lanes broadcast, written into the shard queue      spine, shard
c4     dequeue, bucket hash into the access register      shard
c5     SRAM address and control to the macros             shard
c6     SRAM read, syndrome and correction per way          way slice
c7     key compare, priority select, result register      shard
c8     result register                                    spine, at the shard
c9     result store write                                 spine, at the shard
c10    release register (at the earliest)                 spine
c11    output register (at the earliest)                  west strip
====== ================================================== ==============

The uncontended path is 12 cycles from handshake to port, the most
allowed, so no stage can be added. The result store holds every result until exactly 20 cycles after
issue, so the result of an uncontended lookup is on its port in c22.

Derived sizes
-------------

Credits and queue depth
~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken at grant (cycle ``t``), the lane reaches the queue at the
end of ``t + 1``, and the earliest dequeue is ``t + 2``. Because the queue
dequeues exactly one entry in every cycle it is not empty, the top knows each
dequeue a cycle ahead and frees the credit in the dequeue cycle itself:
``F(t) = 8 - O(t + 1) + D(t + 1)``. With ``F`` so defined,
``O(t + 2) <= 8``, so the queue never overflows, and a lane may take the
entry of the request that leaves in the cycle it arrives, because the queue's
head register already holds that request. A credit is busy
for at least two cycles, and eight credits against a two-cycle loop keep a
hot shard dequeuing in every cycle: four pipes on one shard settle at one
grant a cycle, as the requirements ask. With credits returned over wires (about
four cycles in transit) the review's cycle model fell to 3.992 lookups per
cycle under uniform load. A request finds at most seven entries ahead of it,
so it waits at most seven cycles in the queue, and four pipes on one shard
fill the queue to all eight entries. The Murphi models of ``make model`` check this credit rule, the
round-robin pointers and the release deadline at a reduced size (two pipes,
two shards, two credits), where a deliberately wrong credit formula or a
release one cycle early is caught with a counterexample.

Result stores
~~~~~~~~~~~~~

Each pipe releases its results in issue order, but they come from eight
shards. We keep every result beside the shard that produced it, tagged with
its pipe and its issue slot (issue cycle modulo 20), and let each pipe's
release OR the eight stores, so that only the released results travel along
the spine: 4 x 29 wires, in place of a crossbar that took every shard's
result to every slot of every pipe.

A result is registered beside its shard six cycles after issue, plus its
queue wait of up to seven, and written into the store a cycle later, so it
is stored by issue plus 14. In cycle
``u`` every pipe releases slot ``(u - 18) mod 20``, which the stores look up
by tag a cycle ahead, in ``u - 1``. The last write comes in issue plus 14 and
the lookup in issue plus 17, and the release and output registers put the
result on the port at issue plus 20.

A shard returns at most one result per cycle, so the store writes its
entries in turn, one step per cycle whether or not a result comes. An entry
written at issue plus 7 at the earliest is released at issue plus 18, and
its turn comes again 13 cycles after its write, at issue plus 20, two
cycles after the release. The least that fits is 11 entries: the bench passes
with 11 and fails with 10, where an entry is written before its release. Several pipes can release from one store in the same
cycle (each pipe issued to that shard in the same cycle), and the (pipe,
slot) tag is unique among the results held, since a pipe reuses a slot only
20 cycles after its last issue into it.

Holding buffer and ready
~~~~~~~~~~~~~~~~~~~~~~~~

``ready`` is a register in the strip, and the beat it lets in crosses to the
buffer a cycle after the handshake. With ``ready(t + 1)`` set only when
``h(t) + r(t) + a(t) <= 3``, the occupancy two cycles on is at most four, so
four entries suffice. A streaming pipe on an uncontended shard holds one
entry (the one being issued), one beat in the port register and one being
accepted, a sum of three, so ``ready`` stays high.

Throughput
~~~~~~~~~~

Under uniform hashing each shard receives half a request per cycle and serves
one, so its queue is nearly always short and grants are lost only when more
than ``F`` pipes meet on one shard. The locked goal is 3.99 lookups per cycle
under uniform load and 0.99 with every pipe on one shard. Both are measured by
the bench on the RTL (``workload`` and ``hot_shard``).

SRAM and entry
~~~~~~~~~~~~~~

An entry is 103 data bits (key 76, interface 11, group 14, valid, RPF check)
and 8 check bits of an extended Hamming code, 111 of the SRAM's 128 columns.
The macro ``fakeram_256x128`` is 16.72 x 84.0 um with all pins on its left
edge on M4. It has only a typical Liberty view, so its timing carries a 10%
derate and every figure that rests on it is an estimate.

The kit's simulation model of the macro ORs a write into the old word. The
project's own model (``sim/fakeram_256x128.v``) overwrites, and every
simulation uses it.

Floorplan
---------

Shard
~~~~~

The eight SRAMs (8 x 1,404 um2) stand in one row along the south edge, in
mirrored pairs whose pin edges face a 12 um channel. Each channel holds the two
way slices of its pair, about 290 um2 of cells in 8 um of rows once the 2 um
halos are taken off. The row is 4 x (2 x 16.72 + 12) = 182 um long. The queue,
access and select logic fill an L-shaped band above the row and beside its
east end. Every signal pin is on the east edge, which faces the spine.

With about 3,000 um2 of cells at 52% starting utilization, the core comes to
(11,236 + 3,000) / 0.52 = 27,400 um2, or about 205 x 134 um.

Top
~~~

The shards stand in two columns of four. The west column is placed R0 and the
east column MY, so every shard's pin edge faces a central spine about 57 um
wide that holds the request crossbar, credit copies, result stores and release
logic. The lanes
run north and south in the spine on vertical layers, and no wide bus crosses
a shard.

Every wide bus lands on a west strip about 20 um wide, in the pipeline
block's pin order: pipes 0 to 3 from south to north, each request bus beside
its result bus, bits ascending northward. ``clk`` and ``rst_n`` sit at
mid-height of the west edge and the scan pins on the south edge. The pipes'
buses reach the spine through the row channels of the west column, each 12 um
wide: pipe 0 between rows 1 and 2, pipes 1 and 2 between rows 2 and 3, pipe 3
between rows 3 and 4. A pipe has 120 signals (88 + 2 request, 28 + 1 result,
plus ``ready``), so the middle channel carries about 240, against about 770
horizontal tracks on M2, M4 and M6 in 12 um.

The spine was first sized at 30 um from its cells alone. In the first global
route of the top it overflowed by 161,940 track crossings, almost all of them
in the spine near the ends of the issue-cycle fence, where the lanes on their
way to the outer shards pass the pipes' buses and the results. The spine's
vertical tracks (M3, M5 and M7) are the only way north and south, since M7
over a shard can't be reached from the side, so the spine was doubled.

The outline is derived from the shard's LEF in the flow's configuration: a
20 um strip, two 209.4 um shard columns and the spine make the width, four
shard rows, three 10.8 um channels and two end bands make the height, at
1.25:1. With the spine at 60 um before rounding, it comes to 495.9 x 619.9 um
(about 307,400 um2), and the spine to 57.2 um.

Routing layers
~~~~~~~~~~~~~~

Shards route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power.

Timing budget
-------------

At SS with 900 ps, 27 ps of setup uncertainty and 5% OCV, each stage has
about 830 ps of logic and wire.

================================================== ===============
Path                                               Estimate
================================================== ===============
port pin (360 ps out), shard bits, port register    about 650 ps
port register, crossing, tag pick, buffer           about 500 ps
buffer head, tag, credit and grant                  about 500 ps
issue register to shard queue entry                 about 550 ps
head register, rotation and CRC, access register    about 550 ps
SRAM read (250 ps derated), correction, register    650 to 780 ps
corrected register, compare, select, result reg     about 450 ps
release register to output register (405 ps out)    under 450 ps
================================================== ===============

The SRAM read and correction is the tightest stage of the shard, so the way
slice sits in the channel beside its macro. The full CRC does not fit beside
the grant, so only the three shard bits are computed, from the request pins
into the port register for all 16 rotations, and picked for the seed in force
as the request enters the holding buffer (a seed change only picks again), and the bucket is hashed in the shard after dequeue from the key and
the seed that the lanes carry. Port budgets count from the mean clock arrival
at the port registers, so the top's insertion delay is not charged to them.
The port registers of the strip sit on one branch of the tree within 30 ps
of their mean. At the shard boundary the first allocation is 300 ps outside
on each side. SRAM inputs need about 60 ps of hold at the fast corner.

Clocking
--------

There is one clock, ``clk``, in both modes: 900 ps in ``func`` and 10 ns in
``shift``. The top's tree starts at the ``clk`` pin at mid-height of the west
edge. Each shard builds its own tree, with its SRAM clock pins on the
register tree rather than a separate macro tree.

In the top the tree builder's H-tree is kept and balanced afterwards in
groups. A group is either the registers on one leaf net or the registers
behind one clock gate. The builder hangs the clock gates on a tree of their
own, which shares only the first 100 ps with the registers' tree, so every
gate is moved onto the registers' tree, at a net that arrives about one gate
delay ahead of the registers. Late groups are fed from an earlier tree net by
a chain of BUFx12, one every 60 um, which runs along the strip, the spine or
a channel rather than over a shard. Early groups then get delay buffers. The
latency balanced is the mean of a group's SS latency and its FF latency
scaled to SS, because long wires do not speed up at FF as cells do.

The shard clock pins stay off the tree until then. A shard's own tree puts
its registers about 150 ps below its clock pin, so the pin must be clocked
well ahead of the top's registers. Each pin gets a chain of its own from the
clock pin, east through the middle channel and along the spine, with its
BUFx12 120 um apart, and BUFx4 delay buffers are then added at its end until
the setup
slack into the shard equals the slack out of it. This uses the shard's
clock-to-output and setup arcs as its views give them rather than its
insertion delay alone.

Clock gates (``mfib_clock_gate``) sit in front of the wide register banks,
with their test enable on ``scan_en``.

Reset
-----

``rst_n`` is synchronized by two flip-flops (``mfib_sync``) and pipelined. The
``ready`` registers take the reset one stage ahead of the rest of the top,
the shards one stage after it, and each shard registers it once more. All
resets are synchronous, because ASAP7's scan flip-flops have no asynchronous
reset. Control and valid registers are reset; data registers behind a valid
bit are not, which saves an AND gate on each of some thousands of flops.

Power
-----

Each SRAM counts at 3 mW, 192 mW for the 64. The static IR-drop target of
2.5% is shared between the levels, whose drops add: 0.5% within the shard,
from its M6 supply pins, and 2.0% for the top's grid from M9 down to the
shard pins. The shard grid ends on M6 straps, which are its supply pins, and
the top joins them from M7 and carries its mesh on M8 and M9. In the top's
IR-drop run each shard instance counts with the power of its own sign-off
run (its SRAMs and its logic and clock power on the workload), so the mesh is
checked at the real current.

Test
----

Every flip-flop is a scan flop. The top has eight chains (``scan_in[7:0]``
to ``scan_out[7:0]``), and each threads one shard's chain. Chains are stitched
by location after global placement, and none ends on a synchronizer's first
stage. Shift runs at 100 MHz with ``scan_en`` high.

Late kit update
---------------

The kit update bans the smallest inverter, buffer, NAND2 and NOR2 drives and
every four-input AOI and OAI cell, and raises wire capacitance by 10% on M1 to
M3 and 6% on M4 to M7. A script builds an updated copy of the installed
platform, and the ECO is a script on the frozen partition and top databases
that keeps macro placement, pins and outlines.

RTL freeze
----------

The RTL is frozen at commit 7784f38, the last to change ``rtl/``. At freeze
the shard synthesizes to 16,872 cells (8 of them SRAMs) and the top to
39,406 cells including the eight shard instances, about 174,000 in all, and
about 205,000 once placed with trees, taps and repair buffers. The shard's
core of 205.0 x 129.6 um inside a 209.4 x 133.9 um die follows from the 52%
starting utilization (51.6% placed), and the top's 495.9 x 619.9 um outline
from the shard columns, the strip and the spine at 1.25:1. From here on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit.
