Paced-cases: the full-rate cases on release 1.3 and on the paced port
=====================================================================

Commit 7ef4a5e made the input unit pace the symbol port itself, so a sender
that holds ``sym_valid`` high is legal at every lane count. The full-rate
cases of runs partner-bursts and partner-spread were listed misses until
then. This run adds the missing full-rate loads, plays every full-rate case
on the RTL of release 1.3 and on the paced RTL at 12 and 16 lanes, and runs
the extra lists in all five revisions.

New cases
---------

Commit b25a650 writes three cases at 12 and 16 lanes, and c3db33a adds one
at 16 lanes alone.

.. list-table::
   :header-rows: 1

   * - case
     - load
     - port
   * - ``sf4_partners_full``
     - 15 SF 4 codes with running SF 512 partners, packed into pairs 0 to 4
     - full rate from chip 784
   * - ``sf4_packed_full``, ``sf4_spread_full``
     - the 16 SF 4 codes with takes at chip 1,280, packed into the last four
       pairs or spread over all pairs
     - full rate from chip 1,200
   * - ``lanes16/sf4_takes_full``
     - ``sf4_takes`` at 16 lanes (32 SF 4 channels, beyond the code trees)
     - full rate from chip 1,200, refill-late flag expected

The 16 SF 4 codes and not ``sf4_takes`` are the legal form of the takes
burst. The code-tree check of the scheduler model (``tree_use``) refuses
``sf4_takes`` at both lane counts (a code of carrier 0 is used twice), and
finds every carrier's tree exactly full in ``sf4_packed_full`` and
``sf4_spread_full`` at 12 and 16 lanes. ``sf4_port_packed`` and
``sf4_port_spread`` arm SF 512 sets below the SF 4 codes for their port
load, which are taken only at chip 2,048, after the case, so their running
load is legal but the check refuses their armed sets. The new cases use fill
words instead.

Regenerating every case of the base, ECO and metal revisions at 12 lanes and
of the base and ECO revisions at 16 lanes gave every existing file byte for
byte, before and after the merge of main.

Model
-----

The scheduler model still takes a word every 4 cycles. In it
``sf4_partners_full``, ``sf4_packed_full`` and ``sf4_spread_full`` keep
0.87 chips at 12 and 16 lanes, and ``sf4_takes_full`` at 16 lanes has the
refills of slot 23 of all eight pairs 4 cycles late at chip 1,280 (-0.13
chips). ``python3 model/scheduler.py --lanes 12 --cases`` now plays
``sf4_partners_full`` against its load (commit 886e8ca)::

    sf4_partners_full           same     same   0 / 0   0.87 / 0.87   5394 / 5394       5220      6  15 / 15   63 / 63
    every case has the sets, refills, late refills and worst slack of its load

The 16-lane run gives the same line but 5,203 words in the same cycle. The
default run of the model plays ``sf4_packed_full`` and ``sf4_spread_full``
at 12 lanes (0.87 chips each, no deadline missed). At 16 lanes they were
played by a script outside the repository, with the same figures, because
``--cases`` compares partner cases only.

Before and after
----------------

Release 1.3 is commit 321e220, run in a detached worktree with this
branch's ``tools/tools.mk``, lists and cases copied in and the release's own
ECO and metal patches. Its bench differs from the current one in the ``ID``
value alone. Every run passed with ``+window_words`` where the table says
pass, except the ``sf4_port`` runs, which have no fill words.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3, 12 lanes
     - release 1.3, 16 lanes
     - paced, 12 lanes
     - paced, 16 lanes
   * - ``sf4_partners_full``
     - pass
     - pass
     - pass
     - pass
   * - ``sf8_partners_full``
     - fail, chip 1,536, stream 0
     - fail, chip 1,536, stream 0
     - pass
     - pass
   * - ``sf16_partners_full``
     - fail, chip 1,536, stream 0
     - fail, chip 1,536, stream 0
     - pass
     - pass
   * - ``sf4_partners_spread_full``
     - pass
     - pass
     - pass
     - pass
   * - ``sf8_partners_spread_full``
     - fail, chip 1,536, stream 0
     - fail, chip 1,536, stream 2
     - pass
     - pass
   * - ``sf16_partners_spread_full``
     - fail, chip 1,536, stream 0
     - fail, chip 1,536, stream 2
     - pass
     - pass
   * - ``sf4_packed_full``, ``sf4_spread_full``
     - pass
     - pass
     - pass
     - pass
   * - ``sf4_port_packed``, ``sf4_port_spread``
     - pass
     - pass (16-lane files written for this run, not kept)
     - pass
     - pass (the same)
   * - ``sf4_takes_full``
     - not built
     - pass, flag set, gap 113 cycles
     - not built
     - pass, flag set, gap 92 cycles

The failing runs of release 1.3 stop at the first chip of the flip whose
refills the model finds late (slot 23 of pairs 0 to 4, 4 to 274 cycles)::

    ERROR at 848691.3 ns, core edge 97764: chip mismatch at chip 1536, stream 0: expected I -11 Q -6, seen I -12 Q 11
    ERROR at 1010139.3 ns, core edge 116364: chip mismatch at chip 1536, stream 0: expected I 8 Q -17, seen I 17 Q -17

On the paced port the sender took one word in at least 8 cycles, at least 9
words in every 120 cycles of the SF 4 loads and 15 in those of the SF 8 and
SF 16 loads, against the interface's 7::

    [115630] sender at full rate: 5409 words taken in 49862 cycles with fill words waiting, at most 54 cycles apart, at least 9 in any 120 cycles (49743 windows)
    [107819] sender at full rate: 1540 words taken in 12313 cycles with fill words waiting, at most 8 cycles apart, at least 15 in any 120 cycles (12194 windows)
    [88589] sender at full rate: 1128 words taken in 9688 cycles with fill words waiting, at most 40 cycles apart, at least 11 in any 120 cycles (9569 windows)

