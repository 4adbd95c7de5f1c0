Behind-bound: the behind_longer_refill check counted as the scheduler model counts
==================================================================================

Run paced-checks bound ``behind_longer_refill`` at 1 access in one wait, the
most that the bench had shown, because the scheduler model did not count
these accesses yet. Commit fb6bae5 gave the model its count (run
scheduler-paced): the accesses started while a lane pair shows a 4-chip
candidate and the refill stage holds a refill of a longer period, counted
until a cycle in which no 4-chip request waits in any pair. Over the legal
loads at 12 to 20 lanes the model counts at most 2, which the specification
states as the bound. Commit 253d92c makes the check count the same way, with
that bound at every lane count. The RTL and the model are unchanged.

First mapping
-------------

The first version took the terms as run scheduler-paced gives them in the
RTL: a pair shows a candidate while ``eligible[p]`` holds with
``cand_class[p]`` 0, and a request waits while its slot is in the waiting
state with class 0. Two runs at 12 lanes then failed::

    ERROR: tb/csum_assertions.sv:100: behind_longer_refill: 3 accesses started behind a longer refill by core edge 81051, none since edge 81015 without a waiting 4-chip request, bound 2
    ERROR: tb/csum_assertions.sv:100: behind_longer_refill: 3 accesses started behind a longer refill by core edge 109701, none since edge 109665 without a waiting 4-chip request, bound 2

(``sf4_packed_full`` and ``sf4_port_packed``). To see which count was
wrong, a copy of the model in the build folder printed every grant, lane
operation, access and counted access, playing the committed case with its own
fill words, and a bind of the bench, also not kept, printed the same events
and both terms in every cycle. Model cycle ``t`` is bench edge ``start_cycle
+ t + 1``. On ``sf4_partners_full`` at 12 lanes, where the model counts 2,
the grants, the accesses and the refill stage agreed in all 36,230 cycles
compared, those of edges 42,060 to 96,070 in which the model was not idle.
The bench still counted 17 accesses there against the model's 8:

.. list-table::
   :header-rows: 1

   * - term
     - cycles that differ
     - at the changes
   * - candidate shown, ``eligible[p]`` with class 0 now
     - 293
     - rises one cycle before the model's at 289 of 291 rises, falls with it
   * - request waiting, slot waiting with class 0 now
     - 918
     - rises two cycles before the model's at all 266 rises, falls one
       cycle after it at all 386 falls

The model's cycle of a candidate is the cycle in which the refill stage can
load it, since its grant puts the refill into the stage in the same cycle.
In the RTL the candidate register shows it one cycle earlier, and the grant
unit loads it at the next edge. A request joins the model's queue two
cycles after its slot enters the waiting state and leaves it in the cycle of
its grant, one cycle before the slot leaves the waiting state. The RTL terms
in run scheduler-paced are therefore one cycle early, and this record
replaces them.

Terms of the check
------------------

.. list-table::
   :header-rows: 1

   * - model
     - bench, from the signals of ``csum_scheduler`` and ``csum_lane_pair``
   * - a pair shows a 4-chip candidate
     - the pair was eligible with class 0 in the cycle before, and
       ``grant[p]`` is low now
   * - the refill stage holds a longer refill
     - ``op_valid & !op_urgent``, that is ``refill_valid`` with
       ``refill_class`` not 0
   * - an access is granted
     - ``access_request & access_go``
   * - a 4-chip request waits
     - a slot in the waiting state with class 0 in this cycle and two cycles
       before, other than the one that the pair takes its grant for now
       (``granted`` and ``shown_slot``)

The check now runs at the core clock, so the history holds in cycles in
which the scheduler's clock is gated. With these terms no cycle of
``sf4_partners_full`` differed in either term, and the counted accesses and
restarts fell on the same edges:

.. list-table::
   :header-rows: 1

   * - lanes
     - accesses counted (edge, count), model and bench
   * - 12
     - 73,160 1, 73,191 2, 80,631 1, 88,399 1, 88,520 1, 88,543 2,
       95,960 1, 95,983 2
   * - 16
     - 65,143 1, 72,942 1, 73,431 1, 80,839 1, 88,302 1, 88,791 1

The same comparison of the counted accesses, up to the last modelled chip,
ran on 19 cases. In 14 the events were the same: ``sf4_partners``,
``sf4_partners_full``, ``sf4_partners_spread``,
``sf4_partners_spread_full``, ``sf4_spread_full`` at 12 and 16 lanes, and
``sf4_port_packed_spaced``, ``random1``, ``ring_cuts`` and ``sf4_takes`` at
12. The other five part from the model at a ring access, before their first
differing count:

