top_place2: the top through placement, on the routed shard's views
====================================================================

``make top-place`` placed the top of the current RTL (commit 7784f38 and
later, unchanged since) on the views of the signed-off shard (shard_route2),
with the scripts of the commit that adds this record, in about 16 minutes on
6 threads.

Against top_place1 (-79.9 ps) four things changed:

* The shard views come from the routed shard, whose lane inputs need less
  setup than the placed shard's estimate.
* The flow reads ``flow/mfib/flow.sdc``, which leaves ``scan_en`` free (with
  its setup paths cut, since it changes only for shift), so that repair buffers
  it and the shift paths get hold repair. Sign-off still reads the mode SDCs.
* Global placement is no longer routability-driven. With the fences it
  inflated their cells and diverged (GPL-0307), so congestion is left to the
  global route.
* A second timing repair runs after legalization
  (``flow/mfib/repair_legal.tcl``), because legalization moved buffers off the
  shards and cost about 100 ps.

From ``3_detailed_place.rpt`` and the legalization log::

    tns max 0.00
    worst slack max 9.85          (report)
    worst slack max 21.07         (after repair_legal.tcl)

The worst path is the issue loop, from a hash tag register through the grant
logic to a holding buffer's read select (21 cells, 815 ps). Setup in shift
mode has 869 ps of slack. ``scripts/check_floorplan.py`` passes every item
(its trace from each scan enable back to ``scan_en`` first stopped after 32
buffers, too few for the top's ``scan_en`` tree, and now follows up to 256).

Not yet met: hold at FF is -8.4 ps on 324 port input registers, with an ideal
clock and zero minimum input delay, and 24 buffers are up to 22 ps over the
320 ps slew limit. Both belong to the clock-tree and hold-repair stages, which
the top has not yet run.

===================== ============ ============
Figure                top_place1   top_place2
===================== ============ ============
worst setup, SS       -79.9 ps     +9.9 ps
TNS                   -1,356 ps    0
hold, FF              n/a          -8.4 ps
===================== ============ ============

.. image:: top_place2/placement.png
