Release 1.0
===========

Release 1.0 of Ostrich-MFIB is the multicast route table ``mfib`` hardened on
ASAP7 at 900 ps at SS, as the top over eight placements of the partition
``mfib_shard``, together with the kit update taken by ECO on the frozen
layouts. This document lists what the release contains, where its figures
come from and what is still open. Release 1.0 is not yet made: the items
under Open items keep it back.

The RTL was changed after the builds below, so that every shard queue uses
its eighth entry (design review D7). The builds and figures in this document
are of the RTL before the change. Both levels are being built again from a
clean checkout by ``make signoff`` (run release1), and that build will take
their place. So far both shards of the new RTL give SIGNOFF PASS, with the
release bars too, and the new frozen top (six ECO rounds) passes
sign-off's timing and clock checks but has one slew pin over the limit on
its scan-enable tree; its kit rounds, full sign-off and hand-off have not
run.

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
kit top      mfib         kit4    ``make top-kit-eco``                 top_kit4
============ ============ ======= ==================================== ===========

``make handoff`` ran from a clean checkout of commit e4291ba, with the
build folder of the runs above: every manifest gives that commit with no
file changed in the work tree, and ``sha256sum -c`` passes on the kit top's.
The views themselves were written from the same databases before (the kit
top's at 66264e6's flow scripts), and the clean checkout found them current.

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
kit top      open only on the M4.W.3      top_kit4 at 66264e6: +4.61 ps setup,
             'tool:' row                  +3.2 ps hold (SS), +5.1 ps (FF), no
                                          slew pin over, 52.6 ps clock pin,
                                          1.40% and 1.34% drop, 0 banned cells,
                                          LVS and own checks pass
============ ============================ ========================================

The README's table of targets gives each figure with its run and commit.
``signoff run --release`` gives SIGNOFF PASS for both shard builds (the
frozen shard and its kit build, at commits 6515583 and 06e76b5). It has not run at the
tops, where the drc row of the sign-off command stays open. The frozen top's
sign-off of run top_eco4 was made in two parts: its routing check was killed
by the memory limit while the kit ECO routed beside it, and was run again
with drc and power alone. The kit top's sign-off of run top_kit4 was one
whole run. No clean checkout has yet run ``make signoff`` through all four
builds: it rebuilds both levels from synthesis, the top's four timing rounds
and the kit top's four rounds, which takes longer than one working session
on this machine.

Open items
----------

Each item below keeps the release back, and each that sign-off judges stands
in ``signoff/pending``.

- The top's drc reads the SRAMs inside the shards' GDS as empty cells and
  reports M4.W.3 markers on them (11,968 in run top_eco4, 12,076 in run
  top_kit4, both again with the top's ``[[macro]]`` of the SRAM naming its
  LEF and Liberty). This is a fault of the sign-off command at the top, and
  the shard's own clean drc stands in. With it open, ``signoff run
  --release`` cannot pass at either top.
- No clean checkout has run ``make signoff`` through all four builds (see
  Sign-off above).
- The present RTL, which uses every shard queue's eighth entry (design
  review D7), has no signed-off build yet. Run release1 builds it from a
  clean checkout. Its routed shard missed setup at SS by 15 ps, and the
  shard's timing ECO, whose route detoured a net of 75 loads, by 75 ps, so
  the shard flow now limits fanout and the frozen shard is the ECO variant
  (see the record of run release1).
