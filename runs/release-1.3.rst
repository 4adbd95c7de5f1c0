release-1.3
===========

``make signoff`` of all five revisions on a fresh clone of commit 9d618f3,
made beside the working copy so that the lock check finds the locked limits,
with an empty build folder and ``HOME`` set to an empty folder. It built
``csum``, ``csum-eco``, ``csum-metal``, ``csum16`` and ``csum16-eco`` to GDS,
ran ``signoff run --record`` on each, three at a time with three workers
each, then every own check and the hand-off views of all five. It took 188
minutes on a machine shared with other work, against 189 in run
release-1.2. No step was run twice. ``signoff run --release`` then ran on
the five configurations in the same clone.

This is the first release of the 12-lane revisions with refills of 4-chip
slots ahead of input words (RTL of commit fcc1a77) and with ``ID`` read from
tie cells. ``csum16`` and ``csum16-eco`` are those of release 1.2.

::

    pass: build (109 s)
    pass: eco-build (100 s)
    pass: metal-build (85 s)
    pass: csum16-build (302 s)
    pass: csum16-eco-build (145 s)
    open: scheduler_all_sizes (73 s), listed in signoff/pending
    open: scheduler_worst_cases (12 s), listed in signoff/pending
    open: scheduler_worst_cases16 (15 s), listed in signoff/pending
    pass: handoff (210 s)
    pass: handoff-metal (120 s)
    pass: csum16-handoff (234 s)
    pass: signoff-csum (4546 s)
    pass: signoff-csum_eco (4305 s)
    pass: signoff-csum_metal (4772 s)
    pass: signoff-csum16 (5640 s)
    pass: signoff-csum16_eco (5762 s)
    signoff: 39 passed, 3 open, 0 failed
    csum: SIGNOFF PASS
    csum_eco: SIGNOFF PASS
    csum_metal: SIGNOFF PASS
    csum16: SIGNOFF PASS
    csum16_eco: SIGNOFF PASS

The three open steps are the rows ``scheduler_all_sizes``,
``scheduler_worst_cases`` and ``scheduler_worst_cases16`` of
``signoff/pending``. The second no longer stands for the burst of 4-chip
refills that it was opened for, which the new order keeps (run
order12-fail). It stays open for the SF 8 and SF 16 partner bursts with the
symbol port at full rate that the scheduler model misses in every build
(run scheduler-review).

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

    die_area_um2  4.0489e+06 (at most 4.049e+06)

The lock check passed in all five runs. The five runs wrote their figures
into ``runs/signoff.csv``. The 12-lane rows changed to the figures below,
and the 16-lane rows stayed as recorded in release 1.2.

The release runs (``signoff run --release`` in the same clone, three
workers each) compared every figure with the record that the first runs
wrote::

    SIGNOFF PASS csum: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum16-eco: 31 passed; not applicable: rebuilt, levels, faults

They took 52 min 54 s (csum), 40 min 31 s (csum-eco), 42 min 56 s
(csum-metal), 48 min 20 s (csum16) and 48 min 25 s (csum16-eco). The lock
check passed in each. The release run of ``csum`` started once its own
record run had ended, while the two 16-lane record runs were still going, so
that three sign-offs ran at once. The others started as slots came free, at
most four at once after ``make signoff`` had ended, and the 16-lane ones only
after their own record runs. No run was stopped, and the kernel stopped no
process.

Layouts and views
-----------------

The final DEF and netlist of each 12-lane revision are byte for byte those
of the layouts that runs order12-place, order12-eco and order12-metal built
and order12-decks checked. The GDS files differ byte for byte, but
``strmcmp`` found no difference in their content (it reported the base's
GDS against the metal revision's as different, as a check of the
comparison). The three abstracts
are the same file, and ``scripts/compare_abstracts.py`` passed each against
release 1.1's abstract of the same revision::

    antenna figures differ on 311 pins
    pass: size, pins and obstructions as in the reference

Each mode's hand-off SDC of all five revisions, read back alone, gave the
503 slacks of the project's SDC. The scan check traced 17 chains in each
12-lane revision (9,456 flops in the base, 9,460 with the four flags) and
shifted a pattern through every one.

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
   * - ``ID``
     - 0x4353_0C11
     - 0x4353_0C12
     - 0x4353_0C13
     - 0x4353_1001
     - 0x4353_1002
   * - setup slack (ns)
     - +0.561
     - +0.729
     - +0.196
     - +0.877
     - +0.774
   * - hold slack (ns)
     - +0.081
     - +0.081
     - +0.081
     - +0.069
     - +0.054
   * - core insertion, slow, max and mean (ns, own check)
     - 2.329, 2.198
     - 2.351, 2.200
     - 2.353, 2.201
     - 2.517, 2.389
     - 2.543, 2.391
   * - idle power, slow and typical (own check)
     - 12.56%, 12.56%
     - 12.59%, 12.58%
     - 12.59%, 12.59%
     - 10.75%, 10.73%
     - 10.77%, 10.75%
   * - static drop
     - 0.16% (1.94 mV)
     - 0.16% (1.94 mV)
     - 0.16% (1.94 mV)
     - 0.21% (2.55 mV)
     - 0.21% (2.55 mV)
   * - workload power, typical (mW)
     - 87.09
     - 87.14
     - 87.16
     - 110.35
     - 110.40
   * - die area (um2)
     - 3,400,623
     - 3,400,623
     - 3,400,623
     - 4,048,899
     - 4,048,899
   * - cells synthesized
     - 59,204
     - 59,399
     - 63,379
     - 73,853
     - 73,862
   * - cells changed
     -
     - 197 (154 added, 43 removed), 545 nets
     - 0, 18 spares rewired, 67 nets
     -
     - 166 (120 added, 46 removed), 510 nets
   * - coverage, lines and branches
     - 98.8%, 98.0%
     - 98.3%, 97.4%
     - 98.8%, 98.0%
     - 98.2%, 97.6%
     - 98.3%, 97.6%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench runs, simulation time
     - 12, 41.1 s
     - 12, 23.3 s
     - 12, 38.8 s
     - 12, 37.8 s
     - 12, 40.6 s

The 12-lane figures equal those of the sign-offs in runs order12-place,
order12-eco and order12-metal, and the 16-lane figures those of release
1.2. Against release 1.2 the 12-lane base lost 0.494 ns of setup slack
(+1.055 ns), the ECO revision gained 0.244 ns (+0.485 ns) and the metal
revision lost 0.087 ns (+0.283 ns); the worst paths are given in those
records. The mutants that survive are 16, 24, 98 and 101 in the three
12-lane draws and 14, 17 and 99 in the 16-lane ones (mutant 107 of the
16-lane draw is equivalent), with reasons in ``tb/README.rst``. The
simulation times were measured with three sign-offs sharing the machine,
and sign-off noted in ``csum`` and ``csum16-eco`` that the runs took 41 s
against the 40 s it asks for, a note and not a failure.

Not run
-------

The kit's extra DRC rules ran in the ``--record`` runs and not in the
release runs, which leave them out above 10,000 cells. Density was not
checked. The antenna deck that counts a driver joined only on a higher metal
was not run.
