Ring-timing: ring accesses of the scheduler model on the RTL's edges
====================================================================

Run behind-bound compared the accesses counted behind a longer refill in the
scheduler model and in the bench on 19 cases. In 5 of them the RTL parted
from the model at a ring access, so there the bound of 2 rested on the
model's count alone. Commit 024e217 gives the model the ring master of the
bench and the block's ring node on the bench's two clocks, and commit
53f7524 writes the two cases again whose fill words the model counts with
ring traffic in the port load. Commit bdbdf2a lets the model move the ring
clock against the core clock. The RTL, the bench and the sign-off run lists
are unchanged.

Cause
-----

A copy of the bench in the build folder, not kept, printed every access
start, lane operation and grant and every packet that the ring node accepted,
and a script outside the repository played the same case in the model, with
model cycle ``t`` at bench edge ``start_cycle + t + 1``. In
``sf4_packed_full`` at 12 lanes the first ring read starts in the bench's
player at edge 57,622, and the bench printed::

    TRACE 57665 accept 500627389
    TRACE 57667 start
    TRACE 57669 pr_req
    TRACE 57670 go ring
    TRACE 57674 pr_done

The node accepts the read on its status byte, the ring edge at 500,627.389
ns, after core edge 57,665. The register block starts it two synchronizer
edges later and requests the parameter access, and the access unit starts
it at edge 57,670. The model started it at 57,631, as soon as the burst let
it, because it took the cycle in which the player starts an access as the
cycle in which the access reaches the access unit. It also let a second ring
access follow the first 4 cycles later, and it served every packet of a ring
stream, where the node answers a packet busy while its previous access is
still in flight (317 of the 619 packets of ``sf4_partners_ring``). Each case
with ring accesses therefore ran a few cycles apart from the RTL after its
first ring access, and the counted accesses of 5 of the 19 cases parted.

Fix
---

The model now sends the ring traffic of a case as the bench's master does,
one request at a time and none before its cycle: an access with the fetches
that poll it until done, a stream of write packets back to back with the
fetches after it, or a write cut by a ring reset with the read after it. The
ring at full rate of the worst cases is such a stream. Its node takes a
packet only when its command byte finds no access in flight. Each case gives
the phase of the ring clock to the core clock that the bench has for it (the
core clock rises first at 4,340 ps and the ring clock at 27,389 ps, and
cycle 0 of a case ends on core edge ``start_cycle + 12``). The timings are
read from the RTL and the bench:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - first byte of a packet
     - driven on the first falling ring edge after the falling core edge of
       the access's cycle, sampled half a ring cycle later
   * - status byte, where the node accepts and raises its request
     - 8 ring edges after the first byte
   * - command byte, where the node must be idle
     - 7 ring edges before the status byte
   * - request at the access unit
     - fifth core edge after the first one that follows the status byte
   * - acknowledge of a register access
     - third core edge after that first edge
   * - acknowledge of a parameter access
     - the edge that ends the fourth cycle after its start
   * - node done, request dropped
     - third ring edge after the acknowledge
   * - acknowledge dropped
     - second core edge after the first one that follows done
   * - node idle for a command byte
     - third ring edge after the acknowledge falls
   * - next packet of the master
     - 10 ring edges after the last, with fetches until one whose command
       byte comes after done
   * - read after a cut
     - status byte 15 ring edges after the last ring edge before the reset,
       at the access unit no earlier than 8 cycles after the cut write's
       start

The model's ring at full rate started an access every 47 cycles. A packet
that follows an accepted one back to back always finds that access in
flight, so the node takes at most one access in 92 cycles, and that ring
could not occur (design review row 50 had left it open). The bench's ring
stream gets one access in 95 cycles.

The ring figure of the model is now the time from the acceptance of an
access to its done edge. It was the wait at the access unit plus an
estimate of 74 cycles for the node and the crossing.

``model/make_cases.py`` counts the fill words of a case with the model's
sender, so two cases come out with more fill words, because their ring
accesses now leave the port the cycles that they leave it in the RTL:
``sf4_packed_full`` with 650 at 12 lanes and 651 at 16 (one and two more)
and ``sf4_partners_ring`` with 2,804 and 2,803 (59 and 56 more). The other
cases, of every revision and both lane counts, came out unchanged.

Against the bench
-----------------

The comparison of run behind-bound was repeated on its 19 cases, and on 44
more runs at 12 and 16 lanes and 9 at 14, 18 and 20 lanes, each in the
simulator with 2 threads. The before columns play the committed cases
with the model of 3081ac2, the after columns the cases written again with
the model of 024e217. An event is an access start, a lane operation or a
grant, compared edge by edge up to the last modelled chip.

