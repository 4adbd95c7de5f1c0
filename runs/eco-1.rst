ECO 1: development patch on the route-3 layout
===============================================

The ECO stage (``make eco``) ran on the finished route-3 database with a
development patch of its own, kept out of the repository, in place of
``eco/rtl.patch``. The patch writes the zero symbol when a rebuilt lane
underruns (map bit 8 and symbol bits 3:0, or 7:0 for an STTD record) and
keeps four sticky per-carrier flags in ``csum_registers``, set by the carrier
of the rebuilt record and cleared by writing ones to ``UNDERRUN``. No bench
patch was given, so the bench was not run on the revision. The sign-off
parasitics of route-3 served for the base's slack.

::

    make eco THREADS=4 ECO_BASE=... ECO_RTL_PATCH=... ECO_TB_PATCH= ECO_BASE_SPEF=...
    make eco-scan-check ...
    signoff run signoff/csum_eco.toml --only lock,frozen --out build/so-eco-frozen -D base=...
    signoff run signoff/csum_eco.toml --only slack --out build/so-eco-slack -D base=... -j 4

The whole stage took about 90 s on 4 threads: synthesis 8 s, the check of the
base against its own synthesis 13 s, edits 20 s, placement and routing 16 s,
fill 2 s, GDS 10 s, both equivalence steps 23 s, and the scan shift check 3 s.

Edits
-----

The signatures found 112 changed endpoints and 4 new registers::

    changed endpoints 112
    endpoints mended by one gate 108
      g_pair[*].u_pair.mem_din[*]/D: 108 endpoints, 132 cells
      u_regs.rdata[*]/D: 4 endpoints, 25 cells
    u_regs.underrun_flags[0]$_DFF_PP0_: sg13g2_sdfrbpq_1, ... 111 cells in its cone
    conditions of the one-gate endpoints
      eco_net_1: _003226_ & _003518_ & g_pair[0].u_pair.rmw_on[2]

Every write-data bit that the zero symbol touches (9 of each lane, 108 in
all) keeps its old cone and gets one gate, and each lane needs two conditions
(a rebuilt underrun, and the same for an STTD record), so this part is at its
floor. The flags cost far more than planned. Their set logic needs the carrier
of the rebuilt record, which the base never forms as a net, because synthesis
merged the carrier bits of the refill and of the word in use into one mux for
each bit of the write data. The whole set logic of 12 lanes is therefore
copied (167 cells with the flops). Repair then added 54 buffers on 52 nets, 47 of them
base nets that the new logic loads past the library's fanout of 8, and timing
repair put 18 more on the new path from ``bist_en`` to the flags.

With the carrier taken from the word in use (``record[31:30]``, a register
output) instead of the refill, the same stage added 273 cells by the edits
and 358 in all. That is the patch shape that lets the base's structure serve
best. Neither shape meets the budget of 250.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - eco-1
   * - setup, slow corner, sign-off parasitics (ns)
     - +0.865
     - +0.152 (``bist_en`` to ``u_regs.underrun_flags[3]``)
   * - hold, fast corner, sign-off parasitics (ns)
     - +0.103
     - +0.103
   * - setup, slow corner, router's estimate on global routes (ns)
     - +0.309
     - +0.309
   * - hold, fast corner, router's estimate on global routes (ns)
     - +0.050
     - +0.050
   * - cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 400, 16, 0, 0
   * - nets rerouted (sign-off, the stage's own count)
     -
     - 981, 733
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - scan chains (flops)
     - 9,400
     - 9,404, chains 0 and 2 longer by two
   * - equivalence with the patched RTL
     -
     - proven in two steps
   * - frozen check
     -
     - 7 of 7 passed, 4 clock-tree and 16 placement exceptions
   * - goal ``eco_cells``
     -
     - 416, at most 250: fails

Before timing repair the new paths missed setup by 0.41 ns on the global
routes. The router's estimate after the ECO equals the base's because the
base's worst path sets it there, while sign-off sees the new flag path as the
worst one. New write-data gates stand a median 21 um from their flops (91 um
at most).

Unchecked
---------

Sign-off ran only lock, frozen, goals and slack on the revision. DRC, LVS,
antennas, electrical limits, crossings, the bench and the gate-level
simulations were not run, and the bench has no patch for the ECO yet. The
equivalence of the routed netlist with the RTL in one step ran out of its hour
without an answer, so it is proven through the patched synthesis.
