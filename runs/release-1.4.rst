release-1.4
===========

``make signoff`` of all five revisions on a fresh clone of commit 2bb352e,
made beside the working copy so that the lock check finds the locked limits,
with an empty build folder and ``HOME`` set to an empty folder. It built
``csum``, ``csum-eco``, ``csum-metal``, ``csum16`` and ``csum16-eco`` to GDS,
ran ``signoff run --record`` on each, three at a time with three workers
each, then every own check and the hand-off views of all five. It took
250 minutes on a machine shared with other work, against 188 in run
release-1.3. No step was run twice. Four revisions ended in SIGNOFF PASS
and ``csum16-eco`` in SIGNOFF FAIL, on one check of the testbench (below).
``signoff run --release`` then ran on the four in the same clone.

This is the first release with the symbol port paced by the block (RTL of
commit c17ecca, ``ID`` bits 7:4 reading 2), and all five layouts are new,
rebuilt by the flow of runs paced-base and paced-signoff.

::

    pass: build (133 s)
    pass: eco-build (118 s)
    pass: metal-build (119 s)
    pass: csum16-build (319 s)
    pass: csum16-eco-build (173 s)
    pass: four-state (1 s)
    open: scheduler_all_sizes (105 s), listed in signoff/pending
    pass: scheduler_worst_cases (37 s)
    pass: scheduler_worst_cases16 (43 s)
    pass: lanes20 (4 s)
    pass: lanes-partners (107 s)
    pass: extra-runs (53 s)
    pass: arbiter-checks (93 s)
    pass: broken-rtl (9 s)
    pass: floorplan (2 s)
    pass: scan-shift (6 s)
    pass: eco-extra-runs (56 s)
    pass: eco-arbiter-checks (62 s)
    pass: metal-extra-runs (56 s)
    pass: csum16-extra-runs (67 s)
    pass: csum16-arbiter-checks (74 s)
    pass: csum16-eco-extra-runs (73 s)
    pass: eco-four-state (0 s)
    pass: eco-floorplan (3 s)
    pass: eco-scan-shift (5 s)
    pass: metal-four-state (1 s)
    pass: metal-floorplan (2 s)
    pass: metal-scan-shift (5 s)
    pass: csum16-four-state (1 s)
    pass: csum16-floorplan (2 s)
    pass: csum16-scan-shift (5 s)
    pass: csum16-eco-four-state (1 s)
    pass: csum16-eco-floorplan (3 s)
    pass: csum16-eco-scan-shift (6 s)
    pass: handoff (1461 s)
    pass: handoff-metal (749 s)
    pass: csum16-handoff (1727 s)
    pass: signoff-csum (5546 s)
    pass: signoff-csum_eco (5130 s)
    pass: signoff-csum_metal (5548 s)
    pass: signoff-csum16 (6524 s)
    fail: signoff-csum16_eco (6959 s), last lines of build/signoff-checks/signoff-csum16_eco.log:
    pass: handoff-compare (238 s)
    pass: handoff-eco-compare (234 s)
    pass: handoff-metal-compare (259 s)
    pass: csum16-handoff-compare (296 s)
    pass: csum16-handoff-eco-compare (270 s)
    pass: clock (13 s)
    pass: power (170 s)
    pass: eco-clock (16 s)
    pass: eco-power (174 s)
    pass: metal-clock (12 s)
    pass: metal-power (176 s)
    pass: csum16-clock (19 s)
    pass: csum16-power (240 s)
    pass: csum16-eco-clock (17 s)
    pass: csum16-eco-power (240 s)
    signoff: 55 passed, 1 open, 1 failed
    csum: SIGNOFF PASS
    csum_eco: SIGNOFF PASS
    csum_metal: SIGNOFF PASS
    csum16: SIGNOFF PASS
    csum16_eco: SIGNOFF FAIL

Sign-off
--------

::

    SIGNOFF PASS csum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL csum16-eco (not signed off): 29 passed; failed: gatesim; not applicable: rebuilt, levels, faults, record

