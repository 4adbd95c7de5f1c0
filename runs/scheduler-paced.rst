Scheduler model with the paced port
===================================

Commit 7ef4a5e made the input unit pace the symbol port: after a taken word
``sym_ready`` stays low so that two taken words are at least 8 cycles apart
at every lane count. The scheduler model still took a word whenever its input
buffer had room, so its worst-case runs kept failing on the SF 8 and SF 16
partner bursts with the sender at full rate (pending rows
``scheduler_worst_cases`` and ``scheduler_worst_cases16``), a case that the
RTL now passes, as the design review of the paced port found. Commit fb6bae5
paces the model's port as the RTL does and b0f44c3 adds its tests. The RTL,
the bench and the cases are those of 7ef4a5e.

Port model
----------

The model has one sender. Its offer stays on the port until it is taken, and
a word that falls due while another is offered waits behind it. The sender
offers due words first, then fill words, then the words of a port held valid.
A word is taken in a cycle at least 8 after the previous take, when ready is
high and the input buffer holds at most one word. These timings come from
``rtl/csum_input.sv`` and ``rtl/csum_sched_access.sv``:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - take to the word's entry in the input buffer (port register, then the buffer)
     - 2
   * - access start to the buffer entry freed (``in_ack`` in the decide state)
     - 3
   * - end of the clearing sweep to ready high (``core_ready``, then ``sym_ready``)
     - 2
   * - take to take
     - 8 or more

The unpaced port of release 1.3 stays as ``--unpaced``, and ``--pacing N``
sets another spacing. ``--unpaced`` gives every row of the worst-case tables
at 12 and 16 lanes exactly as the model of 7ef4a5e. The worst cases gain the
fill of every queue after a reset, and the table of ``--lanes N`` three
columns: the longest wait of an offered word, the least spacing of taken
words and the accesses granted behind a longer refill (below).

Against the RTL
---------------

A copy of the bench in the build folder, not kept, printed the edge of every
taken word (one ``$display`` in the symbol driver), and at 12 lanes also of
every access started. A script outside the
repository played the same case in the model, with the fill words of the
committed case, and compared the takes in order. Model cycle ``t`` is bench
edge ``start_cycle + t + 1`` in every case.

.. list-table::
   :header-rows: 1

   * - case
     - lanes
     - takes compared
     - in the RTL's cycle
   * - ``sf8_partners_full``
     - 12, 16
     - 1,509, 1,509
     - all
   * - ``sf16_partners_full``
     - 12
     - 1,477
     - all
   * - ``sf16_partners_spread_full``
     - 16
     - 1,477
     - all
   * - ``sf4_partners_spread_full``
     - 12, 16
     - 3,357, 3,355
     - all
   * - ``sf8_partners``, ``sf16_partners``
     - 12, 16
     - 1,007, 944
     - all
   * - ``sf4_partners``
     - 16
     - 3,185
     - all
   * - ``sf4_port_packed_spaced``, ``sf4_takes``
     - 12
     - 628, 456
     - all
   * - ``sf4_full``
     - 16
     - 1,124
     - all
   * - ``sf4_port_packed``
     - 12
     - 628
     - the first 312, then 547 of 628 within 8 cycles
   * - ``sf4_partners_ring``
     - 12
     - 3,177
     - the first 92, then apart by up to 441 cycles

In ``sf4_port_packed`` the RTL serves a word at edge 109,356 and a ring write
at 109,360, where the model has the ring write waiting first and serves it at
109,356. The model places ring accesses within a few cycles of the RTL, not
exactly. In ``sf4_partners_ring`` the model serves every packet of the ring
stream as an access, where the RTL's node answers about half of them busy
(run partner-spread), so the word stream drifts. The same script with the
model at ``--pacing 4`` or unpaced puts 220 of 1,509 takes of
``sf8_partners_full`` in the RTL's cycle and has 5 refills late where the RTL
passes, so the comparison fails on a wrong model. Every run printed BENCH
PASS, the bench's own port figures for ``sf4_partners_spread_full`` held
valid being::

    [96206] sender at full rate: 5413 words taken in 50017 cycles with fill words waiting, at most 53 cycles apart, at least 9 in any 120 cycles (49898 windows)

and at 16 lanes 5,409 words, at most 54 cycles apart, at least 9 in any 120
cycles. The model gives 9 words, and 53 and 54 cycles.

Runs
----

Before is the model of 7ef4a5e, run from a copy of that commit. After is
commit fb6bae5 (b0f44c3 for the tests). Four runs shared the machine at a
time, and the port sweeps ran alone with their 4 workers.

