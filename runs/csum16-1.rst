csum16-1: first sign-off of the derivative
==========================================

``signoff run signoff/csum16.toml --record`` on the layout that ``make
TOP=csum16 gds`` built from commit 3ae021a (eight flow threads, sign-off at
``-j 8``, 49 minutes beside other runs). The own checks ran on the same
layout with sign-off's parasitics.

::

    PASS  slack        36 of 36 items passed, 293 s
    PASS  electrical   19 of 19 items passed, 281 s
    PASS  ir           2 of 2 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1599 s
    PASS  drc          3 of 3 items passed, 2940 s
    SIGNOFF PASS csum16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - csum16-1
   * - setup slack, slow corner, both modes
     - +0.877 ns
   * - hold slack, fast corner
     - +0.069 ns
   * - clock insertion, slow corner (own check)
     - 2.517 ns max, 2.389 ns mean, memories 1.06 ns early
   * - idle power, slow and typical (own check)
     - 10.75% and 10.73%
   * - static drop
     - 0.21% (2.55 mV)
   * - workload power, typical
     - 110.35 mW, 23.39 mW of it in the memories
   * - die area
     - 4,048,899 um2
   * - cells (sign-off's count), placed cells
     - 73,853 synthesized, 88,308 placed
   * - coverage
     - 98.2% of lines, 97.6% of branches
   * - mutants
     - 28 of 30, 17 of 20 in control logic

The worst paths at sign-off::

    setup, slow, func  +0.877  u_csum.u_timing.gap_first[4] -> u_csum.u_timing.frame_start
    setup, slow, func  +1.006  u_csum.u_sched.g_queue[1].u_queue.u_macro -> u_csum.u_sched.g_queue[1].capture[18]
    hold, fast, func   +0.069  u_csum.u_sched.u_access.ring_pair[3] -> u_csum.u_sched.pending_data[35]
    hold, fast, func   +0.089  u_csum.u_input.entry_data[1][16] -> u_csum.u_input.port_data[26]

The worst setup path is the timing unit's frame-start compare, as in
``csum``, and the next ones are BIST read captures of a queue memory. None
of the lane-pair or tree paths, which grew with the lanes, is among them.

Two earlier sign-offs of the derivative were stopped or superseded. The first
(before the scheduler change and the held identification ties) failed one
slew at a context memory's data pin. The second, on a layout with the ties
held, failed the clock slew of the active memory (1.4 ns against 0.595 ns)
and the port buffer of ``core_rst_n``. Both were fixed in the flow (record
place16), and the layout above passed.

The scan shift (16 chains of 702 to 703 flops and one of 106), the
four-state run and the floorplan check pass on this layout. The surviving
mutants are 14, 17, 92, 99 and 106, with reasons in the testbench notes;
92 and 106 are a gap in the tests.
