Metal 2: attempts before metal-1
================================

Each row is one ``make metal`` on the ECO revision's final layout of the
spare base (commit b955936), followed by ``make metal-equivalence`` and
``signoff run signoff/csum_metal.toml --only`` of the named checks. The
first three rows used a draft of the flag rule (flag set while the carrier is
requested), the others the committed patches.

.. list-table::
   :header-rows: 1

   * - attempt
     - edits
     - spares
     - result
   * - a
     - flags mended by one ``sg13g2_mux2_1`` where an existing select keeps
       the old value
     - 6
     - stopped: no free ``sg13g2_mux2_1`` within 500 um, nearest 521 um
   * - b
     - as a, with an or-and-invert gate and an inverter where no mux2 is near
     - 6
     - netlist not equal to the synthesis at the next state of the four flags
   * - c
     - the other net of a select never a register's output, conditions as
       complements through one ``sg13g2_and2_1``
     - 14
     - proven equal, stage's extracted setup -0.864 ns, then +0.288 ns with
       spare buffers on long wires
   * - d
     - committed patches, synthesis with all masters
     - 
     - stopped: no free ``sg13g2_nor4_1`` (no spare has that master)
   * - e
     - synthesis restricted to the spares' functions, reach to the centre of
       the joined pins
     - 
     - stopped: no free ``sg13g2_nand3_1`` within 500 um of that centre,
       nearest 521 um
   * - f
     - reach to the nearest joined pin
     - 20
     - proven equal, sign-off setup -0.647 ns
   * - g
     - spares chosen from the endpoints back
     - 21
     - sign-off setup -0.076 ns
   * - h
     - buffers up to half the wire from a weak source
     - 28
     - sign-off setup -0.021 ns
   * - i
     - buffer chosen by distance to source and load
     - 26
     - sign-off setup +0.003 ns
   * - j
     - buffer wherever it costs less than the weak source alone
     - 30
     - sign-off setup +0.070 ns, electrical fails: ``load_slew59112`` drives
       10 pins (limit 8)
   * - metal-1
     - new loads beyond the fanout limit through one spare buffer
     - 29
     - see metal-1

Causes
------

In b the select kept the flag's old next state wherever the carrier was
requested, and took the flag's own output elsewhere. Flag and next state
differ only at a clearing write of ``UNDERRUN``, which the simulated patterns
never drew, so their signatures were equal. The equivalence check found the
four flags' next state different and named the new mux2 cells as suspects.
The other net of a select is now never a register's output.

With the committed patches the flag is enabled by ``requested & upcoming``,
which no existing net equals, so the next state of each flag is copied from
the synthesis. The full synthesis used ``sg13g2_nor4_1``, which no spare has,
so the twice-patched RTL is now synthesized without the masters whose
function no spare has.

In f a flag's copied cone stood 500 um from its flop and a spare
``sg13g2_o21ai_1`` drove 84 fF to it, with 2.02 ns on that stage. In g to i
the weak cells of the ECO revision's set logic (``eco_cell_53``, a
``sg13g2_a22oi_1``) drove up to 291 fF to a spare 1.6 mm away, 2.6 ns, or a
buffer stood 600 um off the path. Spares are now first placed beside the loads
of their outputs, and a long wire from a weak source or from a spare takes a
spare ``sg13g2_buf_4`` wherever three times its distance from the source plus
its distance to the load is less than three times the whole wire.

In j all four flags read ``u_sched.u_refill.bc_valid`` from its buffer
``load_slew59112``, which had six loads, so it drove ten. The four new loads
now share one spare buffer, which also raised setup slack to +0.283 ns.

The netlist equivalence of both revisions first ended without an answer. The
52 unused spare flops had no partner in the synthesis, and 39 points that
read them through the scan data pins were left unproved. The netlist copy of the check now leaves out every spare flop whose output
reaches only scan data pins, through hold buffers, with that output tied low
(``scripts/drop_spares.py``). Both revisions are then proven equal.

Not run
-------

Attempts a to e ran no sign-off check. The stage's own timing comes from the
router's extraction, which read +0.288 ns where sign-off read -0.647 ns on
a similar layout, so only sign-off's slack decided.
