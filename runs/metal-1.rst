Metal 1: revision 0x03 on spares
================================

The metal revision sets an underrun flag only while its carrier is requested
and, from the sample on, sampled, and ``ID`` reads revision 0x03. It was made
on the ECO revision's final layout (``make eco`` on the spare base of commit
b955936) by ``make metal`` at commit 8773696. No cell was added, removed,
moved or resized, fill included. The changed nets were routed again on Metal2
to Metal5 and their vias.

Edits
-----

The edits come from the twice-patched synthesis against the ECO revision's
netlist. That synthesis leaves out every logic master whose function no
spare has (``scripts/spare_masters.py``), so that each cell the edits copy
can be taken from a spare. Five endpoints changed::

    changed endpoints 5
    spares used 29
    endpoints mended by one gate 1, of them 0 by a select and 1 on a rare change
    base nets reused 24
    base cells left without loads 15
    nets touched 91

    endpoint groups
      u_regs.rdata[*]/D: 1 endpoints, 1 cells
      u_regs.underrun_flags[*]/D: 4 endpoints, 11 cells

Synthesis folds the revision constant into the read-data logic, so no tie
cell holds it and none could be moved. Bit 0 of the read data gains a one only
in the cycle that completes a read of ``ID``. The layout already has a net
that is true exactly then (``net66518``, which also feeds the read-data bits
that are one in 0x02), so one spare ``sg13g2_or2_1`` (``spare_c0106_or2_0``)
now takes the old next-state net of ``u_regs.rdata[0]`` and that net. Its two
inputs were moved off their tie net. The change is seen on only 10 of 65,536
simulated patterns, so the equivalence check, not the patterns, proves it.

The flags' next state is copied from the twice-patched synthesis down to
nets that the layout has. Each flag takes a ``sg13g2_nand3_1`` and a
``sg13g2_o21ai_1``. Two ``sg13g2_a22oi_1`` and one ``sg13g2_nor2_1`` rebuild
the set terms. 17 ``sg13g2_buf_4`` drive long wires that weak sources would
otherwise drive, one of them taking the four new loads of ``net59112``, which
would otherwise drive 10 pins against the limit of 8. 15 cells of the ECO
revision's flag logic now drive no load and stay where they are.

.. list-table:: Spares used
   :header-rows: 1

   * - master
     - used
     - free before
     - clusters
   * - ``sg13g2_buf_4``
     - 17
     - 53
     - c0003, c0006, c0103, c0106, c0200, c0203, c0206, c0300, c0303, c0306,
       c0600, c0601, c0603, c0604, c0701, c0801, c0802
   * - ``sg13g2_nand3_1``
     - 4
     - 26
     - c0006, c0106, c0303, c0306
   * - ``sg13g2_o21ai_1``
     - 4
     - 79
     - c0006, c0303, c0306 (two)
   * - ``sg13g2_a22oi_1``
     - 2
     - 26
     - c0203, c0303
   * - ``sg13g2_nor2_1``
     - 1
     - 79
     - c0303
   * - ``sg13g2_or2_1``
     - 1
     - 26
     - c0106

The places, from ``build/metal/flow/reports/metal_cones.txt`` (spare, x and
y in um, distance to the nearest pin it joins in um)::

    sg13g2_or2_1   spare_c0106_or2_0     297.12 1168.02  18.5
    sg13g2_nor2_1  spare_c0303_nor2_0    680.16  593.46  11.8
    sg13g2_a22oi_1 spare_c0303_a22oi_0   679.68  604.80  11.8
    sg13g2_a22oi_1 spare_c0203_a22oi_0   488.64  612.36 210.4
    sg13g2_nand3_1 spare_c0303_nand3_0   678.24  601.02  13.4
    sg13g2_nand3_1 spare_c0106_nand3_0   289.92 1171.80   7.7
    sg13g2_nand3_1 spare_c0306_nand3_0   625.92 1168.02  14.7
    sg13g2_nand3_1 spare_c0006_nand3_0   109.92 1217.16  14.3
    sg13g2_o21ai_1 spare_c0303_o21ai_0   687.84  597.24  13.4
    sg13g2_o21ai_1 spare_c0306_o21ai_1   639.84 1164.24 149.3
    sg13g2_o21ai_1 spare_c0306_o21ai_0   637.44 1164.24  15.3
    sg13g2_o21ai_1 spare_c0006_o21ai_0   120.48 1213.38  14.3
    sg13g2_buf_4   17 spares, from 7.7 to 652.0 um

Every spare other than a buffer stands within 500 um of a pin that it joins
(at most 210 um here). A buffer stands where its weak source drives the least
wire, and so may stand farther from any pin (652 um at most).

Route
-----

91 nets lost their wires and were routed again from incremental global
routes. The global route found 3 antenna violations and put a layer jumper
on each net (``repair_antennas -jumper_only``), which the detailed route drew
as metal bridges, its only antenna cure in this stage. No diode was placed::

    spares used 29
    nets rerouted 91
    cells added 0, removed 0, resized 0, moved 0
    routing violations 0, antenna violations 0, routing faults 0, unrouted nets 0

