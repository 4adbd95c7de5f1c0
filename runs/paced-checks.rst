Paced-checks: the paced port and the arbiter's rules checked by the bench
==========================================================================

Commit 7ef4a5e made the input unit pace the symbol port itself, 8 cycles
between taken words. The arbiter's rules that the pacing relies on were not
checked by any run, and the reset runs took the first word after a release
without looking at when. Commits 9fffaf8 and b2ac0f9 add the checks and the
resets at the port's pacing, ee0788d and 1b6dc82 the broken-RTL runs and the
simulator targets. The RTL is unchanged.

Where the checks run
--------------------

The first attempt bound all three checks into the RTL modules from a file
of the sign-off bench. The design check refused it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/csum_assertions.sv:129 bind csum_input, tb/csum_assertions.sv:136 bind csum_scheduler

The spacing of taken words is seen at the pins, so ``port_spacing`` moved
into ``csum_tb`` and runs in every build of the bench, sign-off, netlists and
mutants included. ``fitting_refill_hold`` and ``behind_longer_refill`` need
the scheduler's own signals. Their file stays out of the design
descriptions and is compiled only in the simulator's runs, which take every
file of the bench folder: the runs beside the lists, and the sign-off lists
again with ``make bench-checks`` and ``make bench-eco-checks``. Sign-off's
bench, gate-level and mutant runs do not have them.

Accesses behind a longer refill
-------------------------------

``behind_longer_refill`` counts, for each wait of a 4-chip request behind a
longer refill in the refill stage, the accesses that start. Every run of the
sign-off lists and of the lists beside them showed at most 1 access in one
wait at both lane counts, including ``workload`` and ``backpressure`` on a
case with the paced ``ID`` event (below). The bound is that figure, 1 at 12
and 16 lanes, until the scheduler model counts these grants.

.. list-table::
   :header-rows: 1

   * - run
     - 12 lanes: most in one wait, in all, waits
     - 16 lanes: most in one wait, in all, waits
   * - ``sf4_port_packed +then=sf4_port_spread``
     - 1, 12, 46
     - not in the 16-lane list
   * - ``sf4_packed +then=sf4_spread``
     - not in the 12-lane list
     - 0, 0, 76
   * - ``ring +seed=11``
     - 1, 6, 24
     - 1, 8, 39
   * - ``sf4_partners +window_words``
     - 1, 15, 39
     - 1, 23, 71
   * - ``sf4_partners_ring +window_words``
     - 1, 18, 42
     - 1, 23, 70
   * - ``sf4_partners_spread_full``
     - 1, 14, 50
     - 1, 18, 55
   * - ``workload`` / ``backpressure +seed=7``
     - 1, 4, 626 / 1, 21, 626
     - 1, 8, 1,029 / 1, 47, 1,003
   * - ECO revision, ``arm_lead``
     - 1, 10, 29
     -

In ``sf4_port_packed`` the burst of chip 1,280 gave 7 such accesses, each in
a wait of its own (chips 1,280 to 1,293). The design review's count for the
16 SF 4 codes, 4 accesses at 12 lanes and 7 at 16, is a count over the
burst, not over one wait.

Broken RTL
----------

``make broken-rtl`` passed 5 of 5 in 5 s, each run failing first on its
check::

    pass: port_spacing (csum, +test=ring +seed=11): ... 0.3 s
      ERROR ... core edge 12630: port_spacing: words taken at edges 12626 and 12630, 4 cycles apart, at least 8 required
    pass: fitting_refill_hold (csum, +test=sf4_port_packed): ... 0.9 s
      ERROR at 700020.3 ns, core edge 80636: fitting_refill_hold: access started beside a fitting 4-chip refill
    pass: behind_longer_refill (csum, +test=ring +seed=11): ... 1.2 s
      ERROR at 346753.0 ns, core edge 39937: behind_longer_refill: 2 accesses, bound 1
    pass: behind_longer_refill (csum16, +test=ring +seed=11): ... 1.2 s
    pass: first_words (csum, +test=resets +edges +seed=9): ... 1.4 s
      ERROR ... first_words (both resets in traffic, phase 0, word waiting): second word taken 9 cycles after the first, expected 8

With the bound at 4 the reversed grant order failed ``sf4_port_packed`` on a
chip (chip 1,284) and not on the check, which took 5 accesses only in the
``ring`` run. The runner itself failed a list with a patch that breaks
nothing in the chosen case (``the run passed``) and with a missing patch.

Resets at the port's pacing
---------------------------

Every core reset of the ``resets`` runs took its first word at edge 517
after the release, where ``sym_ready`` first rose, and the second 8 edges
later, at both lane counts: the eight phases in traffic (pace counter 7 to 1,
and ``sym_ready`` high at phase 7), the random-time resets in BIST and in
random traffic, and both resets at each phase in the ``+edges`` run. The
``resets +seed=5`` run of the sign-off bench grew from 321,018 to 325,013 edges.

Sign-off
--------

At commit 0246824 the sign-off bench passed 10 of 12 runs at 12 and 16
lanes. ``workload`` and ``backpressure`` fail on the ``ID`` read of their
case, which still expects the value of release 1.3 until the cases are
written again (``register 0x0000 reads 0x43530c21, expected 0x43530c11``).
The runs beside the lists passed except the four listed misses, which now
pass and are expected to, for the same reason.

For the figures below the two ``workload`` cases were written by the case
generator with the paced ``ID`` in a copy of the model, whose output differs
from the committed case only in that event, and placed in the tree for the
run alone. All twelve runs then passed at both lane counts.

.. list-table::
   :header-rows: 1

   * - figure
     - order12-function
     - paced-checks
     - bound
   * - lines covered
     - 98.8% (1,231 of 1,246)
     - 98.8% (1,238 of 1,253)
     - 90%
   * - branches covered
     - 98.0% (480 of 490)
     - 97.8% (483 of 494)
     - 90%
   * - mutants caught
     - 28 of 30
     - 28 of 30
     - 26 of 30
   * - control mutants caught
     - 18 of 20
     - 18 of 20
     - 14 of 20
   * - simulation of the twelve runs, 12 lanes
     - 38.8 s
     - 41.0 s, machine load 18 on 15 cores
     - about 40 s
   * - simulation of the twelve runs, 16 lanes
     -
     - 43.5 s, against 43.9 s for the bench of ad3d80d at the same load
     - about 40 s

The survivors are those of the base revision, drawn as 16, 24, 97 and 100
since the RTL change of 7ef4a5e. The coverage and mutant check took 8.6
minutes. Not run: gate-level simulation, and coverage and mutants at 16
lanes.
