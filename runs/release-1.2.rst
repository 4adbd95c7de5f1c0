release-1.2
===========

``make signoff`` of all five revisions on a fresh clone of commit 5b83e7d,
made beside the working copy so that the lock check finds the locked limits,
with an empty build folder and ``HOME`` set to an empty folder. It built
``csum``, ``csum-eco``, ``csum-metal``, ``csum16`` and ``csum16-eco`` to GDS,
ran ``signoff run --record`` on each, three at a time with three workers
each, then every own check and the hand-off views of all five. It took 189
minutes on a machine shared with other runs, against 104 in run derivative-1.
No step was run twice. ``signoff run --release`` then ran on the five
configurations in the same clone.

::

    pass: build (117 s)
    pass: eco-build (127 s)
    pass: metal-build (111 s)
    pass: csum16-build (507 s)
    pass: csum16-eco-build (132 s)
    open: scheduler_all_sizes (62 s), listed in signoff/pending
    open: scheduler_worst_cases (5 s), listed in signoff/pending
    pass: handoff (209 s)
    pass: handoff-metal (80 s)
    pass: csum16-handoff (192 s)
    pass: signoff-csum (5559 s)
    pass: signoff-csum_eco (5346 s)
    pass: signoff-csum_metal (5608 s)
    pass: signoff-csum16 (4715 s)
    pass: signoff-csum16_eco (4809 s)
    signoff: 39 passed, 2 open, 0 failed
    csum: SIGNOFF PASS
    csum_eco: SIGNOFF PASS
    csum_metal: SIGNOFF PASS
    csum16: SIGNOFF PASS
    csum16_eco: SIGNOFF PASS

The two open steps are the rows ``scheduler_all_sizes`` and
``scheduler_worst_cases`` of ``signoff/pending``.

Sign-off
--------

::

    SIGNOFF PASS csum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum16-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goal of ``csum16``'s limits on the die area passed in both 16-lane
runs::

    goals  4.0489e+06 (at most 4.049e+06)

The lock check passed in all five runs, and the five runs wrote their figures
into ``runs/signoff.csv``, which equals the table recorded before the run.

The release runs (``signoff run --release``, the same clone, three or four
at once with three workers each, started once ``make signoff`` had ended)
compared every figure with the record that the first runs wrote::

    SIGNOFF PASS csum: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum16-eco: 31 passed; not applicable: rebuilt, levels, faults

They took 50 min 55 s (csum), 45 min 56 s (csum-eco), 46 min 28 s
(csum-metal), 60 min 54 s (csum16) and 60 min 34 s (csum16-eco). The lock
check passed in each. A first release run of ``csum``, started while the
derivative's sign-offs were still running, was stopped after about 20
minutes, before any verdict, to leave them memory, and was started again with
the others once ``make signoff`` had ended. No ``--record`` run was stopped.

Figures
-------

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
     - +0.774
   * - hold slack (ns)
     - +0.085
     - +0.085
     - +0.085
     - +0.069
     - +0.054
   * - core insertion, slow, max and mean (ns, own check)
     - 2.260, 2.164
     - 2.269, 2.165
     - 2.274, 2.166
     - 2.517, 2.389
     - 2.543, 2.391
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
   * - die area (um2)
     - 3,400,623
     - 3,400,623
     - 3,400,623
     - 4,048,899
     - 4,048,899
   * - cells synthesized
     - 58,895
     - 59,226
     - 63,228
     - 73,853
     - 73,862
   * - cells changed
     -
     - 166 (128 added, 38 removed)
     - 0, 29 spares rewired, 113 nets
     -
     - 166 (120 added, 46 removed), 510 nets
   * - coverage, lines and branches
     - 98.8%, 98.0%
     - 98.2%, 97.4%
     - 98.8%, 98.0%
     - 98.2%, 97.6%
     - 98.3%, 97.6%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench runs, simulation time
     - 12, 37.2 s
     - 12, 17.8 s
     - 12, 33.9 s
     - 12, 38.6 s
     - 12, 34.4 s

Every figure of the 12-lane revisions equals release 1.1's, and every
layout figure of the derivative equals run derivative-1's. The 16-lane benches
now run ``rearm_odd`` and ``rearm_even`` (record rearm16), and the survivors
of their draws are 14, 17 and 99, with reasons in ``tb/README.rst``. The
simulation times were measured with three sign-offs sharing the machine; the
16-lane list stayed under the 40 s that sign-off asks for.

The hand-off views of all five revisions were built, and each mode's SDC
read back alone gave the 503 slacks of the project's SDC. DRC (main and
extra rules), LVS and antennas were clean in all five.

Found after the run
-------------------

The review of the refill order at every lane count, made after this run,
found code-tree-legal loads that the scheduler model misses in every build:
31 SF 8 or 62 SF 16 codes beside running SF 512 partners, with the symbol
port held at full rate (a word every 4 cycles), miss their flips by 1.13 and
9.13 chips (run scheduler-review). Every legal load keeps its deadline once
taken words are at least 8 cycles apart (10 in the 12-lane order of this
release). The interface states that spacing for the coder from release 1.3;
the miss is open for both 16-lane revisions of this release.

Not run
-------

The kit's extra DRC rules ran in the ``--record`` runs and not in the
release runs, which leave them out above 10,000 cells. Density was not
checked. The antenna deck that counts a driver joined only on a higher metal
was not run.
