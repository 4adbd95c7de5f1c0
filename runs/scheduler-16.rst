Scheduler at 16 lanes
=====================

The scheduler model was run on the worst cases of the derivative ``csum16``
(16 lanes, 8 lane pairs, 384 channel slots) to state its scheduling guarantee.
The command was ``python3 model/scheduler.py --lanes 16`` at model commit
40618f0, which added the scenarios that the model lacked: the 16 SF 4 codes
spread over every pair, the symbol port and the ring held at full rate, and a
start inside the clearing sweep. The scheduler is the one of RTL commit
6bae2b8, and the grant order below 20 lanes puts input words and ring accesses
ahead of new refill reads.

Scenarios
---------

The code trees of four carriers hold 16 SF 4 codes. With lane B of the same
slots taking a set at the same flip, each of these slots needs three cycles of
the active parameter SRAM. The codes were placed in two ways, both with their
takes at chip 1280:

* packed, four codes in slots 20 to 23 of pairs 0 to 3, the fewest pairs that
  the per-pair limit allows (``sf4_pairs`` with four pairs and takes);
* spread, two codes in slots 22 and 23 of each of the eight pairs, so that
  every pair's requests are raised last in the chip.

Each placement was run alone and with the symbol port, the ring or both held
at full rate from chip 1200 to chip 1400. At full rate ``sym_valid`` stays
high and a word follows whenever the two-entry input buffer has room, which
the access unit allows every 4 cycles. The ring starts a pending-word write,
the access that holds both parameter SRAMs longest, every 47 core cycles (one
packet of ten ring cycles with its gap). The running swaps exchange the sets
of all 384 running channels at one slot boundary. The clearing sweep holds
both parameter SRAMs for 512 cycles after a core reset. The worst start has
the strobe in the first cycle of the sweep, and the carrier write that
resumes the block in the first chip after it, because the ring is refused
until the sweep ends.

Results
-------

Slack is the margin of the latest refill to its flip, in chips. Late counts
the refills that missed their flip. The last two columns give the longest
wait of an input word and of a ring access in core cycles, against limits of
960 and 1,200.

.. list-table::
   :header-rows: 1

   * - scenario
     - slack (chips)
     - late
     - word wait
     - ring wait
   * - 16 SF 4 codes packed into 4 pairs, takes at one flip
     - 0.87
     - 0
     - 7
     - 82
   * - 16 SF 4 codes spread over 8 pairs, takes at one flip
     - 0.87
     - 0
     - 7
     - 74
   * - running swaps, 384 channels
     - 116.87
     - 0
     - 4
     - 78
   * - packed, symbol port at full rate
     - -0.13
     - 2
     - 16
     - 79
   * - spread, symbol port at full rate
     - -0.13
     - 3
     - 13
     - 74
   * - packed, ring at full rate
     - 0.87
     - 0
     - 10
     - 82
   * - spread, ring at full rate
     - 0.87
     - 0
     - 11
     - 82
   * - packed, symbol port and ring at full rate
     - -0.13
     - 2
     - 20
     - 81
   * - spread, symbol port and ring at full rate
     - -0.13
     - 3
     - 17
     - 81
   * - start inside the clearing sweep
     - 223.87
     - 0
     - 0
     - 74
   * - beyond the code trees: four SF 4 channels in every pair (``sf4_pairs``)
     - 0.87
     - 0
     - 6
     - 79
   * - beyond the code trees: ``sf4_full``
     - 0.83
     - 0
     - 7
     - 78
   * - beyond the code trees: four SF 4 channels in every pair, takes at one
       flip (``sf4_takes``)
     - -0.13
     - 8
     - 7
     - 82

With the port at full rate the access unit took 7.5 words a chip, never more
than 10 cycles apart. After the start inside the sweep every record was
rebuilt within 13.9 chips of the resume, against the first flip at chip 256.

Beyond the code trees
---------------------

