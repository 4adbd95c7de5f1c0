release-1.1
===========

``make signoff`` of the three revisions on a fresh clone of commit 0d5d657,
made beside the working copy so that the lock check finds the locked limits,
with an empty build folder (``SIGNOFF_JOBS=6``). It built the base with its
spare cells to GDS, the ECO revision on the routed base and the metal
revision on the ECO revision's routed layout, ran ``signoff run --record`` on
``signoff/csum.toml``, ``signoff/csum_eco.toml`` and
``signoff/csum_metal.toml`` side by side, every own check of the three
revisions and the hand-off views of all three, and took 63 minutes 48
seconds. ``signoff run --release`` then ran on the three configurations in
the same clone.

::

    pass: build (123 s)
    pass: eco-build (118 s)
    pass: metal-build (132 s)
    pass: four-state (1 s)
    open: scheduler_all_sizes (116 s), listed in signoff/pending
    pass: lanes20 (6 s)
    pass: floorplan (2 s)
    pass: scan-shift (4 s)
    pass: eco-four-state (1 s)
    pass: eco-floorplan (3 s)
    pass: eco-scan-shift (8 s)
    pass: metal-four-state (1 s)
    pass: metal-floorplan (2 s)
    pass: metal-scan-shift (9 s)
    pass: handoff (236 s)
    pass: handoff-metal (123 s)
    pass: signoff-csum (2914 s)
    pass: signoff-csum_eco (2829 s)
    pass: signoff-csum_metal (2993 s)
    pass: clock (10 s)
    pass: power (136 s)
    pass: eco-clock (11 s)
    pass: eco-power (140 s)
    pass: metal-clock (10 s)
    pass: metal-power (155 s)
    signoff: 24 passed, 1 open, 0 failed
    csum: SIGNOFF PASS
    csum_eco: SIGNOFF PASS
    csum_metal: SIGNOFF PASS

Sign-off
--------

::

    SIGNOFF PASS csum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=58895 cell_area_um2=1.1797e+06 power_mw=85.839
      setup_slack_ns=1.05499 hold_slack_ns=0.085217 ir_drop_mv=1.981

    SIGNOFF PASS csum-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=59226 cell_area_um2=1.1807e+06 power_mw=85.881
      setup_slack_ns=0.485364 hold_slack_ns=0.085133 eco_cells=166 nets_rerouted=448
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 38 changes

    SIGNOFF PASS csum-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=63228 cell_area_um2=1.1807e+06 power_mw=85.912
      setup_slack_ns=0.282689 hold_slack_ns=0.085129 metal_cells=0 nets_rerouted=113
    PASS  frozen       6 of 6 items passed

The lock check passed in all three runs. The record check is not applicable
in a run that writes the record, and the three runs wrote their figures into
``runs/signoff.csv``, which was committed from the clone. The metal
revision's frozen check kept ``base_layers``, ``ports``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` with no exception. Its synthesized
cell count is that of the twice-patched RTL synthesized with the cells
limited to the spares' functions, the netlist from which its edits were
taken.

The release runs (``signoff run --release``, the same clone, the three at
once) passed, comparing every figure with the record that the first runs
wrote::

    SIGNOFF PASS csum: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum-metal: 31 passed; not applicable: rebuilt, levels, faults

They took 33 minutes 31 seconds, 29 minutes 53 seconds and 32 minutes 59
seconds.

Revisions
---------

The three layouts are those of runs spares-1 (base), spares-1's ECO
revision and metal-1: the DEF files of this run equal theirs byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
     - metal revision
   * - setup slack, slow corner (ns)
     - +1.055
     - +0.485
     - +0.283
   * - hold slack, fast corner (ns)
     - +0.085
     - +0.085
     - +0.085
   * - core_clk insertion, slow corner, max (ns)
     - 2.260
     - 2.269
     - 2.274
   * - clock skew at the registers (ns)
     - 0.203
     - 0.212
     - 0.216
   * - idle power, slow corner
     - 5.185 of 43.142 mW, 12.02%
     - 5.197 of 43.170 mW, 12.04%
     - 5.201 of 43.200 mW, 12.04%
   * - idle power, typical corner
     - 6.334 of 52.657 mW, 12.03%
     - 6.349 of 52.690 mW, 12.05%
     - 6.354 of 52.724 mW, 12.05%
   * - static drop (mV)
     - 1.98 (0.17%)
     - 1.98 (0.17%)
     - 1.99 (0.17%)
   * - steady-state workload power, typical (mW)
     - 85.84
     - 85.88
     - 85.91
   * - cells changed
     -
     - 166 (128 added, 38 removed)
     - 0 (29 spares rewired)
   * - nets rerouted (sign-off)
     -
     - 448
     - 113
   * - scan flops, core chains
     - 9,452, 584 (14) and 585 (2)
     - 9,456, 584 to 586
     - 9,456, 584 to 586
   * - mutants caught, all and control draws
     - 93% and 90%
     - 97% and 90%
     - 93% and 90%
   * - bench run time (s)
     - 39.0
     - 18.7
     - 32.7

The hand-off views of the three revisions were built, and each mode's SDC
was read back alone and gave the 503 slacks of the project's SDC in all six
cases. No written SDC holds a ``source`` line. DRC (main and extra rules),
LVS and antennas were clean in all three revisions, and the metal stage's
router check found no violation and no antenna fault without a diode.

Not run
-------

The kit's extra DRC rules ran in the ``--record`` runs and not in the
release runs, which leave them out above 10,000 cells. Density was not
checked. The antenna deck that counts a driver joined only on a higher metal
was not run. The run was made with the machine's home folder, not an empty
one.
