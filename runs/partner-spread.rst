Partner-spread: spread partner loads, the ring at full rate, and release 1.1 at 10 cycles
=========================================================================================

Run partner-bursts played the partner loads packed into five pairs with the
ring idle. Three cases of the review of the refill order from release 1.3
stayed open: the loads spread over all pairs (rows 52 and 56), the ring at
full rate beside the port (rows 50 and 52), and a bench run of release 1.1
with the sender at the 10 cycles that the interface asks of it (row 55).
Commit 7ec794c adds a ring stream to the bench, 47b809a writes the new cases
and c5081d2 lists them. The RTL is the frozen RTL, unchanged.

Loads
-----

``partner_load`` in ``model/make_cases.py`` already placed the codes over
all pairs with ``spread=True``, three to a pair at SF 4 in the last slots.
Every pair then carries a channel, so the fill words go to slots 0 to 7 of
lane A of the last pair, which hold no channel. The spread loads are written
at both lane counts, since the placement depends on the number of pairs.

The ring stream (event kind 9) sends write packets to one register back to
back, one every 10 ring cycles, and takes each reply while the next packet
is driven. The node takes a packet only when its previous access is done and
answers the others busy, so the stream holds the node as busy as the ring
allows. In ``sf4_partners_ring`` it writes ``PENDING_LO`` of slot 264, an
idle slot of pair 5 that is never armed, from chip 784 to chip 1,736. A
write to a pending set whose refill waits is refused, but it holds the
parameter SRAMs for the same cycles as an accepted one. The scheduler model
counts every packet as an access, which loads it more than the RTL.

``sf4_port_packed_spaced`` and ``sf4_port_spread_spaced`` are the two port
cases of run order12-fail with a spacing of 10 cycles in ``meta.hex``. The
sender takes their 692 words 10 cycles apart, where the full-rate cases
take one every 4 cycles from chip 1,240.

.. list-table::
   :header-rows: 1

   * - case
     - load
     - sender
     - port loaded (chips)
     - fill words, 12 / 16 lanes
   * - ``sf4_partners_spread``
     - 15 SF 4 and 15 SF 512, all pairs
     - 8 cycles apart
     - 784 to 1,736
     - 2,989 / 2,873
   * - ``sf8_partners_spread``, ``sf16_partners_spread``
     - 31 SF 8 or 62 SF 16, each with an SF 512 partner, all pairs
     - 8 cycles apart
     - 1,456 to 1,656
     - 719 and 688
   * - ``sf4_partners_spread_full``
     - as ``sf4_partners_spread``
     - full rate
     - 784 to 1,736
     - 5,181 / 5,177
   * - ``sf8_partners_spread_full``, ``sf16_partners_spread_full``
     - as the paced spread loads
     - full rate
     - 1,456 to 1,656
     - 1,471 and 1,440
   * - ``sf4_partners_ring``
     - as ``sf4_partners``, packed into pairs 0 to 4, with the ring stream
     - 8 cycles apart
     - 784 to 1,736
     - 2,885 (the same files at 16 lanes)
   * - ``sf4_port_packed_spaced``, ``sf4_port_spread_spaced``
     - the 16 SF 4 codes with takes at chip 1,280 (12 lanes)
     - 10 cycles apart
     - from 1,240
     - none

``model/make_cases.py`` wrote every existing case byte for byte as before
for the base, ECO and metal revisions at 12 lanes and for the base and ECO
revisions at 16 lanes.

Model first
-----------

Before the cases were written, the scheduler model ran the spread loads with
words offered every 8 cycles, at full rate and with the ring held beside
paced words:

.. list-table::
   :header-rows: 1

   * - load, 12 and 16 lanes
     - words 8 cycles apart
     - words at full rate
     - paced words and ring at full rate
   * - SF 4 partners spread
     - 0.87 chips
     - 0.87 chips
     - 0.87 chips
   * - SF 8 partners spread
     - 1.87 chips
     - -1.13 chips, 5 late (6 at 16 lanes)
     - 0.87 chips
   * - SF 16 partners spread
     - 4.87 chips (3.87 at 16 lanes)
     - -9.13 chips, 6 late
     - 3.87 chips

