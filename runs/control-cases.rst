Control-cases: bench cases for the control rows of the refill-order review
==========================================================================

Rows 53, 54, 60 and 61 of the review of the refill order from release 1.3
left testbench cases open. This run added them, or found them already in
the sign-off runs, on the frozen RTL. The bench was built with Verilator as
sign-off builds it, and the figures below that come from inside the block
were read by a probe module bound into a copy of the bench outside the
repository.

Identification (row 60)
-----------------------

No new run was needed. ``+test=ring +seed=11`` stands in the sign-off list of
every build and reads ``ID`` twice, once after the sweep and once after a
write to it, against the bench's value for the build: 0x4353_0C11, 0C12 and
0C13 at 12 lanes, 0x4353_1001 and 1002 at 16. Every wait for core ready
after a sweep also fetches ``ID`` and compares it, and the ``workload`` case
of each revision reads it against the reference model. All five lists
passed (table below).

The frozen-cell counts of release 1.3 stand in runs order12-eco (197 cells
added, removed, resized or moved, ``eco_cells=197`` in the sign-off figures)
and order12-metal (no cell changed, 18 spares, ``metal_cells=0``). Both
sign-off runs left DRC, LVS and the antenna check out.

Reset check (row 61)
--------------------

The check of ``sym_ready`` at a core reset began at the second edge of the
reset and ended 512 edges after the release, so it did not cover the first
edge after the assertion nor the two synchronizer cycles. It now fails on
``sym_ready`` high at any edge of a core reset after the first, and at
edges 0 to 514 after the release (512 in test mode and after a BIST exit).
The block first shows ``sym_ready`` high at edge 517 after every release of
the ``resets`` run (90 releases).

Two copies of the RTL were run with the bench before and after the change:

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - ``resets`` run, bench before
     - ``resets`` run, bench after
   * - sweep 3 cycles short (ends at count 508)
     - pass
     - fails at the first release
   * - ``sym_ready`` flop reset synchronously
     - fails after the first core reset, on the word taken during it
     - fails at edge 1 of the first core reset

::

    ERROR at 4561.3 ns, core edge 514: sym_ready high 514 cycles after the release, before the 2 synchronizer and 512 sweep cycles ended
    BENCH FAIL

A copy with the reset synchronizer bypassed raises ``sym_ready`` at edge 515
and passes both benches, since the register block's ready flag and the port
register add three cycles beyond the rule.

Ring reset in a held write (row 54)
-----------------------------------

The new case ``ring_cuts`` (12 lanes, and ``lanes16/ring_cuts``) runs the 16
SF 4 codes and 21 arming writes to ``PENDING_HI`` of idle slots, each cut by
a ring reset of 4 ring cycles asserted 36 ns into ring cycle 0 to 20 after
its acceptance. A read of the same register follows in the first cycle
after the synchronized release and must return the new offset with the arm
bit. The writes start in cycle 15 of the chip before a 4-chip flip. A first
try at cycle 8 reached the arbiter before the burst and waited 5 cycles, so
the phase was moved. The probe then read, at both lane counts:

::

    DBG access start 50298 pr 50300 done 50326 wait 26 phase 28
    DBG access start 50658 pr 50660 done 50686 wait 26 phase 28
    DBG access start 51017 pr 51019 done 51046 wait 27 phase 27

Every one of the 21 writes waited 22 to 30 cycles in the arbiter. With the
write done about 32 core cycles after its acceptance, the resets from ring
cycle 7 on find it done, and the read after the reset never reaches the core
while the write still waits. That part of the row stays open.

A copy of the RTL whose parameter request turns a write into a read once
the ring side's request has fallen (``pr_write = held_write &
request_sync``) passes all twelve sign-off runs of ``csum`` and fails the
case:

::

    ERROR at 438127.4 ns, core edge 50465: read of 0x1001 after a write cut by a ring reset 0 ring cycles after its acceptance: status 0x01 data 0x00000000, expected 0x01 and 0x00010003

and the same at ring cycles 1 to 3, then at the reads after the takes.

Late arm in the ECO revision (row 53)
-------------------------------------

The ECO case ``arm_lead`` runs 14 SF 4 codes and arms code 3 of carriers 0
and 1 on lane B of two slots whose lane A runs an SF 4 code. The first arm
executed at chip 728 cycle 9, ``N - P - 36`` for its boundary at chip 768.
Two filler words took the port as the burst of that chip started, and word
0 waited at the port from chip 729 cycle 1 to cycle 26, 64 cycles before its
deadline (cycle 0 of chip 732). The second arm executed at chip 987 cycle 17
(``N - P - 33``), and its word 0 was taken at chip 988 cycle 3, three cycles
after its deadline, and still reached the queue before the refill of its
take. Neither underran. A copy of the case that offers the first channel's
words only from chip 766, after the refill request of its take, fails:

::

    ERROR at 542087.4 ns, core edge 62441: ring read mismatch at event 221: register 0x0003 reads 0x00000001, expected 0x00000000 under mask 0x0000000d

The scheduler model (``python3 model/scheduler.py``), which plays every case,
kept both new cases with no deadline missed. Every existing case was written
again by ``model/make_cases.py`` for every revision and lane count and came
out byte for byte as before.

Sign-off lists
--------------

``signoff run CONFIG --only design,bench -j 4`` ran for every build on the
tree of commit 9d618f3 (before) and on this branch (after), the ECO
configurations read without their include of the frozen list. Every run
passed. The machine was loaded (load average about 12 on 15 cores), so the
simulation times spread widely. The twelve
runs of ``csum`` were therefore also timed three times each, before and
after in turn, and the best of each summed.

.. list-table::
   :header-rows: 1

   * - build
     - bench, before
     - simulation (s), before
     - bench, after
     - simulation (s), after
   * - ``csum``
     - 16 of 16
     - 52.4 (best of three 35.0)
     - 16 of 16
     - 41.9 (best of three 34.6)
   * - ``csum-eco``
     - 16 of 16
     - 23.9
     - 16 of 16
     - 24.8
   * - ``csum-metal``
     - 16 of 16
     - 43.2
     - 16 of 16
     - 39.6
   * - ``csum16``
     - 16 of 16
     - 37.2
     - 16 of 16
     - 37.9
   * - ``csum16-eco``
     - 16 of 16
     - 44.2
     - 16 of 16
     - 38.6

The extra runs passed first with the same command on a
copy of each design file that lists them alone: ``ring_cuts`` in 0.4 s at
12 lanes and 1.2 s at 16, ``arm_lead`` in 0.8 s in ``csum-eco``. The case
``arm_lead`` also passed in the benches of ``csum-metal`` and
``csum16-eco``. After the merge with the partner runs they moved into the
lists of ``make bench-extra``, ``make bench16-extra`` and ``make
bench-eco-extra``, where the ring cut became event kind 8, and passed there
in 1.6 s, 2.3 s and 1.9 s (simulator, build included).

Mutants
-------

``signoff run CONFIG --only design,bench,mutants -j 4`` ran for ``csum`` and
``csum16``. Both left the survivors that the bench notes give, with the
same counts as in runs order12-function and rearm16:

.. list-table::
   :header-rows: 1

   * - build
     - caught, all and control
     - survivors
   * - ``csum``
     - 28 of 30, 18 of 20
     - 16, 24, 98, 101
   * - ``csum16``
     - 28 of 30, 19 of 20 (one more proved equivalent)
     - 14, 17, 99

Not run
-------

Coverage and the gate-level runs were not run, and neither were the
mutants of ``csum-eco``, ``csum-metal`` and ``csum16-eco``.
