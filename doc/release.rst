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
frozen top   mfib         eco4    ``make top-final``, ``make top-eco`` top_eco4
kit shard    mfib_shard   kit     ``make shard-kit-eco``               shard_kit2
kit top      mfib         kit     ``make top-kit-eco``                 top_kit1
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
frozen top   open only on the M4.W.3      top_eco4: +0.06 ps setup, +4.3 ps hold,
             'tool:' row                  no slew pin over, 1.36% and 1.45% drop,
                                          clocks, LVS and own checks pass
kit shard    SIGNOFF PASS                 shard_kit2, again at 0c3196f with its
                                          pin table: +9.9 ps setup, +4.6 ps hold
kit top      SIGNOFF FAIL on slack,       top_kit1 at 0c3196f: -14.9 ps setup,
             electrical and clocks        -40.9 ps hold, 55 slew pins, 62.8 ps
                                          clock pin, 0 banned cells, LVS clean
============ ============================ ========================================

The README's table of targets gives each figure with its run and commit.
``signoff run --release`` gives SIGNOFF PASS for both shard builds (the
frozen shard and its kit build, at commit 6515583). It has not run at the
top, where the drc row of the sign-off command stays open. The frozen top's
sign-off of run top_eco4 was made in two parts: its routing check was killed
by the memory limit while the kit ECO routed beside it, and was run again
with drc and power alone. No clean checkout has yet run ``make signoff``
through all four builds.

Open items
----------

Each item below keeps the release back, and each that sign-off judges stands
in ``signoff/pending``.

- The top's drc reads the SRAMs inside the shards' GDS as empty cells and
  reports M4.W.3 markers on them (11,968 in run top_eco4). This is a fault
  of the sign-off command at the top, and the shard's own clean drc stands
  in. With it open, ``signoff run --release`` cannot pass at the top.
- The kit top (run top_kit1) misses setup by 14.9 ps at SS, hold by 40.9 ps at FF, the slew limit on
  55 pins and the clock-pin limit on one. Its ECO replaced every banned
  cell and repaired to +5.1 ps setup and +2.9 ps hold on its own figures, but
  its route of every net moved the lanes into the shards, and no timing round
  has yet run on its own extraction.
- A shard queue's eighth entry is never used (design review D7). The credit
  rule is in the top's request crossbar, and changing it needs a new top
  from synthesis.
