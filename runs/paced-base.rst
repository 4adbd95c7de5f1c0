Paced-base: the 12-lane base on the paced port
==============================================

The base revision was built from the RTL of commit 7ef4a5e, whose input
unit paces the symbol port (59,198 cells synthesized), first with the flow
of release 1.3 and then with the changes below, ``make synth flow gds
final-image`` with 6 threads. With the flow of release 1.3 the route
estimate overflowed by 90 tracks, 55 of them in the east region, as release
1.3's own base had by 105. With the changes it overflows by 4, and the base
routed clean.

Cause
-----

Nothing moved into the east region between the releases. The cells whose
centres lie east of the lane fences are the same within 0.3% in every
build, the spares there are the same 128, and none of the 64 identification
tie cells stands there: they sit with the register block in the west
column. The paced RTL adds its few cells at the west edge.

.. list-table::
   :header-rows: 1

   * - cells east of the lane fences (6_placed)
     - release 1.1
     - release 1.3
     - paced, flow of 1.3
   * - all cells
     - 24,571
     - 24,572
     - 24,640
   * - in the east fence at global placement
     - 23,200
     - 23,135
     - 23,340
   * - repair buffers
     - 823
     - 957
     - 727
   * - spares
     - 128
     - 128
     - 128
   * - identification tie cells
     - none
     - 0 of 64
     - 0 of 64

The overflow lies where the east region was already full in release 1.1.
Over the context memories no vertical track is free, so every wire between
the two upper lane channels passes either in the bus column or east of the
middle memory pair, and east of it the products of lanes 0 to 7 also meet
the first stage of the trees. Across the line y = 973 um the global routes
of release 1.1 used 13 to 17 of the 17 vertical tracks of every gcell from
x = 1,930 to 2,180 um, and 16 or 17 beside the memories' corners. That
placement just fitted. The placements of release 1.3 and of the paced RTL
put 1 to 3 wires more on the gcells at the corners. Three kinds of wire
crossed there without need:

- The refill broadcast. Its record bits serve loads in the east halves of
  all six lane pairs, so its Steiner trees crossed east of the memories (55
  to 59 of the wires across that line), not in the bus column that the
  floorplan sizes for it.
- The reset pins of the registers without a reset, about 7,600, shared one
  tie cell behind a tree of 1,186 buffers, whose upper levels crossed every
  channel (14 to 16 wires east of the middle pair).
- The trees of the scan enable and the resets, built by halving their sinks
  by location, made groups on both sides of a memory pair (10 to 11 wires
  east of it).

Two other spots took part. The bottom queue's capture registers were drawn
by the BIST read multiplexer up to the mouth of channel A, about 1,000 um
from the queue's pins, where its words crowded the bus column's edge (28
tracks in the west and bus columns). Once the east was relieved, the lane
channels overflowed by 1 to 2 tracks on the gcell columns of the TopMetal1
straps, whose via stacks to every rail take about 3 of 22 horizontal
tracks.

.. image:: paced-base-congestion-before.png

The map is the route estimate of the paced RTL with the flow of release 1.3
(soft blockages blue, memories grey).

Fix
---

Five changes, each judged at the route estimate:

- Detail stage: a net from the west whose loads in another lane channel all
  lie in that channel's east half gets a buffer in the middle of the bus
  column at the channel's height, held there (225 buffers on 112 nets), at
  12 lanes only.
- Stitch stage: a tie cell for each group of eight reset pins instead of
  the buffer tree (1,038 tie cells).
- Stitch stage: the scan enable and reset trees and the tie groups take
  sinks of one band of each memory column only, cut in the back gaps.
- Placement: the capture registers of each west memory's read word are
  fenced during global placement in a 15 um band in front of its pin edge,
  as the 1.2 ns read budget asks.
- Power grid: between the context memories a rail keeps its via stack at
  every fourth strap of its net; elsewhere every stack stays.

The last change was first made over the whole die. That gave 2 tracks, but
an estimate of the drop (``analyze_power_grid`` without activity at the
slow corner, sources where the integration notes' TopMetal2 grid crosses
the straps) rose from 0.43% on release 1.3's layout to 12.3%, worst at the
east edge, where the rails' ends are fed from one side. Kept to the lane
channels it gives 1.74% (VDD) and 1.58% (VSS), worst at the lane logic of
pair 2.

.. list-table:: route estimate of the final flow with one change taken out
   :header-rows: 1

   * - change taken out
     - overflow (tracks)
     - east
   * - none
     - 4
     - 1
   * - bus column entries
     - 59
     - 48
   * - tie groups
     - 24
     - 9
   * - trees within bands
     - 29
     - 8
   * - capture bands
     - 26
     - 7
   * - thinned stacks in the lane channels
     - 53
     - 11

These figures move by 10 to 20 tracks from one placement to the next, so
each change is known to help, not by how much.

Result
------

.. image:: paced-base-congestion.png

::

    overflow 2 horizontal, 2 vertical, 4 tracks
    overflow by column: west 0, bus 2, context 1, east 1
    worst 100 um tile at 1300 1000 um: 1 tracks

