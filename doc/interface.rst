Interface
=========

The block ``mfib`` is one copy of the multicast (S,G) route table. Four packet
pipes send it lookups on valid/ready request ports, and each gets one 28-bit
result per issued request on a result port, exactly 20 cycles after issue. The
table holds up to ``8 * 256 * WAYS`` entries (16,384 at ``WAYS = 8``) in eight
shards ``u_shard0`` to ``u_shard7`` of the partition ``mfib_shard``. Table
writes and the hash seed arrive as configuration beats on pipe 0's request
port. Everything runs on one clock, ``clk``.

This document is what verification works from. Every number and rule that a
testbench or reference model needs is stated here once.

Ports of ``mfib``
-----------------

``p`` is 0 to 3. Every input is sampled and every output changes at the rising
edge of ``clk``.

================== ===== ===== ===================================================
Port               Dir   Width Function
================== ===== ===== ===================================================
``clk``            in    1     core clock, 900 ps
``rst_n``          in    1     reset, active low, asynchronous to ``clk``
``req<p>_valid``   in    1     request beat present
``req<p>_ready``   out   1     port takes a beat this cycle (register output)
``req<p>_data``    in    88    request beat
``res<p>_valid``   out   1     result present (no back-pressure)
``res<p>_data``    out   28    result, all zero while ``res<p>_valid`` is low
``scan_en``        in    1     scan shift enable, low in functional mode
``scan_in``        in    8     scan chain inputs
``scan_out``       out   8     scan chain outputs
================== ===== ===== ===================================================

A beat is accepted in a cycle in which ``req<p>_valid`` and ``req<p>_ready``
are both high. ``req<p>_valid`` may rise and fall freely, and the data of a
beat that is not accepted may change. ``res<p>_valid`` and ``res<p>_data``
come straight from registers.

``scan_out`` is tied low in the RTL. The scan chains are stitched in the
layout, and ``scan_en`` holds the clock gates open during shift.

Request beats
-------------

Bit 87 selects the kind of beat on pipe 0. On pipes 1 to 3 it is ignored and
every beat is a lookup.

A lookup:

========= ====================================
Bits      Field
========= ====================================
87        0
86:76     ingress interface
75:64     VRF
63:32     source address
31:0      group address
========= ====================================

The key is bits 75:0. A configuration beat (pipe 0, bit 87 set) carries its
type in bits 86:85. Bits not listed below are ignored.

==== ============= =============================================================
Type Name          Fields
==== ============= =============================================================
0    stage         key 75:0, way 78:76
1    write         expected interface 10:0, group index 24:11, valid 25,
                   RPF-check enable 26, flip A position 33:27, flip A enable 34,
                   flip B position 41:35, flip B enable 42
2    seed          hash seed 15:0
3    reserved      none
==== ============= =============================================================

A stage beat loads the staging register (key and way) and issues nothing. It
returns no result. A write beat issues a table write of the staged key into
the staged way of the key's bucket. It stores the codeword of the entry
(staged key, expected interface, group index, valid, RPF-check enable) with
codeword bit ``position`` inverted for each flip whose enable is set. Both
flips on one position cancel. A position of 111 or more names an unused SRAM
column and has no effect on lookups. A write to a way of ``WAYS`` or more is
acknowledged and changes nothing. A write with valid clear deletes the entry.

