Hand-off 1: SDCs without the sign-off helper, ECO exceptions by name
====================================================================

The layouts of release-1.0 were copied into a fresh build folder, and the
hand-off views and the ECO stage were built again with commits c4265f1 and
bbbb587. Nothing in the base layout was rebuilt. The ECO stage ran again on
the same base and wrote the same edits, 152 cells, with the equivalence check
passing.

::

    make handoff-base THREADS=4 HANDOFF_THREADS=4
    make eco THREADS=4 FLOW_THREADS=4
    make handoff-eco THREADS=4 HANDOFF_THREADS=4
    signoff run signoff/csum_eco.toml --only frozen --out build/signoff/eco-frozen -j 4

Cause
-----

The hand-off SDCs of release-1.0 were copies of ``constraints/``, which
source the sign-off installation's helper for the port delays, so they could
not be read at the chip. The frozen check of the ECO revision took every
exception from a file that the ECO stage wrote, the new registers included,
so any clock sink that the stage added would have been excepted too.

Fix
---

Each mode's SDC is now written in a session with the revision's database and
the hand-off SPEF of all three corners. The helper's calls are replaced by
the reference pins that it returned, and the ``source`` line is dropped. The
written file is then read alone in a fresh session and must match the
project's SDC in worst setup slack, total negative slack and worst hold slack
at each corner, and in the setup and hold slack of all 500 ports.

::

    handoff: csum_func.sdc
    pass: 503 slacks equal to the project's SDC (3 corners, 500 ports)
    corner slow setup 0.8889 tns 0.0000 hold 0.2570
    corner typ setup 2.3663 tns 0.0000 hold 0.1481
    corner fast setup 2.9787 tns 0.0000 hold 0.0631

The timing models are written from the resolved ``csum_func.sdc`` and came
out equal to those of release-1.0 at every corner in both revisions.

.. list-table:: Reference pins chosen
   :header-rows: 1

   * - revision
     - ``core_clk``
     - ``ring_clk``
   * - base
     - ``g_pair[5].u_pair.lane_a_prod[1]$_DFF_P_/CLK``
     - ``u_ring.result_data[9]$_DFFE_PP_/CLK``
   * - ECO
     - ``g_pair[5].u_pair.u_lane_a.prod[17]$_DFF_P_/CLK``
     - ``u_ring.result_data[9]$_DFFE_PP_/CLK``

The four flag registers are now named in ``signoff/csum_eco.toml`` under
``[vars]``. Sign-off refuses ``frozen.except`` where the configuration and an
included file both set it::

    SIGNOFF ERROR: build/validate/both.toml: frozen.except is already set, to another value, by an included file

The ECO stage therefore writes the one list, which holds the named registers
and the 37 base cells that the edits list as left without loads. The stage
stops where another base cell is gone or where the registers that it added
differ from the named ones.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - SDC read-back
     - written base SDC with the ``core_clk`` reference pin moved to
       ``lane_a_prod[2]``
     - ``fail: 477 of 503 slacks differ from the project's SDC``, first
       ``corner typ setup 2.3663`` against ``2.3698``
   * - SDC read-back
     - the project's ``csum_func.sdc`` itself
     - ``csum_func.sdc:28 sources a file or calls the helper``
   * - SDC read-back in ``make``
     - ``csum_shift.sdc`` with a line that calls ``mean_clock_arrival``,
       written to a scratch hand-off folder
     - ``csum_shift.sdc:34 sources a file or calls the helper``, make
       error, file removed
   * - ECO stage
     - edits that also destroy ``_053766_``
     - ``the edits removed 1 base cells that they do not list as left without
       loads: _053766_``
   * - ECO stage
     - a register list with three of the four flags
     - ``new registers ... differ from those named``, after routing
   * - sign-off frozen
     - generated list without ``u_regs.underrun_flags[3]$_DFFE_PP0P_``
     - ``fail clock_tree: 1 changes: u_regs.underrun_flags[3]$_DFFE_PP0P_
       (added)``

With the committed files the frozen check passed 7 of 7 items, with 4
clock-tree and 37 placement exceptions, as in release-1.0.

Against sign-off's sessions
---------------------------

Sign-off reads the project's SDC in one session for each corner, and the
helper then picks the pin nearest the mean at that corner alone. The table
compares such single-corner sessions with the same session reading the
hand-off SDC, on the hand-off SPEF. The largest port differences of the
shift mode and of the ECO revision agree with those below to 0.1 ps. In the
ECO revision's functional mode the worst setup slack at the slow corner was
0.8811 ns with the project's SDC and 0.8773 ns with the hand-off SDC.

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack, project and hand-off (ns), functional mode, base
     - largest port difference, hand-off minus project (ns)
   * - slow
     - 0.8889, 0.8889
     - -0.076, setup of the core scan outputs
   * - typ
     - 2.3653, 2.3663
     - +0.024, setup of the ring outputs
   * - fast
     - 2.9794, 2.9787
     - +0.008, setup of the ring outputs

These sessions used scratch scripts, which are not kept. The cause of the
76 ps at the scan outputs was not examined. The hand-off SDCs were not run
through sign-off's own timing check, and the metal revision's views were not
built here.
