Integration notes
=================

``csum`` is a hard block for the baseband SoC, delivered as a placed and
routed layout with its views. The SoC places two copies, each serving four
cell carriers on two antennas. Its function and ports are in the
*Mollet-CSUM specification* and the *Mollet-CSUM interface*.

Views
-----

``make handoff`` builds the views into ``build/handoff`` from a clean
checkout. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``csum.gds`` (standard cells and SRAM macros merged)
   * - abstract
     - ``csum.lef``
   * - timing
     - ``csum_slow.lib``, ``csum_fast.lib``, ``csum_typ.lib``, each written in
       a session with that corner alone
   * - netlist
     - ``csum.v`` (with scan)
   * - parasitics
     - ``csum_slow.spef``, ``csum_fast.spef``
   * - constraints
     - ``csum_func.sdc``, ``csum_shift.sdc``

Pins
----

Symbol port pins are on the west edge, the chip output on the east edge, and
everything else on the north edge, with ``core_clk`` above the bus column
between the west and context columns. Signal pins are on Metal2 to Metal4.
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