The spread SF 4 load at full rate is therefore a passing run and the spread
SF 8 and SF 16 loads at full rate are listed misses. For the packed SF 4
load with the port 8 cycles apart and the ring held, the model keeps 0.87
chips, with a gap of 69 cycles and at least 7 words in every 120 cycles.
For release 1.1's order (``Scheduler(..., words_first=True)``) the spaced
port cases keep 0.83 and 0.87 chips, and the full-rate ones miss 2 refills
of slot 23 by 4 cycles.

``python3 model/scheduler.py --lanes 12 --cases`` now also plays the new
partner cases against their model loads (the spread loads, and for the
ring case the packed load with ``ring_flood`` over the port window)::

    case                        sets  refills    late   worst slack       words same cycle  apart  fewest       gap
    sf4_partners_spread         same     same   0 / 0   0.87 / 0.87   3206 / 3315       1586     11   9 / 9    52 / 52
    sf8_partners_spread         same     same   0 / 0   1.87 / 1.87    750 / 781         750      0  15 / 15    8 / 8
    sf16_partners_spread        same     same   0 / 0   4.87 / 4.87    750 / 812         750      0  15 / 15    8 / 8
    sf4_partners_spread_full    same     same   0 / 0   0.87 / 0.87   5398 / 5398       5223      5  15 / 15   63 / 63
    sf8_partners_spread_full    same     same   5 / 5  -1.13 / -1.13  1502 / 1502       1471      3  30 / 29    4 / 7
      late (pair, slot, flip, cycles): 1 23 1536 4, 2 23 1536 4, 3 23 1536 4, 4 23 1536 34, 5 23 1536 34
    sf16_partners_spread_full   same     same   6 / 6  -9.13 / -9.13  1502 / 1502       1440      3  30 / 29    4 / 7
      late (pair, slot, flip, cycles): 0 23 1536 4, 1 23 1536 4, 2 23 1536 4, 3 23 1536 4, 4 23 1536 34, 5 23 1536 274
    sf4_partners_ring           same     same   0 / 0   0.87 / 0.87   3102 / 3222       1335     12   9 / 9    52 / 54
    every case has the sets, refills, late refills and worst slack of its load

At 16 lanes the figures are the same except for the words (3,090 against
3,252 for ``sf4_partners_spread``), the slack of ``sf16_partners_spread``
(3.87) and the late refills of the full-rate spread loads, which fall in
pairs 2 to 7 (6 each). The run takes 17 s for each lane count.

Results
-------

``make bench-extra`` and ``make bench16-extra`` at commit c5081d2, every line
as expected:

.. list-table::
   :header-rows: 1

   * - run
     - 12 lanes
     - 16 lanes
   * - ``+test=sf4_partners_spread +window_words``
     - pass, at least 9 words in any 120 cycles, gap 53 (2.7 s)
     - pass, 9 words, gap 54 (2.3 s)
   * - ``+test=sf8_partners_spread +then=sf16_partners_spread +window_words``
     - pass, 15 words, gap 8 (4.8 s)
     - pass, the same (4.5 s)
   * - ``+test=sf4_partners_spread_full``
     - pass, 5,398 words with fill words waiting, at least 15 in any 120
       cycles, gap 63 (2.5 s)
     - pass, 5,395 words, the same (2.9 s)
   * - ``miss +test=sf8_partners_spread_full``
     - fails at chip 1,536, stream 0 (2.2 s)
     - fails at chip 1,536, stream 2 (2.4 s)
   * - ``miss +test=sf16_partners_spread_full``
     - fails at chip 1,536, stream 0 (2.1 s)
     - fails at chip 1,536, stream 2 (2.6 s)
   * - ``+test=sf4_partners_ring +window_words``
     - pass, 9 words, gap 56 (2.4 s)
     - pass, the same (2.2 s)
   * - ``+test=sf4_port_packed_spaced +then=sf4_port_spread_spaced``
     - pass, 692 words each (4.2 s)
     - not listed (12-lane cases)

