bist-short
==========

Commit 1e246e7 mends two faults of the RTL. The bench of commit d2f670b adds
a run and a check that each fail on the RTL before it, that of commit
6ec69c9, and pass on 1e246e7. The figures below come from that bench, run by
the simulator on a copy of each RTL in the build folder, except where the
bench of 1e246e7 is named.

Short BIST requests
-------------------

On 6ec69c9 the force-off of the carriers lasted only while BIST was active,
and the applied mask is cleared only at a chip start. A request of a few
cycles keeps BIST active for 13 edges when the drain finds the scheduler
idle, so an entry and exit between two chip starts left the carriers
applied after the exit sweep. The output stage also kept the carriers of the
chip in flight, so its ``chip_stb`` carried data where it rose after BIST
had ended. 1e246e7 holds the force-off until a chip start has cleared the
applied mask, and clears the chip-in-flight mask while blanking.

The ``bist_short`` run needs the carriers applied and data on every carrier
before each request. After a BIST exit the carriers would wait for the next
frame start, 38,400 chips away. A core reset stops the counters instead, so
the mask written before the next strobe applies at that strobe, and sets
armed before it are taken at chip 256. Each request then costs about 11,800
core cycles. A first version used an SF 4 channel and requested at chip 258,
right after the flips of the idle slots. The drain then took up to 10 more
cycles and only phases 1 to 9 leaked on 6ec69c9 (177 of 660 requests). With
records of 128 chips or more and requests from chip 300 the drain takes no
cycle.

The first errors on 6ec69c9 and on the two copies that restore one half of
the mend each (``make broken-rtl``)::

    ERROR at 300462.5 ns, core edge 34604: bist_zero_chips: chip_stb 31 edges after the request edge 34572 (phase 2, 17 cycles) carries 0000000000000000000d00000000fff40000000000000000000000000000fff5
    ERROR at 307207.4 ns, core edge 35382: bist_carriers_off: CARRIER reads 0x000000f0 after the exit sweep of a request of 17 cycles at phase 2, expected 0

With ``+keep_going``, requests that fail each check at 12 lanes:

.. list-table::
   :header-rows: 1

   * - RTL
     - 30 requests of seed 1, chip leaked / carriers left on
     - 660 requests of ``+bist_product``, chip leaked / carriers left on
   * - 6ec69c9
     - 11 / 8
     - 282 / 216
   * - ``bist_force_off`` copy
     - 0 / 8
     - 0 / 216
   * - ``bist_chip_mask`` copy
     - 11 / 0
     - 282 / 0
   * - 1e246e7
     - 0 / 0
     - 0 / 0

On 6ec69c9 the 30 requests give the same figures at 16 lanes. Every leaking
request was first sampled at phase 1 to 19, with lengths up to 22 cycles at
phases 1 to 3 and up to 6 at phase 19. The carriers stayed on from phases 1
to 16, up to 21 cycles at phase 1 and 6 at phase 16. The product took 68 s
on 1e246e7, and the run of 30 requests 3.8 to 4.6 s in each revision.

Core-ready flag
---------------

On 6ec69c9 ``core_rst_n`` cleared the ring node's core-ready synchronizer
asynchronously, and its output decided ``accept``, ``req``, ``result_code``
and the status byte at the same ring edge. ``ready_sync_edge``, bound into
the node in the simulator's runs, fails when that output changes between
rising ring edges with the ring reset released::

    ERROR at 826639.8 ns, core edge 95224: ready_sync_edge: ready flag changed between rising ring edges

That is the first core reset of ``resets +seed=5`` on 6ec69c9 and on the
``ready_core_reset`` copy. With ``+keep_going`` the check fails at 29 of the
30 core resets of ``bist_short``. On 1e246e7 the flag changed 300 times in
``resets +seed=5``, each time at a ring edge or in a ring reset.

The ``+edges`` run of the 16-lane sign-off list expected status 0x03 for a
read whose status byte is sampled one or two ring edges after a core reset
asserts. On 1e246e7 the node accepts such a read and the core fails it, so
with the bench of 1e246e7 the run failed at 12 and 16 lanes, and the
``first_words`` line of ``make broken-rtl`` failed first on the same error::

    ERROR at 25687.4 ns, core edge 2948: read sampled 1 ring edges after a core reset was asserted: 9 bytes, status 0x01, expected 0x03

The run now takes 0x03, or 0x01 followed by a fetch that must return 0x03.
All six reads are accepted and failed on 1e246e7, and none on 6ec69c9. With
the fetch required to return 0x01 in a copy of the bench, the new check
failed at the first read.

Lists on d2f670b
----------------

With the bench of 1e246e7, ``make TOP=csum16 bench-checks`` failed the
``+edges`` run as shown above. On d2f670b every list passes.

.. list-table::
   :header-rows: 1

   * - target
     - runs as listed
     - time
   * - ``make bench-checks``, 12 and 16 lanes
     - 12 of 12 each
     - 64 s, 57 s
   * - ``make bench-eco-checks``, 12 and 16 lanes
     - 12 of 12 each
     - 39 s, 53 s
   * - ``make bench-extra``, ``make bench16-extra``
     - 17 of 17 each
     - 33 s, 42 s
   * - ``make bench-eco-extra``, ``make bench-metal-extra``, ``make
       bench16-eco-extra``
     - 18 of 18 each
     - 40 s, 41 s, 45 s
   * - ``make broken-rtl``
     - 19 of 19
     -
   * - ``signoff run --only design,bench``, ``csum`` and ``csum16``
     - PASS, 16 of 16 bench items each
     - 35 s each

The simulator ran two threads in each of two targets at a time, on a machine
shared with other work. The whole bench folder also builds with Verilator
5.046, where ``bist_short`` passes as well.

Not checked
-----------

The run covers lengths of 1 to 22 cycles, and no longer request was made.
A split outcome of ``accept``, ``req`` and the status byte needs timing and
is not shown by any zero-delay run, so the check stands for the structure
that could cause it. ``bist_short`` is not among the sign-off runs, so it
has no gate-level, coverage or mutant run. The sign-off bench of the three
ECO-derived revisions was not run, because their configurations need the
frozen list of the layout ECO. The product of all phases and lengths ran at
12 lanes only.
