Order12-place: the 12-lane base on the new RTL
==============================================

The base revision was built again from the RTL of commit fcc1a77 (4-chip
refills first, ``ID`` from 64 tie cells) with the scripts, outline, pins,
power grid, clock structure and spare scheme of release 1.1, ``make synth
flow gds`` with 4 threads. The netlist has 59,215 cells against 58,906 (83
tie cells against 19). The first placement is compared here with release
1.1's, whose route estimate was run again on its own placed database for
the same figures.

First placement
---------------

The floorplan check passed on the frozen outline but for one item, which
still expected no identification ties at 12 lanes. It now counts 32 pairs at
every top::

    fail: 32 identification bits with both tie cells held within 20 um, of 0 0 apart or unheld:
    pass: 32 identification bits with both tie cells held within 20 um, of 32

The layout routed clean, but its abstract moved 8 scan pins by one track
(record lef12), because the east region's edge came from the new netlist's
area. With that edge frozen the layout was built again, and the second
placement is the base of the ECO and metal revisions.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first placement
     - second placement
   * - east region from (um)
     - 1,974.24
     - 1,973.76
     - 1,974.24
   * - setup WNS, core_clk, placed (ns)
     - +0.59
     - +0.59
     - +0.57
   * - setup WNS, core_clk, route estimate (ns)
     - +0.43
     - +0.56
     - +0.49
   * - hold WNS before the tree (ns)
     - -0.70
     - -0.71
     - -0.71
   * - route estimate overflow (tracks)
     - 5
     - 76
     - 105
   * - horizontal, vertical
     - 3, 2
     - 14, 62
     - 39, 66
   * - by column (west, bus, context, east)
     - 0, 0, 3, 2
     - 2, 3, 15, 56
     - 2, 3, 36, 64
   * - worst 100 um tile, at 1,900 and 900 um (tracks)
     - 2
     - 39
     - 41
   * - utilization after placement (flow check)
     - 50.0%
     - 50.2%
     - 50.2%
   * - density by column (west, bus, context, east)
     - 30.6, 1.7, 69.0, 70.9%
     - 31.4, 1.4, 69.3, 70.9%
     - 31.4, 1.6, 69.2, 71.0%
   * - spare clusters, cells
     - 53, 944
     - 54, 1,012
     - 55, 1,000
   * - routing stage overflow, before and after repair (tracks)
     - 6, 15
     - 83, 72
     - 108, 127
   * - detailed routing, first pass and final violations
     - 770, 0
     - 756, 0
     - 779, 0
   * - setup, slow corner, sign-off parasitics (ns)
     - +1.055
     - +0.892
     - +0.561
   * - hold, fast corner, sign-off parasitics (ns)
     - +0.085
     - +0.084
     - +0.081

The release 1.1 estimate was run on that release's own placed database in a
checkout of its commit. The sign-off figures of the first placement come from
a partial run on it (``--only`` without the decks), which was stopped once
the slack check had passed, because the layout was then rebuilt.

Congestion
----------

.. image:: order12-place-congestion.png

The picture is the route estimate stage's map of the second placement (soft
blockages blue, memories grey). Most of the overflow, 68 of 105 tracks, lies
east of the east end of the middle pair of context memories (x 1,850 to
2,100 um, y 850 to 1,100 um), on vertical edges that carry 1 to 3 tracks
more than their 15 or 17. Place-5 found this place already full (15 to 17 of
17), because at the height of each back-to-back memory pair every wire
between two lane channels must pass east of the memories. The global routes
that cross the line y = 905 um between x 1,926 and 2,030 um were counted and
each traced through buffers to the register or port that drives it::

    crossings   release 1.1   first   second
    total             238       256      250
    lane products      120       139      123
    refill records      39        43       48

The products run from the lane pairs' product registers to the trees, and
the refill records from the scheduler to every lane pair. The new netlist
sends a few more wires through a gap that was already full, and the
estimate crosses its capacity. The second spot, 23 tracks at x 1,267 um in
lane channel 2, is a column of horizontal edges beside a TopMetal1 strap (at
1,276 um), whose stacked vias to the rails take tracks, near the pin edge of
pair 4, with that pair's context records and slot states.

The detailed router took the overflow without a fault in both placements,
in fewer passes than release 1.1's layout, and the slack met at sign-off.
No change was made. Place-5 tried two cures at this place (a fence per lane
pair, a density limit beside the pin edges) and took both back, since they
moved the overflow or cost setup slack.

Timing
------

The worst setup path of the second placement at sign-off runs within the
timing unit, from ``u_timing.chip[0]`` to ``u_timing.chip[8]`` (+0.561 ns),
through the counter's carry gates, which serve the lane channels too and
stand on both sides of the lower context pair (y 404 and 574 um). Four of
its nets run about 170 um across the pair, and repair drove them with
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_inv_2`` rebuffers (198 to
220 fF). The same counter bits lie scattered over the die in release 1.1's
placement as well, whose worst path left +1.055 ns. The path meets timing and was left as it is::

    0.5612  u_timing.chip[0] -> u_timing.chip[8]
    0.6319  u_timing.chip[0] -> u_timing.frame_start
    0.7265  u_sched.g_queue[2].u_queue.u_macro -> u_sched.g_queue[2].capture[29]
    0.7896  bist_en -> u_regs.rdata[12]

Sign-off
--------

``signoff run signoff/csum.toml`` with every check but DRC, LVS and the
antenna check (``--only``, 3 workers) passed 25 checks and failed the
record alone, which holds the figures of release 1.1::

    FAIL  record       16 of 17 items passed
            fail setup_slack_ns: 0.56125, recorded as 1.055 (within 0.174)
    figures: synth_cells=59204 cell_area_um2=1.1891e+06 wire_length_um=5.0323e+06
      power_mw=87.087 setup_slack_ns=0.56125 hold_slack_ns=0.080791
    SIGNOFF FAIL csum (not signed off): 25 passed; failed: record; not applicable: lock,
      frozen, rebuilt, levels, faults; not run: antenna, drc, lvs

The bench, coverage, mutants (four survivors), gate-level
simulation, equivalence, crossings, routing, the grid and the drop all
passed. The release run that records the new figures will pass the record.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flow-check``
     - 14 passed, 0 failed (32 tie pairs held, 17 chains of 584 to 585 and
       106 flops, 1,000 spares clear of the keep-outs)
   * - ``make scan-check`` on the final netlist
     - SCAN PASS
   * - ``make xcheck``
     - XCHECK PASS
   * - ``make clock-check``
     - pass, core_clk 2.329 ns at the slow corner (limit 3.0 ns), skew at the
       registers 0.275, 0.205 and 0.169 ns at slow, typical and fast
   * - ``make power-check``
     - pass, idle 5.548 of 44.154 mW (12.56%) slow, 6.767 of 53.876 mW
       (12.56%) typical, limit 15%

Release 1.1 had 2.260 ns of insertion delay, 0.203 ns of skew and 12.02% of
idle power at the slow corner.

Not run
-------

DRC, LVS and the antenna check were left out of the sign-off run, and the
run was not recorded (``--record``). The whole ``make signoff`` was not
run. Lock was not applicable in the worktree.
