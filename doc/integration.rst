Integration notes
=================

``csum`` is a hard block for the baseband SoC, delivered as a placed and
routed layout with its views. The SoC places two copies, each serving four
cell carriers on two antennas. The function and the ports are defined in the
*Mollet-CSUM specification* and the *Mollet-CSUM interface*.

The block ships in three revisions with the same outline, pins and
constraints. They differ only in what an underrun does, in the ``UNDERRUN``
flags and in the revision field of ``ID``. The ECO revision is made as an
ECO on the routed base, so its clock tree and macros are those of the base.
The metal revision is a change of the ECO revision's routed layout in the
metal and via layers alone.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - on a queue underrun
     - ``UNDERRUN`` register
   * - base
     - 0x4353_0C21
     - the symbol in use is repeated for one more record period
     - reads 0, writes complete and change nothing
   * - ECO
     - 0x4353_0C22
     - the zero symbol is sent for one record period
     - four sticky flags, one for each carrier, write 1 to clear
   * - metal
     - 0x4353_0C23
     - the zero symbol is sent for one record period
     - as in the ECO revision, but a flag is set only while its carrier is
       requested and, from the mask sample to the frame start, also sampled

Layouts of the revisions
------------------------

The ECO revision adds and removes cells of the routed base, so it differs
from the base in the base layers as well as in the metal. The metal
revision starts from the ECO revision's final layout and maps its new logic
onto spare cells that the base already holds (see *Spare cells* below). The
two layouts contain the same cells in the same places, fill cells included,
so every base layer is the same and only the metal and via layers differ.
Sign-off's frozen check of the metal revision compares its final layout
with the ECO revision's and holds the base layers, ports, pins, pin order,
outline and clock tree, and its goal allows no cell to be added, removed,
resized or moved. A chip built with the ECO revision can therefore change
to the metal revision with new metal and via masks alone, while a change
from the base revision to either other one needs new base layers as well.

.. list-table::
   :header-rows: 1

   * - revision
     - made from
     - cells changed
     - nets routed again
   * - base
     - the RTL in ``rtl/``
     -
     -
   * - ECO
     - the base's routed layout, with ``eco/rtl.patch``
     - 172 (129 added, 43 removed)
     - 464
   * - metal
     - the ECO revision's routed layout, with ``eco/metal_rtl.patch`` on
       the ECO revision's RTL
     - none, 31 spares connected
     - 112

The cell and net counts are those of sign-off's frozen check in
release-1.4, and the count of spares that of the metal stage's report. Run
release-1.4.1 rebuilt the same layouts byte for byte.

Release 1.4 changes every revision for the chip in three ways. The block
paces its symbol port, so the coder may hold ``sym_valid`` high and needs no
spacing of its own (*Ports and budgets*). ``ID`` reads the values in the
tables of these notes, with bits 7:4 at 2. Every layout was rebuilt on the
new RTL, so the netlists, parasitics and timing models are new, while the
views keep the size, pins and obstructions of release 1.1 at 12 lanes and
release 1.2 at 16 lanes (run release-1.4), and the chip's floorplan stays.
The rebuilt ECO revision changes 172 cells and the metal revision connects
31 spares, with ``ID`` set by moving tie connections. Release 1.4.1 ships the
same five layouts and views, all five signed off from one run
(release-1.4.1), where release 1.4 had left out ``csum16-eco`` on a wrong
check of the testbench. The figures and views in these notes are those of
release 1.4 (run release-1.4), which run release-1.4.1 gave again figure for
figure, unless a section names another run.

The RTL after release 1.4.1 holds the carriers' force-off until a chip
start at a short BIST request and lets only the ring reset clear the ring
node's core-ready synchronizer (commit 1e246e7). Where these notes give the
resets, the timing-model arcs of ``core_rst_n`` and BIST against traffic,
they describe that RTL. In release 1.4.1 ``core_rst_n`` also clears the ring
node's core-ready synchronizer and has an arc against ``ring_clk`` in the
timing models, and a ``bist_en`` request shorter than the BIST entry can
leave the carriers applied and one chip with data after the sampling edge
(design review findings 71 and 72). The layouts of that RTL are signed off
but not released (run mends-signoff). Their abstracts keep the released
size, pins and obstructions, and their other views are new.

Views
-----

