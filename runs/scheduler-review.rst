Scheduler review cases
======================

The review of the refill order from release 1.3 asked for loads that the
scheduler model lacked. They were added to the model at commit 85fa0a1 and
completed at 650f919 and bdefefd, and every run below is at bdefefd. The RTL
was not changed. The 12-lane RTL in the tree still serves words first, so the
new order's figures are the model's alone, as in record scheduler-12.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/scheduler.py``
     - no deadline missed, exit 0, figures as at 159a995
   * - ``python3 model/scheduler.py --words-first``
     - no deadline missed, exit 0
   * - ``python3 model/scheduler.py --lanes 12``
     - SF 8 and SF 16 partner loads late with the port at full rate, exit 1
   * - ``python3 model/scheduler.py --lanes 16``
     - the same, exit 1
   * - ``python3 model/scheduler.py --lanes 14``, ``18``, ``20``
     - the same, exit 1
   * - ``python3 model/scheduler.py --lanes 12 --words-first``
     - every load with the port at full rate late, exit 1
   * - ``python3 model/scheduler.py --all-sizes``
     - partner loads kept at every size, misses beyond the code trees from
       14 lanes as before, exit 1
   * - ``python3 model/scheduler.py --lanes 12 --port-sweep``
     - no refill late from one word every 8 cycles, exit 0
   * - ``python3 model/scheduler.py --lanes 16 --port-sweep``
     - no refill late from one word every 8 cycles, exit 0
   * - ``python3 model/scheduler.py --lanes 12 --words-first --port-sweep``
     - no refill late from one word every 10 cycles, exit 0

Every row of the earlier worst-case tables is unchanged, at 12 and at 16
lanes and with ``--words-first``.

Loads
-----

A slot that flips every 4 chips needs at most 4 active SRAM cycles at one
flip, when both lanes run and are rebuilt together. With all 16 SF 4 codes
in use no partner can run, so the 16 codes with takes need 48 cycles. With
15 codes, carriers 0 to 2 holding four and carrier 3 three, the free quarter
of carrier 3's tree holds 128 SF 512 codes, and every slot gets a running
partner on lane B. Carrier 3 then uses 3/4 + 15/512 = 0.779 of its tree, and
a flip on a multiple of 512 needs 15 x 4 = 60 cycles. A slot carries 1/4 +
1/512 symbols per chip, so a pair holds three of them (0.756), and four
would exceed one symbol per chip (1.008). The model builds each partner load
with a check that no code lies below another one in use and that every tree
and every pair stays within 1.

.. list-table::
   :header-rows: 1

   * - load
     - codes
     - tree of carrier 3
     - slots a pair
     - active cycles at the flip
   * - SF 4 partners
     - 15 SF 4, 15 SF 512
     - 0.779
     - 3
     - 60
   * - SF 8 partners
     - 31 SF 8, 31 SF 512
     - 0.936
     - 7
     - 124
   * - SF 16 partners
     - 62 SF 16, 62 SF 512
     - 0.996
     - 15
     - 248

Each load is packed into the fewest pairs (five) or spread over all pairs, in
the last slots of each pair. The partners are taken at chip 512 with an even
offset, so both lanes of every slot are rebuilt at the flips of chips 1024
and 1536. The port and the ring run at full rate from chip 1456 to chip 1656,
or from chip 784 to chip 1736 (held, 238 periods of 4 chips). Paced words
come one every 8 cycles, or 10 with ``--words-first``. The fewest words count
the words taken in every window of 120 cycles inside the port's run.

Results
-------

Slack is in chips, the word wait, the ring wait (with the ring node and the
crossing) and the gap between taken words are in core cycles. The figures
are the same at 12 and 16 lanes except where two are given (12, then 16), and
the same for both placements except where the worse is given.

