Paced-review: runs behind the review of the paced symbol port
==============================================================

The review of the change that paces the symbol port (rows 63 to 70 of the
design review) ran the bench on the RTL of commit 7ef4a5e and on copies of
it, to confirm its findings. Every run used the simulator with one seed, as
the extra runs do, and the sign-off bench ran as the sign-off command builds
it. Figures from inside the block were read by a probe module beside the
bench, outside the repository.

Identification values
---------------------

The sign-off bench fails at both lane counts on the ``ID`` read of the
``workload`` case, which ``backpressure`` also plays. The cases and the
reference model still give bits 7:4 as released. The four-state run fails
on the same read.

::

    FAIL  bench        14 of 16 items passed, 43 s
            fail run/test=workload: BENCH FAIL, after: ERROR at 23887.4 ns, core edge 2741: ring read mismatch at event 4: register 0x0000 reads 0x43530c21, expected 0x43530c11 under mask 0xffffffff
    ERROR: tests/xcheck/csum_xcheck_tb.sv:114: 5973.57 ns: ID read 0x43530c21

At 16 lanes the read gives 0x4353_1021 against 0x4353_1001. The other 14
runs of each list pass, ``resets`` among them.

Revision patches
----------------

The ECO copy stops at the bench patch, whose hunk holds the old ``ID_VALUE``
line as context. The metal bench patch fails in the same way on a copy with
the ECO patches applied, and the package hunks of both RTL patches apply
only with fuzz 2.

::

    patch -s -p1 -d build/eco/src --no-backup-if-mismatch < eco/tb.patch
    1 out of 2 hunks FAILED -- saving rejects to file tb/csum_tb.sv.rej

Full-rate partner bursts
------------------------

The extra runs fail at both lane counts because the four listed misses of
each now pass. The other lines pass.

.. list-table::
   :header-rows: 1

   * - run
     - 12 lanes
     - 16 lanes
     - words taken while loaded, least in any 120 cycles, longest gap
   * - ``sf8_partners_full``, ``sf8_partners_spread_full``
     - pass, expected fail
     - pass, expected fail
     - 1,540 in 12,313 cycles, 15, 8 cycles
   * - ``sf16_partners_full``, ``sf16_partners_spread_full``
     - pass, expected fail
     - pass, expected fail
     - 1,509 in 12,065 cycles, 15, 8 cycles
   * - ``sf4_partners_spread_full``
     - pass
     - pass
     - 5,413 in 50,017 cycles (12 lanes), 9, 53 cycles

Spacing copies
--------------

Two copies of the RTL let ``sym_ready`` rise earlier after a taken word, and
ran the sign-off list and the five full-rate partner runs at 12 lanes.

.. list-table::
   :header-rows: 1

   * - RTL
     - least spacing at the port
     - sign-off list
     - SF 8 and SF 16 full-rate runs
     - ``sf4_partners_spread_full``
   * - commit 7ef4a5e
     - 8
     - all but the two ``ID`` reads
     - pass
     - pass
   * - ``sym_ready`` 2 cycles early
     - 6
     - all but the two ``ID`` reads
     - pass
     - pass
   * - ``sym_ready`` 4 cycles early, the released rate
     - 4
     - not run
     - fail at chip 1,536
     - pass

::

    ERROR at 848691.3 ns, core edge 97764: chip mismatch at chip 1536, stream 0: expected I -11 Q -6, seen I -12 Q 11

The input unit alone, with a sender that holds ``sym_valid`` high and an
access unit that answers each word after 3 cycles, took 13 words in 100
cycles, 8 apart. With ``PORT_SPACING`` set to 10 in a copy of the package it
took 25 words, 2 apart, because the 3-bit counter wraps.

In ``sf4_partners_spread_full`` the probe counted 1,257 of 5,593 input
accesses started 4 cycles after the previous one, and at most 5 in any 24
cycles, where the access unit serves the two buffered words after a wait. In
``sf4_partners_ring`` it counted 812 of 3,297.

Not run
-------

The scheduler model was not run, so the 8 cycles and the 7-cycle miss rest
on its earlier records. No ECO or metal revision was simulated, because
their copies cannot be built. The copies with a shorter spacing ran at 12
lanes only, and no run covered 14, 18 or 20 lanes, the ring at full rate
beside the port, synthesis or timing.