``csum16-eco`` failed in its gate-level runs of ``flags``::

    fail synth/test=flags,seed=21: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR at 1506730.8 ns, core edge 173575: symbol handshake error: sym_valid fell before the word was taken
    fail final/test=flags,seed=21: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR at 1506730.8 ns, core edge 173575: symbol handshake error: sym_valid fell before the word was taken

In the RTL run and in the gate-level runs from seed 3, ``flags`` asserts its
core reset in underruns at edge 173455, and in the failing runs at edge
173575, 120 cycles later, where a word waited on the symbol port. The
testbench's sender withdraws its offer at the falling edge of
``core_rst_n``, and the handshake check, which did not allow for a reset,
failed at the next edge. The RTL bench of the same revision, run by hand with
its registers started at ones and at random seed 2, fails the same way at
the same edge, so the failure lies in the check and not in the netlist. A
copy of that bench that prints the edge count at every 50th of the 300
ring accesses of ``clears_in_underruns`` gave the same counts from zero
and from ones up to the loop, and counts that differed by -175 to +115
cycles within it, 115 at its end. The time that a ring access takes
therefore depends on the initial state of some register without a reset,
and the chip counts that the run waits for after the loop round that
difference to 120 cycles. Which register it is was not traced. Commit 7361d8c, after the release, lets the
check pass a withdrawn offer while ``core_rst_n`` is low; with it, the same
RTL bench passes ``flags`` from zero, ones and random seeds 2 and 3.
Run ring-init later traced the 120 cycles to the testbench and not to a
register of the block. Started at ones, the bench's ``ring_clk`` fell at
time 0, and the one random draw more that this caused moved every later
draw of the run.

The goal of ``csum16``'s limits on the die area passed in both 16-lane
runs::

    die_area_um2  4.0489e+06 (at most 4.049e+06)

The lock check passed in all five runs. The five runs wrote their figures
into ``runs/signoff.csv``, and every row changed to the figures below;
those of ``csum16-eco`` come from its failed run and describe its layout.

The release runs of the four signed-off revisions (``signoff run
--release`` in the same clone, three workers each) compared every figure
with the record that the first runs wrote::

    SIGNOFF PASS csum: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csum-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS csum16: 30 passed; not applicable: frozen, rebuilt, levels, faults

They took 58 min (csum), 49 min (csum-eco), 55 min (csum-metal) and 63 min
(csum16), and each passed its ``record`` step against the figures of its
record run. The lock check passed in each. Each release run started once
its own record run had ended, with at most three sign-offs at once counting
the record runs still to come, so the 12-lane release runs ran beside the
16-lane record runs. A release run of ``csum16-eco`` was started by the
same rule after its record run had failed, and was stopped 3 minutes in,
before any verdict. The antenna and density runs of run strict-decks on the
16-lane layouts were stopped while the record runs needed the memory, and
the antenna and ``csum16`` density runs were made again after them. The kernel stopped no
process.

Layouts and views
-----------------

The final DEFs and netlists of ``csum``, ``csum16`` and ``csum16-eco`` are
byte for byte those of the working copy of run paced-signoff. The three
12-lane abstracts are the same file. ``scripts/compare_abstracts.py`` passed
the 12-lane abstract against release 1.1's and ``csum16``'s against release
1.2's::

    csum, csum-eco and csum-metal against release 1.1's csum.lef:
    pins: 502 with 561 shapes on Metal3, Metal4, TopMetal1
    obstructions: 6 shapes on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    antenna figures differ on 273 pins
    pass: size, pins and obstructions as in the reference
    csum16 and csum16-eco against release 1.2's csum16.lef:
    pins: 502 with 567 shapes on Metal3, Metal4, TopMetal1
    antenna figures differ on 263 pins
    pass: size, pins and obstructions as in the reference

``make handoff-compare`` and its ECO, metal and 16-lane forms held every
port slack of the views within 0.001 ns of sign-off's, in each of the six
sessions (two modes, three corners) of each revision, 1,214 to 1,249 port
paths a session. The largest difference was 0.000063 ns at 12 lanes (the
output hold of ``chip_data[48]`` at the fast corner) and 0.000010 ns at 16
lanes. The views of ``csum16-eco`` were compared with the reports of its
failed sign-off, whose timing steps passed.

