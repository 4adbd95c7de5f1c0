eco16: the underrun ECO on csum16
=================================

``make TOP=csum16 eco`` applied the released patches (``eco/rtl.patch`` and
``eco/tb.patch``, unchanged) to a copy of the RTL and bench, synthesized the
copy as ``csum16`` and changed the routed database of run csum16-1. The count
was estimated before, in the specification (*Underrun ECO at 16 lanes*), at
166 to 221 cells from the 12-lane ECO of release 1.1.

Identification
--------------

``ID`` goes from 0x4353_1001 to 0x4353_1002. Before the cone comparison, the
stage moves the readers of bits 0 and 1 to the other tie cell of each bit
(``scripts/id_ties.py``), and compares the cones on the base with those
moves made, so the read logic of ``ID`` is not copied::

    bit 0: 1 to 0, 1 readers from u_csum.u_regs.g_id_ties.u_id.g_bit[0].u_high to u_csum.u_regs.g_id_ties.u_id.g_bit[0].u_low
    bit 1: 0 to 1, 1 readers from u_csum.u_regs.g_id_ties.u_id.g_bit[1].u_low to u_csum.u_regs.g_id_ties.u_id.g_bit[1].u_high
    identification word: 32 bits, 2 moved

The first attempts stopped on the base's hold of the tie nets (the edits
may not rewire a net under dont_touch), and then the cone comparison rebuilt
the read data of ``ID`` bit 0 and swept the tie net of its pair, because it
took the tie cells as constants. The stage now lifts the hold of held nets for
its edits and sets it again after them, and the comparison reads the tie
cells as named sources that it never sweeps. The final netlist then reads
every bit from its pair as the patched synthesis does (``id_ties.py`` on the
two netlists: 0 moved).

Edits
-----

::

    changed endpoints 150
    new registers 4
    cells added 77
    cells removed 46
    endpoints mended by substitution 146

    u_csum.g_pair[*].u_pair.mem_din[*]/D: 144 endpoints, 13 cells
    u_csum.u_regs.rdata[*]/D: 4 endpoints, 41 cells
    u_csum.u_sched.u_refill.stage5[*]/D: 2 endpoints, 0 cells

The merges of the eight lane pairs (144 write-data endpoints against 108 at
12 lanes) were mended mostly by moving select pins. The four flags took
their clock leaves and scan chains from neighbouring flops of the register
block and the BIST unit.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - eco16
     - 12-lane ECO (release 1.1)
   * - cells added
     -
     - 120 (77 by the edits, 43 by repair)
     - 128
   * - cells removed
     -
     - 46
     - 38
   * - cells changed
     - 166 to 221
     - 166
     - 166
   * - setup slack after the stage, global route estimate
     -
     - +0.276 ns
     - +0.522 ns

Both equivalence steps end EQUIVALENT: the patched synthesis against the
patched RTL, and the final netlist against the patched synthesis with every
register paired (64 unused spare flops left out of its copy).

Sign-off
--------

The ECO revision was signed off in run derivative-1, on the layout that
``make TOP=csum16 eco`` rebuilt there from the fresh clone (the same count
and slack as above)::

    PASS  frozen       7 of 7 items passed, 842 s
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 46 changes
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS csum16-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup paths end at the new flags, as in the 12-lane ECO::

    +0.775  u_csum.u_sched.u_refill.bc_underrun[0] -> u_csum.u_regs.underrun_flags[1]
    +0.784  u_csum.u_sched.u_refill.bc_underrun[0] -> u_csum.u_regs.underrun_flags[2]
    +0.875  u_csum.u_timing.gap_first[4] -> u_csum.u_timing.frame_start

Hold slack is +0.054 ns, the drop 0.21% and the insertion delay 2.543 ns
(own check), with 510 nets routed again. The own checks of the revision
(scan shift, four-state, floorplan with the 32 tie pairs, clock, idle power
10.77% and 10.75%) pass.