Each revision's views are written from its own final layout. A view is
written again only when the content of one of its inputs changes. None of
them is committed. The rules below are those of run handoff-2, by which
release 1.4's views were written. Release 1.3 shipped views of the earlier
rules, with one SDC for each mode and parasitics from the platform's
extraction rules.

.. list-table::
   :header-rows: 1

   * - revision
     - build
     - views
   * - base
     - ``make synth flow gds THREADS=4``, then ``make handoff-base``
     - ``build/handoff/csum``
   * - ECO
     - ``make eco ECO_BASE_SPEF= THREADS=4`` on the routed base in
       ``build/flow``, then ``make handoff-eco``
     - ``build/handoff/csum_eco``
   * - metal
     - ``make metal THREADS=4`` on the ECO revision in ``build/eco``, then
       ``make handoff-metal``
     - ``build/handoff/csum_metal``

``make handoff`` writes the views of the base and ECO revisions, and ``make
handoff-metal`` those of the metal revision. ``make signoff`` builds and
signs off all three revisions and writes every view. The ECO stage works in
``build/eco`` and applies ``eco/rtl.patch`` to a copy of the RTL, and the
base's database stays as it is. With ``ECO_BASE_SPEF`` empty it reports the
base's slack without sign-off's parasitics. The metal stage works in
``build/metal`` on a copy with both patches and leaves the ECO revision's
database as it is. All three folders hold the same files.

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
     - ``csum.v``, the final netlist with scan and the spare cells, without
       fill cells and supply connections
   * - parasitics
     - ``csum_slow.spef``, ``csum_typ.spef``, ``csum_fast.spef``
   * - timing models
     - ``csum_slow.lib``, ``csum_typ.lib``, ``csum_fast.lib``
   * - constraints
     - ``csum_func_slow.sdc``, ``csum_func_typ.sdc``, ``csum_func_fast.sdc``,
       ``csum_shift_slow.sdc``, ``csum_shift_typ.sdc``,
       ``csum_shift_fast.sdc``, the block's own for each mode and corner,
       with the port delays tied to a register clock pin of the layout

Neither the ECO nor the metal change alters a pin or a constraint. The
abstracts of the three revisions have the same outline, pins and blockages,
and in release-1.4 the three files are the same byte for byte. Each keeps
the size, pins and obstructions of release 1.1's abstract and differs from
it only in the antenna data of 273 pins (run release-1.4). The
SDCs give the same delays in all three, and each names the reference pins
found on its own layout. The abstract contains the outline, every signal pin
with its antenna data, and the VDD and VSS pins on the TopMetal1 straps.
Every layer from Metal1 to TopMetal1 is blocked over the whole block, so the
chip can cross it on TopMetal2 only.

The parasitics are extracted once in OpenROAD as sign-off extracts them,
from the final DEF read with the flow platform's LEFs, with the kit's
extraction rules (``libs.tech/librelane/openrcx``) and the cut resistances
of the kit's technology LEF. Those are ten times the values in the
platform's technology LEF (20 ohms against 2 on ``Via1`` to ``Via4``). With
the platform's values and rules, a net's resistance came out at a median of
0.16 times sign-off's. ``csum_typ.spef`` is that extraction, and it equals
sign-off's typical SPEF except for its date. The slow and fast files scale
every capacitance by the factors below, as sign-off does, and keep the
resistance.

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

Sign-off reads the standard cells from the OpenROAD flow platform's copy of
the kit's Liberty (revision 0.1.3), and the layout flow from the kit itself
(revision 0.1.4), whose tables differ. On one slow-corner path of the base
the kit's tables gave 0.16 ns less slack. Every view is timed with the
platform's copy, and the chip should time the block with it too.

Constraints
~~~~~~~~~~~

The project's SDCs in ``constraints/`` set the port delays against the
block's mean clock arrival through a helper of the sign-off installation,
which the chip does not have. Sign-off reads them in one session for each
mode and corner, so that the helper picks the register clock pin nearest
the mean at that corner. The hand-off SDCs are written in the same way by
``flow/handoff_sdc.tcl``, in one OpenROAD session for each mode and corner,
on the revision's netlist with that corner's SPEF and cell tables. The
helper then picks the pin that sign-off picks. Each file keeps the project's
text and comments, and names that pin instead of the call in the lines that
set ``core`` and ``ring``. Every input and output delay of the clock is
given with ``-reference_pin`` at that pin.

