Partner-bursts: the partner loads of the scheduler model on the RTL, 12 and 16 lanes
====================================================================================

In the scheduler model the code-tree-legal bursts of 31 SF 8 codes and of 62
SF 16 codes, each beside a running SF 512 partner, miss their flip at chip
1,536 by 1.13 and 9.13 chips when the symbol port runs at full rate, and
every legal load keeps its flips once taken words are at least 8 cycles
apart (record scheduler-review, ``scheduler_worst_cases`` and
``scheduler_worst_cases16`` in ``signoff/pending``). No RTL run had checked
either. Commit af3a542 writes
the partner loads as cases, 3245879 lets the bench play them with a paced
sender and count the port's words, 9ac84a6 adds ``make bench-extra`` and
``make bench16-extra``, and d732e62 puts both into CI. The RTL is that of
fcc1a77, unchanged.

Load
----

Each case arms the model's packed partner load (``partner_load`` in
``model/make_cases.py``, which the scheduler model now uses too) and keeps
the port busy with fill words to the idle channel slots 240 to 247. Four of
them fill each queue, and the rest are discarded with the overflow flag,
which holds the parameter SRAMs for the same cycles as a queued word. The
sender offers every word, the channels' own included, as early as the
spacing and the port allow.

.. list-table::
   :header-rows: 1

   * - case
     - codes, pairs
     - active cycles at the flip
     - sender
     - port loaded (chips)
     - fill words
   * - ``sf4_partners``
     - 15 SF 4 and 15 SF 512, pairs 0 to 4
     - 60 (chips 1,024 and 1,536)
     - 8 cycles apart
     - 784 to 1,736
     - 2,890 (2,893 at 16 lanes)
   * - ``sf8_partners``
     - 31 SF 8 and 31 SF 512, pairs 0 to 4
     - 124
     - 8 cycles apart
     - 1,456 to 1,656
     - 719
   * - ``sf16_partners``
     - 62 SF 16 and 62 SF 512, pairs 0 to 4
     - 248
     - 8 cycles apart
     - 1,456 to 1,656
     - 688
   * - ``sf8_partners_full``
     - as ``sf8_partners``
     - 124
     - full rate
     - 1,456 to 1,656
     - 1,471
   * - ``sf16_partners_full``
     - as ``sf16_partners``
     - 248
     - full rate
     - 1,456 to 1,656
     - 1,440

Every case is 1,800 chips long, as the model's load. The files are the same
at both lane counts except for ``sf4_partners``, which keeps a folder in
``tests/cases/lanes16/`` for its three more fill words. Every existing case
came out byte for byte as before from ``make_cases.py`` for the base, ECO and
metal revisions at 12 lanes and for the base and ECO revisions at 16 lanes.

Against the model
-----------------

``python3 model/scheduler.py --lanes 12 --cases`` (and ``--lanes 16``) runs
each case's own events through the model, with one sender as in the bench,
and the model's load with the port held as in its worst-case rows (words at
full rate or one every 8 cycles, ring idle, over the same chips). It
compares the sets written, the refills with their slots, raise times, flips
and lanes, the late refills with their lateness and the worst slack, and the
words taken at the port. At 12 lanes::

    case                  sets  refills    late   worst slack       words same cycle  apart  fewest       gap
    sf4_partners          same     same   0 / 0   0.87 / 0.87   3107 / 3258       2845      9   9 / 9    52 / 52
    sf8_partners          same     same   0 / 0   1.87 / 1.87    750 / 781         750      0  15 / 15    8 / 8
    sf16_partners         same     same   0 / 0   3.87 / 3.87    750 / 812         750      0  15 / 15    8 / 8
    sf8_partners_full     same     same   5 / 5  -1.13 / -1.13  1502 / 1502       1471      3  30 / 29    4 / 7
      late (pair, slot, flip, cycles): 0 23 1536 4, 1 23 1536 4, 2 23 1536 4, 3 23 1536 34, 4 23 1536 34
    sf16_partners_full    same     same   5 / 5  -9.13 / -9.13  1502 / 1502       1440      3  30 / 29    4 / 7
      late (pair, slot, flip, cycles): 0 23 1536 4, 1 23 1536 4, 2 23 1536 4, 3 23 1536 34, 4 23 1536 274
    every case has the sets, refills, late refills and worst slack of its load

