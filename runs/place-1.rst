Placement 1: scheduler in the middle, fenced lane channels
===========================================================

The committed flow was first run at 12 lanes as it stood (netlist of 58,893
cells and 9,387 flops). Its floorplan keeps the plan's fixed columns: west
column to 790 um, a bus column of 110 um, context column to 1,700 um, and
lane channels of 343 um. Setup met after placement (+0.78 ns), but the trial
global route left 21,651 tracks of overflow.

.. image:: place-1-congestion-before.png

Overflow is drawn by gcell over the memories (grey) and the bus column (blue):
yellow from 1 track, orange from 3, red from 6, magenta from 11.

Cause
-----

The bus column overflowed vertically at the heights of the back-to-back
context memories, where nothing else can run north to south (10,741 tracks).
Counting the wires across a cut there showed that a quarter of them were nets
inside the lane pairs: at 70% the lane channels were fuller than the
placer's target, so pair logic spilled across the bus column into the west
channels and across the memory rows into the neighboring lane channel. The
west channels overflowed at their east ends, because every wire between
them also has to leave through the bus column (9,653 tracks in the west
column). The worst 100 um tile, in the bus column beside the upper row of
back-to-back context memories, had 2,547. The north ports sat over the
pending memory, so their wires ran along the west die edge.

::

    overflow 5975 horizontal, 15676 vertical, 21651 tracks
    overflow by column: west 9653, bus 10741, context 1118, east 139
    cut 480 total 477: pair>pair 136, sched.g_queue[2]>... 36, ...

Fix
---

The parameter memories now face the middle west channel with the scheduler,
and the queues face the channels above and below it, so that the refill and
the grant sit at the height of the middle lane channel. The west channels
are weighted 1 : 1.7 : 0.75, the bus column is sized from a count of its
buses (about 800 bits, 320 um), the north ports sit over the bus column, and
the memories meet the core's top edge. Each lane channel holds its two pairs
in a fence that runs on past the context memories until the pairs are as
dense as the east logic (64%).

Result
------

.. image:: place-1-congestion.png

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core (um)
     - 2322.72 x 1451.52
     - 2322.72 x 1451.52
   * - west channels (um)
     - 153, 153, 153
     - 132, 225, 99
   * - bus column (um)
     - 110
     - 320
   * - overflow (tracks)
     - 21,651
     - 31,992
   * - west, bus, context, east
     - 9,653, 10,741, 1,118, 139
     - 17,188, 11,684, 3,085, 35
   * - placed setup WNS (ns)
     - +0.78
     - -1.51
   * - setup WNS at global route (ns)
     - -2.22
     - -2.27

The fences kept each pair in its channel, but the result was worse. The
placer treats every region as exclusive, which a run with the regions marked
inclusive confirmed (the same placement). Cells that belong to no pair, such
as the BIST read multiplexers and gates that synthesis shares between pairs,
were therefore pushed out of the lane channels, and the trees and output
logic, crowded out of an east region at 64%, spread into the west channels.
Metal5 over the west memories did not relieve the channel mouths, because a
wire that ends in a channel must drop to Metal4 beside the memory, so a mouth
carries about 3 tracks per um of channel height and no more.