A delay with a reference pin counts from the clock's arrival at that pin,
so it holds only where the block's clock tree is timed with propagated
clocks, as in the block's own sign-off. Each file is read with the Liberty
and the SPEF of its own corner, one corner a session. The pins are pins of
the block's netlist ``csum.v``. At the chip, the models below carry the same
budgets as arcs, and the SDCs serve flat timing of the block's netlist and
SPEF.

Each written SDC is then read alone in a fresh session, with the same
netlist, parasitics and corner and with propagated clocks. ``make`` fails
and removes the file where it holds a ``source`` line or a call of the
helper, or where the worst setup slack, total negative slack or worst hold
slack, or the setup or hold slack of a port, differs from that of the
project's SDC, both rounded to 0.1 ps.

``make handoff-compare`` (``handoff-eco-compare``, ``handoff-metal-compare``)
holds the views to sign-off's own timing reports of the same layout. In one
session for each mode and corner it reads the netlist, the SPEF and the SDC
of the hand-off, with sign-off's analysis settings, and times again every
port path of sign-off's report: the check at each output port, and for each
input the path to every endpoint whose worst path starts there, about 1,200
paths a session. It fails where one slack differs from sign-off's by more
than ``HANDOFF_TOLERANCE``, 0.001 ns, where a path is missing, or where
sign-off's report is missing or older than the layout. It also prints each
reference pin's clock arrival in sign-off against sign-off's mean.

In release 1.3 the SDCs named one reference pin for all corners and the
SPEF came from the platform's rules, and the views differed from sign-off
as the table shows, optimistic where positive. On release 1.3's layouts of
all five revisions, in both modes, the views of these rules agree with
sign-off to a few millionths of a nanosecond and name sign-off's reference
pins (run handoff-2). On the layouts of release 1.4 they agree within
0.000063 ns (run release-1.4).

.. list-table:: Port path slack of the views minus sign-off's (ns), over
   all five revisions and both modes
   :header-rows: 1

   * - views
     - slow
     - typ
     - fast
   * - release 1.3
     - -0.0641 to +0.1073
     - -0.0645 to +0.1232
     - -0.0533 to +0.1279
   * - run handoff-2
     - within 0.000011
     - within 0.000003
     - within 0.000008

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has only its own corner's Liberty
and parasitics loaded, because with several corners loaded every model
takes the slow corner's clock-to-output delays (at ``chip_stb``, 0.96 ns in
the fast model against 2.27 ns in the slow one). The models describe
functional mode. Each is written from a copy of its corner's functional SDC
without its ``set_driving_cell`` line, so that the driver of ``core_clk`` is
not counted into every arc. Their arcs include the block's own clock tree.

.. list-table::
   :header-rows: 1

   * - pins
     - content of the model
   * - ``core_clk``, ``ring_clk``
     - clock pins with minimum and maximum clock tree path (insertion
       delay), minimum pulse width and minimum period
   * - core inputs (symbol port, ``tm_stb``, ``tm_frame``, BIST port)
     - setup and hold against ``core_clk``
   * - ``ring_in_data``, ``ring_in_frame``
     - setup and hold against ``ring_clk``
   * - core and ring outputs
     - clock-to-output from their own clock, late values and early values
       (the early ones in timing groups with an ``sdf_cond``)
   * - ``core_rst_n``, ``ring_rst_n``
     - recovery against their own clock only, written as setup arcs
   * - ``scan_in``, ``scan_out``
     - functional-mode arcs only
   * - ``scan_en``, ``test_mode``
     - pin capacitance only, since both are held low by case analysis
   * - the cell
     - the outline's area and the leakage at the model's corner, SRAM macros
       included

The inputs have positive hold requirements at the pins, because the block's
clock insertion delay is longer than the paths from the pins to their first
flops. The port budgets below count from the block's own clock at its
registers, so the chip's clock tree must reach ``core_clk`` and ``ring_clk``
early by the insertion delay that the clock tree path arcs give.

The models leave out the items below. The integrator covers each of them as
the table says.

.. list-table::
   :header-rows: 1

   * - left out
     - what the integrator uses instead
   * - clock gating checks (0.1 ns setup, 0.05 ns hold)
     - nothing at the chip, because every gate is inside the block and is
       checked by the block's sign-off, or flat timing with the
       functional SDC of each corner
   * - the bounds of 8.0 ns and the hold exceptions between ``core_clk`` and
       ``ring_clk``
     - ``core_clk`` and ``ring_clk`` kept asynchronous at the chip, and flat
       timing of the block's netlist and SPEF with the functional SDC of
       each corner for the crossing itself
   * - the reset bound of 8.0 ns from ``core_rst_n`` and ``ring_rst_n``
     - the same flat timing, since each reset reaches only the reset
       synchronizer of its own clock
   * - scan shift mode
     - shift-mode timing of ``csum.v`` with the SPEF and the shift SDC of
       each corner (``csum_shift_slow.sdc`` and so on)
   * - internal and switching power
     - the power figures below