At 16 lanes every column is the same except ``sf4_partners`` (3,110 against
3,264 words, 2,798 at a cycle of the load). The sets, flips, late refills
and slack are those of the model's load in every case. The words differ
where the model's paced rows let the channels' own words in beside a sender
that already sends one word every 8 cycles (781 and 812 words in 200 chips),
while the case holds every word to the spacing (750). The case's words then
fall on the load's 8-cycle grid, each in a cycle where the load takes one.
At full rate both take 1,502 words, and none lies more than 3 cycles from a
word of the load.

Results
-------

``make bench-extra`` and ``make bench16-extra`` at commit d732e62:

.. list-table::
   :header-rows: 1

   * - run
     - 12 lanes
     - 16 lanes
   * - ``+test=sf4_partners +window_words``
     - BENCH PASS, 1,800 chips, at least 9 words in any 120 cycles
     - BENCH PASS, the same
   * - ``+test=sf8_partners +then=sf16_partners +window_words``
     - BENCH PASS, 1,800 chips each, at least 15 words in any 120 cycles
     - BENCH PASS, the same
   * - ``miss +test=sf8_partners_full``
     - BENCH FAIL at chip 1,536, as listed
     - BENCH FAIL at chip 1,536, as listed
   * - ``miss +test=sf16_partners_full``
     - BENCH FAIL at chip 1,536, as listed
     - BENCH FAIL at chip 1,536, as listed

The paced runs printed::

    [96206] 1800 chips compared, 3302 words taken, 3805 cycles with a word held back, 215 ring accesses
    [96206] sender at least 8 cycles apart: 3112 words taken in 28694 cycles with fill words waiting, at most 54 cycles apart, at least 9 in any 120 cycles (28575 windows)
    [105806] sender at least 8 cycles apart: 750 words taken in 5993 cycles with fill words waiting, at most 8 cycles apart, at least 15 in any 120 cycles (5874 windows)

At 16 lanes ``sf4_partners`` took 3,118 words, at most 53 cycles apart and at
least 9 in any 120 cycles. The model, counting port takes in the same way,
gives 9 and 15 words as the fewest and 52 and 8 cycles as the longest gap.

The full-rate runs fail on their first wrong chip::

    ERROR at 848691.3 ns, core edge 97764: chip mismatch at chip 1536, stream 0: expected I -11 Q -6, seen I -12 Q 11
    ERROR at 1010139.3 ns, core edge 116364: chip mismatch at chip 1536, stream 0: expected I 8 Q -17, seen I 17 Q -17

Late refills
------------

Each full-rate case was run again with ``+keep_going=100000`` and a probe
bound into the lane pairs of a copy of the bench, which is not kept, because
the bench may not reach inside the block. The probe printed every slot read
that found its refill still waiting (the read that sets the refill-late
flag) and the write window in which the refill was written. The 12-lane and
16-lane runs printed the same lines.

.. list-table::
   :header-rows: 1

   * - case
     - late refills, RTL (pair, slot 23, written)
     - late refills, model (cycles after the deadline)
     - chips that differ
   * - ``sf8_partners_full``
     - pairs 0, 1 and 2 in cycle 27 of chip 1,536, pairs 3 and 4 in cycle
       27 of chip 1,537
     - pairs 0 to 2 by 4, pairs 3 and 4 by 34 (worst slack -1.13 chips)
     - 1,536 (streams 0, 2, 4, 6) and 1,537 (streams 0, 2, 6)
   * - ``sf16_partners_full``
     - pairs 0, 1 and 2 in cycle 27 of chip 1,536, pair 3 in cycle 27 of
       chip 1,537, pair 4 in cycle 27 of chip 1,545
     - pairs 0 to 2 by 4, pair 3 by 34, pair 4 by 274 (worst slack -9.13
       chips)
     - 1,536 (streams 0, 2, 4, 6), 1,537 (streams 2, 6) and 1,538 to 1,545
       (stream 6)