.. list-table::
   :header-rows: 1

   * - ``python3 model/scheduler.py``
     - before
     - after
   * - (no option)
     - no deadline missed, exit 0, 22.9 s
     - no deadline missed, exit 0, 28.7 s
   * - ``--lanes 12``
     - 12 legal rows missed (SF 8 and SF 16 partner bursts at full rate), exit 1, 24.9 s
     - no deadline of a legal load missed, exit 0, 29.9 s
   * - ``--lanes 16``
     - the same 12 legal rows missed, exit 1, 26.5 s
     - no deadline of a legal load missed, ``sf4_takes`` missed beyond the code trees, exit 0, 32.6 s
   * - ``--lanes 12 --cases``
     - every case as its load, the full-rate cases late as their loads, exit 0, 17.1 s
     - every case as its load, none late, exit 0, 18.8 s
   * - ``--lanes 16 --cases``
     - the same, exit 0, 16.9 s
     - the same, exit 0, 22.7 s
   * - ``--all-sizes``
     - ``sf4_takes`` from 14 lanes and ``sf4_full`` from 18 missed, exit 1, 68.4 s
     - the same misses and slacks, exit 1, 86.4 s
   * - ``--lanes 12 --port-sweep``
     - no refill late from 8 cycles on, exit 0, 150.5 s
     - no refill late for any sender from 4 cycles on, exit 0, 235.5 s
   * - ``--lanes 16 --port-sweep``
     - no refill late from 8 cycles on, exit 0, 174.9 s
     - no refill late for any sender from 4 cycles on, exit 0, 254.1 s
   * - ``--lanes 14``, ``18``, ``20``
     - not run
     - no deadline of a legal load missed, exit 0, 36.9, 37.7 and 41.9 s
   * - ``--lanes 12 --unpaced``, ``--lanes 16 --unpaced``
     -
     - the before tables, exit 1, 29.5 s and 33.1 s
   * - ``--lanes 12 --pacing 4``, ``--lanes 16 --pacing 4``
     -
     - the same 12 legal rows missed, exit 1, 26.2 s and 33.7 s
   * - ``python3 model/test_model.py``
     - 19 passed
     - 24 passed, 9.2 s

``--lanes 12 --pacing 4`` is the bad input of the worst-case check. It ends
with::

    missed: legal: SF 8 partners packed, words at full rate, legal: SF 8 partners packed, words and ring at full rate, ...

and the SF 8 burst is late as on release 1.3::

    legal: SF 8 partners packed, words at full rate
      refills 5988, late 5, unserved 0, worst slack -1.13 chips (pair 3 slot 23 flip 1536 Pslot 8)

The test ``test_paced_partner_burst`` checks the same load paced (no refill
late), unpaced (5 late, -1.13 chips) and at 4 cycles (late). On a copy of
the model in the build folder with ``PORT_SPACING = 4`` the tests end with
``22 passed, 2 failed`` (``test_paced_partner_burst`` and
``test_port_offer_held``), and with ``PORT_DELAY = 0`` also with ``22 passed,
2 failed`` (``test_fill_after_reset`` and ``test_port_pacing``).

Worst cases before and after
----------------------------

Slack in chips, at 12 and 16 lanes where they differ, the word wait, gap and
fewest words in 120 cycles at the worse placement.

.. list-table::
   :header-rows: 1

   * - load
     - slack before
     - slack after
     - gap before / after
     - fewest before / after
   * - SF 8 partners, port held valid
     - -1.13 (5 or 6 late)
     - 1.87
     - 4 / 8
     - 30 / 15
   * - SF 8 partners, port held valid, ring at full rate
     - -1.13 (5 or 6 late)
     - 0.87
     - 8 / 8
     - 27 / 15
   * - SF 16 partners, port held valid
     - -9.13 (5 or 6 late)
     - 4.83, 3.87
     - 4 / 8
     - 30 / 15
   * - SF 16 partners, port held valid, ring at full rate
     - -9.13 (5 or 6 late)
     - 3.87
     - 8 / 8
     - 27 / 15
   * - SF 4 partners, port held valid
     - 0.87
     - 0.87
     - 63 / 54
     - 15 / 9
   * - SF 4 partners, port and ring held 952 chips
     - 0.87
     - 0.87
     - 67 / 58
     - 12 / 8
   * - SF 4 partners, sender 8 cycles apart, ring held
     - 0.87
     - 0.87
     - 69 / 58
     - 7 / 8
   * - 16 SF 4 codes with takes, port held valid
     - 0.87
     - 1.80
     - 60 / 44
     - 16 / 10
   * - case ``sf8_partners_full``, ``sf16_partners_full``
     - -1.13, -9.13 (5 late)
     - 1.87, 4.83
     - 4 / 8
     - 30 / 15
   * - case ``sf8_partners_spread_full``, ``sf16_partners_spread_full``
     - -1.13, -9.13 (5 or 6 late)
     - 1.87, 3.87 (4.87 at 12 lanes)
     - 4 / 8
     - 30 / 15
   * - beyond the code trees, ``sf4_takes``, port held valid
     - 0.80, -0.13 (8 late)
     - 0.83, -0.13 (5 late)
     - 88, 117 / 68, 92
     - 9, 1 / 7, 4

The word wait, from the take to the queue write, now counts the 2 cycles
from the take to the input buffer, and the waits on a quiet port grow by up
to 5 cycles. Under a held port the longest wait falls from 77 to 65 cycles,
and the longest ring access from 140 to 126 cycles with the node and the
crossing. Of the scenarios of
the built size only case ``workload`` moves, from 2.23 to 1.77 chips.

Port figures
------------