.. list-table::
   :header-rows: 1

   * - case
     - lanes
     - first ring access apart before, bench / model (edge)
     - most counted before, bench / model
     - after, events and counted accesses
   * - ``sf4_packed_full``
     - 12, 16
     - 57,670 / 57,631
     - 2 / 1
     - the same, most 2
   * - ``sf4_port_packed``
     - 12
     - 86,320 / 86,281
     - 2 / 1
     - the same, most 2
   * - ``sf4_partners_ring``
     - 12
     - 65,573 / 65,571, where the bench starts a word
     - 1 / 2
     - the same, most 1, 302 accesses of the stream
   * - ``sf4_partners_ring``
     - 16
     - 65,574 / 65,572, where the bench starts a word
     - 2 / 2, 13 counted on other edges
     - the same, most 2, 302 accesses of the stream
   * - ``sf4_spread_full``
     - 12, 16
     - 57,670 / 57,632 and 57,633
     - 1 / 1
     - the same
   * - ``sf4_port_packed_spaced``
     - 12
     - 86,320 / 86,281
     - 1 / 1
     - the same
   * - ``random1``
     - 12
     - 101,260 / 101,212
     - 1 / 1
     - the same
   * - ``ring_cuts``
     - 12
     - 50,275 / 50,256
     - 1 / 1
     - the same, 63 ring accesses
   * - ``sf4_takes``
     - 12
     - 62,468 / 62,466
     - 0 / 0
     - the same
   * - ``sf4_partners``, ``sf4_partners_full``, ``sf4_partners_spread``,
       ``sf4_partners_spread_full``
     - 12, 16
     - no ring access in the compared chips
     - 2 / 2 at 12 lanes packed, 1 / 1 otherwise
     - the same

After the change, every access start of the model fell on the bench's edge
in all 72 runs: 32 cases at 12 lanes and 31 at 16, every case of the extra
lists and the sign-off lists that plays a case file, and
``sf4_partners_ring``, ``sf4_packed_full`` and ``ring_cuts`` at 14, 18 and
20 lanes, built with ``make lanes-case``. That is 80,664 access starts, 2,573
of them ring accesses, and every counted access and restart, at most 2 in a
run. Every lane operation and grant fell on the bench's edge too (673,754
and 521,191), but for those of the 47 chips after the resume of case
``resume`` at both lane counts, where the model's first refills after the
resume come in another order (slot 0 of pair 0 first, where the RTL starts
with slot 15) with no ring access near them. The model before the change
gives the same order there. Of the first 58 runs, compared before the
change as well, 28 had events apart, every run with a ring access in its
compared chips but ``sf4_takes_full``, and 6 had their counted accesses
apart (the five of run behind-bound and ``random1`` at 16 lanes, 3 counted
in the model against 1). The bench's stream note and the model agree on the
node::

    [94197] ring stream to 0x1210: 619 write packets in 28626 cycles, 302 accepted, 317 busy

Model figures
-------------

``python3 model/scheduler.py`` with each option, model of 3081ac2 before and
024e217 after, one process or 2 workers at a time on a machine with a load
of 14 to 18 on 15 cores. The ring clock has no fixed phase to the core clock
in the chip, so the worst cases at 12 and 16 lanes also ran with the ring
clock moved by 2.5 to 37.5 ns from the bench's phase, 15 more phases, with
``--ring-shift`` of commit bdbdf2a (a wrapper in the build folder ran them
first, and ``--lanes 12 --ring-shift 5000`` printed the same table). Only
the rows that changed are listed. Slack is in chips, waits, gaps and ring
times in cycles, and a pair a / b gives 12 and 16 lanes where they differ.

