derivative-1: all five revisions from one make signoff
=======================================================

``make signoff`` on a fresh clone of commit edc311f beside the working copy,
with an empty build folder and an empty home folder (``HOME`` set to an
empty folder). It built ``csum``, ``csum-eco``, ``csum-metal``, ``csum16``
and ``csum16-eco`` to GDS, ran ``signoff run --record`` on each, every own
check and the hand-off views of all five, in 103 minutes 52 seconds.

The script then started all five sign-offs at once, three workers each.
Their DRC steps ran the machine out of memory, and the kernel stopped the
sign-offs of ``csum-eco`` (after 795 s) and ``csum-metal`` (after 936 s),
which therefore gave no verdict. Both were run again in the same clone on
the same layouts, with the same command (``signoff run
signoff/csum_eco.toml --record --out build/signoff/csum_eco -j 3``, and so
for the metal revision). The script also handed the base's parasitics to the
derivative's clock and power checks, which refused them as older than the
layout; both were run again with the derivative's own. ``make signoff`` now
runs at most three sign-offs at once and gives each check its own
parasitics (commits after edc311f).

::

    signoff-csum: SIGNOFF PASS
    signoff-csum16: SIGNOFF PASS
    signoff-csum16_eco: SIGNOFF PASS
    SIGNOFF PASS csum16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum16-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum-metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - csum
     - csum-eco
     - csum-metal
     - csum16
     - csum16-eco
   * - setup slack (ns)
     - +1.055
     - +0.485
     - +0.283
     - +0.877
     - +0.775
   * - hold slack (ns)
     - +0.085
     - +0.085
     - +0.085
     - +0.069
     - +0.054
   * - core insertion, slow (ns, own check)
     - 2.260
     - 2.269
     - 2.274
     - 2.517
     - 2.543
   * - idle power, slow and typical (own check)
     - 12.02%, 12.03%
     - 12.04%, 12.05%
     - 12.04%, 12.05%
     - 10.75%, 10.73%
     - 10.77%, 10.75%
   * - static drop
     - 0.17% (1.98 mV)
     - 0.17% (1.98 mV)
     - 0.17% (1.99 mV)
     - 0.21% (2.55 mV)
     - 0.21% (2.55 mV)
   * - workload power, typical (mW)
     - 85.84
     - 85.88
     - 85.91
     - 110.35
     - 110.40
   * - cells changed
     -
     - 166 (128 added, 38 removed)
     - 0, 29 spares rewired, 113 nets
     -
     - 166 (120 added, 46 removed)

The 12-lane figures are those of release 1.1, as their netlists and layouts
are the same (record netlist12). The own checks passed on all five: scan
shift, four-state, floorplan, clock and idle power; the two scheduler rows
stay open as listed in ``signoff/pending``. The derivative's layouts are
those of runs csum16-1 and eco16.

The 16-lane benches gained the run ``rearm_sf512`` after this commit. Their
function checks (design, bench, coverage, mutants and gate simulation) were
run again on the same netlists at commit c157166 with ``--record`` (``signoff
run ... --only design,bench,coverage,mutants,gatesim``), both passing:

.. list-table::
   :header-rows: 1

   * - figure
     - csum16
     - csum16-eco
   * - runs, simulation time
     - 12, 28.6 s
     - 12, 25.7 s
   * - coverage, lines and branches
     - 98.2%, 97.6%
     - 98.3%, 97.6%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - survivors
     - 14, 17, 99
     - 14, 17, 99

The survivors 92 and 106 of the sign-off above are caught by ``rearm_sf512``.
The reasons for 14, 17 and 99 are in the testbench notes.
