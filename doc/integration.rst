Integration notes
=================

``csum`` is a hard block for the baseband SoC, delivered as a placed and
routed layout with its views. The SoC places two copies, each serving four
cell carriers on two antennas. Its function and ports are in the
*Mollet-CSUM specification* and the *Mollet-CSUM interface*.

Views
-----

``make handoff`` writes the views of the final layout into
``build/handoff``. A view is written again only when the content of one of
its inputs changes. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``csum.gds``, the final layout with the standard cells and SRAM
       macros merged in
   * - abstract
     - ``csum.lef``
   * - netlist
     - ``csum.v``, the final netlist with scan, without fill cells and
       supply connections
   * - parasitics
     - ``csum_slow.spef``, ``csum_typ.spef``, ``csum_fast.spef``
   * - timing
     - ``csum_slow.lib``, ``csum_typ.lib``, ``csum_fast.lib``
   * - constraints
     - ``csum_func.sdc``, ``csum_shift.sdc``, the block's own

The abstract contains the outline, every signal pin with its antenna data,
and the VDD and VSS pins on the TopMetal1 straps. Every layer from Metal1 to
TopMetal1 is blocked over the whole block, so the chip can cross it on
TopMetal2 only.

The parasitics are extracted once, with the rules of the OpenROAD flow's
IHP SG13G2 platform, which are nominal. The slow and fast files scale every
capacitance of that extraction by the factors below, which give the maximum
and minimum RC of sign-off, and keep its resistance.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM macros
     - capacitance
   * - slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
     - 1.12 times nominal
   * - typ
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
     - nominal
   * - fast
     - 1.32 V, -40 °C
     - 1.32 V, -55 °C
     - 0.88 times nominal

Each timing model is written in a session that has only its own corner's
Liberty and parasitics loaded, because with several corners loaded every
model takes the slow corner's clock-to-output delays. The models describe
functional mode, with ``scan_en`` and ``test_mode`` held low, and are written
from a copy of ``csum_func.sdc`` without its ``set_driving_cell`` line, so
that the driver of ``core_clk`` is not counted into every arc. Their
clock-to-output delays include the block's own clock tree. The models leave
out the clock gating margins and every exception with a ``-to`` point, which
here are the bounds and hold exceptions between ``core_clk`` and
``ring_clk``. Scan shift is not modelled.

Both SDCs source ``/opt/signoff/sdc.tcl``, which sets the port delays
against the block's mean clock arrival, so that file must be present where
they are read.

Pins
----

Symbol port pins are on the west edge, the chip output on the east edge, and
everything else on the north edge, with ``core_clk`` above the bus column
between the west and context columns. Signal pins are on Metal3 and Metal4.
The block routes signals on Metal1 to Metal5 and leaves TopMetal2 to the
chip.

Clocks and resets
-----------------

``core_clk`` (115.2 MHz) and ``ring_clk`` (25 MHz) are asynchronous. In scan
shift both ports carry the 20 MHz shift clock. Each reset is asserted
asynchronously and released through the block's own synchronizer, so the SoC
need not synchronize them. The minimum reset lengths are in the
specification. ``test_mode`` and ``scan_en`` must be held low in functional
operation.

Two copies on one ring
----------------------

Both copies sit on the same register ring without a strap. Software
addresses a copy by the hop count of the packet: the first node after the
ring master is reached with hop count 0, the next with 1, and so on. Each
copy has its own frame timing input and symbol port.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS). The
chip's TopMetal2 grid must run across them and connect at every crossing. The
static drop of the block is analysed with supply sources at the crossings of
an assumed TopMetal2 grid of horizontal straps every 100 um, and must stay
within the block's share of the 3% limit per rail. The drop in the chip's
TopMetal2 grid and package comes on top of it.

BIST
----

The SoC's BIST controller drives the shared BIST port. It must raise
``bist_en`` only outside the clearing sweep, wait 32 cycles, and then access
the macros one at a time by ``bist_sel``. Lowering ``bist_en`` leaves BIST,
clears every parameter word and the carrier mask, and software then
configures the block again.
