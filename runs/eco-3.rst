ECO 3: the flags on the closure base
====================================

The ECO stage ran on the base of closure-1 (the layout that ``make synth flow
gds`` rebuilds from commit ea138f1 onwards) with the committed patches, whose
merge now writes the zero symbol's bits itself (commit 9a2e37e). The edits
mend the 108 write-data bits by moving load pins, as in eco-2. Four attempts
passed the equivalence check and the frozen check, and three of them failed
sign-off. Each row below is one ``make eco ECO_BASE_SPEF=`` followed by
``signoff run signoff/csum_eco.toml --only`` of the named checks.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - cells
     - sign-off
   * - a
     - committed scripts of eco-2
     - 136
     - slack fails, -1.116 ns, ``u_regs.held_address[6]`` to ``u_regs.rdata[0]``
   * - b
     - new flops placed among the registers of their module (commit ac4f6c0)
     - 165
     - slack passes (+0.134 ns), clocks fail, clock slew 325.6 ps at the typical
       corner on 11 pins, and parasitics fail, 20 nets partly annotated
   * - c
     - each new flop placed beside the flop whose clock leaf it joins
     - 155
     - clocks pass, slack fails, -0.147 ns, ``u_regs.held_address[6]`` to
       ``u_regs.underrun_flags[1]``
   * - d
     - new cells on nets over 100 um long take their largest drive, nets with
       changed pins routed whole, new register names stored with escaped
       brackets (commit 9bbdd0e)
     - 152
     - parasitics, slack (+0.908 ns), clocks, frozen pass

Cause
-----

In attempt a the flags stood at the south end of the bus column beside the
broadcast registers that set them, about 450 um from the register block's read
data. The copied read-data cells were spread along the path between the two,
and several drove nets of 120 to 320 fF from the smallest drive. The estimate
on the incremental global routes read these nets far shorter than extraction,
so timing repair saw no miss.

In attempt b the flops moved to the register block, but the only flops of the
free core clock with a spare leaf stood 500 um away, and the new sinks pulled
a long wire onto leaves driven by ``sg13g2_buf_2``. The new flops were also
stored in the database under names with plain brackets, while every base
register's name has escaped ones. The netlist and the parasitics written from
the database then named them differently, so every net at a new flop (20 in
all) was only partly annotated.

In attempt c the flops stood beside their clock neighbours, and the clearing
path from the held address ran 700 um through a small cell.

Fix
---

Attempt d keeps the clock placement of c, gives every new cell that drives a
net longer than 100 um its largest drive before timing repair, routes every
net whose pins differ from the base's without any kept wire, and escapes the
brackets of new register names as the base does. No check that was run
failed::

    cells added 115, of them 71 by the edits and 0 antenna diodes
    cells removed 37
    cells resized 0
    cells moved 0
    nets rerouted 258
    cells added, removed, resized and moved 152

    PASS  frozen       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.90754 hold_slack_ns=0.089066 eco_cells=152

Only these checks ran on attempt d here. The whole sign-off of both revisions
is the release run.
