rearm16
=======

Function sign-off of both 16-lane revisions after the re-arm case was
replaced, ``signoff run signoff/csum16.toml --only
design,bench,coverage,mutants`` and the same for ``signoff/csum16_eco.toml``
(rearm16-eco), on the working copy that was committed as a8c9833, the commit
that adds ``rearm_odd`` and ``rearm_even``.

Cause
-----

The earlier run ``rearm_sf512`` moved both lanes of two context slots between
the phases, the two slots whose phase bit the mutant draw had chosen. The
bit exists once for each of the 192 context slots of ``csum16``, so the same
fault drawn in another slot passed every run.

Fix
---

Two cases replace it, built for 16 lanes alone. In ``rearm_odd`` both lanes
of every context slot run 512-chip records at the odd phase from chip 256,
and one lane of each slot, A and B in turn, gets an even offset by a single
write to ``PENDING_HI`` while both run. Its last record ends at the odd flip
before the take, and the refill that decides that gap reads the slot's phase
bit. ``rearm_even`` does the same from the even phase. The start bit stays
clear in every set, so the offset alone moves the lane. They run as one
entry of the list, ``+test=rearm_odd +then=rearm_even``; in the ECO
revision's list each follows one of the ECO cases, and ``random1`` leaves
that list, which holds twelve runs at most.

Fault injection
---------------

A copy of the RTL held ``slot_phase[k]`` of lane pair ``p`` at a value given
by plusargs, and the bench binary built from it (with sign-off's own build
options) ran the entry once for each pair, slot and value::

    384 runs: 384 caught, 0 survived
    stuck at 1: first error in rearm_even, e.g. "chip mismatch at chip 1536, stream 0"
    stuck at 0: first error in rearm_odd, e.g. "chip mismatch at chip 1280, stream 0"

The copy without a plusarg passed.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - csum16
     - csum16-eco
   * - lines covered
     - 98.2% (1,224 of 1,246)
     - 98.3% (1,236 of 1,258)
   * - branches covered
     - 97.6% (478 of 490)
     - 97.6% (484 of 496)
   * - mutants caught, whole draw
     - 28 of 30
     - 28 of 30
   * - mutants caught, control draw
     - 19 of 20, one proved equivalent
     - 19 of 20, one proved equivalent
   * - simulation of the list
     - 34.9 s (6.4 s in the re-arm entry)
     - 31.9 s

The machine ran both sign-offs at once, so the times are those of a loaded
machine; the re-arm entry took 4.1 s alone. The survivors are 14, 17 and 99
in both revisions, with reasons in ``tb/README.rst``; 92 and 106 are caught.

Not checked
-----------

The 12-lane benches do not run the re-arm cases, so the phase bits of the
144 context slots of ``csum`` are exercised only where the 12-lane cases
happen to re-arm a running 512-chip slot. The fault injection covered the
phase bits only, not the other per-slot state (class, mask, idle bits).