.. list-table::
   :header-rows: 1

   * - case
     - first differing access, bench / model
     - most counted, bench / model
   * - ``sf4_packed_full``, 12 and 16 lanes
     - ring read at edge 57,670 / 57,631
     - 2 / 1
   * - ``sf4_port_packed``, 12 lanes
     - ring read at edge 86,320 / 86,281
     - 2 / 1
   * - ``sf4_partners_ring``, 12 lanes
     - word at edge 65,573, where the model serves a ring write at 65,571
     - 1 / 2
   * - ``sf4_partners_ring``, 16 lanes
     - word at edge 65,574, where the model serves a ring write at 65,572
     - 2 / 2

In ``sf4_packed_full`` at 12 lanes the fourth ring read reaches the access
unit at edge 80,710 in the bench and 80,706 in the model, and the burst of
chip 1,280 then runs a few cycles apart in the two. The model's ring timing
is that approximate (run scheduler-paced).

Results
-------

Figures of commit 253d92c, with 4 simulator threads on a machine with a load
of 11 to 13 on 15 cores. The times include building each run.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - before, most in one wait (run paced-checks)
     - after, most between two restarts
     - time
   * - ``make bench-checks``
     - 12 of 12 pass
     - 1
     - 2 (``sf4_port_packed +then=sf4_port_spread``)
     - 71 s
   * - ``make TOP=csum16 bench-checks``
     - 12 of 12 pass
     - 1
     - 1
     - 67 s
   * - ``make bench-eco-checks``
     - 12 of 12 pass
     - 1
     - 2 (``sf4_port_packed +then=sf4_port_spread``)
     - 49 s
   * - ``make bench-extra``
     - 15 of 15 pass
     - 1
     - 2 (``sf4_partners``, ``sf4_partners_full``, ``sf4_packed_full``)
     - 40 s
   * - ``make bench16-extra``
     - 15 of 15 pass
     - 1
     - 2 (``sf4_partners_ring``, ``sf4_packed_full``)
     - 47 s
   * - ``make bench-eco-extra``, ``make bench-metal-extra``, ``make
       bench16-eco-extra``
     - 16 of 16 pass in each
     - 1 (``arm_lead``)
     - 2 (``arm_lead`` and the 12-lane or 16-lane cases above)
     - 47, 47 and 50 s
   * - ``make lanes-sim``, the six full-rate partner cases at 14, 18 and 20
       lanes
     - 18 of 18 pass
     - no bound
     - 2 at 14 lanes (``sf4_partners_full``), 1 at 18 and 20
     - 95 s
   * - ``make broken-rtl``
     - 5 of 5 fail on their check
     -
     -
     - 5 s

The most between two restarts is therefore 2 at 12, 14 and 16 lanes and 1
at 18 and 20, on the bound. The changed report line of ``csum_tb`` leaves the
sign-off bench as it was: ``signoff run signoff/csum.toml --only
design,bench`` and the same for ``csum16.toml`` passed 16 of 16 items (runs
44 s and 41 s in all).

Broken RTL
----------

The copy whose grant order takes the longest period first still fails on
the check at both lane counts::

    pass: behind_longer_refill (csum, +test=ring +seed=11): the run failed on behind_longer_refill, simulator exit 1, 1.1 s
      ERROR: tb/csum_assertions.sv:136: behind_longer_refill: 3 accesses started behind a longer refill by core edge 39942, with 4-chip requests waiting since edge 39928, bound 2
    pass: behind_longer_refill (csum16, +test=ring +seed=11): the run failed on behind_longer_refill, simulator exit 1, 1.4 s
      ERROR: tb/csum_assertions.sv:136: behind_longer_refill: 3 accesses started behind a longer refill by core edge 39908, with 4-chip requests waiting since edge 39808, bound 2

The ``first_words`` patch no longer applied after commit c17ecca sized the
pace counter with ``PACE_BITS``, so ``make broken-rtl`` failed that line.
Commit bd30a1f writes the same edit against the current line, and the
``resets +edges`` run fails first on ``first_words`` again.

Not checked
-----------

* The comparison with the model covers cases at 12 and 16 lanes, and cases
  with ring traffic near a burst only up to the ring access at which the two
  part. It was not made at 14, 18 or 20 lanes.
* The model's own maximum of 2 comes from its schedules. Where the bench
  and the model part at a ring access, the bench's counts are its own: they
  stayed at or below 2 in every run above, and no run reached the bound's
  failing count.
* Coverage, mutants and gate-level runs were not repeated. The check is not
  part of the sign-off bench, whose only change is the report line.