Ports and budgets
-----------------

Symbol port pins are on the west edge, the chip output on the east edge, and
everything else on the north edge, with ``core_clk`` above the bus column
between the west and context columns. Signal pins are on Metal3 and Metal4.
The block routes signals on Metal1 to Metal5 and leaves TopMetal2 to the
chip.

The block paces its symbol port from release 1.4 on: taken words are at
least 8 cycles apart, and the coder may hold ``sym_valid`` high (``ID`` bits
7:4 read 2). With the builds of earlier releases the coder must keep two
taken words at least 8 cycles apart, and 10 cycles apart for the 12-lane
builds of releases 1.0 and 1.1, as the *Mollet-CSUM interface* states, since
a coder that holds ``sym_valid`` high there can make refills of a legal load
late.

The delays outside the block are given in ``csum_func_CORNER.sdc`` against
the clock's arrival at that corner's reference pin, which is the block's
mean clock arrival at its registers at that corner. Every input is driven by
``sg13g2_buf_4`` in the block's own timing. The chip outputs are loaded
with 0.050 pF and every other output with 0.020 pF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - delay outside, max (ns)
     - delay outside, min (ns)
   * - ``sym_valid``, ``sym_data``, ``sym_slot``
     - ``core_clk``
     - in
     - 3.5
     - 0.0
   * - ``sym_ready``
     - ``core_clk``
     - out
     - 3.5
     - 0.0
   * - ``chip_data``, ``chip_stb``
     - ``core_clk``
     - out
     - 4.8
     - 0.0
   * - ``tm_stb``, ``tm_frame``
     - ``core_clk``
     - in
     - 3.9
     - 0.0
   * - BIST inputs (``bist_en``, ``bist_sel``, ``bist_addr``, ``bist_men``,
       ``bist_wen``, ``bist_ren``, ``bist_din``, ``bist_wmask``)
     - ``core_clk``
     - in
     - 3.9
     - 0.0
   * - ``bist_dout``
     - ``core_clk``
     - out
     - 3.9
     - 0.0
   * - ``ring_in_data``, ``ring_in_frame``
     - ``ring_clk``
     - in
     - 20.0
     - 0.0
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - out
     - 20.0
     - 0.0
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - ``core_clk``
     - in
     - 3.9
     - 0.0
   * - ``scan_out[15:0]``
     - ``core_clk``
     - out
     - 3.9
     - 0.0
   * - ``scan_in[16]``
     - ``ring_clk``
     - in
     - 3.9
     - 0.0
   * - ``scan_out[16]``
     - ``ring_clk``
     - out
     - 3.9
     - 0.0
   * - ``core_rst_n``
     - ``core_clk``
     - in
     - 3.9, and 8.0 from the port to the synchronizers
     - no hold check
   * - ``ring_rst_n``
     - ``ring_clk``
     - in
     - 3.9, and 8.0 from the port to the synchronizers
     - no hold check

In scan shift (``csum_shift_CORNER.sdc``) every port keeps its clock, with 20.0 ns
maximum and 0.0 ns minimum outside. The resets are held high instead.

Clocks
------

``core_clk`` and ``ring_clk`` are asynchronous. Every signal between them
inside the block passes a two-stage synchronizer or is held data qualified
by one. The chip declares the two clocks asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``core_clk``
     - functional
     - 8.68 (115.2 MHz)
     - 0.26
     - 0.05
   * - ``ring_clk``
     - functional
     - 40.0 (25 MHz)
     - 1.2
     - 0.05
   * - ``core_clk``, ``ring_clk``
     - scan shift
     - 50.0 (20 MHz)
     - 0.26
     - 0.05

The core tree is a balanced trunk to about 40 clock gates. Its insertion
delay must stay within 3.0 ns at the slow corner. The SRAM clock pins are
placed about 1.0 ns early, because the data and mask inputs of the SRAMs need
about 1.0 ns of hold at the slow corner. This skew lies inside the block and
is not seen at the ports. The measured insertion delays are in the table of
figures below.