Four SF 4 channels in every pair with takes at one flip (32 SF 4 channels at
16 lanes, where four carriers hold 16) miss their flip by 4 cycles::

    beyond: case sf4_takes
      refills 11232, late 8, unserved 0, worst slack -0.13 chips (pair 0 slot 23 flip 1280 Pslot 4)

The burst needs ``6 * LANES`` = 96 active cycles in the about 84 between the
first grant and the last write window. Each pair stays within 3.84 Msym/s,
but no code tree allows the load, so it lies outside the guarantee. The same
load without the takes, and ``sf4_full``, keep 0.83 chips or more.

Symbol port at full rate
------------------------

The legal burst misses by 4 cycles when the symbol port is held at full rate
through it::

    legal: spread, words at the port's full rate
      refills 6192, late 3, unserved 0, worst slack -0.13 chips (pair 5 slot 23 flip 1280 Pslot 4)
      port held valid for 200 chips: 1500 words taken (7.5 a chip), at most 4 cycles apart (limit 30)

A word goes ahead of new refill reads and holds the active SRAM in its read
and its write cycle, two of every four. About 42 of the 84 cycles of the burst
are then left against the 48 that the 16 refills with takes need. The load is
legal, because the pacing rule lets software send words 0 to 2 of every armed
slot at once, about 1,150 words at 16 lanes. The model gives the same miss at
12 lanes (-0.13 chips, 2 or 3 refills late), so it is a property of the
grant order and not of the lane count. With the order used from 20 lanes on
(4-chip refills ahead of words) both placements keep 0.87 chips at 12 and 16
lanes, but the port then goes up to 64 cycles without taking a word, against
the promise of one word every 30 cycles below 20 lanes. At 12 lanes this
miss stands in ``signoff/pending`` as ``scheduler_worst_cases``, the step of
``make signoff`` that runs the model at 12 lanes.

Order from 16 lanes on
----------------------

The order that ``csum`` uses from 20 lanes on, with refills of 4-chip slots
ahead of input words and ring accesses, was then taken from 16 lanes on (model
commit e1c6b4e, with the RTL's threshold moved to match). The 12-lane build
keeps words first, so its netlist stays that of release 1.1. Rerun with
``python3 model/scheduler.py --lanes 16``:

.. list-table::
   :header-rows: 1

   * - scenario
     - slack (chips)
     - late
     - word wait
     - ring wait
   * - packed, symbol port at full rate
     - 0.87
     - 0
     - 66
     - 127
   * - spread, symbol port at full rate
     - 0.87
     - 0
     - 66
     - 74
   * - packed, symbol port and ring at full rate
     - 0.87
     - 0
     - 74
     - 135
   * - spread, symbol port and ring at full rate
     - 0.87
     - 0
     - 74
     - 113

The slack and late counts of every other row of the table above are
unchanged. Their word and ring waits rise where 4-chip refills now go first
(22 and 126 cycles for the packed codes with takes, for example), and record
scheduler-12 lists them all. While the port is held
valid, words are taken at most 64 cycles apart (4.8 to 5.5 a chip), within
the three chips that the interface now allows from 16 lanes on, and no word
waits longer than 74 cycles against its limit of 960. The load beyond the
code trees (``sf4_takes``) still misses by 4 cycles with 8 refills late.

Open and unchecked
------------------

* At 12 lanes the miss with the port at full rate stays, because the released
  revisions keep their order. It stands in ``signoff/pending`` as
  ``scheduler_worst_cases``.
* The misses were found in the model only. The 16-lane bench runs the legal
  worst cases, but no RTL run holds the port at full rate through a 4-chip
  burst.
* The model's figures are estimates of the RTL's cycles, as the record
  scheduler-lanes states. Its verdicts matched the RTL's in the 30 runs
  compared there.
* The ring runs at full rate with pending-word writes only. Reads of active
  words hold the active SRAM for one cycle instead of two.
