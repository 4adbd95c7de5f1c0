closure-1
=========

``make signoff`` of the base revision on a fresh clone of commit ea138f1, with
an empty build folder and an empty home folder (``SIGNOFF_REVISIONS=csum``,
``SIGNOFF_JOBS=8``). It built every stage to GDS, ran ``signoff run
signoff/csum.toml --record`` and every own check, and took 40 minutes 38
seconds. The layout carries the scheduler's new grant order (commit 6bae2b8),
the frozen outline and the west strip kept free of logic (place-5).

::

    pass: build (124 s)
    pass: four-state (0 s)
    open: scheduler_all_sizes (80 s), listed in signoff/pending
    pass: lanes20 (5 s)
    pass: floorplan (2 s)
    pass: scan-shift (4 s)
    pass: signoff-csum (2200 s)
    signoff-csum: SIGNOFF PASS
    pass: clock (6 s)
    pass: power (108 s)
    signoff: 8 passed, 1 open, 0 failed
    csum: SIGNOFF PASS

The sign-off run passed 28 checks. Lock was not applicable, since the clone
has no locked folder beside it; the same limits file passed the lock check in
the working copy. The die-area goal passed with 3,400,623 um2 against
3,401,000.

::

    figures: bench_chip_cycles=30 bench_latency_cycles=33 bench_pair_symbol_rate=1
      synth_cells=58895 die_area_um2=3.4006e+06 core_area_um2=3.3189e+06
      cell_area_um2=1.169e+06 wire_length_um=4.987e+06 power_mw=85.774
      period_ns=8.68 setup_slack_ns=0.9804 hold_slack_ns=0.089068
    SIGNOFF PASS csum: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    latency core_clk func slow: 9294 registers, mean 2.337 ns, max 2.431 ns, min 2.235 ns, skew 0.196 ns
    memories core_clk func slow: 11 clock pins, mean 1.024 ns, 0.957 to 1.134 ns, lead over the registers 1.313 ns
    pass: idle standard-cell power 11.78% of full load at the slow corner, limit 15%
    pass: idle standard-cell power 11.76% of full load at the typ corner, limit 15%

The own scheduler step stays open. At 12 to 20 lanes four SF 4 channels in
every pair schedule, but the ``sf4_takes`` burst misses from 14 lanes on and
``sf4_full`` from 18 (record scheduler-lanes), as ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - closure-1
   * - setup slack, slow corner (ns)
     - +0.865
     - +0.980
   * - hold slack, fast corner (ns)
     - +0.103
     - +0.089
   * - synthesized cells
     - 58,894
     - 58,895
   * - cell area (um2)
     - 1,164,270
     - 1,168,983
   * - wire length (um)
     - 4,921,290
     - 4,986,971
   * - global route overflow before detailed routing (tracks)
     - 363
     - 75
   * - clock insertion, core_clk, slow corner, max (ns)
     - 2.33
     - 2.43
   * - idle power, slow and typical corners
     - typical only, 11.7%
     - 11.78% and 11.76%
   * - static drop (mV)
     - 1.77
     - 2.11
   * - steady-state workload power, typical (mW)
     - 84.96
     - 85.77
   * - DRC, LVS, antennas
     - clean
     - clean

The overflow of this placement (75 tracks, 20 of them in the context column)
is higher than place-5's 26 from the same scripts and another netlist, which
shows how much it moves between placements. Detailed routing ended with no
violation. ``runs/signoff.csv`` holds the recorded figures. The picture is
``closure-1-layout.png``.
