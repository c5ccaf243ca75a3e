Release 1.0
===========

Release 1.0 of Ostrich-MFIB is the multicast route table ``mfib`` hardened on
ASAP7 at 900 ps at SS, as the top over eight placements of the partition
``mfib_shard``, together with the kit update taken by ECO on the frozen
layouts. This document lists what the release contains, where its figures
come from and what is still open. Release 1.0 is not yet made: the items
under Open items keep it back.

The RTL was changed so that every shard queue uses its eighth entry
(design review D7), and both levels of the new RTL were built again from a
clean checkout by ``make signoff`` (run release1). Both shards of the new
RTL give SIGNOFF PASS, with the release bars too. The frozen top and the
kit top pass every sign-off check but drc, which stays open on its 'tool:'
row alone, and the own checks of both pass.

Contents
--------

The repository holds everything that builds the release, and no view of a
kit or a layout. ``make signoff`` builds the four layouts below from a clean
checkout and judges them, and ``make handoff`` writes each one's hand-off
views (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, a plain SDC for
each mode and corner, pin order and a manifest with checksums and the
commit), as the Integration notes describe.

============ ============ ======= ==================================== ===========
Build        Level        Variant Made by                              Run
============ ============ ======= ==================================== ===========
frozen shard mfib_shard   eco     ``make shard-eco``                   release2
frozen top   mfib         eco8    ``make top-final``, ``make top-eco`` release1
kit shard    mfib_shard   kit     ``make shard-kit-eco``               release2
kit top      mfib         kit6    ``make top-kit-eco``                 release1
============ ============ ======= ==================================== ===========

``make handoff-shard`` and ``make handoff-shard-kit`` wrote the shard sets
of run release2 in its clean clone at commits 39bd6c7 and e20844e, with the
plain SDCs read back: each manifest gives its commit with 0 files changed,
and ``sha256sum -c`` passes on each. The top sets of run release2 are not
written yet. The tops in the table are run release1's, whose layouts
release2 is building again.

The RTL, the testbench and its vectors, the reference and Murphi models, the
constraints of both modes, the flow scripts of both levels, the kit update's
scripts, the four sign-off configurations and the project's own checks are
those of the release commit.

Sign-off
--------

============ ============================ ========================================
Build        Verdict                      Run and figures
============ ============================ ========================================
frozen shard SIGNOFF PASS, and with       release2, 3885aea: +13.1 ps setup at
             ``--release`` (3846228)      SS, +5.0 ps hold at FF, 0.25% and 0.34%
                                          drop, ``scan_en`` timed in shift mode
frozen top   open only on the M4.W.3      release1, eco8 at e759b7b: +5.59 ps
             'tool:' row                  setup, +5.15 ps hold, no slew pin
                                          over, 36.4 ps port skew, 1.40% and
                                          1.20% drop, LVS and own checks pass
kit shard    SIGNOFF PASS, and with       release2, 3885aea: +17.9 ps setup,
             ``--release`` (e20844e)      +4.5 ps hold, no banned cell,
                                          ``scan_en`` timed in shift mode
kit top      open only on the M4.W.3      release1, kit6 at b2b171e: +5.34 ps
             'tool:' row                  setup, +5.03 ps hold, no slew pin
                                          over, 34.8 ps port skew,
                                          1.38%, 1.23% drop, no banned
                                          cell, LVS and own checks pass
============ ============================ ========================================

The README's table of targets gives each figure with its run and commit.
``signoff run --release`` has not run at the tops, where the drc row of the
sign-off command stays open and would fail it. The frozen top's sign-off
was one whole run (``make signoff-mfib``), after the first try of the
seventh round's had been stopped by the machine's memory limit beside the
kit top's route. The kit top's was one whole run
(``make signoff-mfib_kit``) on kit6, after the runs on the fourth and
fifth rounds had been stopped (see the record of run release1). Run release1 is a clean clone's ``make signoff``, run in
parts: it was stopped and started again after each fix, and the kit top's
rounds were stopped when the frozen top changed and when a round's own
step was found wrong (see the record of run release1).

Open items
----------

Each item below keeps the release back, and each that sign-off judges stands
in ``signoff/pending``.

- The top's drc reads the SRAMs inside the shards' GDS as empty cells and
  reports M4.W.3 markers on them (11,806 in each of run release1's tops,
  11,968 in run top_eco4 and 12,076 in run top_kit4, all with
  the top's ``[[macro]]`` of the SRAM naming its LEF and Liberty). This is a
  fault of the sign-off command at the top, and the shard's own clean drc
  stands in. With it open, ``signoff run --release`` cannot pass at either
  top.
- No clean checkout has run ``make signoff`` through all four builds in
  one go (see Sign-off above).
- The shift mode now times ``scan_en`` to every SE pin and clock-gate test
  enable. Run release2 rebuilds the four builds with it. Both its shards
  pass sign-off, with the release bars too, and both tops and their
  hand-off sets (with the plain SDCs) are still to come. Until then the figures above
  for the tops are release1's, whose shift mode held ``scan_en`` at 1.