Commit 61eee2c moved the router's own commands of the stage into the tool
layer. From the same edits it writes the same DEF and netlist. After the
merge of commit 04a3f3f, in which the spares keep their dont_touch mark in
the ECO revision's database and the stage lifts it around its edits,
``make metal`` rebuilt the ECO and metal revisions with the same netlists and
the same DEF, and the four-state, floorplan and scan checks passed again.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO revision
     - metal revision
   * - setup slack, slow corner, sign-off (ns)
     - +0.485
     - +0.283
   * - hold slack, sign-off (ns)
     - +0.085
     - +0.085
   * - setup slack, slow corner, the stage's extraction (ns)
     - +0.688
     - +0.605
   * - core_clk insertion, slow corner, max (ns)
     -
     - 2.274
   * - idle power, slow corner
     -
     - 5.201 of 43.200 mW, 12.04%
   * - workload power, typical (mW)
     -
     - 85.91
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0

The ECO revision's figure is sign-off's slack alone (``--only slack``) on its
layout in the same build folder. The worst path of the metal revision runs
from ``u_sched.u_refill.bc_record_a[30]`` through the ECO revision's set logic
(``eco_cell_62``), a spare buffer and a spare ``sg13g2_o21ai_1`` into
``u_regs.underrun_flags[1]``. That spare stands 590 um (Manhattan) from the
flop and drives 85 fF (1.25 ns).

Equivalence
-----------

``make metal-equivalence`` proved the twice-patched synthesis equal to the
twice-patched RTL from reset, and the revision's netlist equal to that
synthesis with every register paired by name, both in functional mode.
The 52 unused spare flops are left out of the netlist copy in the second
step, with their outputs tied low, because they feed only scan data pins.

Sign-off
--------

``signoff run signoff/csum_metal.toml --record --out build/signoff/csum_metal
-j 4`` took about 50 minutes beside other sessions' runs, and wrote the
revision's figures into ``runs/signoff.csv``::

    SIGNOFF PASS csum-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    figures: bench_chip_cycles=30 bench_latency_cycles=33 bench_pair_symbol_rate=1
      synth_cells=63228 die_area_um2=3.4006e+06 core_area_um2=3.3189e+06
      cell_area_um2=1.1807e+06 wire_length_um=5.0617e+06 power_mw=85.912
      period_ns=8.68 setup_slack_ns=0.28269 hold_slack_ns=0.085129 metal_cells=0
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed

Its frozen check counted 0 cells added, removed, resized and moved, and 113
nets rerouted (the stage destroyed 91, and the router moved the wires of
others to make way). The synthesized cell count (63,228) is that of the
restricted synthesis. Lock was not applicable in the worktree, which has no
locked folder beside it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - four-state run, revision 0x03
     - ``make metal-xcheck``
     - XCHECK PASS, no control output unknown after reset
   * - floorplan and scan targets
     - ``make metal-flow-check``
     - 13 passed, 0 failed (17 chains, 584 to 586 flops on core_clk, 106 on
       ring_clk, 944 spares clear of the keep-outs)
   * - scan shift
     - ``make metal-scan-check``
     - SCAN PASS, every chain shifts its length (584 to 586 and 106 flops)
   * - insertion delay and skew, sign-off's parasitics
     - ``make metal-clock-check``
     - pass, core_clk 2.274 ns at the slow corner (limit 3.0 ns), skew at the
       registers 0.226, 0.163 and 0.118 ns at slow, typical and fast
   * - idle power, sign-off's parasitics
     - ``make metal-power-check``
     - pass, 5.201 of 43.200 mW (12.04%) slow, 6.354 of 52.724 mW (12.05%)
       typical, limit 15%

The clock check first failed on 631 drivers without parasitics: 627 unused
spare outputs and 4 cells that the edits left without loads, none of which has
a wire. The clock and power checks now count only drivers of loaded nets, as
sign-off's parasitics check does. A copy of the slow SPEF without the
section of one loaded net (``net66518``) still fails it::

    fail: 1 drivers without and 0 with partial parasitics at the slow corner

Checks seen failing on a bad input
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - metal stage, changed cells
     - edits that also move ``spare_c0303_nand3_0`` by 480 nm
     - ``1 cells were added, removed, resized or moved, the first
       spare_c0303_nand3_0``
   * - metal stage, route
     - edits that also block Metal2 to Metal5 over a used spare
     - ``the route left 29 violations, 0 antenna violations, 0 unrouted nets
       and 0 routing faults against 0 at the start``
   * - edit mapping, reach
     - ``--reach 5``
     - ``no free spare sg13g2_or2_1 within 5 um of the pins that new cell
       metal_cell_1 joins, around (307.7, 1154.2) um: the nearest,
       spare_c0106_or2_0, is 18 um away``
   * - edit mapping, spares
     - a prefix that names no cell
     - ``no free spare cell named nothing_* in build/eco/flow/9_final.v``
   * - netlist equivalence
     - the ECO revision's netlist in place of the metal revision's
     - not equal, at ``u_regs.rdata[0]`` and the four flags' next state
   * - clock check, parasitics
     - the slow SPEF without one loaded net
     - ``fail: 1 drivers without and 0 with partial parasitics``

Not run
-------

``scripts/signoff.sh`` now builds and signs off the three revisions, but the
whole ``make signoff`` was not run here: three sign-offs side by side need
more threads than this run had. Only the metal revision's sign-off and its
own checks ran, on the ECO revision built by ``make eco`` in the same build
folder. The antenna deck that counts a driver joined only on a higher metal
was not run.
