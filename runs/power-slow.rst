Idle power at the slow corner
=============================

The requirements give every target at the slow corner (1.08 V, 125 C), but
``make power-check`` had compared idle with full-load standard-cell power at
the typical corner only. It now runs one power session for each corner, with
the same idle and workload activity, and fails when idle is over 15% of full
load at either. Each session also gives the leakage share and the power of
every unit.

The check was run on the routed layout of route-2, which route-3 signed off,
with the parasitics that the route-3 sign-off run extracted for each corner
and activity from new simulations of its final netlist (4 threads, about two
and a half minutes in all)::

    power idle slow: standard cells 4.980 mW (sequential 1.926, combinational 0.475, clock 2.579, leakage 0.061), macros 0.015 mW
    power load slow: standard cells 42.517 mW (sequential 23.000, combinational 6.285, clock 13.232, leakage 0.065), macros 15.641 mW
    power leakage slow: 0.061 mW in idle (1.2%), 0.065 mW at full load (0.2%)
    pass: idle standard-cell power 11.71% of full load at the slow corner, limit 15%
    pass: idle standard-cell power 11.72% of full load at the typ corner, limit 15%

With the limit lowered to 11.715% the typical corner alone failed, and at
11.7% both failed, each time with exit 2 from make.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - idle (mW)
     - full load (mW)
     - idle / full load
   * - before
     - typical
     - 6.09
     - 51.92
     - 11.7%
   * - before
     - slow
     - not measured
     -
     -
   * - after
     - slow
     - 4.980
     - 42.517
     - 11.71%
   * - after
     - typical
     - 6.085
     - 51.917
     - 11.72%

Diagnosis
---------

Leakage at 125 C is about four times its typical value in this PDK, but it is
still only 1.2% of idle power, so it hardly moves the ratio. The lower supply
of the slow corner takes about 18% off the dynamic power of both states. The
target holds at both corners with 3.3 points of margin, so nothing in the
design was changed.

Idle power is almost all clock power in logic on the free clock. Half of it
is in the output stage (``u_output``: 2.538 mW at the slow corner), whose
rounding and chip output registers (528 flops) are clocked in every cycle but
load once a chip. A clock gate on them, opened in the two cycles of a chip
that load them, would be the first saving if the margin were ever needed. It
would lower full-load power as well, and it needs a new layout and sign-off,
so it was not made. The shared cells, mostly the core clock trunk to the
clock gates, take another 1.065 mW.

Not checked
-----------

- Idle is simulated from reset with no carrier ever switched on. A night-time
  shutdown from full load, in which the accumulators keep their last sums,
  was not simulated.
- The simulations have no timing, so glitch power is not counted.
- The fast corner was not measured.
- An unnamed cell counts for the unit whose cells it drives, so logic between
  units is reported as shared.
