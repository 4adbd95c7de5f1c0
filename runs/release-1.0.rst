release-1.0
===========

``make signoff`` of both revisions on a fresh clone of commit 867fa87, with an
empty build folder and an empty home folder (``SIGNOFF_JOBS=6``). It built
the base to GDS, built the ECO revision on the routed base, ran ``signoff run
--record`` on ``signoff/csum.toml`` and ``signoff/csum_eco.toml`` side by
side, every own check of both revisions and the hand-off views, and took 44
minutes 23 seconds. ``signoff run --release`` then ran on both
configurations in the same clone.

::

    pass: build (105 s)
    pass: eco-build (91 s)
    pass: four-state (1 s)
    open: scheduler_all_sizes (69 s), listed in signoff/pending
    pass: lanes20 (5 s)
    pass: floorplan (2 s)
    pass: scan-shift (3 s)
    pass: eco-four-state (1 s)
    pass: eco-floorplan (1 s)
    pass: eco-scan-shift (5 s)
    pass: handoff (150 s)
    pass: signoff-csum (2119 s)
    pass: signoff-csum_eco (2200 s)
    pass: clock (10 s)
    pass: power (124 s)
    pass: eco-clock (9 s)
    pass: eco-power (124 s)
    signoff: 16 passed, 1 open, 0 failed
    csum: SIGNOFF PASS
    csum_eco: SIGNOFF PASS

Sign-off
--------

::

    SIGNOFF PASS csum: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_chip_cycles=30 bench_latency_cycles=33 bench_pair_symbol_rate=1
      synth_cells=58895 die_area_um2=3.4006e+06 cell_area_um2=1.169e+06
      power_mw=85.774 setup_slack_ns=0.9804 hold_slack_ns=0.089068

    SIGNOFF PASS csum-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    figures: bench_chip_cycles=30 bench_latency_cycles=33 bench_pair_symbol_rate=1
      synth_cells=59226 die_area_um2=3.4006e+06 cell_area_um2=1.1699e+06
      power_mw=85.81 setup_slack_ns=0.90754 hold_slack_ns=0.089066 eco_cells=152
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 37 changes

Lock was not applicable in the clone, which has no locked folder beside it.
The limits file is the locked one and passed the lock check in the working
copy. The record check is not applicable in a run that writes the record.
Both runs wrote their figures into ``runs/signoff.csv``.

The release runs (``signoff run --release``, the same clone, both at once)
passed, comparing every figure with the record that the first runs wrote::

    SIGNOFF PASS csum: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS csum-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

They took 19 minutes 29 seconds and 17 minutes 47 seconds.

ECO revision
------------

The ECO stage changed 152 cells of the routed base: 115 added (71 from the
edits, 44 repair and timing buffers), 37 removed, none resized and none
moved. Sign-off counted 400 rerouted nets. The 108 write-data bits of the six
context memories were mended by moving select pins, the four flags stand
beside flops of the free core clock whose leaves they joined, and each was
stitched into an existing chain ahead of such a flop. The equivalence check
of ``make eco`` proved the revision's netlist equal to the patched synthesis
register by register, and that synthesis equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup slack, slow corner (ns)
     - +0.980
     - +0.908
   * - hold slack, fast corner (ns)
     - +0.089
     - +0.089
   * - core_clk insertion, slow corner, max (ns)
     - 2.431
     - 2.431
   * - clock skew at the registers (ns)
     - 0.193
     - 0.192
   * - idle power, slow corner
     - 5.090 of 43.206 mW, 11.78%
     - 5.103 of 43.229 mW, 11.80%
   * - idle power, typical corner
     - 6.201 of 52.738 mW, 11.76%
     - 6.217 of 52.766 mW, 11.78%
   * - static drop (mV)
     - 2.11 (0.18%)
     - 2.11 (0.18%)
   * - steady-state workload power, typical (mW)
     - 85.77
     - 85.81
   * - synthesized cells
     - 58,895
     - 59,226
   * - registers
     - 9,400
     - 9,404
   * - scan chains, core (flops)
     - 580 (chains 0 and 8), 581
     - 580 (0 and 8), 582 (1), 584 (2), 581
   * - mutants caught, all and control draws
     - 93% and 90%
     - 97% and 90%
   * - bench run time (s)
     - 36.3
     - 22.1

Both revisions were clean in DRC (main rules), LVS, antennas and the
router's own checker. The base figures equal those of closure-1, because the
same scripts rebuilt the same layout. The bench time was measured with both
sign-off runs and the hand-off views sharing the machine.

Earlier attempt
---------------

A first ``make signoff`` of commit 9bbdd0e was stopped after its own checks
had run, because ``eco-floorplan`` failed: the floorplan check held the core
chains of the ECO revision to a spread of one flop (580 to 584 found), a rule
of the base's stitching that the four stitched flags cannot meet. Commit
867fa87 lets that check allow one flop for each flop the ECO adds, and this
run started again from a fresh clone.

Not run
-------

The kit's extra DRC rules ran in the ``--record`` runs and not in the
release runs, which leave them out above 10,000 cells. Density was not
checked. The antenna deck that counts a driver joined only on a higher metal
was not run.