A seed beat sets the 16-bit hash seed. A reserved beat has no effect. Write,
seed and reserved beats each take one slot of a shard queue (a write that of
its key's shard, the other two that of shard 0) and return one result, their
acknowledgement. The staging register and the seed reset to zero.

Results
-------

======== =========================================================
Bits     Field
======== =========================================================
0        hit
1        RPF pass
12:2     expected interface of the hit entry
26:13    group index of the hit entry
27       uncorrectable error in the bucket
======== =========================================================

A lookup reads every way of its bucket. A way matches when its entry,
after single-error correction, is valid, has the lookup's key, and shows no
double error. The lowest matching way gives the hit. On a hit, RPF pass is
set when the entry's RPF-check enable is clear or the lookup's ingress
interface equals the expected interface. On a miss, bits 26:0 are zero.
Bit 27 is set when any way of the bucket shows a double error, hit or miss.
A way with a double error never matches, so a hit always carries corrected
data, and an entry damaged beyond correction reads as a miss with bit 27 set.

The acknowledgement of a write, seed or reserved beat is all zero.

Hash
----

The key is rotated left by the seed's bits 3:0, ``rot[i] = key[(i - r) mod 76]``
for ``r = seed[3:0]``. A CRC-16 with polynomial 0x1021 is then taken over
``rot[75]`` first down to ``rot[0]``, starting from the seed, with no final
inversion::

    crc = seed
    for i in 75 downto 0:
        feedback = crc[15] ^ rot[i]
        crc = (crc << 1) & 0xffff
        if feedback: crc ^= 0x1021

The shard is ``crc[2:0]`` and the bucket ``crc[10:3]``. The rotation is there
because a CRC is affine in its start value: with the seed only as start value,
keys that collide under one seed collide under every seed.

Entry codeword
--------------

An entry has 103 data bits:

========= ==========================
Data bits Field
========= ==========================
75:0      key
86:76     expected interface
100:87    group index
101       valid
102       RPF-check enable
========= ==========================

They are protected by an extended Hamming code with 111 codeword bits, stored
in SRAM columns 110:0. Columns 127:111 are written as zero. Codeword bit 0 is
the overall parity. Codeword bits 1 to 110 are Hamming positions: the check
bits stand at positions 1, 2, 4, 8, 16, 32 and 64, and data bits 0 to 102 fill
the other positions in ascending order (data bit 0 at position 3, data bit 1
at position 5, and so on). Check bit ``2^k`` makes the XOR of every position
whose bit ``k`` is set equal to zero, and bit 0 makes the XOR of all 111 bits
zero.

On a read, the syndrome ``s`` is the XOR of the positions 1 to 110 of the set
codeword bits, and ``q`` the XOR of all 111 bits.

============================ =============================================
Syndrome                     Outcome
============================ =============================================
``q = 0``, ``s = 0``         no error
``q = 1``, ``s <= 110``      single error at position ``s`` (0 is the
                             parity bit), corrected
``q = 1``, ``s > 110``       double error
``q = 0``, ``s != 0``        double error
============================ =============================================

The all-zero word is a valid codeword of an invalid entry. The reset walk
writes it to every bucket of every way.

Issue and the 20-cycle result
-----------------------------

Each pipe has a four-entry holding buffer. Issue is the cycle in which the
request crossbar grants the request at the head of that buffer a credit of its
shard. A request issued in cycle ``t`` has its result on ``res<p>`` in cycle
``t + 20``, and results of one pipe come in issue order, which is the order in
which that pipe's beats were accepted.

The cycle of a beat accepted in cycle ``a`` (the handshake) is counted thus:

* ``a``: accepted into the port register.
* ``a + 1``: crosses into the holding buffer. A stage beat updates the staging
  register here and goes no further. A write beat takes the staged key and
  way into the buffer here, so a write beat right after a stage beat writes
  the key just staged.
* ``a + 2`` or later: at the head of the buffer. It is hashed with the seed in
  force in that cycle and issues when its shard has a credit for it.

Uncontended, a lookup issues in ``a + 2`` and its result appears in ``a + 22``.

Credits
~~~~~~~

Each shard queue holds eight entries and dequeues exactly one entry in every
cycle in which it is not empty. The top keeps a copy of each queue's
occupancy, so it knows every dequeue in advance. For shard ``s`` in cycle
``t``, with ``G(t)`` the number of grants to ``s`` in cycle ``t``,
``O(t)`` the queue occupancy during ``t`` and ``D(t) = 1`` when ``O(t) > 0``:

* ``O(t + 1) = O(t) - D(t) + G(t - 1)`` (an issued request enters the queue
  one cycle after its issue),
* the free credits are ``F(t) = 8 - O(t + 1) + D(t + 1)``, that is
  ``8 - G(t - 1) - O(t) + D(t) + D(t + 1)``.

After reset ``O = 0`` and ``G = 0``. A queue never holds more than eight
entries, and a request waits at most seven cycles in it. The grants of cycle
``t`` may take the entry that the dequeue of ``t + 1`` frees, so a queue
fills to eight entries when four pipes keep one shard busy.

Grant order
~~~~~~~~~~~

Each shard ``s`` has a round-robin pointer ``P(s)``, zero after reset. In
cycle ``t`` the pipes whose head request is for shard ``s`` are taken in the
order ``P(s), P(s) + 1, ...`` modulo 4, and the first ``min(F(t), n)`` of the
``n`` requesting pipes are granted. If any pipe was granted, ``P(s)`` becomes
the pipe after the last one granted. The shard keeps its own copy of
``P(s)``, advanced by the same rule from the lane valid bits it receives, and
enqueues the requests of one cycle in that same order. So within one cycle,
the order of service is the grant order.

Result stores and release
~~~~~~~~~~~~~~~~~~~~~~~~~

A request issued in cycle ``t`` is tagged with its pipe and the slot
``t mod 20``. Its result is registered beside its shard between ``t + 6`` and
``t + 13`` and written into that shard's result store in the next cycle. A
store has 13 entries, written in turn one per cycle, and each holds a result
with its tags until its release. In cycle ``u`` every pipe releases the result
tagged with its pipe and slot ``(u - 18) mod 20``, which exactly one store
holds. It goes to the pipe's release register and then to the output
register, and appears on the port in ``u + 2``.

Throughput
~~~~~~~~~~

With every pipe valid in every cycle and uniformly random keys, the block
issues 3.99 or more lookups per cycle. When every key of every pipe falls in
one shard, it issues one per cycle.

Ordering
--------

Requests issued to one shard are served in issue order, and those issued in
one cycle in grant order. A lookup therefore sees a write to its bucket when
the write issued in an earlier cycle, or in the same cycle ahead of it in
grant order.

Seen at the ports, a lookup on any pipe that is accepted after the
acknowledgement of a write has appeared on ``res0`` sees that write. A lookup
accepted earlier may see the entry as it was before or after the write: the
order is free there, because a lookup on another pipe can issue ahead of a
write that waits for a credit.

A seed beat takes effect in the cycle after its issue: every request issued
from then on is hashed with the new seed, and requests issued in the same
cycle as the seed beat use the old one. Entries written under the old seed
stay in the buckets of the old hash, so seed changes are meant for an empty
table.

Cases where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ======================================
Case                                         Outcome
============================================ ======================================
lookup and write to one bucket, same cycle   grant order decides, as above
write, then lookup of that key on pipe 0     the lookup sees the write
write, then lookup on pipe 1 to 3 before     free
the acknowledgement
same key written to two ways                 the lower way hits
seed beat in flight with lookups             seed in force at each issue cycle
four pipes on one shard, one cycle           up to ``F`` granted, round-robin
============================================ ======================================

Flow control
------------

``req<p>_ready`` is a register. With ``h(t)`` the holding buffer's occupancy
during cycle ``t``, ``r(t)`` whether the port register holds a beat during
``t``, and ``a(t)`` whether a beat is accepted in ``t``,
``ready(t + 1) = 1`` exactly when the block is out of reset and initialised and
``h(t) + r(t) + a(t) <= 3``. A pipe that streams beats to an uncontended
shard keeps ``ready`` high in every cycle. A stage beat counts in ``r`` but
never enters the holding buffer.

Reset
-----

``rst_n`` is asynchronous. It is synchronized by two flip-flops and then
pipelined. Take ``E1`` as the first rising edge of ``clk`` at which ``rst_n``
is sampled low (the clock must run during reset):

* ``req<p>_ready`` is low from ``E3`` on. In ``E1`` and ``E2``
  ``req<p>_ready`` still follows the flow-control rule. Results due before
  ``E4`` still appear, and every other beat accepted before ``E3`` is
  dropped without a result.
* ``res<p>_valid`` is low from ``E4`` on, and ``res<p>_data`` zero.
* Every register of the block that holds state is reset by ``E8``.

``rst_n`` must stay low for at least 8 cycles of ``clk``. A reset of any
length, at any time, from any state, gives the same state at its end.

After ``rst_n`` rises, take ``R1`` as the first rising edge at which it is
sampled high. Each shard then writes the all-zero codeword to all 256 buckets
of all its ways in parallel, one bucket per cycle, and ``req<p>_ready`` rises
on all pipes at edge ``R1 + 263``. A beat can be accepted in the cycle that
follows that edge. SRAM contents are not otherwise cleared, so after the walk
every lookup misses with bit 27 clear.

Reset of a single domain alone does not arise: the block has one clock and
one reset.

Shard partition ``mfib_shard``
------------------------------

A shard receives four issue lanes from the request crossbar and returns one
result per dequeued request. Every signal is registered on at least one side.

=================== ===== ===== ==============================================
Port                Dir   Width Function
=================== ===== ===== ==============================================
``clk``             in    1     core clock
``rst_n``           in    1     synchronous reset from the top, active low
``lane_valid``      in    4     this shard's grants, one per pipe
``lane0_data``      in    140   pipe 0's issued request, with write fields
``lane1_data``      in    92    pipe 1's issued request
``lane2_data``      in    92    pipe 2's issued request
``lane3_data``      in    92    pipe 3's issued request
``lane_seed``       in    16    hash seed in force in the issue cycle
``result_valid``    out   1     a result this cycle
``result_pipe``     out   2     pipe of the result
``result_slot``     out   5     reorder slot of the result
``result_data``     out   28    result, as at the ports
``init_done``       out   1     the reset walk has finished
``scan_en``         in    1     scan shift enable
``scan_in``         in    1     scan chain input
``scan_out``        out   1     scan chain output, tied low in the RTL
=================== ===== ===== ==============================================

The lanes are broadcast to all eight shards, and ``lane_valid`` is each
shard's own, so shard instances need no identity. Lane ``p`` carries pipe
``p``'s request, valid in the cycle after its issue. ``lane_seed`` is shared by
the four lanes and valid with them. The shard computes the bucket, ``crc[10:3]``
of the section "Hash", from the key and ``lane_seed``.

========== =====================================================
Lane bits  Field
========== =====================================================
75:0       key
86:76      ingress interface
91:87      reorder slot
93:92      kind (lane 0 only): 0 lookup, 1 write, 2 no-op
96:94      way (lane 0, write)
107:97     expected interface (lane 0, write)
121:108    group index (lane 0, write)
122        valid (lane 0, write)
123        RPF-check enable (lane 0, write)
130:124    flip A position (lane 0, write)
131        flip A enable (lane 0, write)
138:132    flip B position (lane 0, write)
139        flip B enable (lane 0, write)
========== =====================================================

While a lane's ``lane_valid`` bit is low its bits are ignored, and so are
the fields that its kind does not use. Kind 3 is never sent. Seed and
reserved beats go to shard 0 as no-ops. A shard's pipeline, with the
lane valid in cycle ``i`` (the cycle after issue):

============ =====================================================
Cycle        Stage
============ =====================================================
``i``        lanes written into the queue at the cycle's end
``i + 1``    earliest dequeue: bucket hash, access register
``i + 2``    bucket and control to the SRAMs
``i + 3``    SRAM read, SEC-DED correction, corrected register
``i + 4``    key compare and select, result register
============ =====================================================

``result_valid`` is high in the cycle after the result register is loaded,
which for an uncontended request is ``i + 5``, that is issue plus 6. A write
is done by the SRAM of its way at the end of the cycle after its dequeue
cycle, and its no-data result follows the same pipeline, so every dequeued
request returns exactly one result, with ``result_valid`` high four cycles
after its dequeue cycle. Outside a reset, ``result_pipe``, ``result_slot``
and ``result_data`` are zero in every cycle without a result.

The shard's ``rst_n`` must stay low for at least 8 cycles. Take ``S1`` as the
first edge at which the shard samples ``rst_n`` low: a result due in ``S1``
still appears, ``result_valid`` is low from ``S1 + 1`` on, and the other
result fields are zero from ``S1 + 2`` on. ``init_done`` is low from
``S1 + 1``, rises at edge ``T1 + 256``, where ``T1`` is the first edge at
which the shard samples ``rst_n`` high, and stays high until the next reset.
Lanes must stay invalid until ``init_done`` is high, and may be valid from
the first cycle in which it is.
