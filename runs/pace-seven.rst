Pace-seven: the load that a port paced below 8 cycles loses
===========================================================

Row 66 of the design review of the paced port asked for a bench case with
the load that the scheduler model misses at a pacing of 7 cycles, failing on
a copy of the RTL paced at 6. Commit a139a63 adds the case and a sweep of the
pacing to the model, 0d4c23f lets the broken-RTL runner name an edit apart
from its check, and 7ae5cce adds the bench's spacing bound, the extra-list
lines and the broken copies. The RTL is that of c17ecca, unchanged.

Model
-----

``python3 model/scheduler.py --lanes N --pacing-sweep --workers 2`` holds
``sym_valid`` high through each legal burst of the port sweep with the port
paced at 8 down to 4 cycles, from every start phase of the pacing, with the
ring idle and at full rate. At 12 lanes it printed::

    load          ring            8            7            6            5            4 first late
    SF 8 packed   idle   0     1.87   2    -0.13   0     0.87   4    -0.13   5    -1.13          7
    SF 8 packed   full   0     0.87   2    -0.13   0     0.80   4    -0.13   5    -1.13          7
    SF 8 spread   idle   0     1.87   2    -0.13   0     0.87   4    -0.13   6    -1.13          7
    SF 8 spread   full   0     0.87   2    -0.13   1    -0.13   4    -0.13   5    -1.13          7
    SF 16 packed  idle   0     3.87   0     0.87   0     2.87   2    -0.13   5    -9.13          5
    ...
      SF 8 spread, ring at full rate, paced at 6 cycles: at most 1 late at 1 of 6 start phases, worst slack -0.13 chips
    largest pacing with a refill late: 7 cycles

Each cell gives the most refills late over the start phases and the worst
slack in chips. The 16 SF 4 codes with takes and the SF 4 partner loads keep
every refill down to 4 cycles at both lane counts (0.87 chips or more).

.. list-table::
   :header-rows: 1

   * - load, ``sym_valid`` held high
     - first late at
     - at 7 cycles
     - at 6 cycles
   * - SF 8 partners, packed and spread, ring idle
     - 7
     - 2 late, -0.13 chips, every start phase
     - none late, 0.87 chips
   * - SF 8 partners packed, ring at full rate
     - 7
     - 2 late, -0.13 chips
     - none late, 0.80 chips
   * - SF 8 partners spread, ring at full rate
     - 7
     - 2 late, -0.13 chips
     - 1 late, -0.13 chips, at 1 of 6 start phases at 12 lanes and 6 of 6
       at 16
   * - SF 16 partners, packed and spread
     - 5
     - none late, 0.87 chips
     - none late, 1.87 chips or more
   * - 16 SF 4 codes with takes, SF 4 partners
     - none down to 4
     - none late, 0.87 chips
     - none late, 0.87 chips

The 16-lane figures are the same except where the table says otherwise. At 7
cycles the late refills are those of slot 23 in pairs 3 and 4 (packed) at the
flip of chip 1,536, each 4 cycles after its flip. The SF 8 load held valid is
the committed case ``sf8_partners_full``, so the case that the row asks for
exists already for a copy paced at 7 cycles. At 6 cycles the port takes its
words 6 apart, 20 in every 120 cycles, and with the ring idle the refills
keep 0.87 chips at every start phase, so no case held valid can fail on the
6-cycle copy. The ring at full rate (an access every 47 cycles) makes the
spread load miss there, but the bench's ring master reaches about one access
in 95 cycles.

The case ``sf8_partners_spaced7`` is therefore the SF 8 load with a sender
that leaves 7 cycles between words. The paced port takes its words 8 apart,
in the model in the same cycles as those of ``sf8_partners_full``, and both
copies take them 7 apart. Its files differ from ``sf8_partners_full`` only in
the spacing of ``meta.hex``, and they are the same at 16 lanes and in the ECO
and metal revisions, so that the generator writes one folder.

.. list-table::
   :header-rows: 1

   * - ``python3 model/scheduler.py``
     - result
     - time
   * - ``--lanes 12``, ``--lanes 16``
     - no deadline of a legal load missed, ``sf8_partners_spaced7`` 1.87
       chips, exit 0
     - 42.7 s, 48.0 s
   * - ``--lanes 12 --pacing 7``, ``--lanes 16 --pacing 7``
     - 7 legal rows missed (the four SF 8 loads held valid,
       ``sf8_partners_full``, ``sf8_partners_spread_full``,
       ``sf8_partners_spaced7``), exit 1
     - 41.8 s, 46.5 s
   * - ``--lanes 12 --pacing 6``
     - ``sf8_partners_spaced7`` missed alone (2 late, -0.13 chips), exit 1
     - 42.7 s
   * - ``--lanes 16 --pacing 6``
     - the same, and the spread SF 8 load with words and ring at full rate
       (1 late), exit 1
     - 45.9 s
   * - ``--lanes 12 --cases``, ``--lanes 16 --cases``
     - every case as its load, exit 0
     - 26.3 s, 30.9 s
   * - ``--lanes 12 --cases --pacing 7``, ``--lanes 16 --cases --pacing 6``
     - every case as its load, ``sf8_partners_spaced7`` 2 late as its load,
       exit 0
     - 27.6 s, 28.8 s
   * - ``--lanes 12 --pacing-sweep --workers 2``, the same at 16 lanes
     - largest pacing with a refill late 7 cycles, exit 0
     - 60.2 s, 64.9 s
   * - ``test_model.py``
     - 25 passed
     - 13.5 s

