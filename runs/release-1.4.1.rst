release-1.4.1
=============

``make signoff`` of all five revisions on a fresh clone of commit 3081ac2,
made beside the working copy so that the lock check finds the locked limits,
with an empty build folder and ``HOME`` set to an empty folder. It built
``csum``, ``csum-eco``, ``csum-metal``, ``csum16`` and ``csum16-eco`` to GDS,
ran ``signoff run --record`` on each, three at a time with three workers
each, then every own check and the hand-off views of all five. It took
228 minutes on a machine shared with other work (250 in run
release-1.4). No step was run twice. All five revisions ended in SIGNOFF
PASS, and ``signoff run --release`` then passed on all five in the same
clone, with the lock check passing in each.

The design and the flow are those of release 1.4. Commit 3081ac2 differs
from it in the testbench's handshake check, which lets the sender withdraw a
waiting word while ``core_rst_n`` is low (commit 7361d8c), in the case
``sf8_partners_spaced7`` of the extra lists (run pace-seven), and in
documents and records. The check had failed the gate-level runs of ``flags``
of ``csum16-eco`` in run release-1.4.

::

    signoff: commit 3081ac2, revisions csum csum_eco csum_metal csum16 csum16_eco
    pass: build (123 s)
    pass: eco-build (98 s)
    pass: metal-build (99 s)
    pass: csum16-build (289 s)
    pass: csum16-eco-build (181 s)
    pass: four-state (0 s)
    open: scheduler_all_sizes (121 s), listed in signoff/pending
    pass: scheduler_worst_cases (42 s)
    pass: scheduler_worst_cases16 (39 s)
    pass: lanes20 (5 s)
    pass: lanes-partners (122 s)
    pass: extra-runs (55 s)
    pass: arbiter-checks (92 s)
    pass: broken-rtl (27 s)
    pass: floorplan (2 s)
    pass: scan-shift (5 s)
    pass: eco-extra-runs (66 s)
    pass: eco-arbiter-checks (53 s)
    pass: metal-extra-runs (62 s)
    pass: csum16-extra-runs (52 s)
    pass: csum16-arbiter-checks (81 s)
    pass: csum16-eco-extra-runs (58 s)
    pass: eco-four-state (0 s)
    pass: eco-floorplan (3 s)
    pass: eco-scan-shift (5 s)
    pass: metal-four-state (0 s)
    pass: metal-floorplan (2 s)
    pass: metal-scan-shift (5 s)
    pass: csum16-four-state (1 s)
    pass: csum16-floorplan (2 s)
    pass: csum16-scan-shift (5 s)
    pass: csum16-eco-four-state (1 s)
    pass: csum16-eco-floorplan (3 s)
    pass: csum16-eco-scan-shift (7 s)
    pass: handoff (1419 s)
    pass: handoff-metal (670 s)
    pass: csum16-handoff (1567 s)
    pass: signoff-csum (5454 s)
    pass: signoff-csum_eco (5016 s)
    pass: signoff-csum_metal (5275 s)
    pass: signoff-csum16 (6021 s)
    pass: signoff-csum16_eco (5977 s)
    pass: handoff-compare (216 s)
    pass: handoff-eco-compare (223 s)
    pass: handoff-metal-compare (233 s)
    pass: csum16-handoff-compare (263 s)
    pass: csum16-handoff-eco-compare (229 s)
    pass: clock (13 s)
    pass: power (168 s)
    pass: eco-clock (13 s)
    pass: eco-power (166 s)
    pass: metal-clock (12 s)
    pass: metal-power (162 s)
    pass: csum16-clock (14 s)
    pass: csum16-power (224 s)
    pass: csum16-eco-clock (15 s)
    pass: csum16-eco-power (210 s)
    signoff: 56 passed, 1 open, 0 failed
    csum: SIGNOFF PASS
    csum_eco: SIGNOFF PASS
    csum_metal: SIGNOFF PASS
    csum16: SIGNOFF PASS
    csum16_eco: SIGNOFF PASS

Sign-off
--------

::

    SIGNOFF PASS csum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum16-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The gate-level runs of ``flags`` passed in both ECO revisions, from zero,
ones and the three random seeds (``gatesim`` 24 of 24 in each revision).
The goal of ``csum16``'s limits on the die area passed in both 16-lane
runs::

    die_area_um2  4.0489e+06 (at most 4.049e+06)

The lock check passed in all five runs. The five runs wrote their figures
into ``runs/signoff.csv``, which came out byte for byte as committed from run
release-1.4, the rows of ``csum16-eco`` included.

The release runs (``signoff run --release`` in the same clone, three
workers each) compared every figure with the record that the first runs
wrote::

    SIGNOFF PASS csum: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum16-eco: 31 passed; not applicable: rebuilt, levels, faults

They took 54 min (``csum``), 45 (``csum-eco``), 50 (``csum-metal``), 57
(``csum16``) and 59 (``csum16-eco``), and each passed its ``record`` step
against the figures of its record run and its lock check.

Each release run started once its own record run had ended, with at most
three sign-offs at once counting the record runs still to come, so the
12-lane release runs ran beside the 16-lane record runs. The kernel stopped
no process.

