order12-fail: the 4-chip burst with the symbol port at full rate, 12 lanes
===========================================================================

The scheduler model misses the burst of the 16 SF 4 codes with partner takes
at one flip when the symbol port runs at full rate through it (record
scheduler-16, ``scheduler_worst_cases`` in ``signoff/pending``). The cases
``sf4_port_packed`` and ``sf4_port_spread`` (commit df17aef) put that load on
the 12-lane RTL of commit 010d009, and the sign-off benches of ``csum``,
``csum-eco`` and ``csum-metal`` play them in one run (commit 9f72547). The
run fails at chip 1,280 in all three revisions, as the model predicts.

Load
----

Both cases hold the 16 SF 4 codes on lane A of their slots, and lane B of
the same slots takes a disabled set at chip 1,280. ``sf4_port_packed`` puts
them four to a pair in slots 20 to 23 of pairs 2 to 5, and
``sf4_port_spread`` over all six pairs in slots 21 to 23. Words 0 to 3 of 96
armed SF 512 sets, which are taken only after the case, are queued from chip
1,240 on, six at once and then one every 4 cycles. A probe bound into the
lane pairs and the port of a copy of the bench, which is not kept, measured
the port of the RTL.

.. list-table::
   :header-rows: 1

   * - case
     - ``sym_valid`` high without a break
     - words taken, chips 1,240 to 1,299
     - cycles held back
     - longest gap while held
   * - ``sf4_port_packed``
     - chip 1,240 cycle 0 to chip 1,292 cycle 25
     - 400
     - 1,189
     - 10 cycles
   * - ``sf4_port_spread``
     - chip 1,240 cycle 0 to chip 1,292 cycle 27
     - 400
     - 1,191
     - 12 cycles

Result
------

``signoff run signoff/csum.toml --only design,bench`` (run in
``build/signoff/bench-after``)::

    FAIL  bench        15 of 16 items passed, 44 s
            fail run/test=sf4_port_packed,then=sf4_port_spread: BENCH FAIL, after: ERROR at 949986.9 ns,
            core edge 109434: chip mismatch at chip 1280, stream 6: expected I -7 Q 42, seen I 7 Q 18

The ECO and metal revisions' benches (``signoff/csum_eco.toml``, read without
its include of the frozen list, and ``signoff/csum_metal.toml``) fail the
same run with the same first error, and pass their other eleven runs,
including the runs that now play two cases. Each case alone with
``+keep_going=1000000`` runs to its end, and only chip 1,280 differs::

    ERROR at 949986.9 ns, core edge 109434: chip mismatch at chip 1280, stream 6: expected I -7 Q 42, seen I 7 Q 18
    ERROR at 991527.4 ns, core edge 114220: ring read mismatch at event 944: register 0x0002 reads 0x00000b08, expected 0x00000b00 under mask 0x00000f0f
    ERROR at 1017647.4 ns, core edge 117229: STATUS refill-late flag set
    [117229] 1536 chips compared, 692 words taken, 1189 cycles with a word held back, 815 ring accesses

.. list-table::
   :header-rows: 1

   * - case
     - late refills, RTL (pair, slot)
     - late refills, model
     - chips that differ
     - streams
   * - ``sf4_port_packed``
     - pairs 4 and 5, slot 23, written in cycle 27 of chip 1,280
     - pairs 4 and 5, slot 23, worst slack -0.13 chips
     - 1 of 1,536 (chip 1,280)
     - 6 (carrier 3)
   * - ``sf4_port_spread``
     - pairs 3, 4 and 5, slot 23, written in cycle 27 of chip 1,280
     - pairs 4 and 5, slot 23, worst slack -0.13 chips
     - 1 of 1,536 (chip 1,280)
     - 0, 2 and 6 (carriers 0, 1 and 3)

Cause
-----

The refills of the burst are requested in cycles 24 to 27 of chip 1,276,
each with a take on lane B, so each slot needs three cycles of the active
parameter SRAM. Below 16 lanes the grant unit serves input words ahead of
new refill reads, and every word holds that SRAM in its read and its write
cycle. Slot 23 comes last in the order (smallest class, lowest slot, lowest
pair), so its refills of the highest pairs reach their buffers after the
write window of chip 1,279 (pair 4 of ``sf4_port_packed`` in cycle 28 of
chip 1,279, pair 5 in cycle 5 of chip 1,280). They are written in cycle 27
of chip 1,280, 4 cycles after the slot read of cycle 23 that starts the
flip. That read sees the slot still waiting and sets the refill-late flag,
and the lane sends the other copy of its context word for one chip, which
holds the record built for chip 1,272. The model gives exactly the chips seen
when the late lanes take that record at chip 1,280.

``python3 model/scheduler.py --lanes 12`` runs the two cases among its
worst cases::

    legal: case sf4_port_packed                                        -0.13     2      0       -    73    79
    legal: case sf4_port_spread                                        -0.13     2      0       -    73    79

The model's verdict matches the RTL's. For ``sf4_port_spread`` it has one
late refill fewer than the RTL, as its figures are estimates of the RTL's
cycles. Built for 16 lanes, where 4-chip refills go ahead of words, both
cases keep 0.87 chips in the model, and with that order at 12 lanes they
keep 0.87 chips too, with words queued up to 667 cycles against the limit
of 960.

Bench time
----------

The list stays at twelve runs, so ``sttd_sf512`` and ``swaps`` share a run
in the base and ECO revisions, and ``swaps`` and ``request_flags`` in the
metal revision. The failing run takes about 0.6 s, as it stops at chip 1,280
of its first case. Run to their ends, the two cases take about 1.0 s and
0.6 s. The times below are the sums of the runs' simulator times that
sign-off reports (``--only design,bench``), two rounds of each list taken in
turn with the other, on a busy machine, where they vary by
several seconds. The change stays within that spread. Under this load the
base list comes near the 40 s that sign-off allows with or without the new
run, and on a quieter machine it took 24.5 s before the change.

.. list-table::
   :header-rows: 1

   * - revision
     - list before
     - list after
   * - ``csum``
     - 36.7 s, 40.8 s (12 of 12 pass)
     - 36.0 s, 39.2 s (11 of 12 pass)
   * - ``csum-eco``
     - 20.8 s, 21.5 s (12 of 12 pass)
     - 23.0 s, 25.9 s (11 of 12 pass)
   * - ``csum-metal``
     - 35.7 s, 32.0 s (12 of 12 pass)
     - 37.9 s, 31.6 s (11 of 12 pass)

Open and unchecked
------------------

* The run stands in ``signoff/pending`` for all three revisions until the
  grant order changes. While it fails, sign-off neither measures coverage
  nor draws mutants for the 12-lane revisions, and those rows are listed
  too.
* The gate-level runs were not made, because this build has no netlist.
  ``make signoff`` will fail them on this run, and no row lists them yet.
* The sign-off run stops in ``sf4_port_packed``, so ``sf4_port_spread`` was
  checked only in the run of each case alone.
* The late refills were found with a probe in a copy of the bench, which
  the sign-off bench cannot hold, because it may not reach inside the
  block.
