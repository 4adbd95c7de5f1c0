Runs
====

Every run that decided something, in order. WNS and TNS are setup at the
slow corner in the functional mode, hold is the worst hold slack, overflow is
the global route's in tracks, and area is standard-cell area. Each run has a
record of its own beside this table. Runs before commit 32af51b used flow
scripts that were changed in between and never committed on their own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - synthesis-lanes, 16 lanes
     - before 0343133
     - synthesis
     - -1.50 (ideal clocks)
     - -197.2
     -
     -
     -
     - 1,100,806
   * - synthesis-lanes, 12 lanes
     - before 0343133
     - synthesis
     - -1.31 (ideal clocks)
     -
     -
     -
     -
     - 898,294
   * - place-1
     - not committed
     - global route
     - -2.27
     -
     - -0.70
     - 31,992
     -
     -
   * - place-2
     - not committed
     - global route
     - -1.88
     -
     -
     - 7,889
     -
     -
   * - place-3
     - not committed
     - global route
     - +0.18
     -
     - -0.72
     - 3,760
     -
     -
   * - place-4
     - 32af51b
     - global route
     - +0.61
     - 0
     - -0.69 (no clock tree)
     - 363
     -
     - 926,474 (synthesis)
   * - route-1
     - da6e83d
     - sign-off, stopped in DRC
     - +0.87
     - 0
     - +0.10
     - 0 after detailed routing
     - 0 in the finished tables
     -
   * - route-2
     - 352e5ef
     - full sign-off, failed on crossings (unlisted) and record
     - +0.865
     - 0
     - +0.103
     - 0 after detailed routing
     - 0
     - 1,164,300 (placed, with fill excluded)
   * - route-3
     - 6d2c001
     - full sign-off, SIGNOFF PASS
     - +0.865
     - 0
     - +0.103
     - 0 after detailed routing
     - 0
     - 1,164,300
   * - scheduler-lanes, 12 lanes
     - 6bae2b8
     - synthesis
     - -1.20 (ideal clocks)
     -
     -
     -
     -
     - 927,566
   * - scheduler-lanes, 20 lanes
     - 6bae2b8
     - synthesis
     - -1.44 (ideal clocks)
     -
     -
     -
     -
     - 1,375,772

   * - eco-1
     - aa88189
     - ECO on route-3, sign-off's lock, frozen and slack
     - +0.152
     - 0
     - +0.103
     -
     - 0 after detailed routing
     - about 1,168,000 (route-3 and 3,692 added by the router's count)
   * - place-5
     - 898efd5
     - global route, detailed routing clean
     - +0.63
     - 0
     - -0.70 (no clock tree)
     - 26
     - 0 after detailed routing
     - 926,474 (synthesis)
   * - route-4
     - 412ef0e
     - full sign-off, SIGNOFF PASS
     - +0.980
     - 0
     - +0.089
     - 75
     - 0
     - 1,168,983
   * - closure-1
     - ea138f1
     - ``make signoff`` on a fresh clone, SIGNOFF PASS
     - +0.980
     - 0
     - +0.089
     - 75
     - 0
     - 1,168,983
   * - eco-2
     - 27830a1
     - ECO on a rebuilt base, sign-off's lock, frozen, goals and slack
     - -1.116
     - -2.288
     - +0.040
     -
     - 0 after detailed routing
     -
   * - eco-3
     - 9bbdd0e
     - ECO on the closure base, sign-off's frozen, parasitics, slack and clocks
     - +0.908
     - 0
     - +0.089
     -
     - 0 after detailed routing
     -
   * - release-1.0, base
     - 867fa87
     - ``make signoff`` of both revisions on a fresh clone, SIGNOFF PASS, then ``--release``
     - +0.980
     - 0
     - +0.089
     - 75
     - 0
     - 1,168,983
   * - release-1.0, ECO revision
     - 867fa87
     - the same run, SIGNOFF PASS, then ``--release``
     - +0.908
     - 0
     - +0.089
     -
     - 0
     - 1,169,947
   * - handoff-1
     - bbbb587
     - hand-off views and ECO stage on the layouts of release-1.0, sign-off's
       frozen check
     -
     -
     -
     -
     -
     -
   * - spares-1, base with spare cells
     - b955936
     - GDS, SIGNOFF PASS (not recorded), own checks pass
     - +1.055
     - 0
     - +0.085
     - 5
     - 0
     - 1,179,700
   * - spares-1, ECO revision
     - 8135088
     - ``make eco``, 166 cells, SIGNOFF FAIL on the record alone
     - +0.485
     - 0
     - +0.085
     -
     - 0
     - 1,180,724
   * - metal-2
     - f53b773 to 8773696
     - metal revision on the spare base, attempts, sign-off's slack and
       electrical
     - -0.647 to +0.070
     -
     - +0.085
     -
     - 0 after detailed routing
     -
   * - metal-1
     - 8773696
     - metal revision on the spare base, ``signoff run --record``, SIGNOFF PASS
     - +0.283
     - 0
     - +0.085
     -
     - 0
     - 1,180,720
   * - release-1.1, base
     - 0d5d657
     - ``make signoff`` of three revisions on a fresh clone, SIGNOFF PASS, then ``--release``
     - +1.055
     - 0
     - +0.085
     - 5
     - 0
     - 1,179,716
   * - release-1.1, ECO revision
     - 0d5d657
     - the same run, SIGNOFF PASS, then ``--release``
     - +0.485
     - 0
     - +0.085
     -
     - 0
     - 1,180,724
   * - release-1.1, metal revision
     - 0d5d657
     - the same run, SIGNOFF PASS, then ``--release``
     - +0.283
     - 0
     - +0.085
     -
     - 0
     - 1,180,724
   * - scheduler-16
     - 40618f0
     - scheduler model at 16 lanes, the legal burst missing with the symbol
       port at full rate
     -
     -
     -
     -
     -
     -
   * - scheduler-16, order from 16 lanes
     - e1c6b4e
     - scheduler model at 16 lanes with refills of 4-chip slots first, every
       legal burst kept
     -
     -
     -
     -
     -
     -
   * - place16
     - 3ae021a
     - first synthesis and placements of ``csum16``, the bus column widened,
       identification ties, spare clusters and a memory clock gate held
     - +0.29 (flow estimate)
     - 0
     - +0.09
     - 120 (522 with the first bus column)
     - 0
     - 1,452,694
   * - netlist12
     - 7f298c2
     - the 12-lane netlists and layouts of all three revisions compared with
       release 1.1's, equal
     -
     -
     -
     -
     -
     -
   * - csum16-1
     - 3ae021a
     - ``signoff run signoff/csum16.toml --record``, SIGNOFF PASS
     - +0.877
     - 0
     - +0.069
     - 120
     - 0
     - 1,452,694
   * - eco16
     - edc311f
     - ``make TOP=csum16 eco`` on csum16's base, 166 cells changed, both
       equivalence steps passed
     - +0.276 (flow estimate)
     - 0
     - +0.081 (flow estimate)
     -
     - 0
     - 1,453,681
   * - derivative-1, csum16
     - edc311f
     - ``make signoff`` of five revisions on a fresh clone, SIGNOFF PASS
     - +0.877
     - 0
     - +0.069
     - 120
     - 0
     - 1,452,694
   * - derivative-1, csum16-eco
     - edc311f
     - the same run, SIGNOFF PASS
     - +0.775
     - 0
     - +0.054
     -
     - 0
     - 1,453,681
   * - derivative-1, csum, csum-eco, csum-metal
     - edc311f
     - the same run, SIGNOFF PASS on each (two sign-offs run again after
       the kernel stopped them for memory), figures of release 1.1
     - +1.055, +0.485, +0.283
     - 0
     - +0.085
     - 5
     - 0
     - 1,179,716 to 1,180,724
   * - rearm16, csum16 and csum16-eco
     - a8c9833
     - function sign-off with the re-arm cases of every context slot, 384
       injected phase-bit faults caught
     -
     -
     -
     -
     -
     -
   * - scheduler-12
     - 159a995
     - scheduler model at 12 lanes with refills of 4-chip slots first, every
       legal burst kept, the RTL unchanged
     -
     -
     -
     -
     -
     -
   * - order12-fail
     - 9f72547
     - sign-off bench of ``csum``, ``csum-eco`` and ``csum-metal`` with the
       legal 4-chip burst at full port rate, which fails at chip 1,280 in
       each (2 and 3 refills late)
     -
     -
     -
     -
     -
     -
   * - order12-netlist
     - fcc1a77
     - synthesis of ``csum16`` and ``csum16-eco`` after the 12-lane order
       change, equal byte for byte to those of 5b83e7d, and of the 12-lane
       base with its identification ties
     - -1.26 (ideal clocks, 12 lanes)
     -
     -
     -
     -
     - 929,895 (12 lanes)
   * - order12-function
     - 69ad05d
     - function sign-off of ``csum``, ``csum-eco`` and ``csum-metal`` with
       4-chip refills first, the port cases passing (order12-eco-function and
       order12-metal-function in the same record)
     -
     -
     -
     -
     -
     -
   * - order12-csum16-function
     - 02c6f5e
     - function sign-off of ``csum16`` and ``csum16-eco`` after the change,
       figures as before (order12-csum16-eco-function in the same record)
     -
     -
     -
     -
     -
     -
   * - scheduler-review
     - bdefefd
     - scheduler model with the partner loads of SF 4, 8 and 16 at 12 to 20
       lanes, the SF 8 and SF 16 bursts late with the port at full rate in
       both orders, every legal burst kept with taken words 8 cycles apart
       (10 in release 1.1), the RTL unchanged
     -
     -
     -
     -
     -
     -
   * - order12-place
     - d9960fe
     - 12-lane base on the RTL of fcc1a77 to GDS, sign-off without DRC, LVS
       and antennas, failed on the record alone (a first placement, whose
       abstract moved 8 pins, rebuilt with the east region's edge frozen)
     - +0.561
     - 0
     - +0.081
     - 105 (estimate)
     - 0 after detailed routing
     - 1,189,100
   * - order12-eco
     - ff1819f
     - ``make eco`` on order12-place, ``ID`` 0x4353_0C12 from moved tie
       readers, 197 cells changed, both equivalence steps passed, sign-off
       without the decks failed on the record alone
     - +0.729
     - 0
     - +0.081
     -
     - 0 after detailed routing
     - 1,190,400
   * - order12-metal
     - 6f4102e
     - ``make metal`` on order12-eco, ``ID`` 0x4353_0C13 from a moved tie
       reader, 18 spares, no cell changed, both equivalence steps passed,
       sign-off without the decks passed (27 checks)
     - +0.196
     - 0
     - +0.081
     -
     - 0 after detailed routing
     - 1,190,400
   * - lef12
     - 6f4102e
     - abstracts of the three 12-lane revisions against release 1.1's: size,
       pins and obstructions equal
     -
     -
     -
     -
     -
     -
   * - release-1.2, csum, csum-eco, csum-metal
     - 5b83e7d
     - ``make signoff`` of all five revisions on a fresh clone, SIGNOFF PASS
       on each, then ``--release`` on each, figures of release 1.1
     - +1.055, +0.485, +0.283
     - 0
     - +0.085
     - 5
     - 0
     - 1,179,716 to 1,180,724
   * - release-1.2, csum16, csum16-eco
     - 5b83e7d
     - the same run, SIGNOFF PASS and ``--release``, die area within its
       goal, figures of derivative-1
     - +0.877, +0.774
     - 0
     - +0.069, +0.054
     - 120
     - 0
     - 1,452,694 and 1,453,681
   * - order12-decks
     - f5d4368
     - DRC (main and extra rules), LVS and antennas of the three rebuilt
       12-lane revisions, all clean
     -
     -
     -
     -
     - 0
     -
   * - release-1.3, csum, csum-eco, csum-metal
     - 9d618f3
     - ``make signoff`` of all five revisions on a fresh clone, SIGNOFF PASS
       on each, then ``--release`` on each, the 12-lane layouts of runs
       order12-place, order12-eco and order12-metal
     - +0.561, +0.729, +0.196
     - 0
     - +0.081
     - 105
     - 0
     - 1,189,118 to 1,190,352
   * - release-1.3, csum16, csum16-eco
     - 9d618f3
     - the same run, SIGNOFF PASS and ``--release``, die area within its
       goal, figures of release 1.2
     - +0.877, +0.774
     - 0
     - +0.069, +0.054
     - 120
     - 0
     - 1,452,694 and 1,453,681
   * - partner-bursts
     - d732e62
     - bench runs of the SF 4, SF 8 and SF 16 partner loads at 12 and 16
       lanes beside the sign-off lists: with the sender 8 cycles apart every
       chip kept, at full rate the SF 8 and SF 16 bursts fail at chip 1,536
       with the model's late refills
     -
     -
     -
     -
     -
     -
   * - control-cases
     - 7c40284
     - bench cases for review rows 53, 54, 60 and 61: the reset check over
       the synchronizer cycles, ``ring_cuts`` at 12 and 16 lanes and the ECO
       case ``arm_lead`` outside the sign-off lists, every build's sign-off
       bench passing
     -
     -
     -
     -
     -
     -
   * - partner-spread
     - c5081d2
     - bench runs beside the sign-off lists: the partner loads spread over
       all pairs keep every chip with the sender 8 cycles apart, the spread
       SF 8 and SF 16 bursts fail at full rate, the SF 4 load with the ring
       stream takes at least 9 words in 120 cycles, and release 1.1 keeps the
       16 SF 4 codes with words 10 cycles apart
     -
     -
     -
     -
     -
     -
   * - paced-review
     - 7ef4a5e
     - bench runs for the review of the paced symbol port: the sign-off
       bench fails 14 of 16 at 12 and 16 lanes on the ``ID`` read, the ECO
       copy stops at its bench patch, the full-rate partner bursts pass
       where they are listed misses, and a copy with words 6 cycles apart
       gives the change's result in every run
     -
     -
     -
     -
     -
     -
   * - paced-cases
     - 07078cd
     - bench runs beside the sign-off lists in all five revisions: every
       full-rate case keeps every chip on the paced port, where release 1.3
       fails the SF 8 and SF 16 loads at chip 1,536; ``sf4_takes_full``
       expects the refill-late flag at 16 lanes
     -
     -
     -
     -
     -
     -
   * - paced-checks
     - 0246824
     - bench with the pacing and arbiter checks: at most 1 access while a
       4-chip request waits behind a longer refill at 12 and 16 lanes, 5 of
       5 broken-RTL runs fail on their check, first words at edge 517 and 8
       edges apart after every core reset; 98.8% lines, 97.8% branches, 28
       of 30 and 18 of 20 mutants
     -
     -
     -
     -
     -
     -
   * - scheduler-paced
     - fb6bae5
     - scheduler model with the port paced as the RTL, every take in the
       RTL's cycle in 12 of 14 bench cases, every legal load kept at 12 to 20
       lanes with the port held valid (0.87 chips), at least 9 words in 120
       cycles (8 with the ring at full rate), every queue filled 324.2 and
       426.6 chips after a reset, at most 2 accesses behind a longer refill
     -
     -
     -
     -
     -
     -
   * - behind-bound
     - 253d92c
     - bench check of the accesses behind a longer refill counted as the
       scheduler model counts, its terms one cycle later than the RTL's
       candidate register: the model's counts on the bench's edges in 14 of
       19 cases, at most 2 between two restarts at 12, 14 and 16 lanes and
       1 at 18 and 20 (bound 2), every list passing, 5 of 5 broken-RTL runs
       failing on their check
     -
     -
     -
     -
     -
     -
   * - handoff-2
     - 0103e45
     - hand-off views of all five revisions on the layouts of release 1.3,
       each port path within 0.000011 ns of sign-off's reports (release
       1.3's views: -0.0645 to +0.1279 ns)
     -
     -
     -
     -
     -
     -
   * - paced-base
     - 919f015
     - 12-lane base on the paced RTL of 7ef4a5e to GDS, with entry buffers
       for the buses in the bus column, tie groups, trees within memory
       bands, capture bands and thinned rail stacks in the lane channels;
       sign-off's slack, electrical and layout checks passed, its power and
       drop checks could not run
     - +1.255
     - 0
     - +0.050
     - 4 (estimate), 90 with the flow of release 1.3
     - 0 after detailed routing
     - 1,171,554
   * - paced-signoff
     - 66b1d7c
     - all five revisions to GDS in a working copy, slack, electrical and
       frozen steps passing on each; full sign-off of ``csum`` and
       ``csum16`` 28 checks passing, ``record`` failing against release
       1.3's figures; not recorded
     - +1.189
     - 0
     - +0.057
     - 4
     - 0
     - 1,177,615
   * - release-1.4, csum, csum-eco, csum-metal
     - 2bb352e
     - ``make signoff`` of all five revisions on a fresh clone, SIGNOFF PASS
       on the three, then ``--release`` on each, the paced port and the
       layouts of run paced-signoff
     - +1.189, +1.117, +0.398
     - 0
     - +0.057, +0.050, +0.050
     - 4
     - 0
     - 1,177,615 to 1,178,796
   * - release-1.4, csum16, csum16-eco
     - 2bb352e
     - the same run, SIGNOFF PASS and ``--release`` on ``csum16`` with the
       die area within its goal; ``csum16-eco`` SIGNOFF FAIL on the gate-level
       runs of ``flags``, a wrong handshake check at a core reset
     - +0.643, +0.642
     - 0
     - +0.089, +0.089
     - 33
     - 0
     - 1,446,984 and 1,447,975
   * - strict-decks
     - 2bb352e
     - the kit's antenna deck counting only diodes joined at or below each
       metal, no marker on any of the five layouts; its density deck on
       both bases, global and local minimums missed without fill
     -
     -
     -
     -
     - 0 antenna; 59 and 73 density markers
     -
   * - pace-seven
     - 7ae5cce
     - scheduler model and bench with the port paced below 8 cycles:
       held valid, the model first loses a legal load at 7 cycles (SF 8
       partners, 2 refills late, -0.13 chips) and none at 6 with the ring
       idle; ``sf8_partners_spaced7`` passes in all five revisions and fails
       at chip 1,536 on copies paced at 7 and 6 cycles, 11 of 11 broken-RTL
       lines failing on their check
     -
     -
     -
     -
     -
     -
   * - release-1.4, csum16-eco after the fixed check
     - ee4e4cc
     - a second clone, the same layout; ``--release`` SIGNOFF PASS with the
       lock check and the record of run release-1.4, not part of release 1.4
     - +0.642
     - 0
     - +0.089
     - 33
     - 0
     - 1,447,975
   * - release-1.4.1, csum, csum-eco, csum-metal
     - 3081ac2
     - ``make signoff`` of all five revisions on a fresh clone with the fixed
       handshake check, SIGNOFF PASS on the three, then ``--release`` on
       each; layouts byte for byte those of run release-1.4
     - +1.189, +1.117, +0.398
     - 0
     - +0.057, +0.050, +0.050
     - 4
     - 0
     - 1,177,615 to 1,178,796
   * - release-1.4.1, csum16, csum16-eco
     - 3081ac2
     - the same run, SIGNOFF PASS and ``--release`` on both with the die
       area within its goal, the gate-level runs of ``flags`` passing from
       every initial state
     - +0.643, +0.642
     - 0
     - +0.089, +0.089
     - 33
     - 0
     - 1,446,984 and 1,447,975
   * - ring-init
     - fd3d1fc
     - RTL bench from zero, ones and random seeds: the 120 cycles of
       ``flags`` come from the bench's ``ring_clk`` falling at time 0 and
       one more random draw, not from the block; with start values for the
       clocks and the first ring edge left out of the frame check, all 240
       runs of the four sign-off lists pass from every start with the zero
       runs' access times (121 of 168 passing runs before)
     -
     -
     -
     -
     -
     -
   * - ring-timing
     - 024e217, 53f7524, bdbdf2a
     - scheduler model with the bench's ring master and node: every access
       start on the bench's edge in 72 runs at 12 to 20 lanes, the counted
       accesses behind a longer refill too (before: 5 of the 19 of run
       behind-bound apart), the ring at full rate at most one access in 92
       cycles; at 16 phases of the ring clock no legal load missed (0.87
       chips), at most 2 accesses behind a longer refill, word wait 68 and
       gap 61 cycles (65 and 58); two cases written again, every list
       passing
     -
     -
     -
     -
     -
     -
   * - bist-short
     - d2f670b
     - bench run ``bist_short`` and check ``ready_sync_edge`` for the mends
       of 1e246e7: on 6ec69c9, 11 of 30 short BIST requests leak a chip and
       8 leave the carriers on (282 and 216 of all 660 phase and length
       pairs), and the ready flag falls between ring edges at a core reset;
       the ``+edges`` reads at a core reset accepted and then failed; every
       list of the five revisions and 19 of 19 broken-RTL lines as listed
     -
     -
     -
     -
     -
     -
   * - mends-signoff, csum, csum-eco, csum-metal
     - 1e246e7 (layouts), f25e12a (sign-off)
     - layouts of the mended RTL in their frozen outlines, ``make signoff``
       in the working copy, SIGNOFF PASS on the three; ECO 236 cells, metal
       15 spares; not a release run
     - +1.095, +1.079, +1.078
     - 0
     - +0.061, +0.061, +0.061
     - 21
     - 0
     - 1,180,140, 1,181,664, 1,181,664
   * - mends-signoff, csum16, csum16-eco
     - 1e246e7 (layouts), f25e12a (sign-off)
     - the same run, SIGNOFF PASS on both with the die area within its goal;
       ECO 186 cells; mutant 19 of the new 16-lane draw survives
     - +0.806, +0.289
     - 0
     - +0.094, +0.094
     - 57
     - 0
     - 1,449,785, 1,450,780

RTL freeze
----------

The RTL is frozen at commit d42b9a0, the last change to ``rtl/``, made after
the bench found the ring crossing and BIST entry faults. Later RTL changes
need a reason from a report, a review or a failing test. Coverage runs in the
landing checks from then on. The scheduler's grant order changed after the
freeze, in commit 6bae2b8, because the scheduler model showed the built block
missing a legal load (record scheduler-lanes).

The RTL of the derivative ``csum16`` is frozen with its outline by commit
d9c0ea6 (specification, *Floorplan at 16 lanes*). Its last RTL change,
edc46a7, the 4-chip order from 16 lanes on that the review asked for, came
before the freeze.

The 12-lane scheduler took the 4-chip order of ``csum16`` in commit fcc1a77,
after the freeze, because row 45 of the derivative's review and run
order12-fail showed the 12-lane RTL missing a legal burst with the symbol
port at full rate. The same commit gave the 12-lane ``ID`` its tie cells and
bits 7:4 (records order12-netlist and order12-function).

Every build's RTL is frozen again at commit c17ecca, which paces the symbol
port in the input unit, because the SF 8 and SF 16 partner loads with a
sender at full rate missed their flips in every earlier build (design review
finding 56, runs partner-bursts, scheduler-paced and paced-cases). The
design review of the paced port (rows 63 to 70) found the counter's width,
which c17ecca sizes from the spacing.

The RTL of every build changed again at commit 1e246e7, which holds the
carriers' force-off until a chip start and blanks the chip in flight at a
short BIST request, and lets only the ring reset clear the ring node's
core-ready synchronizer (design review findings 71 and 72, runs bist-short
and mends-signoff).