Sign-off noted in four revisions that the bench runs took 44 to 50 s
against the 40 s it asks for, a note and not a failure, measured with three
sign-offs sharing the machine. Its comparison of the synthesized netlist
with the RTL (``rtl``) passed in every revision and noted that the partial
sums of the trees are not fully proven there: 224 to 226 of about 31,650
compare points at 12 lanes and 448 and 460 of about 37,860 at 16 rest on
20,000 random cycles. In ``csum`` it proved every output and 9,188 of 9,414
register next states. Its check of the final netlist against the
synthesized one (``equiv``) proved every output and register. The project's own equivalence checks of the ECO and metal
revisions, run by ``make eco`` and ``make metal``, ended EQUIVALENT with an
accepted certificate at both lane counts.

Beside the release runs, ``make equivalence
EQ_NETLIST=build/flow/final/csum.v THREADS=2`` ran on a worktree of the same
commit, whose synthesis was byte for byte the clone's, against the clone's
final netlist of ``csum``. It found no relation between the registers within
its budget and ended INCONCLUSIVE (exit 2) after 2,349 s, with 70 registers
of the RTL without a partner, which is not a pass. With ``THREADS=6`` it
ended the same way after 2,427 s.

The base's equivalence therefore rests on the project's check of the placed
netlist against the RTL (``make check``) and on sign-off's proof of the final
netlist against the synthesized one.

Layouts and views
-----------------

The final DEFs and netlists of all five revisions are byte for byte those
of run release-1.4. The GDS files have the same records as release-1.4's
apart from 276 or 277 time stamps of library and structure headers, by a
record-by-record comparison outside the repository, which found 7,670,920
records apart between the ECO and metal GDS files of this run. Every
hand-off view equals release 1.4's, the SPEF files apart from their
``*DATE`` line, so the abstracts keep the size, pins and obstructions that
run release-1.4 compared with release 1.1 (12 lanes) and release 1.2
(``csum16``).

``make handoff-compare`` and its ECO, metal and 16-lane forms held every
port slack of the views within 0.001 ns of sign-off's, in each of the six
sessions (two modes, three corners) of each revision, 1,214 to 1,249 port
paths a session. The largest difference was 0.000063 ns at 12 lanes (the
output hold of ``chip_data[48]`` at the fast corner) and 0.000010 ns at 16
lanes, as in run release-1.4.

The scan check traced 17 chains in each revision and shifted a pattern
through every one: 9,459 flops in ``csum``, 9,463 in ``csum-eco`` and
``csum-metal``, 11,349 in ``csum16`` and 11,353 in ``csum16-eco``.

Figures
-------

Every figure equals run release-1.4's.

.. list-table::
   :header-rows: 1

   * - figure
     - csum
     - csum-eco
     - csum-metal
     - csum16
     - csum16-eco
   * - ``ID``
     - 0x4353_0C21
     - 0x4353_0C22
     - 0x4353_0C23
     - 0x4353_1021
     - 0x4353_1022
   * - setup slack (ns)
     - +1.189
     - +1.117
     - +0.398
     - +0.643
     - +0.642
   * - hold slack (ns)
     - +0.057
     - +0.050
     - +0.050
     - +0.089
     - +0.089
   * - core insertion, slow, max and mean (ns, own check)
     - 2.502, 2.345
     - 2.501, 2.343
     - 2.502, 2.345
     - 2.371, 2.252
     - 2.372, 2.253
   * - idle power, slow and typical (own check)
     - 12.63%, 12.62%
     - 12.65%, 12.65%
     - 12.65%, 12.65%
     - 10.60%, 10.58%
     - 10.62%, 10.60%
   * - static drop
     - 0.40% (4.79 mV)
     - 0.40% (4.79 mV)
     - 0.40% (4.79 mV)
     - 0.44% (5.33 mV)
     - 0.44% (5.33 mV)
   * - workload power, typical (mW)
     - 85.61
     - 85.65
     - 85.69
     - 108.71
     - 108.76
   * - die area (um2)
     - 3,400,623
     - 3,400,623
     - 3,400,623
     - 4,048,899
     - 4,048,899
   * - cells changed
     -
     - 172 (129 added, 43 removed)
     - 0, 31 spares used
     -
     - 155 (116 added, 39 removed)
   * - coverage, lines and branches
     - 98.8%, 97.8%
     - 98.3%, 97.2%
     - 98.8%, 97.8%
     - 98.2%, 97.4%
     - 98.3%, 97.4%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - scan flops, chains
     - 9,459 in 17
     - 9,463 in 17
     - 9,463 in 17
     - 11,349 in 17
     - 11,353 in 17

The mutants that survive are 16, 24, 97 and 100 in the three 12-lane draws
and 14, 17 and 99 in the 16-lane ones, with reasons in ``tb/README.rst``.

Not run
-------

The kit's extra DRC rules ran in the ``--record`` runs and not in the
release runs, which leave them out above 10,000 cells. Sign-off does not
check density. The density deck and the antenna deck that counts a driver
joined only on a higher metal were not run again, since the GDS content is
that of run strict-decks (0 antenna markers on all five, 59 and 73 density
markers on the two bases, which have no fill).