.. list-table::
   :header-rows: 1

   * - row
     - before
     - after, bench's phase
     - after, worst of 16 phases
   * - SF 8 partners, port held valid and ring at full rate, packed and
       spread, also with a paced sender
     - 0.87
     - 1.87
     - 0.87
   * - 16 SF 4 codes, ring at full rate, word wait
     - 36
     - 37
     - 38
   * - 16 SF 4 codes, port held valid, word wait and gap
     - 51, 44
     - 47, 40
     - 51, 44
   * - 16 SF 4 codes, port held valid and ring at full rate, slack, word
       wait and gap
     - 1.80, 55, 48
     - 1.80, 51, 44
     - 1.80 / 0.87, 60, 53
   * - SF 4 partners, ring at full rate, word wait
     - 35
     - 36
     - 36
   * - SF 4 partners, port held and ring at full rate for 200 or 952 chips,
       and every load with a paced sender and the ring, word wait and gap
     - 65, 58
     - 64, 57
     - 68, 61
   * - SF 4 partners, port and ring held 952 chips, fewest words in 120
       cycles
     - 8
     - 9, 8 in the spread load at 16 lanes
     - 8
   * - case ``sf4_partners_ring``, word wait, gap and fewest words
     - 67, 60, 8
     - 63, 56, 9
     - 68, 61, 8
   * - running swaps of every channel, slack and word wait
     - 119.83 / 116.87, 9
     - 119.80 / 116.83, 11
     - 119.80 / 116.83, 11
   * - every queue filled after a reset, ring at full rate, word wait
     - 10, last word in cycle 9,731 / 12,799
     - 9, last word in cycle 9,727 / 12,799
     - 10, last word in cycle 9,727 / 12,799
   * - longest ring access, legal loads
     - 126 (wait and estimate)
     - 56 / 60 (acceptance to done)
     - 60
   * - longest ring access, ``sf4_takes`` beyond the code trees
     - 154 / 182
     - 51 / 79
     - 51 / 83
   * - port figures with the ring at full rate: longest wait of an offered
       word, longest gap
     - 57, 60
     - 56, 57
     - 60, 61
   * - case ``sf4_partners_ring`` against its load (``--cases``)
     - 744 of 2,962 words in the load's cycle at 12 lanes and 792 of 2,964
       at 16, gap 60 against the load's 58, fewest 8
     - every word in the load's cycle (3,021 and 3,020), gap 56, fewest 9
     - not run
   * - ``sf4_packed_full`` and ``ring_cuts`` of the built size, word wait
     - 51, 22
     - 47, 26
     - not run

Every phase keeps every legal load, with the least slack 0.87 chips, and
every phase counts at most 2 accesses behind a longer refill between two
restarts and 1 while candidates are shown without a break. The figures at
the bench's phase are the ones that the bench can check, and the
specification and the interface give the worst of the 16 phases. Against
the model before the change, the worst of the phases is worse for the held
port with the ring at full rate (a word waits up to 68 cycles instead of 65,
the gap reaches 61 instead of 60, an offered word waits up to 60 instead of
57, and the 16 SF 4 codes keep 0.87 chips at one phase at 16 lanes instead
of 1.80). The worst waits and gaps come at the phases 5 to 10 ns from the
bench's, and the 0.87 chips of the 16 SF 4 codes at 15 ns, in their spread
placement.

The port figures with the ring idle (8, 53, 54, 9), the fewest words with the
ring at full rate (8), every slack of ``--all-sizes`` but the running swaps
and its misses beyond the code trees (``sf4_takes`` from 14 lanes,
``sf4_full`` from 18), the scenarios and cases of the built size but those
above, and the queue fill without the ring are as before. The running swaps
at 18 and 20 lanes move from 114.87 and 107.87 chips to 115.83 and 114.83.

The accesses counted behind a longer refill stay at most 2 between two
restarts and 1 while candidates are shown without a break, over the legal
loads and ``sf4_takes`` at 12 to 20 lanes and on the unpaced port at 12 and
16, so the bound of 2 stands. Single rows move by one either way (for
example the packed 16 SF 4 codes with the port held valid from 1 to 2 at 12
lanes, the packed SF 4 partners with port and ring held from 2 to 1).

No legal load misses. ``--lanes 12`` and ``--lanes 16`` end in ``no deadline
of a legal load missed`` (exit 0, 32.4 s and 33.0 s), ``--lanes 14``, ``18``
and ``20`` likewise (37.6, 40.7 and 37.3 s), ``--cases`` at both lane counts
finds every case with the sets, refills, late refills and slack of its load
(20.2 s and 24.8 s), ``--all-sizes`` misses what it missed before (exit 1,
87.0 s), and the port sweeps at 12 and 16 lanes are unchanged, no refill late
for any sender from 4 cycles on, worst slack 0.87 chips (492 s and 520 s with
2 workers). ``--lanes 12 --pacing 4``, the bad input of the worst-case
check, still misses the SF 8 and SF 16 partner loads (exit 1).

