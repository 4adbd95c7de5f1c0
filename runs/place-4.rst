Placement 4: width moved to the west strip, fences lifted before repair
=========================================================================

Cause
-----

After the third placement only the west strip overflowed, with 231 wires
against about 176 tracks, while the bus column had about 95 tracks to spare.

Fix
---

The strip goes to 100 um, and the bus column is sized for 560 bits (the 525
counted plus a margin), 244 um at 2.3 tracks per um.

The first run of this placement (after a scheduler edit, 58,998 cells) left
71 tracks of overflow but a placed setup WNS of -0.94 ns, in the access
unit's slot state selection. Timing repair had reached +0.45 ns and was then
taken back, because timed in full it ended worse than it began::

    [INFO RSZ-9930] The repair is taken back (WNS -1.074, TNS -6.4, area +0.1%): timed in full, it ended worse than it began.

After the next scheduler edit (59,116 cells) the same happened at -2.71 ns.
Rerunning only the detail stage on that placement with the fences removed,
and nothing else changed, let repair finish at +0.58 ns. The fences were
still in force during repair, and the legalizer keeps every cell that
belongs to no fence out of it, so repair buffers placed among the pair cells
moved far away. The fences are now removed right after global placement.
Margins of 20% on slew and load in repair_design buffer the long nets between
the scheduler channel and the lane channels' west ends, which the library's
slew limit of 2.5 ns leaves alone (-0.20 ns at global route without them,
+0.65 ns with them).

The equivalence check of that placed netlist ran out of its hour without an
answer (INCONCLUSIVE, exit 2, 39 minutes). Repair had rebuilt 340 cones of
logic. With repair_timing -skip_pin_swap, which keeps the logic and its pin
order, the slack stayed within 0.1 ns on the same placement (+0.69 ns placed,
+0.67 ns at global route), and the check of the next netlist proved it
equivalent in 20 seconds.

Sign-off reads a DEF with the flow platform's LEFs, whose technology LEF calls
the via rule for Metal5 to TopMetal1 viagen56 where the kit's calls it
viaTop1Array, so the early run stopped at reading the DEF. The flow now
builds the layout with the platform's LEFs, which changed no figure below.

Result
------

Final run, after a further scheduler edit (58,905 cells, 9,400 flops).

.. image:: place-4-congestion.png

.. image:: place-4-layout.png

.. image:: place-4-density.png

.. list-table::
   :header-rows: 1

   * - figure
     - committed flow
     - placement 3
     - placement 4
   * - core (um)
     - 2322.72 x 1451.52
     - 2304.48 x 1440.18
     - 2304.48 x 1440.18
   * - west strip, west column, bus column (um)
     - 0, 790, 110
     - 70, 787, 270
     - 100, 787, 244
   * - lane fences end at (um, core)
     - no fences
     - 1971.8
     - 1973.8
   * - overflow (tracks)
     - 21,651
     - 3,760
     - 363
   * - horizontal, vertical
     - 5,975, 15,676
     - 15, 3,745
     - 14, 349
   * - worst 100 um tile (tracks)
     - 2,547
     - 760
     - 133
   * - placed setup WNS (ns)
     - +0.78
     - +0.41
     - +0.56
   * - setup WNS at global route (ns)
     - -2.22
     - +0.18
     - +0.61
   * - hold WNS before the tree (ns)
     - -0.70
     - -0.72
     - -0.69

The overflow left is at most 4 tracks on any of 302 gcell edges, almost all
of it in the west strip beside the input at the west pins, where the strip
passes the pending and active memories. Over the runs of this placement,
with the scheduler edits and the repair changes above, it ranged from 71 to
363 tracks. The worst placed path is
the read of queue 2 into its capture register (6.6 ns access), the worst at
global route the timing strobe input into the counters. Hold misses by
up to 0.69 ns at the SRAM data inputs, as expected before the early SRAM
clock of the clock tree. These figures come from a global route only:
detailed routing, the clock tree and extraction were not run.

::

    overflow 14 horizontal, 349 vertical, 363 tracks
    overflow by column: west 347, bus 0, context 11, east 5
    columns: west to 886.6, bus to 1130.4, context to 1973.8, east to 2304.5 um; lane pairs and east logic at 71%
    utilization 49.6% after placement
    density by column: west 31.0%, bus 1.5%, context 67.9%, east 70.7%
