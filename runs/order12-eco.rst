Order12-eco: the underrun ECO on the new 12-lane base
=====================================================

``make eco`` applied the underrun patches (``eco/rtl.patch`` and
``eco/tb.patch`` as regenerated on branch rtl12, whose RTL hunks are those
of release 1.1) to a copy of the RTL and changed the routed base of run
order12-place (second placement). The ID word now comes from tie cells at
12 lanes as well, so the ECO stage's identification step, which served only
``csum16`` before, now runs at every top.

Identification
--------------

``ID`` goes from 0x4353_0C11 to 0x4353_0C12. The stage moves the readers of
bits 0 and 1 to the other tie cell of each bit (``scripts/id_ties.py``), and
the cones are compared on the base with those moves made, the tie cells read
as named sources::

    bit 0: 1 to 0, 1 readers from u_regs.g_id_ties.u_id.g_bit[0].u_high to u_regs.g_id_ties.u_id.g_bit[0].u_low
    bit 1: 0 to 1, 1 readers from u_regs.g_id_ties.u_id.g_bit[1].u_low to u_regs.g_id_ties.u_id.g_bit[1].u_high
    identification word: 32 bits, 2 moved

The same script on the revision's final netlist and the patched synthesis
moves nothing, and the bits it reads give 0x4353_0C12. The floorplan check
finds the 32 pairs held side by side in the revision.

First attempt
-------------

The scripts of release 1.1 changed 206 cells (163 added, 82 of them by the
edits and 81 by repair, 43 removed), and both equivalence steps passed. At
sign-off (``--only slack,electrical``) the revision missed setup::

    -0.2446  bist_en -> u_regs.rdata[12]
    -0.0756  bist_en -> u_regs.underrun_flags[0]

Two causes were found in the paths.

* The flags' set logic reads a base net (``_054789_``, a ``sg13g2_nand2_2``
  that qualifies ``bist_en``) 490 um from its driver, which had driven one
  load 2 um away. The new branch took its load from 11 fF to 186 fF, and its
  delay from 0.13 to 0.75 ns, so a base path to the read data lost 1.03 ns.
  The stage's estimate on the incremental global routes did not see it
  (+0.215 ns).
* The four flags went beside ``u_timing.cycle[3]``, ``applied_mask[1]``,
  ``u_timing.frame[9]`` and ``pair_run``, 490 to 710 um from the register
  block's centre (the median of its registers) and 250 to 510 um from the
  cells that set them. A new flop goes ahead of a neighbour in its chain and
  reads that neighbour's predecessor, which had to take its data from
  registers of its own clock net alone, with no port and no other clock
  gate. In this base the register block's chains run through registers that
  read ``bist_en`` or registers behind the access gate, so no flop within
  250 um qualified.

Fixes
-----

A predecessor that reads ports or other clocks now also serves when it is
no first stage of a synchronizer, that is when its data does not come
straight, through buffers and inverters alone, from another clock domain's
register or a port, and is no constant. A clock gate starts no domain. Such
a neighbour counts as 250 um further than one of the stricter kind, which
every signed-off revision took. That margin lies between what the two tops
need: at 12 lanes the nearest strict neighbours stood 503 um away and the
new kind 73 to 180 um, and ``csum16``'s flag 3 keeps its strict neighbour at
345 um against a new one at 133 um, so ``csum16``'s edits come out byte for
byte as before (``scripts/eco_cones.py``).