``--pacing-sweep`` at 12 and 16 lanes (54 s and 61 s with 2 workers) still
finds 7 cycles the largest pacing with a refill late, in the SF 8 loads
alone, but with the ring at full rate its slacks move. At the RTL's 8
cycles the SF 8 loads keep 1.80 chips over every start phase (0.87
before), except the spread one at 16 lanes, which keeps 0.87 as before. At 6 cycles
the spread SF 8 load has no refill late (1 before, at both lane counts), and
at 5 cycles the packed SF 16 load has 2 late instead of 1. Run at the 15
other phases of the ring clock as well, the sweep finds at every phase and
both lane counts no refill late at 8 cycles (0.87 chips at least), 2 late in
the SF 8 loads at 7 (-0.13 chips), and none at 6, with the ring idle or at
full rate.

``--unpaced``, the port of release 1.3, misses the same 12 legal rows at
both lane counts as before (exit 1, 35.6 s and 37.6 s). With its sender 8
cycles apart and the ring at full rate, the 16 SF 4 codes keep 0.87 chips
instead of 1.80, with words waiting up to 63 cycles, a gap of up to 68 and 7
words in 120 cycles (49, 54 and 9 before), and the SF 8 loads keep 1.80
instead of 0.87.

``--port-sweep --unpaced`` at 12 and 16 lanes (447 s and 532 s with 2
workers), the sweep that set the sender's spacing of 8 cycles for release
1.3, still has no refill late from 8 cycles on, also for the 20 senders of
random spacing, with a worst slack of 0.87 chips, and the SF 8 loads miss at
7 cycles, as in run scheduler-review. The words-first order of releases 1.0
and 1.1 (``--words-first``) was not run again.

Bench lists
-----------

With the cases written again, ``make SIM_THREADS=2`` passed every list:
``bench-extra`` 16 of 16 (52 s), ``bench16-extra`` 16 of 16 (65 s),
``bench-checks`` 12 of 12 at both lane counts (77 s and 75 s),
``bench-eco-checks`` 12 of 12 (54 s),
``bench-eco-extra``, ``bench-metal-extra`` and ``bench16-eco-extra`` 17 of
17 each (56, 55 and 63 s), ``make broken-rtl`` 11 of 11 lines failing on
their check (26 s), and the six full-rate partner cases at 14, 18 and 20
lanes with ``make lanes-sim`` 18 of 18 (98 s). The most accesses between two
restarts is 2, as before. The runs of the two cases printed::

    [88589] sender at full rate: 698 words taken in 6000 cycles with fill words waiting, at most 40 cycles apart, at least 11 in any 120 cycles (5881 windows)
    [96206] sender at least 8 cycles apart: 3021 words taken in 28560 cycles with fill words waiting, at most 56 cycles apart, at least 9 in any 120 cycles (28441 windows)

at 12 lanes (697 and 2,955 words before), and 699 and 3,020 words at 16.

Tests
-----

``model/test_model.py`` has three new tests, and 28 passed in 13.9 s. Each
failed on a copy of the model in the build folder with one timing changed:
``test_ring_access_edges`` (the read of ``sf4_packed_full`` at cycle 15,319,
the next access three packets later) with the crossing at 4 core edges
instead of 5, ``test_ring_stream_busy`` (317 of 619 packets busy) with the
acknowledge crossing in 2 ring edges instead of 3 and with the command byte
6 ring edges before the status byte instead of 7, and
``test_cut_read_after_write`` with the read after a cut free to follow its
write at once. Each run ended with ``27 passed, 1 failed``.

Not checked
-----------

* The bench runs at one phase of the ring clock, so the model's timing is
  checked against the RTL at that phase alone. The worst cases and the
  pacing sweep ran at 16 phases 2.5 ns apart; the port sweeps, ``--cases``,
  ``--all-sizes`` and the scenarios of the built size ran at the bench's
  phase alone. Both
  clocks run at their nominal periods, so a drift between them is not
  modelled beyond what the 16 phases show.
* The model starts from the block's default initial state. The ring access
  time that depends on the initial state of a register without a reset is
  traced apart from this run.
* No bench case holds the read after a cut behind its cut write, so that
  rule rests on the RTL's register block and the unit test alone.
* In the 47 chips after the resume of case ``resume`` the model takes the
  first refills in another order than the RTL, before and after this
  change. The bench passes the case and the model keeps 2.73 chips, and the
  cause was not traced.
* The running swaps arm all 288 sets of the built size at chip 1,300 with
  576 ring writes, each with its fetches, which take the model's master
  until chip 3,956 at 12 lanes and 4,698 at 20, past the boundary of chip
  3,840. The scenario's refills come from the arm time, so its slack still
  stands, but software could not arm every set in time at that rate.
* Coverage, mutants and gate-level runs were not repeated, and sign-off was
  not run. The cases written again are not in the sign-off lists.
