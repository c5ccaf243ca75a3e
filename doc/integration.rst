Integration notes
=================

These notes are for the owners of the pipeline block and the chip top who
place ``mfib``. The ports and their timing are specified in the Interface
document, and the floorplan and power plan in the plan.

Hand-off
--------

The hand-off of each build is the GDS, the netlists of both levels, the
Liberty timing views of the top at the slow and fast corners, the LEF of the
top and the pin order, with the frozen build that the ECO build came from.
``make`` builds each view from the committed sources. Until the top is routed
and signed off, none of these views exists, and the README says so.

Pins and placement
------------------

Every wide bus lands on the west edge in the pipeline block's pin order:
pipes 0 to 3 from south to north, each request bus beside its result bus,
bits ascending northward. ``clk`` and ``rst_n`` sit at mid-height of the west
edge, and the scan pins on the south edge. Signal routing stays on M1 to M7,
and M8 and M9 carry the block's power mesh, which the chip's grid feeds from
above.

Timing at the pins
------------------

Request inputs are budgeted at 360 ps outside the block and result outputs at
405 ps, both counted from the mean clock arrival at the block's port
registers, at SS with 27 ps of setup and 8 ps of hold uncertainty. The port
registers sit on one branch of the block's clock tree within 30 ps of their
mean, so the pipeline block must deliver its request data against that mean
arrival, not against the clock pin.

Clock and reset
---------------

The block has one clock, ``clk``, at 900 ps in functional mode and 10 ns in
scan shift. ``rst_n`` is asynchronous and synchronized inside. It must be held
low for at least 8 cycles with the clock running, and ``ready`` rises on all
pipes 263 cycles after the first edge that samples it high.

Power
-----

Each SRAM is counted at 3 mW, 192 mW for the block's 64. The static IR-drop
target of 2.5% is split 0.5% inside each shard and 2.0% across the top's grid,
so the chip's grid must deliver the supply at the block's M9 straps with its
own drop accounted outside the block.