The stage now gives a weak base cell (drive 1 or 2) whose net the edits tap
more than 150 um away a ``sg13g2_buf_4`` beside it for the far new loads
(``flow/eco.tcl``). It placed 14 such buffers here. On ``csum16``'s base it
would place 10, and ``csum16-eco`` would change 175 cells against the 166 of
release 1.2, so the rule applies only where ``ECO_TAP_DISTANCE`` is set,
which ``flow/eco.mk`` does at 12 lanes alone. With that, ``make TOP=csum16
eco`` at commit 13c24df gave the final DEF and netlist of release 1.2's
``csum16-eco`` byte for byte, and ``csum16``'s synthesis, DEF and netlist
were equal too (compared with the release run's build).

Result
------

::

    base nets tapped far from a weak driver, given a buffer: 14
    new cells given a larger drive for a long net: 19
    cells added 154, of them 82 by the edits and 0 antenna diodes
    cells removed 43
    cells resized 0
    cells moved 0
    nets rerouted 364
    cells added, removed, resized and moved 197

    u_regs.underrun_flags[0]: clock and scan beside u_regs.flags[0], 8 cells in its cone
    u_regs.underrun_flags[1]: clock and scan beside u_regs.flags[2], 5 cells in its cone
    u_regs.underrun_flags[2]: clock and scan beside u_regs.scramble_written[3], 3 cells in its cone
    u_regs.underrun_flags[3]: clock and scan beside u_regs.scramble_written[2], 3 cells in its cone

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first base (pins moved)
     - first attempt
     - final
   * - cells added, removed, resized, moved
     - 128, 38, 0, 0
     - 98, 44, 0, 0
     - 163, 43, 0, 0
     - 154, 43, 0, 0
   * - cells changed (limit 250)
     - 166
     - 142
     - 206
     - 197
   * - flags from the register block's centre (um)
     -
     -
     - 490 to 710
     - 80 to 175
   * - setup slack, slow corner, sign-off (ns)
     - +0.485
     -
     - -0.245
     - +0.729
   * - hold slack, fast corner, sign-off (ns)
     - +0.085
     -
     - +0.081
     - +0.081

The first base is that of the first placement in run order12-place, whose
abstract moved 8 pins. Its ECO gave ``ID`` 0x4353_0C12 with 142 cells and
both equivalence steps passed, and it was not signed off.

The worst setup paths of the final revision no longer end at the new logic::

    0.7286  u_sched.g_queue[2].u_queue.u_macro -> u_sched.g_queue[2].capture[29]
    0.7616  bist_en -> u_regs.rdata[12]
    0.8121  u_timing.chip[0] -> u_timing.frame_start

The base's worst path (``u_timing.chip[0]`` to ``chip[8]``, +0.561 ns at
sign-off) is not among the revision's worst. Repair on the global routes
read the timing unit's paths as failing (-0.166 ns) and added 25 buffers in
its second round.

Equivalence
-----------

Both steps end EQUIVALENT: the patched synthesis against the patched RTL,
and the final netlist against the patched synthesis with every register
paired (58 unused spare flops left out of its copy). The four flags join one
chain, which grows from 585 to 589 flops.

Sign-off
--------

``signoff run signoff/csum_eco.toml`` with every check but DRC, LVS and the
antenna check passed 26 checks and failed the record alone, which holds the
ECO's figures of release 1.1::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 43 changes
    PASS  goals        5 of 5 items passed
    FAIL  record       16 of 18 items passed
            fail eco_cells: 197, recorded as 166 (within 3.32)
            fail setup_slack_ns: 0.72858, recorded as 0.48536 (within 0.174)
    figures: synth_cells=59399 cell_area_um2=1.1904e+06 wire_length_um=5.0561e+06
      power_mw=87.141 setup_slack_ns=0.72858 hold_slack_ns=0.08145 eco_cells=197
    SIGNOFF FAIL csum-eco (not signed off): 26 passed; failed: record; not applicable: lock,
      rebuilt, levels, faults; not run: antenna, drc, lvs

The ECO goal (at most 250 cells changed) passed with 197.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-flow-check``
     - 14 passed, 0 failed (32 tie pairs held, core chains of 584 to 589
       flops, utilization 52.5% with the routing's buffers)
   * - ``make eco-scan-check``
     - SCAN PASS
   * - ``make eco-xcheck``
     - XCHECK PASS, revision 0x02
   * - ``make eco-clock-check``
     - pass, core_clk 2.351 ns at the slow corner, skew 0.297, 0.219 and
       0.174 ns at slow, typical and fast
   * - ``make eco-power-check``
     - pass, idle 5.564 of 44.194 mW (12.59%) slow, 6.786 of 53.922 mW
       (12.58%) typical

The branch merged the patches' later commits after the ECO was first built.
They changed no RTL hunk, and ``make eco`` then rebuilt the same database,
byte for byte, on which sign-off ran. Files of the checkout got new
timestamps after that, and make rebuilt the revision once more, again byte
for byte, so the clock and power checks read parasitics that sign-off
extracted again from the rebuilt layout (``--only parasitics``).

Not run
-------

DRC, LVS and the antenna check were left out of the sign-off run, and the
run was not recorded. ``csum16-eco`` was rebuilt with the new scripts only
as far as its equivalence steps, not signed off.
