Scheduler at 12 lanes
=====================

The 12-lane build serves input words and ring accesses ahead of new refill
reads, and with the symbol port held at full rate through the legal 4-chip
burst 2 or 3 refills missed their flip by 4 cycles (record scheduler-16).
From release 1.3 on, refills of 4-chip slots go ahead of words and ring
accesses at every lane count, as in ``csum16``. The scheduler model was
changed to that order at model commit 159a995. The order of the 12-lane
revisions of release 1.1, words first, stays available as ``--words-first``
(below 16 lanes) for comparison. The RTL was not changed for this run.

Runs
----

All runs are at model commit 159a995:

.. list-table::
   :header-rows: 1

   * - command
     - order
     - result
   * - ``python3 model/scheduler.py --lanes 12``
     - refills first
     - every legal load kept, exit 0
   * - ``python3 model/scheduler.py --lanes 12 --words-first``
     - words first (release 1.1)
     - four legal loads missed, exit 1
   * - ``python3 model/scheduler.py --lanes 16``
     - refills first (``csum16``)
     - every legal load kept, exit 0
   * - ``python3 model/scheduler.py``
     - refills first
     - no deadline missed, exit 0
   * - ``python3 model/scheduler.py --words-first``
     - words first (release 1.1)
     - no deadline missed, exit 0
   * - ``python3 model/scheduler.py --all-sizes``
     - refills first
     - misses beyond the code trees from 14 lanes, exit 1 as before

With ``--words-first`` the model prints exactly the 12-lane figures of the
commit before 159a995, and ``--lanes 16`` prints those of model commit
e1c6b4e, so the option and the 16-lane order were not disturbed.

Worst cases
-----------

The worst-case list is that of record scheduler-16, at 12 lanes (6 lane
pairs, 288 channel slots). The 16 SF 4 codes are packed into slots 20 to 23
of pairs 0 to 3, or spread over the six pairs in slots 23 and 22 and over
pairs 0 to 3 in slot 21. Lane B of each of these slots takes a set at chip
1280. The port and the ring are held at full rate from chip 1200 to chip
1400. Slack is the margin of the latest refill to its flip in chips, and the
waits are the longest of an input word and of a ring access in core cycles,
against limits of 960 and 1,200. The ``csum16`` columns are the same list at
16 lanes.

.. list-table::
   :header-rows: 2

   * - scenario
     - 12 lanes, refills first
     -
     -
     -
     - 12 lanes, words first
     -
     -
     -
     - ``csum16``
     -
     -
     -
   * -
     - slack
     - late
     - word
     - ring
     - slack
     - late
     - word
     - ring
     - slack
     - late
     - word
     - ring
   * - 16 SF 4 codes packed, takes
     - 0.87
     - 0
     - 22
     - 126
     - 0.87
     - 0
     - 6
     - 82
     - 0.87
     - 0
     - 22
     - 126
   * - 16 SF 4 codes spread, takes
     - 0.87
     - 0
     - 31
     - 74
     - 0.87
     - 0
     - 7
     - 74
     - 0.87
     - 0
     - 32
     - 74
   * - running swaps
     - 119.83
     - 0
     - 4
     - 78
     - 119.83
     - 0
     - 4
     - 78
     - 116.87
     - 0
     - 4
     - 78
   * - packed, port at full rate
     - 0.87
     - 0
     - 66
     - 127
     - -0.13
     - 2
     - 16
     - 79
     - 0.87
     - 0
     - 66
     - 127
   * - spread, port at full rate
     - 0.87
     - 0
     - 66
     - 74
     - -0.13
     - 3
     - 13
     - 74
     - 0.87
     - 0
     - 66
     - 74
   * - packed, ring at full rate
     - 0.87
     - 0
     - 26
     - 126
     - 0.87
     - 0
     - 10
     - 82
     - 0.87
     - 0
     - 26
     - 126
   * - spread, ring at full rate
     - 0.87
     - 0
     - 35
     - 110
     - 0.87
     - 0
     - 11
     - 82
     - 0.87
     - 0
     - 36
     - 110
   * - packed, port and ring at full rate
     - 0.87
     - 0
     - 74
     - 135
     - -0.13
     - 2
     - 20
     - 81
     - 0.87
     - 0
     - 74
     - 135
   * - spread, port and ring at full rate
     - 0.87
     - 0
     - 74
     - 113
     - -0.13
     - 3
     - 17
     - 81
     - 0.87
     - 0
     - 74
     - 113
   * - start inside the clearing sweep
     - 225.87
     - 0
     - 0
     - 74
     - 225.87
     - 0
     - 0
     - 74
     - 223.87
     - 0
     - 0
     - 74
   * - beyond the code trees: ``sf4_pairs``
     - 0.87
     - 0
     - 46
     - 122
     - 0.87
     - 0
     - 6
     - 79
     - 0.87
     - 0
     - 63
     - 138
   * - beyond the code trees: ``sf4_full``
     - 0.87
     - 0
     - 43
     - 78
     - 0.87
     - 0
     - 7
     - 78
     - 0.83
     - 0
     - 54
     - 78
   * - beyond the code trees: ``sf4_takes``
     - 0.83
     - 0
     - 46
     - 154
     - 0.80
     - 0
     - 6
     - 82
     - -0.13
     - 8
     - 63
     - 182

The refill-first order keeps every legal load at 12 lanes with 0.87 chips,
the same slack as ``csum16``. The burst that missed with the port at full
rate now passes::

    legal: spread, words at the port's full rate
      refills 5904, late 0, unserved 0, worst slack 0.87 chips (pair 5 slot 23 flip 1280 Pslot 4)
      port held valid for 200 chips: 1094 words taken (5.5 a chip), at most 60 cycles apart (limit 90)

