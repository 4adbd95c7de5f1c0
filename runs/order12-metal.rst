Order12-metal: revision 0x13 on spares and tie cells
====================================================

``make metal`` built the metal revision on the final layout of run
order12-eco. It sets the underrun flag only while its carrier is requested
and, from the sample on, sampled, as in release 1.1, and ``ID`` reads
0x4353_0C13. No cell was added, removed, moved or resized, fill included,
and the changed nets were routed again on Metal2 to Metal5 and their vias.

Identification
--------------

In release 1.1 the revision field was a constant of the read logic, and one
spare ``sg13g2_or2_1`` set bit 0. Now bit 0 has its own tie pair, so the
stage moves the reader of that bit to the tie-high cell before the cones are
compared, as the ECO stage does, and the spares take only the flags::

    bit 0: 0 to 1, 1 readers from u_regs.g_id_ties.u_id.g_bit[0].u_low to u_regs.g_id_ties.u_id.g_bit[0].u_high
    identification word: 32 bits, 1 moved

The reader is ``eco_cell_23``, a cell of the ECO revision's read logic. The
tie nets are held (dont_touch) in the ECO revision, so the stage lifts the
hold of held nets for its edits and sets it again after them, as it does for
the spares. The tie cells are kept out of the constants that the edits take
from existing tie cells. The same script on the final netlist and the
twice-patched synthesis moves nothing, and the bits give 0x4353_0C13.

Edits
-----

::

    changed endpoints 4
    spares used 18
    base nets reused 17
    base cells left without loads 4
    nets touched 61

    endpoint groups
      u_regs.underrun_flags[*]/D: 4 endpoints, 8 cells

Each flag takes a ``sg13g2_nand3_1`` and a ``sg13g2_o21ai_1``, and 10
``sg13g2_buf_4`` drive the long wires. The four ECO cells that set the flags
before (``sg13g2_o21ai_1``) drive no load and stay in place.

.. list-table:: Spares used
   :header-rows: 1

   * - master
     - used
     - free before
   * - ``sg13g2_buf_4``
     - 10
     - 55
   * - ``sg13g2_nand3_1``
     - 4
     - 28
   * - ``sg13g2_o21ai_1``
     - 4
     - 83

Attempts
--------

On the first base of run order12-place the stage used 12 spares and left
+0.901 ns at its own extraction. On the second base with the first ECO
attempt, whose flags stood 250 to 510 um from their set logic, it used 22
and left -0.889 ns: each flag's new gates stood beside the flag, and the
ECO's weak set cells (``sg13g2_o21ai_1``) now drove those long wires
themselves, without the repair buffers of the ECO revision.

With the flags side by side (final ECO) the four flags compete for the
spares near the register block. Within 200 um of them stand one cluster
with one ``sg13g2_nand3_1``, two ``sg13g2_o21ai_1`` and one buffer, and one
with one ``sg13g2_o21ai_1`` and one buffer. Flag 3's gates went to clusters
c0703 and c0603, 400 to 600 um east, and sign-off (``--only
slack,electrical``) found::

    -0.2270  bist_en -> u_regs.underrun_flags[3]

    bist_en (in)                               6.09
    _054789_/Y (sg13g2_nand2_2)                6.55
    eco_tap71122/X (sg13g2_buf_4)    200 fF    6.84
    eco_cell_80/Y (sg13g2_o21ai_1)   100 fF    8.96
    spare_c0603_o21ai_0/Y             58 fF   10.07

The lines are an excerpt of the path with arrival times in ns. The spare
``sg13g2_o21ai_1`` drove 390 um of wire back to the flag unbuffered. The
edits gave long wires out of weak sources their buffers in the order of the
cells, and the buffers near flag 3's gates had gone to wires listed before
its output. They now collect every such wire first and buffer the longest
first, since it gains the most (``scripts/metal_edits.py``). Flag 3's output
wire then takes the buffer of cluster c0604, and one buffer fewer is used.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - flags apart
     - flags together
     - final
   * - spares used
     - 29
     - 22
     - 19
     - 18
   * - setup slack, slow corner, the stage's extraction (ns)
     - +0.605
     - -0.889
     - +0.085
     - +0.459
   * - setup slack, slow corner, sign-off (ns)
     - +0.283
     -
     - -0.227
     - +0.196
   * - hold slack, fast corner, sign-off (ns)
     - +0.085
     -
     - +0.082
     - +0.081
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The stage's summary of the final revision::

    start, extracted       slow setup   0.880 ns, tns    0.000 ns, hold   0.158 ns
    spares used 18
    nets rerouted 63
    cells added 0, removed 0, resized 0, moved 0
    routing violations 0, antenna violations 0, routing faults 0, unrouted nets 0
    revision, extracted    slow setup   0.459 ns, tns    0.000 ns, hold   0.158 ns

The worst paths at sign-off end at flags 2 and 3 (+0.196 and +0.199 ns),
from ``bist_en`` through the ECO's set logic and a spare ``sg13g2_o21ai_1``.

Equivalence
-----------

``make metal-equivalence`` proved the twice-patched synthesis equal to the
twice-patched RTL from reset, and the revision's netlist equal to that
synthesis with every register paired, the 58 unused spare flops left out.

Sign-off
--------

``signoff run signoff/csum_metal.toml`` with every check but DRC, LVS and the
antenna check passed all 27 that ran. The frozen check kept the base layers,
ports, clock tree, pins, pin order and outline with no exception::

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    figures: synth_cells=63379 cell_area_um2=1.1904e+06 wire_length_um=5.0678e+06
      power_mw=87.156 setup_slack_ns=0.19612 hold_slack_ns=0.08149 metal_cells=0
    SIGNOFF PARTIAL csum-metal (not signed off): 27 passed; not applicable: lock, rebuilt,
      levels, faults; not run: antenna, drc, lvs

The record held within its bounds (setup +0.196 against +0.283 recorded, the
bound being 0.174 ns).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make metal-flow-check``
     - 14 passed, 0 failed (32 tie pairs held, core chains of 584 to 589
       flops)
   * - ``make metal-scan-check``
     - SCAN PASS
   * - ``make metal-xcheck``
     - XCHECK PASS, revision 0x03
   * - ``make metal-clock-check``
     - pass, core_clk 2.353 ns at the slow corner, skew 0.298, 0.220 and
       0.174 ns at slow, typical and fast
   * - ``make metal-power-check``
     - pass, idle 5.567 of 44.208 mW (12.59%) slow, 6.790 of 53.938 mW
       (12.59%) typical

As for the ECO revision, make rebuilt the revision once more after files of
the checkout got new timestamps, byte for byte the database that sign-off
read, and the clock and power checks read parasitics extracted again from it
(``--only parasitics``).

Not run
-------

DRC, LVS and the antenna check were left out of the sign-off run, and the
run was not recorded. The antenna deck that counts a driver joined only on
a higher metal was not run.
