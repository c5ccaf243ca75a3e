Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives the case that failed, how serious it
was, what changed, and what covers it now. Bench runs are those of
``tb/mfib_tb.sv`` (named by their ``+test`` value), the Murphi models are
those of ``make model``, and flow runs are recorded under ``runs/``. Rows D1
to D8 come from a review of the design after its first routed top.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Random keys on all four pipes, valid in every cycle. With credits
       returned over wires (about four cycles in transit) a burst of grants
       to one shard empties its credits while queue entries are free, and
       the pipe loses the slot. A cycle model gave 3.992 lookups per cycle.
     - serious
     - The shard dequeues exactly one entry in every cycle it is not empty,
       so the top keeps a copy of each queue's occupancy and frees the credit
       itself in the dequeue cycle. No credit wire runs back from the shard.
     - ``workload`` (``FIGURE uniform_lookups_per_cycle``), ``hot_shard``
       (``FIGURE hot_shard_lookups_per_cycle``), both Murphi models (no
       queue overflow, result in its slot before release)
   * - R2
     - Pipe 0 issues in every cycle with the holding buffer and ``ready`` in
       the strip and the arbiter in the spine. Clock-to-output, CRC, 350 um
       out, grant, 350 um back and the buffer's next state come to about
       885 ps against 873 ps.
     - serious
     - The port register and ``ready`` stay in the strip and the crossing
       gets its own cycle. The holding buffer, hash and arbiter sit in the
       spine, issue is in c2, and the queue takes the lanes directly, so the
       uncontended result is on the port 22 cycles after the handshake.
     - placed timing of ``mfib`` at SS (``runs/``); every bench run checks
       each result's cycle, uncontended ones at handshake plus 22
   * - R3
     - The kit's model of ``fakeram_256x128`` ORs each write into the old
       word. The reset walk leaves old contents, and deleting an entry
       leaves its valid bit set with wrong check bits.
     - serious
     - The project's own model of the macro overwrites, and every
       simulation of the project and the sign-off configuration use it.
     - ``sim/fakeram_256x128.v``; every run starts after the reset walk and
       checks that lookups miss with bit 27 clear; ``config`` deletes and
       rewrites an entry; gate-level runs start from random states
   * - R4
     - Pipe 1 streams beats and ``rst_n`` falls. In the cycle the reset
       reaches the top, ``ready`` still holds 1, so the pipe counts a beat
       that the port register drops at the same edge.
     - serious
     - The ``ready`` registers take the reset one stage ahead of the rest of
       the top. The specification gives the edges at which ``ready`` and
       ``res_valid`` fall, and states that beats accepted before that are
       dropped without a result.
     - ``reset_mid`` (counts accepted beats against results, then issues in
       the first cycle ``ready`` allows)
   * - R5
     - With the seed only as the CRC's start value, the hash under any seed
       is the hash under seed 0 XOR a constant, so nine keys that share an
       eight-way bucket share one under every seed.
     - serious
     - The key is rotated left by the seed's low four bits before the CRC.
     - ``reseed``; the model's unit test of reseeding
   * - R6
     - The plan released the slot that the pipe issues into in the same
       cycle. Built so, a result reaches the port 22 cycles after issue.
     - serious as written
     - In cycle ``u`` the release side reads the slot issued in ``u - 18``.
     - every bench run checks every result at exactly issue plus 20
   * - R7
     - Pipe 0 writes key K while its shard has no credit, and pipe 1 looks
       K up a cycle later and issues first, so it misses although it reached
       the ports after the write. Under contention a result came 31 cycles
       after its handshake. Neither was stated in port terms.
     - serious
     - The specification states issue, the 22-cycle uncontended latency, and
       the ordering seen at the ports: a lookup accepted after the write's
       acknowledgement sees the write, and before that the order is free.
       The reference model gives every issue cycle.
     - ``ordering``
   * - R8
     - Two way slices (about 143 um2 each) in a 10 um channel leave 6 um of
       rows after the 2 um halos, 57% full before buffers.
     - minor
     - 12 um channels and a 182 um SRAM row.
     - shard placement run and the floorplan check in CI
   * - R9
     - Four pipes of about 130 wires cross three row channels, so one
       channel carries about 260.
     - minor
     - Pipe 0 crosses between rows 1 and 2, pipes 1 and 2 between rows 2
       and 3, pipe 3 between rows 3 and 4: 260 wires against about 770
       tracks.
     - the top's global-route congestion report (not yet run)
   * - R10
     - SRAM read (240 ps derated), syndrome, correction and wire at SS come
       to 650 to 780 ps.
     - minor
     - Stated as the tightest stage, kept in the way slice beside its SRAM,
       and watched first in the shard's placed timing.
     - shard placement run at SS
   * - R11
     - A balanced top tree reaches about 425 ps of insertion, against the
       405 ps output budget.
     - none
     - Port budgets count from the mean clock arrival at the port
       registers, so insertion is not charged to them. The port registers
       sit on one branch within 30 ps of their mean.
     - sign-off's clocks and port checks at the top (not yet run)
   * - S1
     - Way 0 holds route A and way 3 route B, keys two bits apart. Two upsets
       turn A's stored key into B's, so a lookup of B matched way 0 on
       uncorrected data and returned A's route as a hit. Two upsets in B's
       own group index gave hit and uncorrectable with a wrong index.
     - serious
     - A way with a double error never matches. A hit always carries
       corrected data, and a route damaged beyond correction reads as a miss
       with the uncorrectable bit set.
     - ``errors`` (both cases, by injected flips). Two keys two bits apart
       never share a bucket under one seed, because the CRC of every 76-bit
       pattern of weight one or two is nonzero in its low 11 bits, so the
       run writes A under an earlier seed into B's bucket.
   * - S2
     - The top's IR-drop run had no stated load for the shards, which draw
       most of the current (192 mW of SRAM alone), so the top could pass its
       2.0% with little more than its own cells as load.
     - serious
     - Each shard instance counts in the top's IR-drop run with the power of
       its own sign-off run (its SRAMs at 3 mW each plus its logic and clock
       power on the workload). The top's run must show all eight.
     - the top's ``power`` and ``ir`` checks (not yet run)
   * - C1
     - Trial placement of the top: the plan's c2 (rotation, CRC, credit and
       grant) came to about 1,200 ps before wires, and the bucket CRC at the
       buffer head reached the lane registers at about -1,000 ps after
       placement.
     - serious
     - The grant uses shard tags whose seed-free parts, for all 16
       rotations, are computed from the request pins into the port register
       and picked for the seed in force as the request enters the buffer, so
       that a seed change only picks again. The
       lanes carry the seed in force at issue instead of the bucket, and the
       shard hashes the bucket after dequeue into an access register one
       cycle before the SRAMs. Results reach the reorder buffer by issue plus
       14 against its read at 18, and the uncontended path is 12 cycles, the
       most allowed. Port behaviour is unchanged.
     - every bench run (results at exactly issue plus 20); ``seed_in_flight``,
       ``reseed`` and ``reseed_waiting``; placed timing of both levels
   * - C2
     - Trial placement of the top: one reset register fanned out to every
       control flop of the die, about 2.1 ns.
     - serious
     - Each region (strip and spine of each pipe, the crossbars, each shard)
       takes its own copy of the reset stage from the synchronizer, loaded
       on the same edge, so the reset timeline at the ports is unchanged.
       The copies stand in their own kept instances, so synthesis cannot
       merge them.
     - ``reset_mid``; placed timing of the top
   * - C3
     - Second detailed route of the top (record of top_route2, section
       Detailed route): 1,431 of the 1,845 markers of pass 5 stood at y 220
       to 260 um in the west half of the spine, where the south
       reorder-buffer fence meets the middle fence, and 344 at the same
       place in the north fence. Each buffer took 160 decoded slot selects
       from the result crossbar, and all four shared the 224 write-data
       lines, so 320 selects and the write data left the middle fence within
       the 57 um spine at each of these places.
     - serious
     - Closed by D1. Before it, moving the pipe and slot decode into each
       buffer (64 shared lines in place of 160 selects) was built and placed
       in run top_route4. It put 27% more cells into the south fence (12,937
       against 10,214), and the global route kept 120 to 170 overflows at the
       same place, so the RTL went back. Spreading the buffers by a lower
       placement density cost about 110 ps of setup on the ready loop between
       the strip and the spine, and placement blockages over the mouth stopped
       the placer (GPL-0305).
     - see D1
   * - D1
     - First routed top (run top_route3): 802 of the 1,259 router markers lay
       in one 20 x 40 um square where the middle fence met the south
       reorder-buffer fence, on ``rob_select`` and ``write_data``. All eight
       results were registered and decoded in the middle fence, and 224 data
       bits and 320 decoded selects crossed one fence edge into each buffer
       fence, where every data bit fanned out to 20 slots of two buffers.
     - serious
     - Result stores (``mfib_result_store``). Each shard's result is
       registered beside its result pins and held there in a 13-entry store,
       tagged with its pipe and issue slot, until its release. Each pipe's
       release ORs the eight stores, so only 4 x 29 wires run along the
       spine, and the release logic sits where the pipe's buses enter the
       spine. The stages are those of before (result register in c8, store
       write in c9), and the port behaviour is unchanged.
     - every bench run (results at exactly issue plus 20; with 10 entries
       the bench fails on an entry written before its release), both Murphi
       models, runs top_place8 and top_route6 (the detailed route left no
       marker after pass 4, against 1,259 after pass 6 in top_route3)
   * - D2
     - Runs top_route1 and top_route3 converged in global route with no
       overflow, then left 2,034 and 1,259 markers in the detailed route, so
       overflow at global route did not warn of them.
     - serious
     - The disagreement sat where the result crossbar met the buffer fences,
       whose pins took the low layers that the global route counts as free.
       With the result stores (D1) the two agree: run top_route6 routed
       globally with no overflow and in detail with no marker after pass 4.
       No region adjustment was added, since no place is left where the two
       differ to set it against.
     - run top_route6
   * - D3
     - Run top_route3's worst setup path ran from a result register through
       the slot decode and an OR of eight selects to a slot clock gate's
       enable, -71.8 ps, because that gate saw the clock 360 ps ahead of its
       flops.
     - serious
     - The store's clock gates are enabled straight from a register beside
       them (the registered write select), and each gate drives only its own
       entry's 35 flops. The own clock report now gives the lead of every
       clock gate over its registers (the shard's 20 gates lead by 67 to
       103 ps at TT, run shard_route2).
     - ``make check-clocks``; run top_route6, whose worst setup path no
       longer ends at a clock gate
   * - D4
     - Flat timing of run top_route3 read -94.4 ps on lane 0 into
       ``u_shard4``'s queue, which the top, timed through the shard's view,
       did not list.
     - serious
     - The shard's views were optimistic. ``write_timing_model`` drops the
       OCV derates (33 ps on that path) and writes each input check as one
       value at 0 ps input slew, where the lanes reach the shards at 330 to
       800 ps (36 ps). The views now measure each input check with the
       derates at eight input slews and table it, take the clock pin at the
       top's measured feed slew, and give every input pin the kit's 320 ps
       slew limit, so the top's repair sees the lanes' slew. Timed through
       them, run top_route3 agrees with flat timing within 8.2 ps into every
       shard at SS and FF (it was up to 111 ps apart), and reads -86.5 ps
       where flat reads -94.4 ps. The rest is the 91 um wire from the
       shard's clock pin to its root buffer.
     - ``make check-flat-timing``; on run top_eco4 flat timing and sign-off
       both read +0.06 ps setup at SS, and hold +4.3 ps at FF; on run
       top_kit4 flat timing reads +1.29 ps setup at SS against sign-off's
       +4.61 ps through the views, and both read hold +3.17 ps at SS and
       +5.10 ps at FF; on run release1's seventh round flat timing read
       -0.68 ps at SS on a lane path into ``u_shard7`` that the views read
       at +6.6 ps, so the frozen top's last Vt stage (eco8) keeps 14 ps on
       every path into a shard, and flat timing then reads +0.94 ps; on
       run release1's kit top the fifth round read -0.05 ps flat into
       ``u_shard3`` and the same stage (kit6) made it +5.34 ps, with
       +5.34 ps through the views
   * - D5
     - Run top_route3 had 1,401 pins over the slew limit at SS, and in run
       top_route5 one 170 um net read 266 ps of wire delay after the global
       route's repair had timed it as met.
     - serious
     - The stage's last incremental route reroutes every net whose cell its
       legalization moved (803 in top_route5), and nothing timed those
       routes; a one-row move gave that net a 118 um detour on M2 and M3.
       ``global_route_post.tcl`` now repairs setup on the final routes
       (top_route6: -0.66 ps to +0.02 ps; on a copy of top_route5, -200.7 ps
       to +0.015 ps). Nets that join two channels of one column, which can
       only cross the shard between them, get their far load moved to the
       spine's edge before the route.
       On the present RTL (run release1) one branch of the scan-enable
       tree, buffered by placement's repair on straight lines over a shard
       row, kept a pin at 547 ps after six rounds, since no buffer can stand
       over the shard; the seventh round removes such a chain and builds it
       again round the shards (``eco_slew_reroot``). In the kit build
       the ECO's own ``repair_design`` left two pins over the limit after
       the fourth round (390 ps at SS), because it buffers on an estimate
       taken before legalization moves its buffers out of the shards; the
       fifth round splits such pins on the extraction at the middle of
       their path round the shards, without ``repair_design``.
     - runs top_route5 and top_route6; the slew of the routed top in
       sign-off, which run top_eco4 passes at SS with no pin over the limit
       after its ECO rounds and Vt stage, and run release1 after its
       seventh round and, for the kit top, after its fifth (kit6)
   * - D6
     - The bottom and top rows' rails got their vias after routing, unseen by
       the router, and LVS found one short there (run top_route3).
     - minor
     - The vias are added with the grid (``POST_PDN_TCL``), 274 of them in
       run top_place8, so the router routes around them.
     - sign-off's lvs and grid checks on run top_route6 (clean)
   * - D7
     - A shard queue never held more than seven requests, because the
       credit rule kept ``O(t + 1) + G(t)`` at most eight, so one entry of
       flops in each of the eight queues served no function.
     - minor
     - The free credits count the entry that the next cycle's dequeue
       frees, ``F(t) = 8 - O(t + 1) + D(t + 1)``, in the top's request
       crossbar, and a full queue takes a lane in the cycle of its dequeue,
       since the head register already holds the leaving request. A request
       still finds at most seven entries ahead of it. The change is in the
       RTL of both levels, so both are built again from synthesis (the
       release build from a clean checkout).
     - ``hot_shard``, whose port-level trace of each queue's occupancy (from
       every result's issue cycle and the hash of its key) must reach eight
       and never pass it, and fails on the old rule (peak 7); the reference
       model's test of the credit rule; both Murphi models (queue full,
       lane at a full queue in the cycle of its dequeue, no overflow)
   * - D8
     - The scan chains ending on ungated flops (for the scan inputs' hold and
       port skew) and the top grid of run top_ir1 (1.51% and 1.26% as an
       estimate) have not been in a routed top.
     - serious
     - Shown by run top_route6, routed with both: the port skew of the
       scan ports' registers is 37.0 ps against 45 ps, no scan input misses
       hold, and the static drop is 1.96% on VDD and 1.54% on VSS against
       2%, so the IR sum is 2.27% against 2.5%.
     - sign-off's clocks, slack and ir checks, and ``make check-ir-sum``, on
       run top_route6