Over the legal loads of the worst-case list and the partner cases, with the
port held valid or the sender 8 cycles apart, the figures are the same at 12
and 16 lanes (also at 14, 18 and 20):

.. list-table::
   :header-rows: 1

   * - figure
     - ring idle
     - ring at full rate
   * - least spacing of taken words
     - 8
     - 8
   * - longest wait of an offered word
     - 53
     - 57
   * - longest gap while a word waits
     - 54
     - 60 (58 in the loads, 60 in case ``sf4_partners_ring``)
   * - fewest words in any 120 cycles
     - 9
     - 8

The ring at full rate starts an access every 47 core cycles. The bench's
ring master reaches about one in 95 (run partner-spread), so those figures
come from the model alone. The port sweep with the port paced has no refill
late at any sender spacing from 4 to 40 cycles, with every start phase, the
ring idle and at full rate, and for the 20 senders of random spacing from 4
to 7 cycles, worst slack 0.87 chips at 12 and at 16 lanes.

The fill after a core reset, every queue filled by a sender that holds
``sym_valid`` high from the first cycle of the clearing sweep::

    every queue filled from the start of the clearing sweep, 1152 words, 12 lanes
      last word written in its queue in cycle 9727 from the start of the sweep (324.2 chips)
    every queue filled from the start of the clearing sweep, 1536 words, 16 lanes
      last word written in its queue in cycle 12799 from the start of the sweep (426.6 chips)

The first word is taken 514 cycles after the sweep starts, the words 8
cycles apart, and the last reaches its queue 5 cycles after its take: 519 +
8 (W - 1) cycles for W words. The ring at full rate gives 9,731 cycles at 12
lanes and the same 12,799 at 16. The plan's estimate of about 307 and 410
chips counted only 8 cycles a word. From the release of ``core_rst_n`` the
reset synchronizer adds 2 cycles.

Accesses behind a longer refill
-------------------------------

The arbiter holds the access unit off only while the refill stage holds a
4-chip refill whose lane operation fits (``refill_first``), so a word or a
ring access can start while a 4-chip request waits behind a longer refill.
The model counts them as follows, each in model terms and in the RTL's
signals:

* A pair shows a 4-chip candidate while a 4-chip request heads its waiting
  requests, the pair has a free buffer entry and it sits out no grant. In the
  grant unit that is ``eligible[p]`` (``cand_valid & ~grant & ~granted``)
  with ``cand_class[p] == 0``.
* The request waits behind a longer refill while some pair shows a 4-chip
  candidate and the refill register holds a refill of a longer slot period
  (``refill_valid`` with ``refill_class != 0``).
* An access is granted in the cycle in which the access unit starts it
  (``access_go``), input word or ring access alike.
* The count restarts in every cycle in which no 4-chip request waits in any
  pair (in the model, no waiting request of ``Pslot`` 4 in any pair; in the
  lane pairs, no slot in the waiting state with class 0).

.. list-table::
   :header-rows: 1

   * - count
     - 12 lanes
     - 16 lanes
   * - most accesses between two restarts, legal loads and ``sf4_takes``
     - 2
     - 2
   * - most accesses while pairs show a 4-chip candidate without a break
     - 1
     - 1
   * - most in one load (SF 4 partners packed, port and ring held 952 chips)
     - 9
     - 14

The first two maxima are the same on the unpaced port, at 14, 18 and 20
lanes, and over the scenarios and cases of the built size and of
``--all-sizes``. Loads with 2 counts between two restarts include the packed
SF 4 partner loads with the port held and the packed 16 SF 4 codes with the
port held, none with a refill late. The bound for the assertion is therefore
2 between two restarts. The design review of the paced port counted 4 such
grants at 12 lanes and 7 at 16 in one case, with an instrumented copy of the
model that is not in the repository. Its count is not reproduced exactly.
Over the packed 16 SF 4 codes with the port held valid the model counts 2 in
all at 12 lanes and 7 at 16 on the paced port, 7 and 10 on the unpaced one.

Open and unchecked
------------------

* ``model/make_cases.py`` counts the fill words of a partner case with the
  scheduler model, which now paces the port, so it writes 8 cases again with
  fewer fill words (``sf4_partners``, ``sf4_partners_spread``,
  ``sf4_partners_ring``, ``sf4_partners_spread_full``, ``sf8_partners_full``,
  ``sf16_partners_full``, ``sf8_partners_spread_full`` and
  ``sf16_partners_spread_full``, 719 instead of 1,471 in
  ``sf8_partners_full``). The committed cases were not written again here,
  and ``--cases`` compares the cases as they are built now, not the
  committed files. The bench runs above played the committed files.
* The model's ring timing is approximate, as the two cases with ring traffic
  show.
* On 7ef4a5e the sign-off bench run ``+test=workload`` fails at its first
  ``ID`` read (``0x43530c21``, the case expecting ``0x43530c11``), and
  ``model/csum_model.py`` still gives the old ``ID``. Neither belongs to the
  model of the scheduler, and neither was changed here.
* The port sweep tries periodic senders at every phase and 20 of random
  spacing, not the worst spacing pattern.