The sweep exits 1 where a refill is late at the model's own pacing. On a copy
of the model with ``PORT_SPACING = 7`` it ended with ``largest pacing with a
refill late: 7 cycles`` and exit 1, and the tests with ``22 passed, 3
failed``, ``test_spaced_sender_case`` among them. ``python3
model/make_cases.py`` for the base, ``--lanes 16``, ``--revision eco``, its 16
lanes and ``--revision metal`` (29 to 77 s each) wrote the new folder alone
and every other case byte for byte as before. At 7 cycles and 16 lanes
``sf4_port_packed`` counts 3 accesses behind a longer refill, against the
bound of 2 that holds for the 8-cycle port.

Bench
-----

A run on a copy paced below 8 cycles first fails ``port_spacing``, which
checks the pins against 8 cycles::

    ERROR at 827633.7 ns, core edge 95338: port_spacing: words taken at edges 95331 and 95338, 7 cycles apart, at least 8 required

``+port_spacing=N`` sets that bound to the copy's own pacing, so that the
case decides on its chips. The runs at 12 and 16 lanes gave the same edges
and chips:

.. list-table::
   :header-rows: 1

   * - case
     - RTL, 8 cycles
     - copy, 7 cycles
     - copy, 6 cycles
   * - ``sf8_partners_full``
     - passes, words 8 apart
     - fails at chip 1,536
     - passes, words 6 apart, at least 20 in 120 cycles
   * - ``sf8_partners_spaced7``
     - passes, words 8 apart
     - fails at chip 1,536
     - fails at chip 1,536

Each failing run stops at the same chip::

    ERROR at 848691.3 ns, core edge 97764: chip mismatch at chip 1536, stream 0: expected I -11 Q -6, seen I -7 Q 6 (...)

``make broken-rtl`` (two simulator threads) passed 11 of 11 lines in 26.4 s,
the six new ones in 2.1 to 3.4 s each. A list of three bad lines failed each
one: the 6-cycle copy without ``+port_spacing`` (``the run failed, but not
first on mismatch``), ``sf8_partners_full`` on the 6-cycle copy (``the run
passed``) and an edit without a patch. The passing run of
``sf8_partners_full`` on the 6-cycle copy was made by hand and is in no list.

The extra lists ran two at a time with one simulator thread each. The new
case printed the same line in all five revisions::

    [105806] sender at least 7 cycles apart: 750 words taken in 5993 cycles with fill words waiting, at most 8 cycles apart, at least 15 in any 120 cycles (5874 windows)

.. list-table::
   :header-rows: 1

   * - target
     - before (2bb352e)
     - after
   * - ``make bench-extra``
     - 15 runs
     - 16 runs passed, 56 s
   * - ``make bench16-extra``
     - 15 runs
     - 16 runs passed, 64 s
   * - ``make bench-eco-extra``
     - 16 runs
     - 17 runs passed, 63 s
   * - ``make bench16-eco-extra``
     - 16 runs
     - 17 runs passed, 69 s
   * - ``make bench-metal-extra``
     - 16 runs
     - 17 runs passed, 59 s
   * - ``make broken-rtl``
     - 5 lines, no load case
     - 11 lines, 6 on copies paced at 7 and 6 cycles
   * - ``make bench-checks``, ``TOP=csum16``
     - 12 runs each
     - 12 runs passed each, 91 s and 83 s

The same runs gave the words that every full-rate case takes with fill words
waiting. They are fewer than the testbench notes gave from run paced-cases
(750 for 1,540 in ``sf8_partners_full``), because the cases were generated
again afterwards with the paced model's fill count. The gaps and the fewest
words in 120 cycles are unchanged, and the notes now give these counts.

Open and unchecked
------------------

* No legal load held valid fails on the 6-cycle copy with the ring idle,
  in the model or in the bench. The 6-cycle lines show that words 7 cycles
  apart lose the SF 8 flip on a port that allows them. The model's miss at 6
  cycles needs the ring at full rate, which the bench cannot drive.
* The sweep covers the eight bursts of the port sweep, held valid. Other
  legal loads and other sender patterns were not searched.
* ``make signoff``, sign-off itself, ``make lanes-sim`` at 14, 18 and 20
  lanes for the new case and the port sweep at 6 and 7 cycles were not run.
  The case is not in a sign-off list, which is full.
