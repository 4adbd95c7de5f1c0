Placement 3: copies of shared gates in each lane channel
=========================================================

Cause
-----

In the second placement the remaining overflow lay in the west strip and at
the busiest cut of the bus column, where 219 of 704 wires came from gates
that synthesis shares between lane pairs of different channels.

Fix
---

Before global placement, a gate whose loads all lie in lane channels but in
more than one is copied once for each further channel, on the same inputs,
and the copies' drivers are split in turn where they serve only lanes (563
copies, all in the fences). The west strip goes from 40 to 70 um for the
164 wires counted across it.

Result
------

.. image:: place-3-congestion.png

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow (tracks)
     - 7,889
     - 3,760
   * - horizontal, vertical
     - 128, 7,761
     - 15, 3,745
   * - west, bus, context, east
     - 5,657, 2,203, 17, 12
     - 3,753, 0, 4, 3
   * - worst 100 um tile (tracks)
     - 807
     - 760
   * - lane and east density (%)
     - 69
     - 71
   * - placed setup WNS (ns)
     - +0.64
     - +0.41
   * - setup WNS at global route (ns)
     - -1.88
     - +0.18

The bus column is clear: the busiest cut now carries 525 wires, of which 59
join lane pairs. The west strip, however, took more wires as it widened
(231 against about 176 tracks): queue read words, register access, the ring
node and the input, which sit at the west ends of the west channels. The two
routes together have room (756 wires against about 796 tracks), so the fix
is to move width from the bus column to the strip. Global routing with 100
congestion rounds instead of the default ended at the same 3,760 tracks.

::

    overflow by column: west 3753, bus 0, context 4, east 3
    strip, cut 1000 total 231: sched.g_queue[0]>... 38, sched.g_queue[2]>... 26, u_ring>u_ring 22, u_regs>u_regs 20, ...
    bus, cut 970 total 525: u_bist>u_bist 122, pair>pair 59, u_regs>u_regs 30, ...