The deadline of slot 23 is cycle 23 of chip 1,536, so the RTL writes each
late refill exactly as many cycles after it as the model has it late, and
the chips from 1,536 up to the chip of the write differ. Stream 6 is carrier
3, the carrier of every partner. Nothing else differs in the 1,800 chips.
The bench also reads ``STATUS`` as 0xB0A against the 0xB02 of the case, the
refill-late flag beside the overflow flag of the fill words.

Cause
-----

The bursts miss for the reason that the model gives. Input words go ahead of
refills of 8-chip and longer slots, and at full rate the input unit starts a
word every 4 cycles, which holds the active parameter SRAM in its read and
its reserved write cycle. The lane operations of the burst, all requested
for the flip of chip 1,536, then get about one cycle in four, and slot 23,
which the grant order serves last, misses its write window. With taken words
8 cycles apart the same bursts keep 1.87 and 3.87 chips in the model and
every chip in the RTL. No fix follows here: the interface already holds the
sender to 8 cycles, and the two pending rows stay open.

Sustained rate
--------------

``+window_words`` checks the interface's figure of at least 7 words taken in
every 120 cycles while the sender offers words as early as its spacing
allows. The bench counts the words taken at the port in every window of 120
cycles in which fill words wait throughout. To see the check fail, the
12-lane ``sf4_partners`` ran with ``+window_words=10``, a stricter figure::

    ERROR at 631465.7 ns, core edge 72738: symbol port took 9 words in the 120 cycles to edge 72738 with fill words waiting, fewer than 10
    BENCH FAIL

That window ends in chip 1,022, in the burst that rebuilds both lanes of
every slot for the flip of chip 1,024. A list with a passing run marked as a
miss and a failing run not marked made ``make bench-extra`` fail on both
lines (``EXTRA_RUNS`` pointed at a scratch list).

Bench time
----------

The lists took 10.4 s (runs of 2.7, 3.6, 1.5 and 2.3 s) at 12 lanes and
11.3 s (3.0, 3.9, 2.4 and 1.8 s) at 16 lanes, so CI runs them. The failing runs stop at
chip 1,536 of their case. The sign-off lists are unchanged, and their runs
all pass with the changed bench. Their simulation time, as sign-off reports
it for ``--only design,bench``, was taken before (a copy of commit 9d618f3)
and after, in turn, on a machine loaded by other runs:

.. list-table::
   :header-rows: 1

   * - list
     - before
     - after
   * - ``csum``
     - 41.7 s, 43.0 s, 36.7 s, 39.5 s
     - 49.6 s, 39.0 s, 39.4 s, 36.5 s
   * - ``csum16``
     - 44.1 s
     - 42.3 s

The spread under this load is larger than any change, and on a quieter
machine the base list took 38.8 s (record order12-function).

Open and unchecked
------------------

* The cases are packed into five pairs. The model's spread placements, SF 4
  partners with the port at full rate, and the ring at full rate beside the
  port, which the interface's figure of 7 words assumes, were not run on the
  RTL. The bench's fewest of 9 words is with the ring idle.
* A copy with the ECO and metal patches on the RTL and the bench, the metal
  revision, ran ``sf8_partners`` (pass) and ``sf16_partners_full`` (fails
  at chip 1,536, stream 0, as the base) once with the simulator. The other
  cases there and the ECO and ``csum16-eco`` revisions were not run. The
  case files are the same in every revision.
* The late refills were found with a probe in a copy of the bench.
* ``make lanes-sim`` does not run the partner loads at 14, 18 or 20 lanes.
