Route 2: full sign-off on the routed layout
===========================================

The layout of route-1 was rebuilt with the reset buffer trees and the
per-channel gate copies renamed apart from their nets (commit 352e5ef), and
a full sign-off run was made on it (``signoff run signoff/csum.toml``, 8
jobs, 49 minutes). The final stage now fails on any name that is both an
instance and a net; on the layout of route-1 it reported 487.

Result
------

Every check passed but two::

    FAIL  crossings    2 of 3 items passed, 177 s
            fail unlisted/func: 80 crossings with no [[crossing]] entry: u_regs.ack (core_clk) to
            u_ring.u_ack_sync.stage1 (ring_clk), u_regs.core_ready (core_clk) to u_ring.u_ready_sync.stage1 ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for csum: run once with --record, and commit it
    figures: ... setup_slack_ns=0.86504 hold_slack_ns=0.10268 ... power_mw=53.675 ...
    SIGNOFF FAIL csum (not signed off): 28 passed; failed: crossings, record

The register crossing was in the design from the start but not listed. It
is now listed as two-stage synchronizers on request, acknowledge and the
core-ready flag, with the held request and result qualified by them, and
``--only crossings`` on the same layout passes 6 of 6 (commit fc27858). The
record needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, both modes, slow, typical and fast corners
     - 36 of 36, setup +0.865 ns, hold +0.103 ns
   * - drc, main and extra rules
     - 3 of 3, no marker
   * - lvs, routing, antenna
     - all passed
   * - rtl, equiv, structure
     - all passed
   * - gatesim, 12 runs on the synthesized and the final netlist from
       random starts and all ones
     - 24 of 24
   * - bench, coverage, mutants
     - all passed
   * - power, ir
     - passed; power 53.7 mW averaged over the whole workload run

Drop
----

Fed over the whole length of its TopMetal1 straps, as the run above did by
default, the grid dropped 0.12%. The supply sources are now the crossings of
an assumed TopMetal2 grid of horizontal straps every 100 um (915 feed points,
``scripts/power_sources.py``), and power is taken over chips 2,048 to 3,071 of
the workload, where every channel runs, rather than over the whole run, of
which the first 1.15 ms configure the block. With both, ``--only power,ir``
gave 85.0 mW (17.3 mW in the memories) and a worst drop of 0.15% (1.77 mV),
against the limit of 3%.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check``
     - core insertion 2.24 ns mean, 2.33 ns max at the slow corner (limit 3.0),
       skew 0.19 ns, memory clock pins 1.03 ns early; ring 0.96 ns max
   * - ``make power-check``
     - idle 6.09 mW against 51.92 mW of standard-cell power at full load,
       11.7% (limit 15%), typical corner, activity from simulations of the
       final netlist
   * - ``make scan-check``
     - 17 chains, 580 or 581 flops on each core chain and 106 on the ring chain
   * - ``make xcheck``
     - no output unknown after reset