The 4 tracks are single gcell edges: a strap column beside pair 1's pin
edge, the mouth of channel A, and the corners of the middle memory pair in
the bus column and east of it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
     - paced, flow of 1.3
     - paced, this flow
   * - route estimate overflow (tracks)
     - 5
     - 105
     - 90
     - 4
   * - horizontal, vertical
     - 3, 2
     - 39, 66
     - 33, 57
     - 2, 2
   * - by column (west, bus, context, east)
     - 0, 0, 3, 2
     - 2, 3, 36, 64
     - 16, 12, 7, 55
     - 0, 2, 1, 1
   * - worst 100 um tile (tracks)
     - 2
     - 41
     - 35
     - 1
   * - wires across y = 973 um, bus column and west strip
     - 626
     - 672
     - 654
     - 671
   * - wires across y = 973 um, east of the memories
     - 718
     - 743
     - 694
     - 585
   * - of these, refill broadcast
     - 59
     - 59
     - 55
     - 0
   * - setup WNS at the route estimate (ns)
     - +0.43
     - +0.49
     - +0.40
     - +0.69
   * - utilization after placement
     - 50.0%
     - 50.2%
     - 50.2%
     - 49.9%
   * - density by column (west, bus, context, east)
     - 30.6, 1.7, 69.0, 70.9%
     - 31.4, 1.6, 69.2, 71.0%
     - 31.0, 1.5, 69.2, 71.1%
     - 30.5, 2.5, 68.7, 70.6%
   * - routing stage overflow, before and after repair (tracks)
     - 6, 15
     - 108, 127
     - not run
     - 7, 14
   * - detailed routing, first pass and final violations
     - 770, 0
     - 779, 0
     - not run
     - 752, 0
   * - setup, slow corner, sign-off (ns)
     - +1.055
     - +0.561
     - not run
     - +1.255
   * - hold, fast corner, sign-off (ns)
     - +0.085
     - +0.081
     - not run
     - +0.050
   * - cells of the final layout, without fill
     - 70,228
     - 70,935
     - not run
     - 70,295
   * - of these, buffers and ties
     - 9,414 and 934
     - 10,120 and 1,012
     - not run
     - 8,936 and 1,968
   * - cell area, without fill (um2)
     - 1,179,716
     - 1,189,118
     - not run
     - 1,171,554
   * - estimated worst drop, VDD and VSS (own estimate)
     - 0.74%, 0.61%
     - 0.43%, 0.49%
     - not run
     - 1.74%, 1.58%

The setup WNS at the route estimate of releases 1.1 and 1.3 is that of run
order12-place. The worst setup path at sign-off is now the asynchronous
``core_rst_n`` input into its synchronizer (+1.255 ns), ahead of the BIST
read word (+1.279 ns); the worst hold is a spare flop's scan path
(+0.050 ns)::

    PASS  electrical   19 of 19 items passed, 242 s
    PASS  slack        36 of 36 items passed, 242 s
    figures: period_ns=8.68 setup_slack_ns=1.2549 hold_slack_ns=0.050162

``signoff run --only placement,macros,grid,routing,antenna,drc,lvs`` on the
final layout, 4 jobs, 45 minutes::

    PASS  placement    3 of 3 items passed, 24 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  macros       11 of 11 items passed, 89 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  lvs          11 of 11 items passed, 1343 s
    PASS  drc          3 of 3 items passed, 2714 s

.. image:: paced-base-layout.png

Run time with 6 threads: synthesis 9 s, floorplan 4 s, scan 1 s, grid 1 s,
placement 31 s, spares 1 s, stitch 1 s, detail 10 s, route estimate 4 s,
clock tree 28 s, routing 20 s (detailed routing 9 s), finish 2 s, GDS 13 s,
pictures 9 s; sign-off's slack and electrical steps 4 minutes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flow-check``
     - 6 and 14 passed, 0 failed (bus column 2.4% repeaters, limit 10%)
   * - ``make scan-check`` on the final netlist
     - SCAN PASS
   * - ``make equivalence`` on the placed netlist
     - EQUIVALENT
   * - ``signoff run --early`` on the placed DEF
     - 3 passed
   * - ``scripts/compare_abstracts.py`` against release 1.1's LEF
     - pass: size, pins and obstructions as in the reference

Not run or open
---------------

Sign-off's power and drop checks could not run. The workload case
``tests/cases/workload`` still expects ``ID`` 0x4353_0C11, and the RTL of
7ef4a5e reads 0x4353_0C21, so the workload fails at 23.9 us on the RTL and
on the netlist; bench, coverage, mutants, gate-level simulation, power and
the goals fail with it. A whole sign-off of the layout thinned over the
whole die ended with those failures and the record, and passed the other 21
checks, DRC and LVS among them. The drop of the final layout rests on the
estimate above until the case is generated again.

The record check still holds release 1.3's figures, which a release run
updates. The specification's floorplan section does not yet state the bus
column entries, the capture bands, the banded trees and tie groups, or the
thinned stacks. The ECO and metal revisions were not derived on this base.

``csum16`` uses the same scripts and was taken on its paced RTL to the
route estimate only, with 2 threads. With the bus column entries it
overflowed by 110 tracks, 89 of them in its bus column, which is its
busier cut, since its east region is 470 um wide and its lane channels run
340 um past the memories. Without them it overflows by 33 (5 west, 22 bus,
4 context, 2 east), against 120 in release 1.3, so the entries are made at
12 lanes only. It was not routed.
