Placement 2: no synthesis buffers, open lane channel mouths, west strip
========================================================================

Cause
-----

In the first placement the mouths of the west channels carried up to 1,106
wires against about 700 tracks. Among them were tree and output logic that
the east region could not hold (175 wires at the top mouth), BIST read words
of all six lane pairs, because the fenced lane channels could not take the
read multiplexers, and the slot states on their way to the access unit. A
third of the wires across the busiest cut of the bus column joined
different lane pairs. They were the buffer trees and inverted copies of
broadcasts that synthesis had built for a netlist without places.

::

    cut 780 total 1106: u_bist>u_bist 182, pair>?+sched.u_access 86, pair>pair 60, ...
    cut 970 total 907: pair>pair 284, u_bist>u_bist 143, ...

Fix
---

The 2,622 synthesis buffers are removed before the floorplan, so that repair
buffers each net by its placed loads. The trees, accumulators and output
logic get a fence of their own over the east region, and the lane fences
start 60 um east of the bus column, which leaves the west end of each lane
channel open for the grant, slot state and BIST read multiplexers and for the
buses that enter it. The west channels are sized from the wires through their
mouths (530, 620 and 270), a 40 um strip west of the memories takes the wires
between the west channels that run at their west ends, and the bus column is
sized for 680 bits at 2.5 tracks per um (272 um). The smaller netlist (58,935
cells after a scheduler edit, buffers removed) gives a core of 2304.48 x
1440.18 um at 45.8%.

Result
------

.. image:: place-2-congestion.png

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow (tracks)
     - 31,992
     - 7,889
   * - horizontal, vertical
     - 16,562, 15,430
     - 128, 7,761
   * - west, bus, context, east
     - 17,188, 11,684, 3,085, 35
     - 5,657, 2,203, 17, 12
   * - worst 100 um tile (tracks)
     - 1,809
     - 807
   * - lane and east density (%)
     - 64
     - 69
   * - placed setup WNS (ns)
     - -1.51
     - +0.64
   * - setup WNS at global route (ns)
     - -2.27
     - -1.88

What is left is vertical. The west strip is short of tracks at the heights of
the memory stacks (164 wires against about 108 tracks), and the busiest cut of
the bus column, between the top and middle lane channels, carries 704 wires
against about 620. The router gives 17 tracks a gcell of 7.2 um on Metal2 and
Metal4, so 2.3 tracks per um rather than the 2.5 assumed. Of the 704 wires,
219 still join lane pairs in different channels: they are inverters and
small decoders on broadcasts, an inverted pair_run among them, that synthesis
shares between pairs. The worst path at global route (-1.88 ns, sym_valid to
sym_ready) runs through a net of 0.44 pF that the router led around the full
west strip.

::

    overflow by column: west 5657, bus 2203, context 17, east 12
    cut 970 total 704: pair>pair 219, u_bist>u_bist 141, u_timing>u_timing 31, ...
