Spares 1: spare cells in the base
=================================

The base now carries 708 spare gates and flops and their 236 tie cells, so
that a later change of the metal layers alone can map new logic onto them.
They are inserted by a stage of their own after global placement, and the
scan chains and the scan enable and reset trees are built after it. The set
and its derivation are in the specification's floorplan section. The layout
was built from commit b955936 (``make synth flow gds``), the base sign-off
run and the own checks ran on it, and the ECO revision was built on it
with the scripts of commit 8135088. A later commit changed only what the
spares stage reports, and its database came out the same, byte for byte.

Changes
-------

``flow/place.tcl`` now ends after global placement with ``5_1_global.odb``.
``flow/spares.tcl`` inserts the clusters into ``5_2_spares.odb``, and
``flow/stitch.tcl``, the former second half of the placement stage,
stitches the chains and builds the trees into ``5_place.odb``. Every spare
gate and tie is dont_touch. The flops hang on the free core clock before the
tree is built, with SCE on ``scan_en``, and the stitching takes them into
the chains.

A first insertion put each cluster at the centre of its tile's control
registers or cells. The route estimate then overflowed by 100 tracks, 79 of
them in the east column, against 75 for release 1.0. The worst tiles were
at the east ends of the context memories round the middle lane channel,
where the place-5 record found the vertical tracks full, and the clusters
of tiles c1004 and c1005 stood in and beside that area. The
stage now moves a cluster to the nearest place whose neighbourhood (60 by
60 um) is no denser than that of half the tile's cells. A first form of
that rule took the die's mean density as the limit, which no place in the
context and east columns met, and 30 of the 53 clusters were dropped. With
the tile's median all 53 stand, and the estimate overflows by 5 tracks.

::

    clusters 53: control 26, logic 27
    spares 944 cells (236 ties), 11442 um2, utilization 46.03% without them and 46.53% with them
    overflow 3 horizontal, 2 vertical, 5 tracks
    overflow by column: west 0, bus 0, context 3, east 2
    pass: 944 spares clear of the west strip, the bus column, the memories and their keep-outs
    pass: 17 chains, 106 on ring_clk and 584 to 585 on core_clk

The overflow of this flow moves between placements (place-5 found 26 and
closure-1 75 with the same scripts), so the drop from 75 to 5 is not all
owed to the rule.

Three faults were found on the way and mended. Tie nets first took the
names of their tie cells, and the finishing stage stopped on 236 names that
were both an instance and a net. The clock and power checks counted the 656
open outputs of the spare gates as drivers without parasitics and failed,
so they now count only drivers of a net. The ECO's register-paired
equivalence check of the revision against its synthesis ended without an
answer on 52 registers without a partner (the spare flops, on which 39
compare points rested). Its copy of the revision now goes without the
unused spare flops (``scripts/bypass_spares.py``), each chain passing from
the spare's scan input to its scan output's loads. The script refuses a
spare flop whose output reaches anything but a scan input. When the metal
revision's stage joined the branch, ``scripts/drop_spares.py`` took its place
for both revisions: it leaves the unused spare flops out and ties their
outputs low, and keeps any spare flop that logic reads, so that the check
compares it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - spares-1
   * - setup slack, slow corner (ns)
     - +0.980
     - +1.055
   * - hold slack, fast corner (ns)
     - +0.089
     - +0.085
   * - route estimate overflow before the tree (tracks)
     - 75
     - 5
   * - global route overflow in the routing stage, after repair (tracks)
     - 79
     - 15
   * - detailed routing violations, antennas
     - 0, 0
     - 0, 0
   * - utilization after placement (flow check)
     - 49.6%
     - 50.0%
   * - cell area, sign-off (um2)
     - 1,168,983
     - 1,179,700
   * - scan flops, core chains
     - 9,400, 580 to 581
     - 9,452, 584 to 585
   * - core_clk insertion, slow corner, max (ns)
     - 2.431
     - 2.260
   * - clock skew at the registers, slow corner (ns)
     - 0.196
     - 0.214
   * - idle power, slow corner
     - 5.090 of 43.206 mW, 11.78%
     - 5.185 of 43.142 mW, 12.02%
   * - idle power, typical corner
     - 6.201 of 52.738 mW, 11.76%
     - 6.334 of 52.657 mW, 12.03%
   * - steady-state workload power, typical (mW)
     - 85.77
     - 85.84

::

    SIGNOFF PASS csum: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: synth_cells=58895 cell_area_um2=1.1797e+06 wire_length_um=5.0128e+06
      power_mw=85.839 setup_slack_ns=1.055 hold_slack_ns=0.085217

    unit slow  spares            0.174      0.000      0.176      98.9%
    pass: idle standard-cell power 12.02% of full load at the slow corner, limit 15%
    unit typ   spares            0.216      0.000      0.218      99.1%
    pass: idle standard-cell power 12.03% of full load at the typ corner, limit 15%

    latency core_clk func slow: 9346 registers, mean 2.164 ns, max 2.260 ns, min 2.046 ns, skew 0.214 ns
    pass: insertion delay of core_clk in mode func 2.260 ns at the slow corner, limit 3.0 ns