Resets
------

Each clock has its own reset, asserted asynchronously and released through
a two-stage reset synchronizer in its own domain, so the chip need not
synchronize them. Reset assertion needs no running clock, and both resets
may be asserted together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 core cycles
     - core logic reset, counters stopped until the next strobe, clearing
       sweep of 512 cycles after release, ring accesses failed until the
       sweep ends (answered with error from the second ring edge after
       assertion)
   * - ``ring_rst_n``
     - 4 ring cycles (160 ns)
     - ring node reset, packets in flight dropped, ``ring_out_frame`` low,
       the core keeps producing chips with its configuration

``test_mode`` bypasses both synchronizers. In functional operation
``test_mode`` and ``scan_en`` must be held low. While shifting, the tester
holds both resets high, because a reset would clear the chains.

Spare cells
-----------

The base holds spare cells for changes in the metal layers alone, and the
other two revisions keep them. They stand in 53 clusters: 28 control
clusters among the register ring, status, scheduler and carrier logic and
the context write data, and 25 logic clusters in the other tiles with
logic. The specification's floorplan
section derives the set. Every spare is named ``spare_<cluster>_<kind>_<index>``
(``spare_c0003_flop_0``), and ``build/flow/reports/spares.txt`` lists each
with its master, place and cluster.

.. list-table::
   :header-rows: 1

   * - spares (masters without the ``sg13g2_`` prefix)
     - count
     - when unused
   * - gates (``inv_1``, ``nand2_1``, ``nor2_1``, ``o21ai_1``, ``xor2_1``,
       ``buf_4`` and eight other masters)
     - 682
     - inputs tied, output open, dont_touch
   * - scan flops (``sdfrbpq_1``)
     - 56
     - clock pin on ``core_clk``, D tied low, RESET_B tied high, SCE on
       ``scan_en``, in a core chain
   * - tie cells (``tielo``, ``tiehi``)
     - 218, 28
     - dont_touch

The flops are not marked dont_touch, because the clock tree builder stops
on a dont_touch sink. An unused spare serves no function, but the views
contain it like any other cell:

* ``csum.v`` contains every spare and its ties. A netlist check at the chip
  will list the open outputs of the unused gates.
* The spare flops have no counterpart in the RTL. An equivalence check of
  ``csum.v`` against the RTL must leave the unused ones out and tie their
  outputs low, as the block's own check does, since they feed only scan
  data inputs.