.. list-table::
   :header-rows: 1

   * - load
     - slack
     - late
     - word wait
     - ring wait
     - gap
     - fewest in 120
   * - SF 4 partners
     - 0.87
     - 0
     - 30, 32
     - 74
     -
     -
   * - SF 4 partners, port at full rate
     - 0.87
     - 0
     - 69
     - 74
     - 63
     - 15
   * - SF 4 partners, ring at full rate
     - 0.87
     - 0
     - 34, 35
     - 109
     -
     -
   * - SF 4 partners, port and ring at full rate
     - 0.87
     - 0
     - 77
     - 111
     - 67
     - 12
   * - SF 4 partners, port held
     - 0.87
     - 0
     - 69
     - 74
     - 63
     - 15
   * - SF 4 partners, port and ring held
     - 0.87
     - 0
     - 77
     - 140, 112
     - 67
     - 12
   * - SF 8 partners
     - 2.87
     - 0
     - 5, 7
     - 74
     -
     -
   * - SF 8 partners, port at full rate
     - -1.13
     - 5, 6
     - 13
     - 74
     - 4
     - 30
   * - SF 8 partners, port and ring at full rate
     - -1.13
     - 5, 6
     - 17
     - 81
     - 8
     - 27
   * - SF 16 partners
     - 6.87
     - 0
     - 7, 5
     - 74
     -
     -
   * - SF 16 partners, port at full rate
     - -9.13
     - 6
     - 13
     - 74
     - 4
     - 30
   * - SF 16 partners, port and ring at full rate
     - -9.13
     - 6
     - 17
     - 81
     - 8
     - 27
   * - 16 SF 4 codes with takes, paced words and ring
     - 1.80
     - 0
     - 49
     - 126
     - 54
     - 9
   * - SF 4 partners, paced words and ring
     - 0.87
     - 0
     - 62, 64
     - 112
     - 64, 67
     - 7
   * - SF 8 partners, paced words and ring
     - 0.87
     - 0
     - 15
     - 82
     - 16
     - 14
   * - SF 16 partners, paced words and ring
     - 3.87
     - 0
     - 14
     - 82
     - 16
     - 14
   * - SF 4 partners, paced words and ring held
     - 0.87
     - 0
     - 64
     - 140
     - 69
     - 7
   * - beyond the code trees, ``sf4_takes``, port at full rate
     - 0.80, -0.13
     - 0, 8
     - 94, 123
     - 155, 183
     - 88, 117
     - 9, 1

The 4-chip partner load is the hardest 4-chip burst and keeps the slack of
the 16 codes. It lengthens the word wait from 74 to 77 cycles and the gap
from 64 to 67 cycles. Over 952 chips with the port and the ring held, at
least 12 words are taken in every 120 cycles.

The SF 8 and SF 16 partner loads miss with the port at full rate::

    legal: SF 8 partners packed, words at full rate
      refills 5988, late 5, unserved 0, worst slack -1.13 chips (pair 3 slot 23 flip 1536 Pslot 8)
      port held valid for 200 chips: 1500 words taken (7.5 a chip), at most 4 cycles apart (limit 90), at least 30 in any 120 cycles
    legal: SF 16 partners spread, words at full rate
      refills 6201, late 6, unserved 0, worst slack -9.13 chips (pair 7 slot 23 flip 1536 Pslot 16)

Words go ahead of refills whose ``Pslot`` is 8 chips or more in both orders.
At full rate the input unit starts a word every 4 cycles and holds the
active SRAM in its read and write cycle, and the lane operations, which also
write back 4 cycles after their read, get about one cycle in four. The SF 8
burst needs 62 lane operations, about 250 cycles at that share, against
about 200 from its first request at chip ``N - 8`` to its deadline. The miss
is the same in ``--words-first``, at 12 and 16 lanes and at 14 to 20 lanes,
so the released ``csum16`` has it too.

Port sweep
----------

``--port-sweep`` holds the port to one word every N cycles, N from 4 to 40,
through each legal burst, with the ring idle and at full rate, and tries
every phase of the first word. Each cell gives the most refills late over
the phases, with the ring idle and at full rate. At 12 lanes in the new
order:

::

    pitch words a chip  takes packed  takes spread   SF 4 packed   SF 4 spread   SF 8 packed   SF 8 spread  SF 16 packed  SF 16 spread
        4         7.50         0 / 0         0 / 0         0 / 0         0 / 0         5 / 5         6 / 5         5 / 5         6 / 6
        5         6.00         0 / 0         0 / 0         0 / 0         0 / 0         4 / 4         4 / 4         2 / 2         2 / 2
        6         5.00         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 1         0 / 0         0 / 0
        7         4.29         0 / 0         0 / 0         0 / 0         0 / 0         2 / 2         2 / 2         0 / 0         0 / 0
        8         3.75         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0
    no refill late from one word every 8 cycles (3.75 words a chip) down, worst slack there 0.87 chips
    20 senders on each load with 8 to 11 cycles between words at random: 0 refills late, worst slack 0.87 chips

The rows from 9 to 40 cycles are all 0. At 16 lanes the limit is also 8
cycles. Rows 8 to 10 of the sweep in the words-first order of release 1.1:

::

    pitch words a chip  takes packed  takes spread   SF 4 packed   SF 4 spread   SF 8 packed   SF 8 spread  SF 16 packed  SF 16 spread
        8         3.75         0 / 0         0 / 0         0 / 1         0 / 1         0 / 0         0 / 0         0 / 0         0 / 0
        9         3.33         0 / 1         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0
       10         3.00         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0         0 / 0
    no refill late from one word every 10 cycles (3.00 words a chip) down, worst slack there 0.83 chips
    20 senders on each load with 10 to 13 cycles between words at random: 0 refills late, worst slack 0.83 chips

So release 1.1 at 12 lanes keeps every legal load in the model when taken
words are at least 10 cycles apart, and the new order when they are at least
8 apart. The need of one symbol per chip in every pair is one word every 80
cycles at 12 lanes and every 48 at 20 lanes. With paced words and the ring
at full rate the gap stays at most 69 cycles in the new order and 18 in
release 1.1's, and at least 7 and 11 words are taken in every 120 cycles.

The first model commit, 85fa0a1, skipped paced words when the scheduler was
otherwise idle, which made its sweep count too few words. Commit 650f919
fixed that, and the words-first limit moved from 9 to 10 cycles. The
new-order limit stayed at 8 cycles.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (scheduler-12, scheduler-16)
     - after
   * - hardest legal 4-chip burst
     - 16 SF 4 codes with takes, 48 cycles
     - 15 SF 4 codes with running partners, 60 cycles
   * - slack of the hardest legal burst
     - 0.87 chips
     - 0.87 chips
   * - longest word wait, legal load
     - 74 cycles
     - 77 cycles at full rate, 64 paced
   * - longest gap, legal load
     - 64 cycles
     - 67 cycles at full rate, 69 paced
   * - ring access, legal load
     - 135 cycles
     - 140 cycles (66 in the arbiter)
   * - legal loads late with the port at full rate
     - none in the new order
     - SF 8 and SF 16 partners, both orders
   * - sender spacing for no late refill
     - not stated
     - 8 cycles, 10 in release 1.1

Open and unchecked
------------------

* The SF 8 and SF 16 partner loads miss with the port at full rate in every
  build, ``csum16`` included. The documents now require taken words at least
  8 cycles apart (10 in release 1.1 at 12 lanes). No RTL run and no testbench
  case checks either the miss or the spacing, and the arbiter that would
  space words itself was not tried in the model.
* The sweep tries periodic senders at every phase and 20 senders with random
  extra spacing. It does not search for the worst spacing pattern.
* ``make lanes-sim`` and the testbench have none of the partner loads.
* ``--lanes 12``, ``--lanes 16`` and ``--words-first`` now exit 1 on the
  full-rate rows, and ``scheduler_worst_cases`` in ``signoff/pending`` still
  names the figures of model commit 40618f0.