The spare flops take 0.174 mW of idle power at the slow corner, mostly in
their clock pins and leaves, so idle power rises from 11.78% to 12.02% of
full load. Sign-off reported no spare in its structure check, so
``signoff/csum.toml`` needs no allow entry for them. The base sign-off run
is in ``build/signoff/csum``. ``make equivalence
EQ_NETLIST=build/flow/6_placed.v`` proved the placed netlist with the spares
equal to the RTL, and ``make scan-check``, ``make xcheck``, ``make
flow-check``, ``make clock-check`` and ``make power-check`` passed.

.. image:: spares-1-layout.png

The picture is ``make spares-image`` of the routed layout, reduced to 32
colours, with the spares highlighted in yellow and the memories green.

ECO revision
------------

``make eco`` rebuilt the underrun ECO unchanged on this base. Its cones
passed over the 944 unused spares by their prefix, and its edits name no
spare. It changed 166 cells: 128 added (65 from the edits, 63 from repair),
38 removed, none resized or moved, against 152 on release 1.0.
The four new flops joined the chains beside ``u_regs.flags[1]``,
``u_bist.entry_count[2]``, ``u_regs.sampled[0]`` and ``pair_run``. Both
steps of its equivalence check passed, the second register by register on
the copy without the spare flops.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - spares-1
   * - cells added, removed, resized, moved
     - 115, 37, 0, 0 (152)
     - 128, 38, 0, 0 (166)
   * - setup slack, slow corner (ns)
     - +0.908
     - +0.485
   * - hold slack, fast corner (ns)
     - +0.089
     - +0.085
   * - cell area, sign-off (um2)
     - 1,169,947
     - 1,180,724
   * - steady-state workload power, typical (mW)
     - 85.81
     - 85.88
   * - idle power, slow and typical corners
     - 11.80%, 11.78%
     - 12.04%, 12.05%

::

    FAIL  record       17 of 19 items passed, 0 s
            fail eco_cells: 166, recorded as 152 (within 3.04)
            fail setup_slack_ns: 0.48536, recorded as 0.90754 (within 0.174)
    SIGNOFF FAIL csum-eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Sign-off of the revision (``build/signoff/csum_eco``) passed every check but
the record, which holds the main figures to within 2% of those recorded for
release 1.0. The ECO's cell count and its setup slack moved with the new
base, and the figures were not recorded again, so the revision is not
signed off until a recorded run takes them in. The frozen check passed with
the ECO's own exceptions (4 clock-tree sinks, 38 removed cells).

The worst setup path now runs from ``bist_en`` through the new logic of the
flags to ``u_regs.underrun_flags[3]``, which stands beside its clock
neighbour ``u_bist.entry_count[2]``. Two of its nets are long enough that
repair drove them with ``load_slew`` buffers (175 and 184 fF), and the
path meets timing by 0.485 ns. The same path with ``underrun_flags[0]``,
beside ``u_regs.sampled[0]``, has 0.744 ns. The neighbours follow from the
clock tree, which the spare flops changed. Of the 25 clock leaves with
register-block flops 6 are full, none of them through a spare, so the
spares took no leaf from the ECO. The ECO scripts were left as they are.

``make eco-flow-check``, ``eco-scan-check``, ``eco-xcheck``,
``eco-clock-check`` (core_clk insertion 2.269 ns, skew 0.222 ns) and
``eco-power-check`` (5.197 of 43.170 mW at the slow corner, 6.349 of
52.690 mW at the typical one) passed. The chains of the revision are 584 to
586 flops long.

The ECO stage marks every base cell dont_touch while it repairs the new
cells and then clears the mark on all of them, so the spares of the
revision's database are no longer dont_touch (0 of 892). They are unchanged
in it, but a later repair of that database could resize or remove them. The
stage should restore the marks that the base had.

Checks seen to fail
-------------------

The floorplan check failed on two copies of the placed database, each with
one spare moved, into the west strip beside a west memory and into the pin
halo of a context memory::

    fail: 944 spares clear of the west strip, the bus column, the memories and their keep-outs 1 astray: spare_c0100_inv_0
    fail: no cell in a keep-out spare_c0806_nand2_0
    fail: 944 spares clear of the west strip, the bus column, the memories and their keep-outs 1 astray: spare_c0806_nand2_0

The ECO cones, comparing the base with its own synthesis, failed on a copy
of the base netlist in which a spare gate drove the data input of
``u_regs.code[0][0]``, and listed that spare and its tie as in use::

    the base differs from build/synth/csum.v at 1 endpoints and 0 registers
    spares passed over: 942 unused, 2 in use (prefix spare_)

``scripts/bypass_spares.py`` refused a copy of the revision in which a spare
flop's output drove a NAND gate (``spare flops in use, not taken out:
spare_c0003_flop_0``). The clock check failed on a copy of the slow
parasitics without one net (``fail: 1 drivers without and 0 with partial
parasitics at the slow corner``).

Not run
-------

The sign-off runs were not recorded (``--record``), and ``make signoff``
was not run from a fresh clone. Lock was not applicable in the worktree.
Without the spare prefix the ECO cones also passed the base, with a note of
52 base registers without a counterpart, so the prefix serves to keep the
ECO off the spares rather than to let the base pass. No spare has been used
in a metal-only change yet.