* In test they shift like any other chain flop and capture 0.
* Their clock pins toggle in every mode, so the power figures include them
  (0.174 mW of idle power at the slow corner in run spares-1, on release
  1.1's set).

The ECO revision uses no spare. In the metal revision 31 spares carry the
new flag logic and are part of the function, although their names still
begin with ``spare_``, and its ``ID`` value comes from one moved tie
connection. The spares are listed with their places in
``build/metal/flow/reports/metal_cones.txt``, and 28 cells of the ECO
revision's flag logic, 14 of them its drive buffers, drive no load there
(run release-1.4).

Scan
----

Every flop is a scan flop. The core domain has 16 chains and the ring domain
one, so no chain crosses domains and no chain ends on a synchronizer's first
stage. Clock gates are the PDK's scan clock gate with the test enable driven
by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - functional
     - ``core_clk`` 115.2 MHz, ``ring_clk`` 25 MHz
     - ``test_mode = 0``, ``scan_en = 0``
   * - scan shift
     - both clock ports 20 MHz
     - ``test_mode = 1``, ``scan_en = 1``, ``core_rst_n = 1``,
       ``ring_rst_n = 1``

The 56 spare flops are sinks of ``core_clk`` and are stitched into the core
chains by place like any other flop, so the chain lengths include them. The
ECO adds four flops, the ``UNDERRUN`` flags. Each joins an existing core
chain ahead of a flop of its own clock leaf, so the chain count and the ring
chain stay as they are. The metal revision adds no flop and keeps the ECO
revision's chains. ``make scan-check``, ``make eco-scan-check`` and ``make
metal-scan-check`` trace the chains of each revision and shift a pattern
through every one. The lengths come from these checks in release-1.4.

.. list-table::
   :header-rows: 1

   * - chains
     - scan input and output
     - flops, base revision
     - flops, ECO revision
     - flops, metal revision
   * - 0 to 15 (core)
     - ``scan_in[n]`` to ``scan_out[n]``
     - 584, and 585 in chains 1, 3, 5, 7, 8, 10, 12, 14 and 15
     - as in the base, but 585 in chain 0 and 586 in chains 1 and 2
     - as in the ECO revision
   * - 16 (ring)
     - ``scan_in[16]`` to ``scan_out[16]``
     - 106
     - 106
     - 106
   * - all
     -
     - 9,459
     - 9,463
     - 9,463

Register ring
-------------

Both copies sit on the same register ring without a strap. Software
addresses a copy by the hop count of the packet. The first node after the
ring master is reached with hop count 0, the next with 1, and so on. Each
copy has its own frame timing input and symbol port.

Software tells the revisions apart by ``ID`` bits 3:0, which read 1 in the
base, 2 in the ECO and 3 in the metal revision. Bits 7:4 read 2, because
these revisions pace the symbol port themselves. The 12-lane revisions of
release 1.3 read 1 there, and every earlier build 0. In the base revision
``UNDERRUN`` (address 0x0003) reads 0, and a write to it completes with
status 0x01 and changes nothing. In the ECO and metal revisions bit ``c`` is
the sticky underrun flag of carrier ``c``, set by hardware only and cleared
by writing 1 to it. Every flag is 0 after a core reset, and the ring reset
leaves the flags as they are. In the metal revision a flag is set only while
its carrier is requested and, from the mask sample to the frame start, also
sampled. The core reset and the exit from BIST clear the requested mask
there, so no flag is set until software writes ``CARRIER`` again. Software
stops feeding a carrier only after a fetch has returned status 0x01 for the
``CARRIER`` write that requests it off. The flag rules are given in the
interface description under *Underrun flags*.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS) at
1.20 V nominal. The chip's TopMetal2 grid must run across them and connect
at every crossing. The block's static drop is analysed with supply sources
at the crossings of an assumed TopMetal2 grid of horizontal straps every
100 um (915 feed points, ``scripts/power_sources.py``). The drop in the
chip's TopMetal2 grid and package adds to the block's drop, so the 3% limit
per rail must be shared between the chip and the block.

BIST
----

The SoC's BIST controller drives the shared BIST port. It must raise
``bist_en`` only outside the clearing sweep, wait 32 cycles, and then access
the macros one at a time by ``bist_sel``. Lowering ``bist_en`` leaves BIST,
clears every parameter word and the carrier mask, and software then
configures the block again.

Figures
-------

Timing is setup and hold slack at sign-off, both modes, slow and fast
corners with 5% OCV. Idle power is standard-cell power with all carriers
off and the counters running, against full load. Every figure comes from the
release run release-1.4, which built all five revisions and signed off
four of them from one ``make signoff``, and run release-1.4.1 gave the same
figures with all five signed off. Slack and static drop are those of
each revision's sign-off report, insertion delay that of its clock check and
idle power that of its power check, both on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - revision
     - setup slack (ns)
     - hold slack (ns)
     - core insertion delay, slow (ns)
     - idle power, slow
     - idle power, typical
     - static drop
   * - base
     - +1.189
     - +0.057
     - 2.502 max, 2.345 mean
     - 5.420 of 42.921 mW (12.63%)
     - 6.617 of 52.420 mW (12.62%)
     - 0.40% (4.79 mV)
   * - ECO
     - +1.117
     - +0.050
     - 2.501 max, 2.343 mean
     - 5.434 of 42.950 mW (12.65%)
     - 6.634 of 52.454 mW (12.65%)
     - 0.40% (4.79 mV)
   * - metal
     - +0.398
     - +0.050
     - 2.502 max, 2.345 mean
     - 5.439 of 42.986 mW (12.65%)
     - 6.640 of 52.495 mW (12.65%)
     - 0.40% (4.79 mV)

The limit for idle power is 15% of full load, and for the drop 3% of the
supply on each rail. The SRAMs' clock pins are reached 1.19 ns before the
registers at the slow corner (1.10 to 1.21 ns of insertion) in all three
revisions, since neither change rebuilt the clock tree. The drop is higher
than release 1.3's 0.16%, because the rails of release 1.4 keep their via
stacks out of the lane channels. The views of the three revisions are
written by the same rules from the layouts that release-1.4 signed off.

The 16-lane cell csum16
-----------------------

