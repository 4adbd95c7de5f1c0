Placement 5: west strip kept free of logic
==========================================

Cause
-----

The outline is now frozen at the figures of place-4, and for the same
netlist the floorplan comes out unchanged, so the layout of place-4 was the
starting point. Its global route left 363 tracks of overflow. Of these, 347
lay in the west strip, in two clusters on either side of channel B: beside
the pending memory and beside the upper third of the active memory. They
were vertical, 309 tracks on Metal2 and 40 on Metal4.

The strip is sized for the wires between the west channels alone, about
230 at 2.3 tracks per um. Global placement spreads cells evenly over all
free rows, and it had put 1,341 cells (31,200 um2) into the strip beside the
memories: 298 of the input logic, 432 of the register block and ring node,
and 559 repeaters. Their own wires ran along the strip, so 256 wires crossed
it at the active memory's pin edge and 258 at the pending memory's, against
about 245 tracks. The register block, which holds the sticky flags that the
ECO adds to, sat in the worst part of it.

The other 16 tracks lay near the context memories, one track on each gcell
edge: 11 horizontal in lane channels 0 and 2, at x 1,303 to 1,390 um within
80 um of the pin edges of pairs 1 and 4, and 5 vertical at the east ends of
the pin edges of pairs 2 and 4.

Fix
---

The strip beside each west memory gets a soft blockage, as the bus column
has, so that global placement keeps logic out of it and repair can still put
repeaters there. Beside the channels the strip stays open for the symbol
input at the west pins. The input logic now sits at the west ends of
channels A, B and C, and the register block in channel B.

The floorplan check also holds the strip beside the memories to repeaters,
at most 10% of its area as for the bus column. On the placement of place-4
with these blockages added it failed at 32.6%, and on this placement it
passes at 1.7%.

Result
------

.. image:: place-5-congestion.png

The picture is written by the route estimate stage of the flow. The soft
blockages are blue, the memories grey.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 4
     - placement 5
   * - overflow (tracks)
     - 363
     - 26
   * - horizontal, vertical
     - 14, 349
     - 9, 17
   * - by layer (Metal2, Metal3, Metal4, Metal5)
     - 309, 9, 40, 5
     - 17, 8, 0, 1
   * - by column (west, bus, context, east)
     - 347, 0, 11, 5
     - 5, 2, 3, 16
   * - worst 100 um tile (tracks)
     - 133
     - 7
   * - cells in the strip beside the memories
     - 1,341
     - 118, of which 114 repeaters
   * - wires across the strip at the active memory's pin edge
     - 256
     - 188
   * - placed setup WNS (ns)
     - +0.56
     - +0.59
   * - setup WNS at global route (ns)
     - +0.61
     - +0.63
   * - hold WNS before the tree (ns)
     - -0.69
     - -0.70

::

    overflow 9 horizontal, 17 vertical, 26 tracks
    overflow by column: west 5, bus 2, context 3, east 16
    worst 100 um tile at 1900 900 um: 7 tracks
    pass: west strip held to repeaters beside 5 memories (1.7% of it, limit 10%)
    utilization 49.5% after placement
    density by column: west 30.1%, bus 1.5%, context 68.3%, east 70.6%

Near the context memories 19 tracks remain, none over 2 on a gcell edge.
Three lie in lane channel 2 within 100 um of the pin edge of pair 4, 14 at
the east ends of the pin edges of pairs 1, 2 and 4, where the lane fences
turn round the memories, and 2 further east. At the height of each
back-to-back pair of context memories, every vertical wire between two lane
channels has to pass east of the memories, and there the vertical tracks are
full (15 to 17 of about 17 per gcell) over 300 um of the east region, mostly
with products on their way to the trees. In the west thirds of the lane
channels, the rows beside the pin edges that face the middle of the die use
16 to 20 of about 22 horizontal tracks per gcell, and where a TopMetal1
strap crosses, its stacked vias to the rails take about 3 more.

Two changes aimed at this overflow were tried at global route and taken
back. In lane channels 0 and 2 the two pairs had been placed across each
other in their shared fence, so each memory's wires crossed the other pair's
logic. One fence per lane pair, in the half of the channel at its own
memory's pins, raised it to 34 tracks in the context column and 23 in the
east (tried before the strip had its blockages). A density limit of 60% in a
30 um band beside the pin edges, over the west third of each lane channel,
gave 15 and 26 and cut the setup slack at global route to +0.06 ns. This
overflow moves with the placement from run to run and was not removed. The
east corners carry products, which the ECO leaves alone, but the three
tracks in lane channel 2 carry write data of pair 4 (bits 6 and 9 among
them), and the ECO changes the low bits of each record.

``make gds`` then ran once on this placement. Detailed routing ended with no
violations (809 in the first pass), and no antenna violation was left. The
global route after the clock tree overflowed by 81 tracks before repair and
89 after. The estimates at that point gave +0.54 ns setup and +0.07 ns hold.
Sign-off, extraction and the clock and power checks were not run on this
layout. The placed netlist was proved equivalent to the RTL, the scan shift
check passed, and the early sign-off run on its DEF passed.