Release 1.3 took the same SF 4 partner load at one word in 4 cycles where
the buffer allowed, at least 15 in every 120 cycles with a gap of 63.

Revisions
---------

Each revision ran its lists (commit 7a4db86 adds the targets of the metal
revision and of ``csum16-eco``). On the paced RTL at commit 07078cd every
line passed. The five targets ran one after the other with 4 simulator
threads on a machine shared with other work, 223 s in all. The release 1.3
figures come from two targets side by side at 2 threads each.

.. list-table::
   :header-rows: 1

   * - revision
     - target
     - release 1.3
     - paced
   * - ``csum``
     - ``make bench-extra``
     - 4 of 15 not as listed, 39 s
     - 15 of 15, 46 s
   * - ``csum-eco``
     - ``make bench-eco-extra``
     - 4 of 16 not as listed, 47 s
     - 16 of 16, 41 s
   * - ``csum-metal``
     - ``make bench-metal-extra``
     - 4 of 16 not as listed, 50 s
     - 16 of 16, 45 s
   * - ``csum16``
     - ``make bench16-extra``
     - 4 of 14 not as listed, 46 s
     - 15 of 15, 44 s
   * - ``csum16-eco``
     - ``make bench16-eco-extra``
     - 4 of 15 not as listed, 36 s
     - 16 of 16, 47 s

The four runs not as listed in release 1.3 are the SF 8 and SF 16 loads at
full rate, packed and spread, in every revision. ``sf4_takes_full`` joined
the 16-lane list after the release 1.3 runs, and passed on its own there.

The six full-rate partner cases also passed at 14, 18 and 20 lanes with
``make lanes-sim`` (18 runs, 101 s), and so did the paced partner cases,
the ring case, ``sf4_packed_full`` and ``sf4_spread_full`` (45 runs at the
three lane counts, 3 to 8 s each). ``make signoff`` runs the full-rate ones
(commit 07078cd). On release 1.3 ``sf8_partners_full`` fails at 14 and 20
lanes at chip 1,536.

Checks seen to fail
-------------------

* Every extra-run target of the five revisions fails on release 1.3, as the
  table above shows.
* Release 1.1 (dfa27ab, words first at 12 lanes), run with the current
  bench whose ``ID`` line was set to 0x4353_0C01, fails the new cases:
  ``sf4_packed_full`` at chip 1,280, stream 6, ``sf4_spread_full`` at chip
  1,280, stream 0, and ``sf4_partners_full`` at chip 1,024, stream 0.
  ``sf4_port_packed`` fails there at chip 1,280, stream 6, as in run
  order12-fail.
* A list with ``miss +test=sf4_packed_full`` and ``+test=sf4_partners_full
  +window_words=10`` makes ``make bench-extra`` fail on both lines::

      fail: +test=sf4_packed_full +window_words: BENCH PASS, expected BENCH FAIL, simulator exit 0, 2.6 s
      ERROR at 631465.7 ns, core edge 72738: symbol port took 9 words in the 120 cycles to edge 72738 with fill words waiting, fewer than 10

  An empty list makes ``make bench-metal-extra`` fail before any run.
* Copies of ``sf4_takes_full`` that expect the refill-late flag clear, or
  compare from chip 1,280, fail on ``csum16``::

      ERROR at 788167.4 ns, core edge 90792: ring read mismatch at event 1351: register 0x0002 reads 0x00000b0a, expected 0x00000000 under mask 0x00000008
      ERROR at 784632.9 ns, core edge 90384: chip mismatch at chip 1280, stream 0: expected I -156 Q -125, seen I -156 Q -187

Review rows
-----------

* Row 51 is written: ``sf4_takes_full`` at 16 lanes expects the
  refill-late flag and makes no claim on the gap, and passes in ``csum16``
  and ``csum16-eco``.
* Row 52 is written: the packed SF 4 load at full port rate
  (``sf4_partners_full``) passes in all five revisions, and the partner
  loads pass at 14, 18 and 20 lanes.
* Row 50 stays open. The ring stream of ``sf4_partners_ring`` sends a packet
  every 10 ring cycles, the ring's own limit, and the node takes one only
  when its previous access is done, so it answers every second packet busy
  (619 packets, 302 accepted, 317 busy, one access in about 95 cycles, the
  same as in release 1.3). An access every 47 cycles needs the node to take
  packets back to back, which no ring master can make it do.
* Row 54 stays open. A probe bound into a copy of the bench outside the
  repository showed the read after the reset reaching the core 67 cycles
  after the cut write's request. A write refused by an armed slot, cut at
  ring cycle 0 and started in 12 phases around the burst of chip 1,021 in
  ``sf4_takes`` (12 lanes, beyond the code trees), waited at most 48 cycles
  and was always done first. Only the takes flip of ``sf4_takes`` (80 cycles in the
  model) and the 16-lane bursts beyond the trees are long enough, and there
  every context slot is refilled or taken at the flip, so no pending word
  can be written near it without the outcome depending on timing. Pacing
  the port takes input words out of the arbiter and cannot make the burst
  longer.

Open and unchecked
------------------

* The fill counts come from the scheduler model, whose port is not yet
  paced. Once it is, the partner cases and the new ``_full`` cases will be
  written again with other counts.
* ``signoff/pending`` rows ``scheduler_worst_cases`` and
  ``scheduler_worst_cases16`` still describe the RTL failing the SF 8 and
  SF 16 loads at full rate. The RTL passes them now, and the rows wait for
  the model.
* The sign-off lists, mutants and coverage were not run again, and the
  full ``scripts/check.sh`` was not run. Its five extra-run steps were run
  one by one.
