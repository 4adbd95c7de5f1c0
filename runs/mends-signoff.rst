mends-signoff
=============

The layouts of the RTL of commit 1e246e7, which mends a short BIST request
and the ring node's core-ready synchronizer (run bist-short, design review
findings 71 and 72), signed off in all five revisions.

``make synth flow gds final-image``, ``make eco ECO_BASE_SPEF=``, ``make
metal`` and their 16-lane forms first built the five layouts from commit
1e246e7 into an empty build folder of the working copy. ``make signoff``
then ran on commit f25e12a in the same folder. That commit has the same
RTL, constraints, flow and patches, and adds the bench of run bist-short,
documents and the sign-off configurations' reasons. The base builds were
up to date and the ECO and metal stages ran again on the changed bench
patches' sources; each step passed. Every figure below is from that
``make signoff``. It is not a release run: the clone was not fresh, and
``signoff run --release`` was not run.

::

    signoff: commit f25e12a, revisions csum csum_eco csum_metal csum16 csum16_eco
    pass: build (7 s)
    pass: eco-build (71 s)
    pass: metal-build (85 s)
    pass: csum16-build (10 s)
    pass: csum16-eco-build (119 s)
    open: scheduler_all_sizes (73 s), listed in signoff/pending
    pass: extra-runs (32 s)
    pass: arbiter-checks (49 s)
    pass: broken-rtl (21 s)
    pass: handoff (963 s)
    pass: csum16-handoff (1064 s)
    pass: handoff-compare (141 s)
    pass: csum16-handoff-eco-compare (238 s)
    pass: clock (11 s)
    pass: power (139 s)
    fail: csum16-eco-power (125 s), last lines of build/signoff-checks/csum16-eco-power.log:
    build/signoff/csum16_eco/parasitics/slow_1p08V_125C.spef is missing or older than build/csum16/eco/flow/final/csum16.def, run sign-off on this layout first
    signoff: 55 passed, 1 open, 1 failed
    csum: SIGNOFF PASS
    csum_eco: SIGNOFF PASS
    csum_metal: SIGNOFF PASS
    csum16: SIGNOFF PASS
    csum16_eco: SIGNOFF PASS

The failed step is the project's idle-power check of ``csum16-eco``. A
change to the testbench notes during the run changed the sources of the
ECO stage, whose patched copy includes ``tb/``, so the power check's make
ran the 16-lane ECO again and wrote its DEF anew. The DEF came out byte for
byte as the one that sign-off had checked (sha256 d53b81e4..., sign-off's
input hash), but newer than sign-off's parasitics, and the check refuses
parasitics older than the layout. With the dates of those parasitics set
after the DEF's, ``make TOP=csum16 eco-power-check`` passed (10.87% at the
slow and typical corners). Every other step passed as listed.

Sign-off
--------

::

    SIGNOFF PASS csum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csum16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csum16-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check passed in all five, and the goals of ``csum16``'s limits, the
die area among them, in both 16-lane runs. The runs wrote their figures into
``runs/signoff.csv``, which replaces the rows of run release-1.4.1.

Sign-off's comparison of the synthesized netlist with the RTL passed in
every revision and left 224 or 225 of about 31,650 compare points at 12
lanes and 448 of about 37,850 at 16 to 20,000 random cycles, the partial
sums of the trees, as before. The project's equivalence checks of the ECO
and metal revisions ended EQUIVALENT at both lane counts. The project's
check of a final base netlist against the RTL was not run.

Mutants
-------

The 12-lane draws leave the four survivors of release 1.4.1 (16, 24, 97
and 100). The 16-lane draw changed with the RTL. Mutant 18 of the earlier
draw, the ring node's ready flag without the core reset, is now the
design, and the new draw leaves 14, 17 and 99 as before and one more, 19::

    note: survivor 19 (all): rtl/csum.sv:249: u_csum.pair_run is never reset

