Lef12: abstracts of the rebuilt 12-lane revisions
=================================================

The 12-lane revisions are rebuilt on the RTL of commit fcc1a77, in the frozen
outline of release 1.1, and the chip keeps the abstract it was given. Each
revision's LEF from ``make handoff handoff-metal`` was compared with that of
the same revision of release 1.1 by ``scripts/compare_abstracts.py``, which
requires the same size, the same pins with the same direction, use, layers
and shapes, and the same obstructions.

Reference views
---------------

Release 1.1 (commit dfa27ab) was checked out beside the working copy, with
the build folder that already held its three layouts. The abstracts were
written there by their own rules (``make build/handoff/csum/csum.lef`` and
the same target with ``HANDOFF_DIR`` and ``HANDOFF_DB`` of the ECO and metal
revisions). The ECO and metal layouts are made by timestamp rules, which
would have rebuilt them in the new checkout, so make was told to take their
final databases as they were (``-o``). The base layout is made by content
and was taken as it was.

First comparison
----------------

The first base of run order12-place failed, and so did the ECO and metal
revisions built on it::

    fail: 8 pins changed: scan_in[10] (shapes) scan_in[15] (shapes) scan_in[8] (shapes)
      scan_in[9] (shapes) scan_out[10] (shapes) scan_out[11] (shapes) scan_out[12] (shapes) scan_out[9] (shapes)

The scan ports of the eastern chains are spaced over the east region, whose
west edge the floorplan derived from the cell area of the netlist. The new
netlist put that edge at 1,973.76 um, one site west of release 1.1's
1,974.24 um, and 8 of the 16 pins moved one track (0.48 um) west. The edge
is now frozen with the outline, at 1,974.24 um for ``csum`` and 2,180.16 um
for ``csum16`` (the value that its netlist gives, so its floorplan database
is unchanged byte for byte). The floorplan log still prints the edge that
the netlist would give.

Result
------

All three revisions pass, on the layouts of runs order12-place (second
placement), order12-eco and order12-metal::

    size: 2324.64 x 1462.86 um
    pins: 502 with 561 shapes on Metal3, Metal4, TopMetal1
    obstructions: 6 shapes on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    antenna figures differ on 311 pins
    pass: size, pins and obstructions as in the reference

.. list-table::
   :header-rows: 1

   * - revision
     - size
     - pins (names, direction, use, shapes)
     - obstructions
     - pins with other antenna figures
   * - base
     - equal
     - equal, 502
     - equal, whole area on Metal1 to TopMetal1
     - 311
   * - ECO revision
     - equal
     - equal, 502
     - equal
     - 311
   * - metal revision
     - equal
     - equal, 502
     - equal
     - 311

The antenna figures of a pin (gate and metal area behind it) follow the
wiring inside the block, so they change with every placement and are listed,
not compared. The supply pins keep their TopMetal1 straps, since the power
grid script is unchanged.

Each mode's written SDC was read back alone on each of the three layouts and
gave the 503 slacks of the project's SDC at all three corners. The timing
models and parasitics of the hand-off were written but not compared with
release 1.1's, since the layouts differ.

The script was seen to fail on a copy of the base abstract with one pin
shape (``bist_addr[0]``) moved by 0.2 um.