``csum16`` is the same block built with 16 lanes, 384 channel slots and the
13 memories that the requirements plan (eight 64x64 context memories, three
512x64 queues, the pending and the active 512x64 memories). It is a cell of
its own, so that both can sit in one chip library. Its ports, their edges
and budgets, the clocks, modes, resets, scan ports and constraint files are
those of ``csum``, and the notes above hold for it except where this section
says otherwise. Its constraints are the same files (``csum16_func_CORNER.sdc`` and
``csum16_shift_CORNER.sdc`` are written from them on its own layout).

``csum16`` ships in two revisions, a base and an ECO revision made on the
base's routed layout. Both were first released in release 1.2, and release
1.4 rebuilt them on the paced port. There is no metal revision of
``csum16``.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - on a queue underrun
     - ``UNDERRUN`` register
   * - base
     - 0x4353_1021
     - the symbol in use is repeated for one more record period
     - reads 0
   * - ECO
     - 0x4353_1022
     - the zero symbol is sent for one record period
     - four sticky flags, as in ``csum``'s ECO revision

Software reads the lane count in bits 15:8 of ``ID`` (0x10 here, 0x0C in
``csum``). Each bit of ``csum16``'s ``ID`` is read from one of a pair of tie
cells that stand side by side, so that a later revision can change any bit
in the metal layers alone. The ECO revision set bits 0 and 1 that way, and
its logic changed 155 cells (116 added, 39 removed) and routed 454 nets again
(run release-1.4). Its sign-off in release 1.4 failed on a check of the
testbench, and release 1.4.1 ships the same layout, signed off and released
with the check fixed (run release-1.4.1).

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``csum16``
     - ``csum``
   * - die
     - 2,538.24 x 1,595.16 um (4,048,899 um2)
     - 2,324.64 x 1,462.86 um (3,400,623 um2)
   * - core
     - 2,518.08 x 1,572.48 um
     - 2,304.48 x 1,440.18 um
   * - symbol input pins
     - west edge, facing the scheduler channel
     - the same
   * - chip output pins
     - east edge, spread over the core height
     - the same
   * - north pins
     - over the bus column (x about 900 to 1,180 um), the eastern scan
       pins over the east region
     - over the bus column (x about 900 to 1,135 um)

The supply grid reaches the block on TopMetal1 straps, and nothing of the
block is drawn on TopMetal2, as in ``csum``. The drop analysis assumes the
same 100 um TopMetal2 grid of the chip (feed points in
``signoff/csum16_sources.toml``).

Clocks, scan and power
~~~~~~~~~~~~~~~~~~~~~~

The core tree reaches more registers over a wider die. Its insertion delay is
2.371 ns at the slow corner (2.252 ns mean), and the memories' clock pins
lead the registers by 1.12 ns. The 16 core scan chains hold 702 or 703 flops
each and the ring chain 106, so a full shift takes 703 cycles, 35.2 us at
20 MHz. The ECO's four flags make chain 0 703 and chain 1 706 flops long.
Idle power is 10.60% of full load at the slow corner and 10.58% at the
typical one. The workload takes 108.71 mW at the typical corner, 23.40 mW
of it in the memories, against 85.61 mW for ``csum``.

Figures of csum16
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - setup slack (ns)
     - hold slack (ns)
     - core insertion delay, slow (ns)
     - idle power, slow
     - static drop
   * - base
     - +0.643
     - +0.089
     - 2.371 max, 2.252 mean
     - 10.60%
     - 0.44% (5.33 mV)
   * - ECO
     - +0.642
     - +0.089
     - 2.372 max, 2.253 mean
     - 10.62%
     - 0.44% (5.33 mV)

The figures are those of run release-1.4, which built all five revisions
from one ``make signoff`` on a fresh clone of commit 2bb352e. ``csum16``
passed sign-off there and then ``signoff run --release``. ``csum16-eco``
failed sign-off on a check of the testbench. Run release-1.4.1, on commit
3081ac2 with the check fixed, rebuilt both layouts byte for byte, gave the
same figures and signed off and released both. The die area meets the goal
of the limits of ``csum16`` (at most 4,049,000 um2). The views of both
revisions are
written by ``make TOP=csum16 handoff`` into ``build/handoff/csum16`` and
``build/handoff/csum16_eco`` with the names ``csum16.gds``, ``csum16.lef``,
``csum16.v``, ``csum16_{func,shift}_{slow,typ,fast}.sdc`` and
``csum16_{slow,typ,fast}.spef`` and ``.lib``.