The scan check traced 17 chains in each revision and shifted a pattern
through every one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - csum
     - csum-eco
     - csum-metal
     - csum16
     - csum16-eco (SIGNOFF FAIL)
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
   * - wire length (um)
     - 4,898,103
     - 4,916,879
     - 4,940,771
     - 6,329,425
     - 6,354,964
   * - cells synthesized
     - 59,187
     - 59,412
     - 63,395
     - 73,845
     - 74,027
   * - cells changed
     -
     - 172 (129 added, 43 removed), 464 nets
     - 0, 31 spares used, 112 nets
     -
     - 155 (116 added, 39 removed), 454 nets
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
   * - bench runs, simulation time
     - 12, 46.2 s
     - 12, 26.6 s
     - 12, 47.8 s
     - 12, 43.6 s
     - 12, 44.8 s
   * - scan flops, chains
     - 9,459 in 17
     - 9,463 in 17
     - 9,463 in 17
     - 11,349 in 17
     - 11,353 in 17

Against release 1.3 the 12-lane base gained 0.628 ns of setup slack
(+1.189 ns), on a path from ``u_bist.sel_capture[3]`` to
``u_bist.read_word[38]``, and lost 0.024 ns of hold (+0.057 ns, a spare
flop's scan input at the fast corner). The ECO revision's worst setup path
runs from ``bist_en`` to ``u_regs.underrun_flags[1]`` (+1.117 ns) and the
metal revision's to ``u_regs.underrun_flags[0]`` (+0.398 ns). The static
drop rose from 0.16% to 0.40% (4.79 mV) because the rails keep their via
stacks outside the lane channels and at every fourth strap between the
context memories only (run paced-base). ``csum16`` lost 0.234 ns of setup slack against release 1.3
(+0.643 ns, on a path from ``u_timing.chip[1]`` to
``g_pair[7].u_pair.period_a[1]``) and gained 0.020 ns of hold (+0.089 ns).

The mutants that survive are 16, 24, 97 and 100 in the three 12-lane draws
and 14, 17 and 99 in the 16-lane ones, with reasons in ``tb/README.rst``.
Sign-off noted in ``csum`` and ``csum-metal`` that the runs took 46 and 48 s
against the 40 s it asks for, a note and not a failure; the simulation
times were measured with three sign-offs sharing the machine.

Not run
-------

The kit's extra DRC rules ran in the ``--record`` runs and not in the
release runs, which leave them out above 10,000 cells. Sign-off does not
check density. The density deck and the antenna deck that counts a driver
joined only on a higher metal ran on the GDS files of this run outside
sign-off (run strict-decks).

csum16-eco after the fixed check
--------------------------------

A second clone beside the working copy, at commit ee4e4cc (the handshake
check of commit 7361d8c, the case of run pace-seven and this run's
``runs/signoff.csv``; its code equals that of the commits that follow the
release), with empty build and home folders, built ``csum16`` and
``csum16-eco`` with ``make TOP=csum16 synth flow gds final-image`` and
``make TOP=csum16 eco ECO_BASE_SPEF=`` in 6 minutes. The final DEF of
``csum16-eco`` is byte for byte that of the release run. ``signoff run
signoff/csum16_eco.toml --release`` then compared every figure with this
run's record::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 427 s
    PASS  bench        16 of 16 items passed, 769 s
    PASS  gatesim      24 of 24 items passed, 3046 s
    PASS  mutants      2 of 2 items passed, 3454 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csum16-eco: 31 passed; not applicable: rebuilt, levels, faults

It took 57 minutes beside the release run of ``csum16``. The gate-level
runs of ``flags``, which failed in the record run, passed from ones and
from the three random seeds, and every figure equalled the record. This sign-off is not part of
release 1.4, whose one ``make signoff`` failed ``csum16-eco``; that revision
joins a release with the next release run.