against, with ``--words-first``::

    legal: spread, words at the port's full rate
      refills 5904, late 3, unserved 0, worst slack -0.13 chips (pair 3 slot 23 flip 1280 Pslot 4)
      port held valid for 200 chips: 1500 words taken (7.5 a chip), at most 4 cycles apart (limit 30)

The cost falls on the symbol port. While the port is held valid, words are
taken at most 60 cycles apart (64 with the ring at full rate too), against
at most 10 with words first, and 4.8 to 5.5 words a chip are taken instead
of 6.9 to 7.5. The longest wait of a word rises from 20 to 74 cycles, and
that of a ring access from 82 to 135 cycles, both far inside their limits.
The rows with the port at full rate give the figures of ``csum16`` to the
cycle, because the burst is made of the same 16 refills at either size.
After the start inside the sweep every
record was rebuilt within 11.9 chips of the resume in both orders.

The ``csum16`` columns equal the second table of record scheduler-16 and the
slack and late counts of its first table. The word and ring waits of the
rows without the port at full rate differ from that first table (22 and 126
cycles instead of 7 and 82 for the packed codes, for example), because the
first table was made before the 16-lane order changed. Model commit e1c6b4e
gives the same waits as 159a995, so only the slack and late columns of those
rows were unchanged by that order.

Built size scenarios
--------------------

The default run covers the scenarios and test cases of the built size. It
passes in both orders. Slack and late counts are equal in both orders except
for ``sf4_takes``, and the waits of words and ring accesses change only where
4-chip slots run.

.. list-table::
   :header-rows: 2

   * - scenario
     - refills first
     -
     -
     -
     - words first
     -
     -
     -
   * -
     - slack
     - late
     - word
     - ring
     - slack
     - late
     - word
     - ring
   * - four SF 4 channels in one pair
     - 1.83
     - 0
     - 4
     - 79
     - 1.83
     - 0
     - 4
     - 79
   * - sixteen SF 4 channels, four per pair
     - 1.83
     - 0
     - 22
     - 98
     - 1.83
     - 0
     - 6
     - 79
   * - mixed pair
     - 2.10
     - 0
     - 4
     - 74
     - 2.10
     - 0
     - 4
     - 74
   * - odd and even SF 512
     - 241.80
     - 0
     - 0
     - 74
     - 241.80
     - 0
     - 0
     - 74
   * - idle slots with armed sets
     - 241.87
     - 0
     - 0
     - 74
     - 241.87
     - 0
     - 0
     - 74
   * - running swaps
     - 119.83
     - 0
     - 4
     - 78
     - 119.83
     - 0
     - 4
     - 78
   * - SF 256 everywhere, resume 24 chips before a flip
     - 12.87
     - 0
     - 4
     - 74
     - 12.87
     - 0
     - 4
     - 74
   * - case ``workload``
     - 2.23
     - 0
     - 9
     - 74
     - 2.23
     - 0
     - 7
     - 74
   * - case ``sttd_sf512``
     - 3.27
     - 0
     - 6
     - 78
     - 3.27
     - 0
     - 6
     - 78
   * - case ``swaps``
     - 119.87
     - 0
     - 6
     - 79
     - 119.87
     - 0
     - 6
     - 79
   * - case ``underrun``
     - 2.43
     - 0
     - 6
     - 78
     - 2.43
     - 0
     - 6
     - 78
   * - case ``random1``
     - 2.30
     - 0
     - 9
     - 81
     - 2.30
     - 0
     - 7
     - 81
   * - case ``random2``
     - 6.50
     - 0
     - 7
     - 79
     - 6.50
     - 0
     - 7
     - 79
   * - case ``sf4_full``
     - 0.87
     - 0
     - 43
     - 78
     - 0.87
     - 0
     - 7
     - 78
   * - case ``sf4_pairs``
     - 0.87
     - 0
     - 46
     - 122
     - 0.87
     - 0
     - 6
     - 79
   * - case ``sf4_takes``
     - 0.83
     - 0
     - 46
     - 154
     - 0.80
     - 0
     - 6
     - 82
   * - case ``carrier``
     - 3.10
     - 0
     - 5
     - 78
     - 3.10
     - 0
     - 5
     - 78
   * - case ``resume``
     - 2.73
     - 0
     - 4
     - 78
     - 2.73
     - 0
     - 4
     - 78
   * - case ``underrun_flags``
     - 6.43
     - 0
     - 6
     - 78
     - 6.43
     - 0
     - 6
     - 78
   * - case ``request_flags``
     - 6.47
     - 0
     - 4
     - 74
     - 6.47
     - 0
     - 4
     - 74

The sizes run (``--all-sizes``) gives the slack and late counts of the
specification's table (model commit 397040e) at every size, except ``sf4_takes`` at 12 lanes,
which keeps 0.83 chips instead of 0.80. Its misses beyond the code trees
from 14 lanes on are unchanged.

Open and unchecked
------------------

* The RTL still serves words first at 12 lanes (``URGENT_FIRST`` from 16
  lanes), so the model now describes the order of release 1.3 and not the
  12-lane RTL in the tree. The 12-lane RTL is unchanged by this run, and the
  miss stays in ``signoff/pending`` as ``scheduler_worst_cases`` until the
  RTL takes the order and is checked. That step of ``make signoff`` runs
  this model and will pass from model commit 159a995 on, before the RTL
  does.
* No RTL run holds the port at full rate through a 4-chip burst, at 12 or
  at 16 lanes. The figures are the model's estimates of the RTL's cycles.
* The ring runs at full rate with pending-word writes only.
