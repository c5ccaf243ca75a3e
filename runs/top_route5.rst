top_route5 and top_place6: the frozen RTL with the new grid, to global route
===========================================================================

top_route5 rebuilt the top from synthesis with the scripts of commit e944ef1:
the frozen RTL, the scan chains ending on ungated flops, the grid of
top_ir1, and the two global-route changes of top_route4 (repair buffers
moved off shard crossings, gated clock nets without the tree's rule). It
stopped after global routing, since its detailed route (about 2 h 20 min to
pass 6) did not fit into the working session, and its second global route
uses commit 411b024.

``make top-grt``, 6 threads::

    regions.tcl: 16575 cells in 106.1 um at mid-spine, 10214 in 92.7 um south and 10214 in 92.7 um north of them
    worst slack max -6.31                   (placement)
    wns max -11.26
    tns max -173.70
    worst slack min -55.88                  (after the tree's repair)
    global_route_pre.tcl: 53 buffers moved off the shard crossings
    global_route_pre.tcl: rule taken off 224 gated clock nets

The global route needed 10 extra iterations where top_route3's needed 15,
and ended with no overflow:

========= ============ ============ ============
Iteration top_route3   top_route4   top_route5
========= ============ ============ ============
5         n/a          876          46
10        n/a          137          6
end       0 after 15   stopped      0 after 10
========= ============ ============ ============

The new M7 straps over the shard columns took 11% of the router's M7
resource (1,297,293 against 1,458,918), and M7 usage stands at 13%.

Placement and the tree read -6.3 and -11.3 ps, against +12.6 and -11.3 ps in
top_place4 and top_cts5 with the old grid.

The global route's repair then started from -219.7 ps over 773 endpoints,
against -159.3 ps over 290 in top_route3, and after 70 minutes ended at
-142.3 ps (TNS -8,919 ps, 451 endpoints). The worst paths ran from pipe 0's
port logic into ``u_port0``'s holding buffer and ``u_hash0``::

    [WARNING RSZ-2021] cannot find a viable buffering solution on pin u_port0/_1878_/Y after 1 rounds of buffering (no solution meets design rules)
        0* | ... | -219.716 |    -5706.8 |   -59919.6 |    773 | u_port0/g_entry\[1\].stored\[0\]$_DFF_P_/D
    final | ... | -142.336 |    -3838.3 |    -7254.1 |    451 | u_hash0/g_entry\[2\].tag\[2\]$_DFFE_PP_/D

The cause was the first version of the shard-crossing step, which moved
both ends of each crossing net into the spine. Pipe 0's path from its
pocket to the middle fence is a chain of repair buffers, some legalized into
the channel south of ``u_shard1`` and some into the channel north of it.
Moving the two ends of the crossing net to the spine left the buffers after
it to run back west along the middle channel, about 120 um further.

The step now moves the load buffer of a crossing net into its driver's
channel, and repeats down the chain until the chain reaches the spine, so the
path keeps its length (commit 411b024). A second global route from the same
clock-tree database moved 34 buffers in two rounds, routed with no overflow
after 16 iterations, and started its repair from -118.2 ps over 439
endpoints::

    global_route_pre.tcl: 34 buffers moved into their drivers' channels in 2 rounds
        0* | ... | -118.150 |    -5566.9 |    -7858.2 |    439 | u_hash0/g_entry\[0\].tag\[2\]$_DFFE_PP_/D

The repair's own count then reached +0.015 ps with no violating endpoint,
and hold +8.3 ps (24 minutes). The stage's report after it, on the routes
that the repair's incremental global route left, reads -200.7 ps (TNS -2,102
ps), again on pipe 0's path into ``u_hash0``::

    u_port0/place19897/Y (BUFx3_ASAP7_75t_L)      833.98
    u_port0/_1847_/A (INVx1_ASAP7_75t_R)         1099.77
    ...
    -200.72   slack (VIOLATED)

That net runs 266 ps from a repair buffer at (150.8, 168.2) um, in the
channel south of ``u_shard1``, to an inverter at (231.5, 257.6) um on the
spine's west edge, an L of about 170 um that the repair had timed as met. We
have not yet found whether its route or its layers make it slow. The
database is kept for the detailed route once this is understood, since
starting that route 200 ps short would not be judged worth its 2 h 20 min.

============================ ============== ============== ==============
Figure                       top_route3     top_route5,    top_route5,
                                            first          second
============================ ============== ============== ==============
overflow, extra iterations   0, 15          0, 10          0, 16
setup before repair, ps      -159.3 (290)   -219.7 (773)   -118.2 (439)
setup after the stage, ps    -20.4 (route2) -142.3         -200.7
hold after the stage, ps     +9.2 (route2)  +5.6           +8.3
============================ ============== ============== ==============

Reorder buffers spread after global placement (top_place6)
----------------------------------------------------------

A trial on the same scripts placed the reorder buffers' cells again after
global placement, alone, at a density of 0.32, with the other fences' cells
held and their fences taken out for the step (the placer fails with
GPL-0304 on a fence whose cells are all fixed, and diverged with GPL-0307
until its step was cut to ``-max_phi_coef 1.02``). The buffers then filled
their fences evenly at about 26%, but the cells outside every fence were
placed again at that density as well. Setup at placement fell to -14.7 ps
(an AO22 of the slot write at 247 ps), -18.0 ps after the tree (TNS -1,154
ps), and the global route read 32,717 overflows at iteration 5, most of them
in the west column's middle channel at x 200 to 220 um. It was stopped, and
the step is not in the flow.

Not run: the detailed route and everything after it.
