Place16: first synthesis and placements of csum16
==================================================

The derivative ``csum16`` was synthesized at 16 lanes and taken through
placement and routing with ``make TOP=csum16 flow gds`` at eight threads. The
outline was computed from 46% at 1.6:1 on the first floorplan and then frozen
(specification, *Floorplan at 16 lanes*). Five placements decided something.
Each ran to detailed routing in about three minutes.

First synthesis
---------------

::

    cells 73824
    buffers 3299
    ties 83
    flops 11282
    clock_gates 38
    cell_area_um2 1144081.4
    macro_area_um2 1154425.1
    ideal_clock_setup_slack_ns -1.430

Synthesis estimated the layout to meet the clock by 0.02 ns, with the
latest path in the output rounding. The 83 ties are the 64 of ``ID`` and
19 others. After the scheduler change that the review asked for (refills of
4-chip slots ahead of input words from 16 lanes on) the netlist has 73,866
cells and -1.374 ns with ideal clocks.

Bus column
----------

With the bus column of ``csum`` (244 um, sized for 560 wires) the route
estimate of the first placement overflowed by 522 tracks, 438 of them in the
bus column, vertical, between y = 750 and 900 um. There the context
memories between the second and third lane channels and the pending and
active memories leave the bus column as the only vertical passage between
the scheduler channel and the two upper lane channels. The nets in the
overflowed cells were the queue BIST read words, the candidates and slot
states of the lane pairs, the grant and the BIST bus, about 30 tracks a row
more than the column holds. The column is now sized for 660 wires (287 um)::

    before  overflow 107 horizontal, 415 vertical, 522 tracks
            overflow by column: west 39, bus 438, context 43, east 2
    after   overflow 71 horizontal, 15 vertical, 86 tracks
            overflow by column: west 14, bus 23, context 46, east 3

Placement after the fixes
-------------------------

The later placements found three faults, each fixed in the flow for every
top, with the 12-lane layout unchanged (its DEF and netlist compared equal to
release 1.1's after each change):

* Repair in the placement stage removed 21 of the 32 read ``ID`` tie cells
  and moved their readers. The spare stage now holds both cells of each bit
  and puts the unread one beside the read one, and the detailed placement
  stage puts them side by side again after its first legalization and locks
  them. ``make flow-check`` counts the pairs (it failed with 8 pairs apart).
* A spare cluster 20 um from the bus column had a cell legalized into it.
  The derivative's clusters keep 35 um off.
* The active memory's clock gate was left by global placement over the
  queue memory below and legalized 421 um from its memory's clock pins,
  which gave a clock slew of 1.4 ns at the slow corner. A gate left more than
  100 um away is now put beside its memory's pins. Repair after the tree also
  took the buffer off ``core_rst_n`` and put an AND gate on the port net,
  which sign-off's port buffer check failed. Logic found on an input port
  net now gets a buffer again.

The placement checked here is the one that sign-off ran on (run csum16-1)::

    spares 1128 cells (282 ties), 13775 um2, utilization 45.66% without them and 46.15% with them
    overflow 100 horizontal, 20 vertical, 120 tracks
    overflow by column: west 39, bus 37, context 40, east 4
    worst 100 um tile at 800 1200 um: 37 tracks
    utilization 50.0% after placement
    density by column: west 27.0%, bus 1.7%, context 68.4%, east 74.6%

The 120 overflowed tracks are spread over single gcells at the channel
mouths and routed clean (0 violations after detailed routing). The worst
tile lies at the east end of the queue channel, beside the bus column. The
context column (lane channels and their extension) came out at 68.4%, where
the units gave 68.7%, and the east region at 74.6% against 59.7%, because
the wider bus column and the lane extension left it 338 um.

Timing
------

The flow's estimates after routing are 0.29 ns of setup slack at the slow
corner and 0.09 ns of hold slack at the fast corner. The registers' clock
insertion is 2.30 to 2.41 ns at the slow corner, and the memories lead them
by 1.04 ns. No RTL change was needed for timing.

.. image:: place16-congestion.png

.. image:: place16-density.png

Not checked here
----------------

The figures above are the flow's own. Sign-off's figures on the same layout
are in the record csum16-1.
