Release 1.0
===========

Release 1.0 of Ostrich-MFIB is the multicast route table ``mfib`` hardened on
ASAP7 at 900 ps at SS, as the top over eight placements of the partition
``mfib_shard``, together with the kit update taken by ECO on the frozen
layouts. This document lists what the release contains, where its figures
come from and what is still open. Release 1.0 is not yet made: the items
under Open items keep it back.

Contents
--------

The repository holds everything that builds the release, and no view of a
kit or a layout. ``make signoff`` builds the four layouts below from a clean
checkout and judges them, and ``make handoff`` writes each one's hand-off
views (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC per mode,
pin order and a manifest with checksums and the commit), as the Integration
notes describe.

============ ============ ======= ==================================== ===========
Build        Level        Variant Made by                              Run
============ ============ ======= ==================================== ===========
frozen shard mfib_shard   base    ``make shard-final``                 shard_route2
frozen top   mfib         eco2    ``make top-final``, ``make top-eco`` top_eco2
kit shard    mfib_shard   kit     ``make shard-kit-eco``               shard_kit2
kit top      mfib         kit     ``make top-kit-eco``                 not run
============ ============ ======= ==================================== ===========

The RTL, the testbench and its vectors, the reference and Murphi models, the
constraints of both modes, the flow scripts of both levels, the kit update's
scripts, the four sign-off configurations and the project's own checks are
those of the release commit.

Sign-off
--------

============ ============================ ========================================
Build        Verdict                      Run and figures
============ ============================ ========================================
frozen shard SIGNOFF PASS                 shard_route2, repeated at 45964c0:
                                          +27.5 ps setup, +6.0 ps hold, 0.30% drop
frozen top   SIGNOFF OPEN (FAIL on a      top_eco2 at e514060: -79.7 ps setup,
             stale pending row, removed)  -1.6 ps hold, 9 slew pins, 1.39% and
                                          1.45% drop, clocks and LVS clean
kit shard    SIGNOFF PASS                 shard_kit2 at 3956fc9: +9.9 ps setup,
                                          +4.6 ps hold, 0 banned cells
kit top      not run                      none
============ ============================ ========================================

The README's table of targets gives each figure with its run and commit.
``signoff run --release`` gives SIGNOFF PASS for both shard builds (the
frozen shard and its kit build, at commit 6515583). It has not run at the
top, where the drc row of the sign-off command stays open. No clean checkout
has yet run ``make signoff`` through all four builds.

Open items
----------

Each item below keeps the release back. The first four stand in
``signoff/pending``.

- Setup at SS in the frozen top: -79.7 ps on 176 endpoints, on pipe 0's
  crossing from its strip into the spine (run top_eco2). The ECO's repair
  times the nets that it makes without wire, so each round closes on its own
  figures and misses in sign-off; a third round was killed by the memory
  limit in its route.
- Hold at FF in the frozen top: -1.6 ps on one lane into ``u_shard1``
  (run top_eco2); flat timing reads +2.7 ps there.
- Slew in the frozen top: 9 pins over 320 ps at SS (run top_eco2).
- The top's drc reads the SRAMs inside the shards' GDS as empty cells and
  reports 11,860 M4.W.3 markers on them (run top_eco2). This is a fault of
  the sign-off command at the top, and the shard's own clean drc stands in.
  With it open, ``signoff run --release`` cannot pass at the top.
- The kit update's ECO on the frozen top (``make top-kit-eco``) has not run,
  so the kit top has no layout, sign-off, own checks or hand-off views.
- A shard queue's eighth entry is never used (design review D7). The credit
  rule is in the top's request crossbar, and changing it needs a new top
  from synthesis.