The whole lists took 35 s and 33 s (simulator, build included, 4 threads).
The ring run printed::

    [94197] ring stream to 0x1210: 619 write packets in 28626 cycles, 302 accepted, 317 busy
    [96206] sender at least 8 cycles apart: 3110 words taken in 29385 cycles with fill words waiting, at most 56 cycles apart, at least 9 in any 120 cycles (29266 windows)

So the node took an access every 95 core cycles, about half the packets,
while the model's held ring takes one every 47. With the ring idle the same
load took 3,112 words, also at least 9 in any 120 cycles, with a gap of 54.
The interface's figure of 7 words holds with the ring at the rate that the
node reaches. A ring that starts an access every 47 cycles is only in the
model, where it also keeps 7.

Release 1.1
-----------

A detached worktree of commit dfa27ab gave the RTL, run with the current
bench and cases by a script outside the repository that runs a list as
``make bench-extra`` does. The bench copy differed in one line, the ``ID``
value, whose bits 7:4 read 0 in that release.

.. list-table::
   :header-rows: 1

   * - run on release 1.1
     - result
   * - ``+test=sf4_port_packed_spaced``
     - BENCH PASS, 1,536 chips (2.6 s)
   * - ``+test=sf4_port_spread_spaced``
     - BENCH PASS, 1,536 chips (2.5 s)
   * - ``+test=sf4_port_packed``
     - BENCH FAIL at chip 1,280, stream 6, as in run order12-fail
   * - ``+test=sf4_port_spread``
     - BENCH FAIL at chip 1,280, stream 0
   * - ``+test=sf4_partners_spread``, ``sf8_partners_spread``,
       ``sf16_partners_spread``, ``sf4_partners``, 8 cycles apart
     - BENCH PASS, at least 15 words in any 120 cycles, gap 8
   * - ``+test=sf4_partners_ring``, 8 cycles apart with the ring stream
     - BENCH FAIL at chip 1,536, stream 0

::

    ERROR at 949986.9 ns, core edge 109434: chip mismatch at chip 1280, stream 6: expected I -7 Q 42, seen I 7 Q 18
    ERROR at 765363.3 ns, core edge 88164: chip mismatch at chip 1536, stream 0: expected I 6 Q 4, seen I 6 Q 16

With taken words 10 cycles apart release 1.1 keeps the 16 SF 4 codes with
takes, and the spaced cases pass on the current RTL too, so both join
``tb/extra_runs.txt``. The last run shows why release 1.1 needs more than 8
cycles. The model with words first misses the same case by 4 cycles (slot
23 of pair 4 at the flips of chips 1,024 and 1,536), and the RTL's first
wrong chip is 1,536. The ring case was not run on release 1.1 with 10
cycles.

Checks seen to fail
-------------------

* A copy of ``sf4_partners_ring`` whose stream writes the unknown register
  0x0FFF, kept outside the list, fails at the fetch that ends the stream::

      ERROR at 817327.4 ns, core edge 94151: ring stream of event 3133: 310 of 619 packets accepted, last fetch status 0x03

* ``sf4_partners_ring`` with ``+window_words=10`` fails in the window to
  edge 72,734, which took 9 words.
* The spread loads at full rate fail as listed misses, and the paced spread
  loads and the ring case fail on release 1.1 where the model says so.
* The spaced cases fail on release 1.1 in their full-rate forms.

Open and unchecked
------------------

* The node answers about half the stream's packets busy, so the RTL's ring
  carries fewer accesses than the model's held ring. A faster ring load
  cannot be made from the outside.
* The spread loads at 14, 18 and 20 lanes (``make lanes-sim``) were not run.
* With the changed bench, ``signoff run signoff/csum.toml --only
  design,bench -j 4`` passed 16 of 16 items, the runs taking 48 s on a
  machine loaded by other runs. The other builds' lists, mutants and
  coverage were not run again. The bench change adds a task and an event
  kind that no sign-off run uses.
* The ECO and metal revisions did not run the new cases.
