ECO 2: rewiring instead of copying
==================================

The ECO stage ran on a base rebuilt from this checkout (``make synth flow gds
THREADS=4``) with a development copy of the underrun patch, kept out of the
repository. Its flags are set from the scheduler's broadcast registers
(``bc_valid``, ``bc_underrun``, ``bc_record_a/b[31:30]``), and its merge
writes the zero explicitly (variant A): under a rebuilt underrun, map bit 8
and symbol bits 3:0 (7:0 for an STTD record) are cleared where the base
writes the record in use. No bench patch was given.

::

    make eco THREADS=4 ECO_BASE=build/flow ECO_RTL_PATCH=<variant A> ECO_TB_PATCH=
    make eco-scan-check ECO_BASE=build/flow ECO_RTL_PATCH=<variant A> ECO_TB_PATCH=
    signoff run signoff/csum_eco.toml --only lock,frozen,goals --out build/so-eco -j 4
    signoff run signoff/csum_eco.toml --only slack --out build/so-eco-slack -j 4

Cause
-----

With the edits of eco-1 the same patch cost 295 cells. Every write-data bit
that an underrun touches kept its cone and got one gate, and the read data of
the flags were copied whole. The new loads on base nets then needed 32 repair
buffers, and timing repair added 34 more.

Synthesis folds the choice of the record in use into an AOI cell per bit, and
one select net serves a group of bits in each record half. Variant A changes
only that select (from "not rebuild, or underrun" to "not rebuild"), so the
base already holds most of the logic that the revision needs.

Fix
---

The edit step now first tries to mend the changed endpoints by substitution.
A base net in the changed cones has its loads there moved to a target net
when the cone, simulated again with the target in its place, gives every
endpoint it reaches the patched signature and leaves every other endpoint as
it was. Targets are base nets with the signature of a net of the patch, their
complements, and nets of the patch whose cones are cheap to copy. The
cheapest substitution per mended endpoint is applied first, counting the
cells that it leaves without loads, and a target without spare fanout gets a
copy of its driver. Copying and the one-gate mend remain for what is left.

Two rules keep the signatures from misleading the edits. The change at an
endpoint must show on at least 256 patterns, or a rare address can hide a
difference. An endpoint that reads a new flag takes only a net of the patch
that reads it too and that equals the moved net on every pattern once the new
flags are cleared. Without the second rule, two read-data bits failed the
equivalence check.

Timing repair of the new cells now sizes before it buffers. The flag paths
from the broadcast registers still miss setup before repair (-0.264 ns).

::

    changed endpoints 114
    new registers 4
    endpoints mended by substitution 112
      g_pair[*].u_pair.mem_din[*]/D: 108 endpoints, 10 cells
      u_regs.rdata[*]/D: 4 endpoints, 36 cells
      u_sched.u_refill.stage5[*]/D: 2 endpoints, 0 cells
    _032361_ -> _032356_: 2 loads, 9 endpoints, 0 cells
    _018462_ -> _026310_: 1 loads, 5 endpoints, 0 cells

The 108 write-data endpoints of the twelve lanes are mended by 21
substitutions with 10 new cells. Two read-data bits are mended by
substitution with 13 cells, the other two are copied with 23 cells, and the
set logic of the four flags takes 21 cells and 4 flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco-1 edits
     - substitution
     - sizing first
     - flag read data
   * - cells added by the edits
     -
     - 201
     - 75
     - 75
     - 71
   * - repair buffers, timing buffers
     -
     - 32, 34
     - 26, 35
     - 26, 8
     - 24, 4
   * - cells added, removed, resized, moved
     -
     - 267, 28, 0, 0
     - 136, 41, 0, 0
     - 109, 41, 0, 0
     - 99, 37, 0, 0
   * - goal ``eco_cells`` (at most 250)
     -
     - 295
     - 177
     - 150
     - 136
   * - nets rerouted (the stage's count)
     -
     - 521
     - 283
     - 254
     - 238
   * - setup, slow corner, sign-off parasitics (ns)
     -
     -
     -
     -
     - -1.116 (``u_regs.held_address[6]`` to ``u_regs.rdata[0]``)
   * - hold, fast corner, sign-off parasitics (ns)
     -
     -
     -
     -
     - +0.040
   * - setup, slow corner, global routes (ns)
     - +0.377
     - +0.377
     - +0.377
     - +0.377
     - +0.377
   * - hold, fast corner, global routes (ns)
     - +0.086
     - +0.086
     - +0.086
     - +0.086
     - +0.086
   * - detailed route violations, antenna violations
     -
     -
     -
     -
     - 0, 0
   * - equivalence with the patched synthesis
     -
     - proven
     - proven
     - proven
     - proven
   * - nets rerouted (sign-off's count)
     -
     -
     - 485
     - 446
     - 442
   * - frozen check
     -
     -
     - passed
     - passed
     - passed
   * - scan shift check
     -
     - passed
     - passed
     - passed
     - passed

Sign-off's slack check fails on the revision, although the stage's own
estimate on global routes shows the base's slack::

    FAIL  slack        35 of 36 items passed, 156 s
    fail setup/func/slow_1p08V_125C: -1.1162 ns (at least 0), u_regs.held_address[6]$_DFFE_PP_/Q
      to u_regs.rdata[0]$_DFFE_PP_/D; 5 of 21202 endpoints miss, by 2.288 ns in all

The five endpoints are the two copied read-data bits (-1.116 and -0.495 ns)
and three of the new flags (-0.399, -0.228 and -0.050 ns). The copied cells
stand between the register block and the scheduler's read data, and their
nets carry up to 317 fF, so the repair's estimate on global routes does not
hold after detailed routing. These paths must be closed before the revision
can be signed off.

The timing buffers are the net count of the repair (8 inserted and 4 taken
out in the last column, 15 and 7 in the fourth, 36 and 1 in the third). The
frozen check passed with 4 clock-tree and 37 placement exceptions.
The goal ``eco_cells`` passed, and its other items failed only for figures
that the checks left out did not measure. The worst setup and hold
paths after the ECO are those of the base.

Unchecked
---------

Sign-off ran only lock, frozen, goals and slack on the revision. DRC, LVS,
antennas, electrical limits, crossings, the bench and the gate-level
simulations were not run. The rebuilt base has no sign-off parasitics, so its
slack was compared only on global routes, and the earlier columns of the
table have no sign-off slack. Variant A is a copy of the patch and not the patch itself. The
remaining cost lies mostly in the read data of the flags and their set logic
(57 cells and 4 flops, before the cells swept and the buffers), whose change
shows only at one address, where the patterns give the substitution little
to go by.