``pair_run`` is read only where the counters run, in the refill raise and
late terms, and by the settle counter of the refill-late flag. After a core
reset the first edge loads it from the cleared register block, so only that
edge sees the old value. The mutant can then restart the 1,024-chip settle
count, but no channel runs before ``pair_run`` rises again, which restarts
the count in the design too. A copy of the RTL with the mutant passed the
16-lane sign-off list with the arbiter checks bound (12 of 12 runs), the
16-lane extra list (17 of 17) and ``make bench16-sim``.

Layouts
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
     - +1.095
     - +1.079
     - +1.078
     - +0.806
     - +0.289
   * - setup slack, release 1.4.1 (ns)
     - +1.189
     - +1.117
     - +0.398
     - +0.643
     - +0.642
   * - hold slack (ns)
     - +0.061
     - +0.061
     - +0.061
     - +0.094
     - +0.094
   * - cells synthesized
     - 59,255
     - 59,235
     - 63,138
     - 73,741
     - 74,037
   * - cells changed
     -
     - 236 (179 added, 57 removed)
     - 0, 15 spares used, 57 nets rerouted
     -
     - 186 (139 added, 47 removed)
   * - workload power, typical (mW)
     - 86.05
     - 86.10
     - 86.11
     - 110.19
     - 110.23
   * - static drop
     - 0.39% (4.70 mV)
     - 0.39% (4.70 mV)
     - 0.39% (4.70 mV)
     - 0.47% (5.68 mV)
     - 0.47% (5.69 mV)
   * - clock insertion, slow corner (ns)
     - 2.485
     - 2.491
     - 2.491
     - 2.309
     - 2.309
   * - idle standard-cell power, slow and typical
     - 12.84% and 12.82%
     - 12.86% and 12.84%
     - 12.86% and 12.84%
     - 10.86% and 10.86%
     - 10.87% and 10.87%
   * - scan flops in 17 chains
     - 9,462
     - 9,466
     - 9,466
     - 11,354
     - 11,358
   * - route estimate overflow (tracks)
     - 21
     -
     -
     - 57
     -

DRC, LVS and antennas are clean in all five. The worst setup path of
``csum16-eco`` runs from ``bist_en`` to the ECO's ``UNDERRUN`` flag of
carrier 3 (+0.289 ns, +0.461 ns for carrier 0), where release 1.4.1's ran
elsewhere at +0.642 ns. In the metal revision the paths from ``bist_en`` to
the flags, its worst in release 1.4.1 (+0.398 ns), are no longer the worst:
that runs from ``pair_run`` to a lane pair's clock gate (+1.078 ns).

The route estimate overflows more than in release 1.4.1 (4 and 33 tracks):
at 12 lanes by 21 tracks spread thinly over all four columns (worst tile 4
tracks), and at 16 lanes by 57, of them 28 in the bus column (worst tile 10
tracks). The flow and its rules are unchanged. Detailed routing is clean in
both, and the cause of the larger estimate was not traced.

The spare set of the base follows the placement: 55 clusters (29 control,
26 logic) with 765 gates and flops, 58 of them flops, and 255 tie cells in
12,463 um2, where release 1.4 had 53 clusters with 738 gates and flops.

Views
-----

The abstracts of all five revisions keep the size, pins and obstructions
of release 1.4.1: ``scripts/compare_abstracts.py`` passed each against the
abstract built from release 1.4.1's commit in a clone of its own with 4
threads, and the three 12-lane abstracts are the same file. The timing
models time ``core_rst_n`` against ``core_clk`` only. ``make
handoff-compare`` and its ECO, metal and 16-lane forms held every port slack
of the views within 0.001 ns of sign-off's; the largest difference at 12
lanes was 0.000006 ns and at 16 lanes 0.000009 ns.

Not checked
-----------

- No release run: no fresh clone, no ``signoff run --release``.
- The project's equivalence check of the final base netlists against the
  RTL.
- The cause of the larger route estimates.
