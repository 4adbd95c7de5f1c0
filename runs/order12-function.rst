Order12-function: function sign-off with 4-chip refills first at 12 lanes
=========================================================================

Commit fcc1a77 made the scheduler serve new refill reads of 4-chip slots
ahead of input words and ring accesses at every lane count, where the
12-lane revisions of release 1.1 served words first. The reason is row 45
of the derivative's design review and the pending row
``scheduler_worst_cases``: with the symbol port at full rate, the legal
burst of the 16 SF 4 codes with partner takes at one flip missed its flip by
4 cycles at 12 lanes. Run order12-fail showed the same miss in the RTL with
the cases ``sf4_port_packed`` and ``sf4_port_spread``. The same commit gave
the 12-lane build its identification ties, with ``ID`` bits 7:4 reading 1,
and the reference model, bench, patches and cases followed in later commits
(0x4353_0C11, 0C12 and 0C13). Only the ``ID`` read of the three 12-lane
``workload`` cases changed when the cases were written again.

The port cases
--------------

One bench run of ``+test=sf4_port_packed +then=sf4_port_spread`` was made
on each order with the simulator, from the bench and cases of commit
5d3e0e8. The old order is the RTL of that commit with the lane-count
condition of ``refill_first`` put back (``LANES >= 16``) in a copy outside
the repository.

.. list-table::
   :header-rows: 1

   * - order
     - result
   * - words first (release 1.1)
     - fails at chip 1,280 of ``sf4_port_packed``, stream 6, I 7 Q 18
       against -7 42, as in run order12-fail
   * - 4-chip refills first
     - both cases pass, every chip compared, 692 words taken in each

The failing run printed::

    ERROR at 949986.9 ns, core edge 109434: chip mismatch at chip 1280, stream 6: expected I -7 Q 42, seen I 7 Q 18
    BENCH FAIL

and the passing one::

    [117229] 1536 chips compared, 692 words taken, 1789 cycles with a word held back, 815 ring accesses
    [234478] 1536 chips compared, 692 words taken, 1825 cycles with a word held back, 815 ring accesses
    BENCH PASS

The rows of ``signoff/pending`` for the miss (``scheduler_worst_cases`` and
the bench, coverage and mutant rows of the three 12-lane revisions) were
removed. ``python3 model/scheduler.py --lanes 12`` keeps 0.87 chips on every
legal worst case, the two port cases included, and exits 0.

Sign-off
--------

``signoff run CONFIG --only design,bench,coverage,mutants -j 4`` ran for each
revision. The ECO configurations were read without their include of the
frozen list, which only the layout ECO stages write. The patched copies were
made first with ``make eco-src``, ``make metal-src`` and ``make TOP=csum16
eco-src``. The 12-lane runs were made at commit 69ad05d and the 16-lane runs
at commit 02c6f5e, whose RTL and bench sources are the same.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - lines
     - branches
     - mutants, all and control
     - simulation (s)
   * - order12-function
     - ``csum``
     - 98.8% (1,231 of 1,246)
     - 98.0% (480 of 490)
     - 28 of 30, 18 of 20
     - 38.8
   * - order12-eco-function
     - ``csum-eco``
     - 98.3% (1,236 of 1,258)
     - 97.4% (483 of 496)
     - 28 of 30, 18 of 20
     - 23.8
   * - order12-metal-function
     - ``csum-metal``
     - 98.8% (1,243 of 1,258)
     - 98.0% (486 of 496)
     - 28 of 30, 18 of 20
     - 35.6
   * - order12-csum16-function
     - ``csum16``
     - 98.2% (1,224 of 1,246)
     - 97.6% (478 of 490)
     - 28 of 30, 19 of 20 (one more proved equivalent)
     - 31.8
   * - order12-csum16-eco-function
     - ``csum16-eco``
     - 98.3% (1,236 of 1,258)
     - 97.6% (484 of 496)
     - 28 of 30, 19 of 20 (one more proved equivalent)
     - 32.9

The two 16-lane runs were made before the merge with the re-arm cases of
every context slot. After that merge (commit 172df2f) both were run again
with the lists of record rearm16: the same coverage, mutants and survivors,
in 33.3 s and 36.7 s.

Every check passed in every run, each ending in ``SIGNOFF PARTIAL`` for the
checks that ``--only`` left out. The base run printed::

    PASS  bench        16 of 16 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 776 s
            note: survivor 16 (all): rtl/csum_sram_512x64.sv:19: u_bist.bus_ren stuck at 1 at pin A_BIST_REN of u_sched.u_active.u_macro
            note: survivor 24 (all): rtl/csum_lane_pair.sv:566: bit 0 of the value after 'if (raise && stage_slot == 5'(k)) begin' stuck at 0, in the logic of g_pair[2].u_pair.slot_idle (Yosys's $mux, pin Y, bit 0 of 2)
            note: survivor 98 (control): rtl/csum_scheduler.sv:219: '!sweeping' stuck at 1 in '!sweeping & !hold', in the logic of u_sched.u_grant.enable
            note: survivor 101 (control): rtl/csum_accumulators.sv:18: u_accum.last is never reset

The three 12-lane revisions leave the four survivors that the bench notes
list with their reasons (16, 24, 98 and 101), and the 16-lane revisions
their three (14, 17 and 99). Mutant 24 holds one idle flag at 0, which only
adds reads of the active SRAM. A copy of the RTL with every idle flag of
every slot held at 0 passed the run of the two port cases too.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run release-1.1)
     - this run
   * - mutants caught, ``csum``, all and control
     - 93% and 90%
     - 93% and 90%
   * - mutants caught, ``csum-eco``, all and control
     - 97% and 90%
     - 93% and 90%
   * - mutants caught, ``csum-metal``, all and control
     - 93% and 90%
     - 93% and 90%
   * - bench simulation, ``csum``, ``csum-eco``, ``csum-metal`` (s)
     - 39.0, 18.7, 32.7
     - 38.8, 23.8, 35.6

The ECO revision's draw now leaves mutant 24 as well, which release 1.1's
draw caught, for the reason given above. The four-state runs (``make
xcheck``, ``eco-xcheck``, ``metal-xcheck``, and ``TOP=csum16`` ``xcheck`` and
``eco-xcheck``) passed, each reading its own ``ID``. A run with the wrong
revision (``+revision=05``) failed on ``ID read 0x43530c11``. ``make lanes20``
passed, and ``python3 model/test_model.py`` passed 19 tests.

Not run
-------

* No layout, gate-level simulation, equivalence check or timing of the
  12-lane revisions was made from this RTL. Their layouts must be rebuilt,
  and the metal revision's synthesis needs the spare list of the rebuilt ECO
  layout.
* The bench times above come from a machine that ran two sign-offs at once.
