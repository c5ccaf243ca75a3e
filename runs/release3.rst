release3: all four builds again, for sign-off of both tops with scan_en timed
=============================================================================

release3 is ``make signoff`` in a clean clone of the repository at commit
f922048, with an empty build folder on a new machine. It is run release2's
build again with the same scripts for every stage and the same thread counts,
since release2's build folder was lost with its machine before the tops'
sign-off ran. Its aim is the sign-off of both tops with the present shift-mode
constraints (``scan_en`` free under its 2 ns budget), the flat timing check on
sign-off's extraction, and the two top hand-off sets with their plain SDCs.

The run was started as ``make shard-eco NUM_CORES=14`` and, once that ended,
``make -j3 signoff NUM_CORES=4 TOP_NUM_CORES=11 SIGNOFF_JOBS=4``, the commands
of run release2.

Shards
------

Both shards repeat run release2 (and release1) to the last digit: the flow's
final report reads +13.10 ps for the frozen shard (its timing ECO) and +21.86
ps for the kit shard (97 cells added, 5,077 resized, 2,817 moved), and
``signoff run --record`` left ``runs/signoff.csv`` unchanged for both.

================================ ============================================
Sign-off                         Verdict
================================ ============================================
``signoff/mfib_shard.toml``      SIGNOFF PASS, 28 passed; not applicable:
                                 lock, frozen, antenna, levels, faults, record
``signoff/mfib_shard_kit.toml``  SIGNOFF PASS, 29 passed; not applicable:
                                 lock, antenna, levels, faults, record
================================ ============================================

The lock check is not applicable in the clone, which has no shared lock
beside it; in the work tree ``signoff lock`` compares it. Both timed 14,817
endpoints. The worst ``scan_en`` paths in shift mode, from sign-off's endpoint
tables (``timing/shift/CORNER/sta.tsv`` of each run; a clock gate's test
enable is the SE pin of its ``u_cell``):

============== ====== ======================================= ============
Build, corner  Check  Endpoint                                Slack (ps)
============== ====== ======================================= ============
frozen, SS     setup  ``u_queue/g_entry[4].word[87]`` SE      +7,505.47
frozen, SS     setup  ``u_queue/g_entry[1].u_gate`` test en.  +7,450.31
frozen, SS     hold   ``u_queue/g_entry[6].seed[12]`` SE      +26.48
frozen, SS     hold   ``g_way[3].u_way.u_gate`` test enable   +243.80
frozen, FF     setup  ``u_queue/head_word[84]`` SE            +7,668.46
frozen, FF     setup  ``u_queue/g_entry[1].u_gate`` test en.  +7,650.91
frozen, FF     hold   ``u_queue/g_entry[1].seed[12]`` SE      +11.99
frozen, FF     hold   ``g_way[6].u_way.u_gate`` test enable   +132.22
kit, SS        setup  ``u_queue/head_word[78]`` SE            +7,538.13
kit, SS        setup  ``u_queue/g_entry[1].u_gate`` test en.  +7,465.29
kit, SS        hold   ``u_queue/g_entry[6].seed[12]`` SE      +18.97
kit, SS        hold   ``g_way[6].u_way.u_gate`` test enable   +227.58
kit, FF        setup  ``u_queue/head_word[78]`` SE            +7,698.30
kit, FF        setup  ``u_queue/g_entry[1].u_gate`` test en.  +7,663.42
kit, FF        hold   ``u_queue/g_entry[6].seed[12]`` SE      +8.27
kit, FF        hold   ``g_way[6].u_way.u_gate`` test enable   +122.71
============== ====== ======================================= ============

Top
---

The top's flow ran beside the shards' sign-off and the kit shard's ECO on 11
threads, from the frozen shard's views. Its detailed route ended its six
passes in 5,136 s (30.8 GB at its peak) with 2 markers, as in runs release1
and release2. The first resume part then stopped on DRT-1231 at
``u_store7/entry_data[68]$_DFF_P_/SE``, removed the wires of the five nets
on that flop and started its passes again; it was still running at this
commit, and a stop ends it, so the next start of the run resumes from the
six passes' saved routing.

The hand-off sets of both shards were written at this commit (``make
handoff-shard`` and ``make handoff-shard-kit``, SPEF from the sign-off runs,
0 files changed in the work tree): each of the twelve SDCs gave ``SDC
READBACK PASS: 478 ports timed, slacks within 0.000 ps of the writer's``,
and ``sha256sum -c`` passes on both manifests.

Hand-off SDCs of the top, a trial
---------------------------------

Before the top was routed, the SDC writer and its read-back of ``make
handoff`` were run by hand on the top's clock-tree database (``4_cts.odb``
of this run, no parasitics, the frozen shard's views at SS) in both modes:
each wrote a plain SDC of 1,509 lines with a ``-reference_pin`` on each of
its 986 port budgets, and each read-back in a plain OpenSTA session gave
``SDC READBACK PASS: 495 ports timed, slacks within 0.000 ps of the
writer's``. On the placed database before the tree, where the clock port
alone drives every clock pin (1,738 fF, a slew of 5 ns far off the
Liberty tables), the read-back differed from the writer by 0.047 ps at
every port and the comparison failed; no hand-off view is written from
such a database.

Not run yet
-----------

The rest of the top's detailed route and its finish, the frozen top's ECO
rounds (eco to eco8), the kit top's rounds (kit to kit6), the sign-off of
both tops, their own checks and the two top hand-off sets. So at this
commit no sign-off has timed ``scan_en`` at either top.
