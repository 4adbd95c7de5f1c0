Mollet-CSUM specification
=========================

Mollet-CSUM (level ``csum``) is the downlink code-channel summer of the
baseband SoC. It spreads, weights and sums up to 288 code channels onto
eight carrier-antenna streams, four cell carriers on two antennas, applies
each carrier's primary scrambling code and delivers one 16-bit I/Q chip per
stream every chip period of 3.84 Mcps. The SoC carries two copies. The block
is built in IHP SG13G2 from standard cells and the PDK's single-port SRAM
macros, and runs on a 115.2 MHz core clock, 30 cycles per chip.

This document is the specification of the function, the memories, the
timing and the implementation plan. The ports and registers are in the
interface description (*Mollet-CSUM interface*), which also states the
outcome wherever two requests meet on one resource.

Size
----

The lane count ``LANES`` (even, 12 to 20) sets the size. The plan called for
16 lanes and the value nearest 32,000 cells after the first synthesis. That
synthesis counted 68,846 cells at 16 lanes and 55,091 at 12 (buffers and
ties left out), so the block is built with 12 lanes and this document gives
the figures for 12. The RTL keeps ``LANES`` as a parameter. The 16-lane
derivative ``csum16`` is specified under *Derivative csum16*.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - at 12 lanes
   * - lane pairs
     - ``LANES / 2``
     - 6
   * - channel slots
     - ``24 * LANES``
     - 288
   * - context SRAMs (64x64)
     - one per lane pair
     - 6
   * - queue SRAMs (512x64)
     - ``ceil(96 * LANES / 512)``
     - 3 (the third holds 32 slots)
   * - parameter SRAMs (512x64)
     - active and pending
     - 2

Channel slot ``s`` belongs to lane ``s / 24`` and to time slot
``k = s mod 24`` of that lane. Lane ``l`` is lane A (``l`` even) or lane B
(``l`` odd) of lane pair ``l / 2``.

Cells by unit
~~~~~~~~~~~~~

The synthesis of the RTL at 12 lanes with the scheduler of commit 6bae2b8
(``make cell-units``) gives the counts below. Cells are standard cells without buffers, ties and
the 11 macros. The flat netlist names its flops and clock gates by instance
but not its other cells, so cells are attributed by a second synthesis of the
same RTL with the same settings. It keeps every module border, still
optimizes logic across the borders, and then places each mapped cell in the
module that holds it. Logic that it merged across a border stays at the top
level and is listed as between units. Its total differs from the flat
netlist's by a few cells. The plan's estimates are for 16 lanes, so those of
the lane pairs and lanes are taken per instance and that of each tree in
proportion to the lanes that it sums. ``scripts/cell_units.py`` prints this
table, so that it can be regenerated whenever the RTL changes.

.. list-table::
   :header-rows: 1

   * - unit
     - plan at 12 lanes
     - cells
     - flops
     - cells / plan
   * - timing
     - 300
     - 293
     - 57
     - 1.0
   * - input
     - 1,000
     - 539
     - 225
     - 0.5
   * - scheduler
     - 3,000
     - 3,091
     - 1,078
     - 1.0
   * - lane pairs (6)
     - 3,000
     - 20,937
     - 4,968
     - 7.0
   * - lanes (12)
     - 6,600
     - 5,210
     - 660
     - 0.8
   * - trees (16)
     - 12,600
     - 14,204
     - 784
     - 1.1
   * - accumulators
     - 2,100
     - 2,960
     - 356
     - 1.4
   * - output
     - 2,500
     - 5,949
     - 754
     - 2.4
   * - ring and registers
     - 1,200
     - 994
     - 246
     - 0.8
   * - BIST
     - 800
     - 1,032
     - 267
     - 1.3
   * - reset synchronizers
     -
     - 4
     - 4
     -
   * - between units
     -
     - 1,023
     - 1
     -
   * - all units
     - 33,100
     - 56,236
     - 9,400
     - 1.7
   * - flat netlist
     -
     - 56,232
     - 9,400
     -
   * - buffers and ties, flat netlist
     -
     - 2,663
     -
     -

The lane pairs account for most of the difference. The plan counted a pair
as its context SRAM port, the copy-select flops and the write-data merge.
Each pair also holds the refill request state of its 24 slots beside their
copy-select flops (state, class, phase, lane mask, idle and due bits, 11
flops a slot) with the search for the candidate among them, the three-entry refill buffer of 64-bit records,
the record capture and write-data registers, and the second register stage
of both lanes' four 13-bit products at the east end of the lane channel.
That is about 830 flops a pair. Most of them load under an enable, and the
PDK has no enable flop, so each of those needs a multiplexer in front of it.

The output stage holds 16 adders of 24 bits, because complex scrambling adds
or subtracts two 22-bit sums for every output component rather than changing
a sign, and the rounded values are registered before saturation and the
output register. Each of the four code generators also steps its start state
from the code number in a register of its own (31 flops beside the running
state). The trees carry two register stages each (49 flops) that the plan
left out, and the accumulators load their 352 flops under an enable. The
cells between units are logic that synthesis merged across borders, mostly
between the lane pairs and the scheduler, the timing unit and the BIST
read-back. The lanes and the input unit come in under the plan.

The planned size is corrected to the synthesized one. At 12 lanes the block
has about 56,000 standard cells without buffers and ties, 9,400 of them flops,
and about 2,600 buffers and ties from synthesis, about 59,000 cells in all.
That is 92% of the ceiling of 64,000 cells in the sign-off limits, and
sign-off counted 58,895 synthesized cells in the closure-1 run. The
requirements' estimate of about 32,000 cells at 16 lanes no longer applies.
Twelve is the lowest lane count accepted, so the estimate is corrected and
the lane count stays. The logic-cell figure of the synthesis summary
includes the 11 macros.

Chip period
-----------

Every chip period is 30 core cycles, numbered 0 to 29. The block keeps a
cycle counter (0 to 29), a chip counter (0 to 38399) and a 12-bit frame
counter. In cycles 0 to 23 every lane pair reads time slot ``k = cycle`` of
its context SRAM, and each of its two lanes computes the contribution of
the channel in that slot to the current chip. Cycles 24 to 29 are the write
window, in which each lane pair performs up to three read-modify-writes of
its context SRAM (reads in 24 to 26, writes in 27 to 29).

Frame timing
~~~~~~~~~~~~

``tm_stb`` is a one-cycle strobe that marks cycle 0 of chip 0 of a 10 ms
frame, and ``tm_frame`` gives the number of that frame. The counters are
stopped after a core reset. The first strobe after a core reset starts
them: the cycle after the edge that samples ``tm_stb`` high is cycle 0 of
chip 0, and the frame counter is loaded from ``tm_frame``. Chips then follow
every 30 cycles, and at the end of chip 38399 the chip counter wraps to 0 and
the frame counter increments.

A later strobe that is sampled exactly when the counters would start a new
frame (the cycle after it is cycle 0 of chip 0) is in time. It reloads the
frame counter from ``tm_frame`` and changes nothing else.

A strobe at any other count realigns the counters and sets the sticky
timing error flag. The running chip period is completed, no chip period
runs after it until the realignment point, and the next chip period starts
exactly 30 cycles after the cycle following the strobe's edge, as chip 1 of
the frame that ``tm_frame`` names. The scrambling code generators are loaded
for chip 1 at the same point. Chip 0 of that frame is never produced, so
``chip_stb`` has one gap, and after it the output keeps exactly the timing
that an in-time strobe would have given. When the strobe falls in cycle 0
of a chip period the running chip is still completed, and chip 1 follows it
without a gap.

A realignment moves the chip count under running channels. Their chips in
the 1,024 chips after a realignment are not specified: a symbol can be
repeated, cut short or skipped. From chip 1,025 on every lane is again on
the boundaries of the new count.

Latency
~~~~~~~

``chip_stb`` is high for one cycle per chip period, and ``chip_data`` holds
that chip's eight streams while ``chip_stb`` is high and until the next
strobe. With ``E`` the edge that samples an in-time ``tm_stb``, the output of
chip ``n`` of that frame changes right after edge ``E + 30 n + 33``, so the
latency from the strobe to chip 0 is 33 cycles, against the specification's
bound of 34. The pipeline that gives this is listed under *Implementation*.

Channels
--------

Each channel slot holds at most one code channel. A channel is described by
its parameter set.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - node
     - 10
     - code tree node ``SF + code``, with SF a power of two from 4 to 512
       and ``0 <= code < SF``. Node 0 disables the slot. Nodes 1 to 3 are
       treated as 0.
   * - gain
     - 10
     - unsigned amplitude weight, 0 to 1023
   * - carrier
     - 2
     - cell carrier 0 to 3
   * - map
     - 1
     - 0 for QPSK, 1 for 16QAM
   * - sttd
     - 1
     - space-time transmit diversity on antenna 2. Allowed only with SF 256
       and below. With STTD off the channel is sent on antenna 1 only.
   * - start
     - 1
     - the set starts a new channel in the slot (see *Queue pointers*)
   * - offset
     - 8
     - frame offset in units of 256 chips, 0 to 149

The channel's symbol ``m`` (counted from 0 when it starts) occupies chips
``256 * offset + m * SF`` to ``256 * offset + (m + 1) * SF - 1`` modulo
38,400. Its slot boundaries lie every 2,560 chips from ``256 * offset``.
Because 38,400 is a multiple of 512 and of 2,560, both sequences continue
unchanged across frame boundaries.

Symbols
~~~~~~~

A symbol is 4 bits: bit 3 is the I sign, bit 2 the I magnitude or on bit,
bit 1 the Q sign and bit 0 the Q magnitude or on bit. A sign bit of 1 means
negative. Each component has the level:

.. list-table::
   :header-rows: 1

   * - map
     - magnitude or on bit 0
     - magnitude or on bit 1
   * - QPSK
     - 0
     - +1 or -1 by the sign
   * - 16QAM
     - +1 or -1 by the sign
     - +3 or -3 by the sign

A QPSK symbol of 0 is therefore the zero symbol, which serves DTX bits and
F-DPCH gaps. A word on the symbol port carries 16 symbols of one channel
slot, symbol ``i`` in bits ``4 i + 3`` to ``4 i``, symbol 0 first in time.

Spreading and weighting
~~~~~~~~~~~~~~~~~~~~~~~

For chip ``n`` the chip index within the symbol is
``j = (n - 256 * offset) mod SF``. The OVSF chip value is
``c = (-1) ^ parity(reverse(code) & j)``, where ``reverse`` mirrors the
``log2(SF)`` code bits, so the code's least significant bit pairs with the
most significant bit of ``j`` (the usual recursive OVSF construction). With
``LI`` and ``LQ`` the component levels and ``g`` the gain, a channel without
STTD contributes to its carrier's antenna 1:

``I1 = c * g * LI(S)``, ``Q1 = c * g * LQ(S)``, and nothing to antenna 2.

Every product lies within plus or minus 3,069 and is carried in 13 bits.

STTD
~~~~

An STTD channel takes its symbols in pairs ``(S0, S1)``. A pair occupies
``2 SF`` chips, and the pair boundaries lie every ``2 SF`` chips from
``256 * offset``. In the first half of the pair antenna 1 sends S0 and
antenna 2 sends ``-S1*``. In the second half antenna 1 sends S1 and antenna 2
sends ``S0*``:

.. list-table::
   :header-rows: 1

   * - half
     - I1
     - Q1
     - I2
     - Q2
   * - first
     - ``LI(S0)``
     - ``LQ(S0)``
     - ``-LI(S1)``
     - ``LQ(S1)``
   * - second
     - ``LI(S1)``
     - ``LQ(S1)``
     - ``LI(S0)``
     - ``-LQ(S0)``

Each level is multiplied by ``c * g`` as above.

Summing
~~~~~~~

Sixteen trees, one for each carrier, antenna and component
(``t = 4 * carrier + 2 * antenna + iq``), add the products of every lane
whose channel is on that carrier, for one time slot at a time (17 bits). The
accumulators add the 24 time slots of a chip (22 bits).

Scrambling and output
~~~~~~~~~~~~~~~~~~~~~

Each carrier has a primary scrambling code number ``i`` (0 to 511) and uses
the downlink scrambling code ``n = 16 i`` of *3GPP TS 25.213, Spreading and
modulation (FDD)*, section 5.2.2: the Gold code ``z_n`` built from
``x`` (``1 + X^7 + X^18``, ``x(0) = 1``, others 0) and ``y``
(``1 + X^5 + X^7 + X^10 + X^18``, all ones), with
``Z_n = +1`` for ``z_n = 0`` and -1 otherwise, and the complex code
``S(n, i) = Z_n(i) + j Z_n((i + 131072) mod (2^18 - 1))`` for chips
``i = 0 to 38399`` of each frame.

With accumulated sums ``A = AI + j AQ`` and code ``s = sI + j sQ``, the
scrambled chip is ``AI sI - AQ sQ + j (AI sQ + AQ sI)`` (23 bits). Each
component is rounded to 16 bits as ``y = (x + 64) >> 7`` (arithmetic shift)
and saturated to 32,767. Stream ``s = 2 * carrier + antenna`` (antenna 0 is
antenna 1) stands in ``chip_data[32 s + 31 : 32 s]``, with I in the low
half and Q in the high half.

Carriers
~~~~~~~~

A carrier is on or off. The outputs of a carrier that is off are zero. The
requested carrier mask is written over the register ring. The block samples
it at chip 36,352 of every frame, 2,048 chips before the next frame start
(chip 0), and the applied mask takes the sample at that frame start. A write
after the sample counts for the frame start after. A realignment between the
sample and the frame start drops that frame start: the applied mask stays,
and the next frame start applies the next sample. Writes made before the
counters start take effect at the first strobe.

A lane whose channel's carrier is off at the start of a symbol period (for
STTD, a pair) gets a zero symbol for that period and reads nothing from its
queue. The refill scheduler therefore takes a symbol only for periods in
which the carrier sends, and the first symbol of a switched-on carrier's
channels is the one whose period starts first at or after chip 0 of the
switch-on frame. Pending sets are taken as usual while the carrier is off.

The sample is taken in cycle 0 of chip 36,352. The block is active while the
applied, the sampled or the requested mask is not zero.
When both are zero and no refill is waiting, the lane pairs stop reading,
the scheduler stops and every clock gate but the counters' closes. The
2,048-chip lead gives the lane pairs and the scheduler time to refresh every
record before a switched-on carrier sends (at most two flips of 512 chips).
Pending sets whose slot boundary passes while the block is stopped stay
armed and are taken at their next slot boundary after the block resumes.
Symbol words are taken while the block is stopped. When it resumes, every
slot raises a request at its first read, as after a start. The records in use
then still hold the boundaries they had when the block stopped, so the first
flips can come sooner than their refills. The refill-late flag is therefore
not set in the first 1,024 chips after a resume, and every record has been
rebuilt by then, well inside the 2,048 chips before a carrier can send.

Refill
------

Records and copies
~~~~~~~~~~~~~~~~~~

A lane reads, for each time slot, a 32-bit record from its lane pair's
context SRAM. The word at address ``{copy, k}`` (copy 0 or 1, slot 0 to 23)
holds lane A's record in bits 31 to 0 and lane B's in bits 63 to 32. Each
slot has a copy-select flop that chooses the copy in use.

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - carrier
   * - 29:20
     - gain
   * - 19:10
     - node (for STTD, bit 19 holds the phase bit ``h``)
   * - 9
     - sttd
   * - 8
     - map
   * - 7:0
     - without STTD: bits 3:0 symbol, bit 4 phase bit ``h``, bits 7:5 zero.
       With STTD: bits 3:0 S0, bits 7:4 S1.

The phase bit is the offset's least significant bit. It matters only when
the record period is 512 chips (SF 512, or SF 256 with STTD), whose
boundaries then lie at 256 modulo 512. A record of node 0 is idle, sends
nothing and counts as a record period of 256 chips with ``h = 0``. A zero
symbol record has map 0 and symbol bits 0.

Each lane's record period ``P`` is SF, or ``2 SF`` with STTD. The lane's
boundaries are the chips ``n`` with ``n mod P = 256 h mod P``.

Flips and refill requests
~~~~~~~~~~~~~~~~~~~~~~~~~

When slot ``k`` is read in chip ``n`` and chip ``n + 1`` is a boundary of
either lane's record, the slot's copy-select flips for chip ``n + 1``. At the
first read after a flip (or after the block starts or resumes) the slot
raises a refill request. The slot's flips form a sequence with period
``Pslot``: the smaller of the two lanes' periods, or 256 where both are 512
with different phase bits. The request asks for the other copy to be
prepared for the next flip ``N``. For each lane with a boundary at ``N`` the
scheduler builds a new record. The other lane's record is copied unchanged.
The refill reads the word in use and writes the other copy in one
read-modify-write in the write window, and it must be written before slot
``k`` is read in chip ``N``.

A new record holds the lane's active set and the next symbol (or symbol pair)
from its queue. Where the lane's carrier is off for the new period, or the
lane is disabled, no symbol is read and the symbol is zero. The
ordering that keeps every deadline is *Scheduling*.

Underrun
~~~~~~~~

A lane underruns when the scheduler rebuilds its record for a period in
which the lane sends and its queue holds no symbol (for STTD, fewer than
two). The lane sends in a period when its set is enabled (node 4 or more) and
its carrier is on at the first chip of the period, as *Carriers* states. An
idle lane, a disabled lane, a lane whose carrier is off for the period and a
lane whose record is copied unchanged never underrun. Each such rebuild is
one underrun and covers one record period of the lane. The read pointer
stays, and a symbol that arrives later is used from the next period on, one
period late.

The block has three revisions that differ only in what an underrun does and
in the revision number. The base revision (revision 1 in ``ID`` bits 3:0)
repeats the symbol in use. The ECO revision (revision 2) sends the zero
symbol and sets a sticky flag for the carrier, as the next section states.
The metal revision (revision 3) is the ECO revision with the flag set only
while the carrier is requested, as *Underrun in the metal revision* states.
It is made from the routed ECO revision, which stays as released.

In the base revision the new record is rebuilt from the active set, but its
symbol bits and map bit are those of the record in use, so the symbol (for
STTD, the pair) is repeated for one more period. A new set taken at an
underrun has no symbol to repeat and gets the zero symbol. The base carries
the underrun bit of every refill to the write-data merge at every context
SRAM, and its ``UNDERRUN`` register reads 0.

Underrun in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision the new record of an underrun lane holds the zero symbol,
map 0 and symbol bits 0. Its other fields (carrier, gain, node, sttd and phase
bit) come from the set as at every rebuild. The lane therefore adds nothing to
any tree for one record period, and its next rebuild takes the next symbol from
the queue as usual when the queue holds it. The other lane of the pair is
rebuilt or copied exactly as it would be without the underrun. Everything else,
including the pacing, the pointer rules and the refill-late flag, is the same
in both revisions.

.. list-table:: What an underrun lane sends
   :header-rows: 1

   * - channel
     - chips
     - base revision
     - ECO revision
   * - QPSK
     - SF
     - the symbol in use again
     - zero on I and Q
   * - 16QAM
     - SF
     - the symbol in use again, at its level
     - zero on I and Q
   * - STTD, QPSK or 16QAM
     - 2 SF
     - the pair in use again, on both antennas in both halves
     - zero on both antennas in both halves
   * - new set taken at an underrun
     - the new set's period
     - zero symbol, no flag
     - zero symbol, flag set (in the metal revision where the flag is
       enabled)
   * - other lane of the pair
     - its own period
     - unchanged
     - unchanged

Flags
^^^^^

The ECO revision keeps one sticky underrun flag for each carrier, bit ``c``
of ``UNDERRUN`` for carrier ``c``. An underrun sets the flag of the carrier
in the new record (in the metal revision only where that flag is enabled), which is the carrier of the set that the record is built
from (the active set, or the pending set that the rebuild takes). A new set
taken at an underrun counts, because its first word has missed the deadline
of *Symbol pacing and deadline*, and it sets the flag of its own carrier.
When both lanes of one refill underrun, both flags are set in the same cycle.

The flag is set at the edge at which the lane pair takes the refill from the
write broadcast into its refill buffer. The record is written by a read-modify-
write in a later write window, and the zero symbol is sent from the slot's next
flip on, so the flag is always set before the zero symbol reaches
``chip_data``. The earliest set time is the read of slot ``k`` in chip
``N - Pslot`` that raises the refill request for the flip ``N``, because the
queue is examined only after the request is granted. A flag therefore reads 1
after a clearing write that was executed before that read, once the underrun
has been built, and in the metal revision once an enabled underrun has been
built. A flag tells that at least one underrun happened since it was
last cleared, and does not count them. The register, its clearing rule and the
outcome of an underrun and a clearing write in one cycle are in the interface
description.

The set edge lies inside the block, so a test at the ports can neither place
a clearing write on it nor tell which of the two came first. The outcome of an
underrun and a clearing write at the same edge, and the four flags of one edge
that a read returns, are therefore stated as assertions in the register block
of the ECO revision and checked there in every simulation.

A new channel whose set is armed late can underrun at its take. Word 0 of the
channel may be sent only after the arm and must be accepted before cycle 0 of
chip ``N - P - 32``, with ``P`` the period of the lane's record in use before
``N`` (*Symbol pacing and deadline*). The port can hold a word for up to 90
cycles (three chips) behind a burst of 4-chip refills, so a set armed at least
``P + 35`` chips before its boundary ``N``, with word 0 offered at once, is
taken with its first symbol. One armed later, but before its
cutoff at chip ``N - Pslot``, is still taken at ``N``, and whether its first
period is zero and its flag set then depends on the load of the port and the
scheduler. A take that must not set a flag needs word 0 accepted before
cycle 0 of chip ``N - P - 32``, which the lead of ``P + 35`` chips ensures.

Flags against other events
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - event
     - outcome in the ECO revision
   * - ``core_rst_n``
     - The reset clears the four flags with the other core registers and
       drops every refill in flight. After it ends, the clearing sweep leaves
       every slot disabled. Ring accesses fail until the sweep ends, and
       ``UNDERRUN`` then reads 0 until a set taken after the sweep underruns.
       Software that switches a carrier on and arms a set before its first
       read, with the queue still empty at the take, can therefore read a set
       flag in that first read.
   * - ``ring_rst_n``
     - The flags and the core run on. Underruns during the ring reset set
       their flags, and the first read after it shows them. A clearing write
       just before the reset may or may not be executed, as *Resets* states
       for every write.
   * - both resets
     - As ``core_rst_n`` alone.
   * - clearing sweep
     - No refill is granted during the sweep, so no flag is set. The sweep
       leaves the flags as they are.
   * - BIST
     - The flags keep their values through BIST and its exit sweep, and
       cannot be read or cleared until the exit sweep ends. A refill granted
       before BIST was requested can still underrun while the scheduler
       drains and set its flag, even when the exit sweep later discards its
       record from the refill buffer. No refill is granted after that.
   * - pending-set take
     - A take at an underrun sets the flag of the new set's carrier. A take
       with enough symbols, a take of node 0 and the idle record of a
       256-chip gap before a take set none.
   * - frame start and carrier mask
     - A lane can underrun only in a period whose first chip has its carrier
       on, by the mask that applies from the frame start at or before that
       chip. A carrier that is off sets no flag, and its flag keeps its value
       until cleared. The rebuilds for the first periods of a switched-on
       carrier can set its flag before chip 0 of the switch-on frame.
   * - resume
     - Every carrier is off when the block stops and stays off until a
       frame start after the resume, so a rebuild after a resume can
       underrun only for a period in which its carrier sends again. The flags
       therefore need no hold after a resume, unlike the refill-late flag.
   * - realigning strobe
     - Whether an underrun sets its flag in the 1,024 chips after a
       realignment is not specified, as the chips of running channels there
       are not.

In the metal revision every set in this table also needs its flag to be
enabled, and the outcomes that then differ are given under *Underrun in the
metal revision*.

Implementation
^^^^^^^^^^^^^^

The ECO revision is made on the routed base layout that passed sign-off. The
clock tree and the macros stay as they are, and at most 250 cells may change.
Cells are counted as the sign-off's frozen check counts them against that
layout: ``cells_added + cells_removed + cells_resized + cells_moved`` must be
250 or less. A cell replaced by one of another function counts once as removed
and once as added, a cell that keeps its function in another drive strength
counts as resized, and a cell that legalization displaces counts as moved. The
count is recorded in the run of the ECO. The change lies in three places.

.. list-table::
   :header-rows: 1

   * - place
     - change
   * - scheduler, record build
     - The underrun bit of a refill is also set for a new set taken with too
       few symbols. Every underrun record, a take included, then reaches the
       merge with the set's map bit and symbol bits 0. For a 16QAM set that
       record is a symbol of level plus or minus 1, and only the merge makes
       it the zero symbol.
   * - lane-pair merge at each context SRAM
     - A rebuilt lane that underran is written with map bit 0 and symbol
       bits 0 (bits 7:0 for STTD, bits 3:0 beside the phase bit otherwise)
       where the base revision writes the bits of the record in use. Its
       other bits come from the refill, as in the base.
   * - register block
     - Four flags on the core clock, set from the broadcast registers (valid,
       the two underrun bits and bits 31:30 of each lane's record), read and
       cleared at ``UNDERRUN``. ``ID`` reads revision 2.

The zero symbol is made at the merge because the base already brings the
underrun bit there. The ECO revision writes 0 exactly where the base writes
the record in use, so only the select of the record in use changes in the
nine bits of each record half, and the selects of the refill stay as they
are. The scheduler also builds every underrun record with symbol bits 0, but
the merge does not rely on that. Clearing the map bit in the scheduler
instead would leave the buffered underrun bits (six in each lane pair), their
merge logic and the broadcast repeaters without function, and removing them
costs more cells. The merge loses logic, so no path at the SRAM pins gets
longer.

The flags are set from the broadcast rather than at the six merges. The
broadcast is one point for all pairs and already carries each lane's
carrier, while the merges are spread over the context column and would each
send four set lines back across the bus column. In the routed layout of
route-2 the broadcast registers that the flags read lie at the south end of
the bus column, about 600 um from the ``STATUS`` flags. The set logic is
placed beside them, and its four set lines may need a repeater each. The
four flops join the clock leaf and the scan chain of the ``STATUS`` flags,
and are reset by the synchronized core reset.

The frozen check of the revision excepts the four flags and the base cells
that the edits leave without loads, and nothing else. The flags are named in
the revision's sign-off configuration, and the removed cells are listed by
the ECO stage, which stops where the cells that left the base or the
registers that it added differ from these.

.. list-table:: Size of the ECO revision
   :header-rows: 1

   * - part
     - derivation
     - cells
   * - merge
     - 9 bits of each record half (bits 8:0, the map and the symbol byte),
       2 halves in a pair, 6 pairs. The routed netlist of route-2 shares
       the selects over each buffer entry and has 93 cells that take a
       buffered underrun bit.
     - 93 to 108
   * - scheduler underrun bit
     - one gate loses the take term
     - 1
   * - flag set
     - carrier decode for two lanes, qualified by the valid and underrun
       bits, and an OR for each carrier
     - about 14
   * - flags, clear and read
     - set and clear terms for each flag, the address decode beside that of
       ``STATUS`` and four bits of the read multiplexer
     - about 16
   * - ``ID`` revision
     - bits 1:0 of the constant in release 1.1. From release 1.3 their
       readers move between tie cells, which changes no cell.
     - about 2 (0 from release 1.3)
   * - set line repeaters
     - one for each carrier where needed
     - 0 to 4
   * - flops
     - one for each carrier
     - 4
   * - total
     - release 1.1, about 2 fewer from release 1.3
     - 130 to 149

The total lies above the requirements' estimate of about 60 to 120 gates and
four flops (124 cells at most). The merge causes the excess. Its select
changes in nine bits of each of the 12 record halves, 108 bits, and the
route-2 netlist shares these selects only within each buffer entry (36
buffered underrun bits), which still leaves 93 cells. The estimate did not
include this. If every merge cell were replaced by one of another function,
the merge alone would count 186 to 216 cells and the total 223 to 257, so the
margin to 250 depends on how many merge cells keep their function. The count
is therefore taken from the layout of the ECO, by the rule above.

The ECO as built keeps every merge cell. The 108 write-data bits are mended
by moving the select pins of the record in use to existing or new nets (21
moves and 10 new cells), so the merge costs far less than the estimate.
Release 1.0 changed 152 cells: 115 added (71 from the edits, the rest
repair and timing buffers, most of them on the flags' set and read paths),
37 removed, none resized and none moved (runs eco-3 and release-1.0).

Underrun in the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the metal revision an underrun of carrier ``c`` sets flag ``c`` only
while the flag is enabled. The enable of carrier ``c`` is bit ``c`` of the
requested mask (``CARRIER`` bits 3:0) and, from the sample at chip 36,352 to
the next frame start, also bit ``c`` of the sampled mask. Before the sample
the mask for the next frame start is the requested mask itself, so the
enable is the AND of the requested mask and the mask for the next frame
start. The lane sends the zero symbol as in the ECO revision whether or not
the flag is set, and ``STATUS`` and the refill-late flag are unchanged.

Software stops feeding a carrier once it has requested it off, and the
carrier's queues then underrun until the applied mask turns it off at the
frame start. These underruns are expected and set no flag. A carrier that is
requested off before the sample and on again after it still goes off at the
frame start, so the sampled bit hides its last underruns as well.

The masks are taken as they stood before the set edge of *Flags*. A
``CARRIER`` write executed at a set edge counts only for later set edges, and
the sample edge counts as after the sample. The set edge lies between the
read of slot ``k`` in chip ``N - Pslot`` that raises the refill request for
the flip ``N`` and chip ``N``. A ``CARRIER`` write executed before that read
therefore decides the flag of an underrun at ``N``, and one executed from
chip ``N`` on does not. For a write in between the outcome is free.

Software stops feeding a carrier only after a fetch has returned status 0x01
for the ``CARRIER`` write that requests it off, because the write can execute
up to 40 chips after its acceptance while the first missing word can underrun
32 chips after the feed stops. Where software may withdraw the request, it
keeps feeding until the sample that takes it. Underruns of a carrier that is
requested off set no flag however long the carrier stays on the air: a
request withdrawn before the sample, or written off after the sample, which
keeps the carrier on for the whole next frame, hides every underrun from the
write on. Deciding the flag only at the sample would need a flop for each
carrier.

.. list-table:: Flags against other events in the metal revision
   :header-rows: 1

   * - event
     - outcome in the metal revision
   * - request written off while the carrier is applied on
     - The carrier sends until its frame start, and its underruns send zero
       and set no flag. A set taken at an empty queue sets none either.
       Written on again, the carrier sets its flag again from the next set
       edge, before the sample or where the sample has taken its bit as 1.
   * - mask sample (chip 36,352)
     - From the sample edge to the frame start flag ``c`` also needs bit
       ``c`` of the sampled mask. A carrier that goes off at the next frame
       start sets no flag from the sample on, whatever its request is after
       the sample. A carrier that stays on keeps setting its flag while it is
       requested. A ``CARRIER`` write in the sample cycle counts for the frame
       start after, as *Carriers* states, and for the flags from the next
       edge.
   * - frame start
     - The applied mask takes the sampled mask, and the enable is the
       requested mask again. A carrier that goes off has its last set edge
       before chip 0, because every record is built before its period. The
       first periods of a carrier switched on there are built up to 512
       chips before chip 0, after the sample, and set its flag only where it
       is both requested and sampled at their set edges. A carrier sampled on
       and then requested off sends for the whole next frame and sets no flag
       there.
   * - clearing write at the same edge
     - Flag ``c`` after the edge is ``(flag & ~clear) | (set & enable)``, with
       the enable as it stood before the edge. A set that is not enabled
       loses to the clear. A ``CARRIER`` write never executes at the edge of
       an ``UNDERRUN`` write, because the ring node has one access in flight.
   * - ``core_rst_n``
     - The reset clears the flags and the requested, sampled and applied
       masks, and drops every refill in flight. A ``CARRIER`` write in flight
       fails with status 0x03 and leaves the request at 0. After the sweep no
       flag is enabled until software writes ``CARRIER``, and ``UNDERRUN``
       reads 0 until a set taken after the sweep underruns on a carrier that
       is requested and applied.
   * - ``ring_rst_n``
     - The flags and the three masks are kept and the core runs on.
       Underruns during the reset set the flags of enabled carriers. A
       ``CARRIER`` write accepted in the four ring cycles before the reset may
       or may not be executed, and ``CARRIER`` bits 3:0 read back the request
       that decides.
   * - both resets
     - As ``core_rst_n`` alone.
   * - BIST
     - The entry keeps the masks, so a refill drained during the entry sets
       its flag where it is enabled. The exit clears the requested and
       sampled masks, and no flag is enabled until software requests its
       carrier again.

The enable needs no new flop. It is made in the register block from the
requested mask, the sampled mask and the flag that the sample has been taken,
which already select the mask for the next frame start. Each flag's set term
gains the enable of its carrier after the OR of the two lanes, and bit 0 of
the ``ID`` revision changes from 0 to 1, about 10 cells in all where ``ID``
is a constant (release 1.1). From release 1.3 the bit is set by moving its
reader to the other tie cell, which changes no cell. The revision
is built in metal alone on the routed ECO revision, from spare cells, which
the layout must provide beside the register block. The cells changed against the
routed ECO revision are counted by the rule of the ECO revision's
*Implementation* and recorded in the run that builds it.

Queue pointers
~~~~~~~~~~~~~~

Each channel slot owns four words (64 symbols) of a queue SRAM. The read
pointer (7 bits, symbol index with a wrap bit) is in the active word and is
advanced by the scheduler. The write pointer (3 bits, word index with a wrap
bit) is in the pending word and advanced by the input unit. The queue holds
``16 * wp - rp`` symbols (modulo 128), and ``wp - rp / 16`` words are in use
(modulo 8), counting a partly read word. A word for a slot whose four words
are in use is discarded and sets the sticky overflow flag. The symbol port
is never held for a full queue.

A lane reads no symbols while disabled. A set taken with the start bit moves
the read pointer up to the next word boundary (it stays where it is already
on one), which drops the filler that a previous channel left in its last
word. A set taken with STTD then moves the read pointer up to an even
value, so that pairs never straddle a word.

Symbol pacing and deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The coder counts the symbols of each channel from its start. Word ``w``
holds symbols ``16 w`` to ``16 w + 15``. Let ``B(m)`` be the first chip of the
period that uses symbol ``m``, and ``P`` the period of the lane's record in
use before ``B(16 w)``, 256 chips for an idle record.

* Word ``w`` may be sent from chip ``B(16 w - 48)`` on, when the lane has
  taken a symbol of word ``w - 3``, so that no legal word is lost. Words 0
  to 3 of a new channel may be sent after its set is armed, as long as they
  and the previous channel's words still queued come to at most four words.
  The previous channel's last word counts until the take.
* Word ``w`` must be accepted at the port before cycle 0 of chip
  ``B(16 w) - P - 32``. The symbol is then used in its period. The 32 chips
  cover the wait of an accepted word behind a burst of refills in the
  parameter arbiter.
* A word accepted later is queued as usual. Its first symbol is used in its
  period if the refill has not yet read the queue, and otherwise the lane
  underruns as above. Which of the two happens depends on the scheduler's
  load and is not specified.

The coder sends no word of a channel beyond the one that holds the last
symbol used before the take that ends the channel. The start bit drops only
a partly read word, so the next channel would read any further word as its
own.

Pending sets
~~~~~~~~~~~~

Software writes a new parameter set into the slot's pending word and arms
it. An armed set is taken at the first of the lane's rebuilds at which the
new record starts on a slot boundary of the pending set
(``(N - 256 * offset) mod 2560 = 0``) and whose refill request was raised
after the set was armed. The take copies the pending set into the active
word, applies the start and STTD pointer rules, builds the record from the
new set and clears the arm bit, in one atomic step of the parameter
arbiter.

The cutoff for a boundary ``N`` is therefore the read of slot ``k`` in the
chip of the slot's flip before ``N`` (chip ``N - Pslot``), which raises the
refill request. Writes to a pending set are refused with the busy status
while it is armed and while its slot has a refill waiting. An arming write
executed before the cutoff is taken at ``N``. One executed after it is
refused until the refill is done, and once accepted it is taken at the next
slot boundary. A write can therefore never change a set between its cutoff
and its take, and an armed set is never replaced.

A lane whose record period is 512 chips has boundaries only at one phase
modulo 512, while the pending set's slot boundary can lie 256 chips after
one of them. In that case the rebuild at that lane boundary gives an idle
record, so the lane sends nothing for 256 chips and its next boundary is the
slot boundary, where the set is taken. Software reads the arm bit
to see that a set was taken before it writes the next one. Since ``Pslot``
is at most 512, a set armed more than 513 chips before a slot boundary of
its own is always taken there, except that a lane with a 512-chip record
period at the other phase needs more than 769 chips (see below). Disabling a channel is the take of a set with node 0.

Scheduling
~~~~~~~~~~

Each lane pair keeps, for each of its 24 slots, a request flag, the mask of
lanes to rebuild, ``log2(Pslot)`` and the slot's phase bit. The scheduler
serves the waiting request with the smallest ``Pslot`` first, then the lowest
slot, then the lowest pair. Because every period is a power of two and every
flip sequence starts on a multiple of its period (or at 256), a smaller
``Pslot`` never has a later flip. Below 512 chips, all waiting requests of
one ``Pslot`` share their flip, so the lower slot has the nearer deadline, and
this order serves the nearest deadline first. Taking the slot before the pair also spreads the
refills of every pair over its write windows. With the pair first, the last
pair of a 4-chip burst received all four of its refills after the second
write window and could place only three in the last one.

The request also says which lanes are idle in the record in use. An idle
lane's rebuild reads only its pending word, which holds a copy of the read
pointer, and writes its active word only when it takes a set. A served
refill passes through the scheduler's pipeline (active and pending read,
queue read, record build, active and pending write) and its new context word
goes over the write broadcast into the lane pair's refill buffer, which holds
three refills. The broadcast carries one refill per cycle, any cycle of the
chip period. Each lane pair drains its buffer, up to three refills per chip,
in its write window. A full buffer holds back the scheduler's choice for that
pair only.

Input words and ring accesses go ahead of new refill reads in the parameter
arbiter (*Mollet-CSUM interface*, parameter SRAMs), except refills whose
``Pslot`` is 4 chips, which go ahead of them. The order is the same at every
lane count, because the hardest 4-chip burst with the symbol port at full
rate needs the cycles that its input words would take. A word can then wait
for one such burst, about three chips, well inside the 32 chips of its
deadline. The 12-lane revisions of releases 1.0 and 1.1 serve words ahead of
every refill (*Identification* tells the two orders apart).

Words still go ahead of refills whose ``Pslot`` is 8 chips or more. The
access unit can start one word every 4 cycles, and each word holds the active
SRAM in its read and its write cycle, so at that rate the lane operations of
those refills would get about one cycle in four. The input unit therefore
paces the symbol port itself. After a taken word ``sym_ready`` stays low so
that two taken words are at least 8 cycles apart at every lane count, and a
sender may hold ``sym_valid`` high. Release 1.3 and earlier took a word
whenever the input buffer had room and asked the sender for the spacing
instead (8 cycles, 10 in the 12-lane revisions of releases 1.0 and 1.1).
With such a port and a sender at full rate the model has the SF 8 and SF 16
partner loads below miss their flip by 1.13 and 9.13 chips (5 or 6 refills
late) in both orders, at 12 and at 16 lanes. With the paced port and a
sender that holds ``sym_valid`` high they keep 1.87 and 3.87 chips (run
scheduler-paced).

The pacing counter is cleared by the core reset. ``sym_ready`` is low through
the reset, its two synchronizer cycles and the clearing sweep, so the first
word after a reset is taken as soon as ``sym_ready`` rises, with no spacing
left over from a word taken before the reset. A reset that comes while the
counter runs ends the spacing with it. BIST entry and exit leave the counter
to run out, since ``sym_ready`` is low for far longer than 8 cycles there.

Capacity: software holds each lane pair to one symbol per chip (sum of
``1 / SF`` over its 48 lanes at most 1), so a pair needs at most about 1.2
refills per chip including idle lanes, against three. The binding resource is
the active SRAM. A rebuilt lane that is not idle reads and writes its active
word, an idle lane that takes a set writes it, and an input word holds it for
two cycles.

A burst of 4-chip refills has about 80 cycles of the active SRAM. The read of
slot ``k`` in chip ``N - 4`` raises the request for the flip ``N``, and its
first lane operation can start 7 cycles later. The refill reaches its pair's
buffer 9 cycles after its last lane operation and must be there by the last
window read of chip ``N - 1`` (cycle 26). From slot 20 that leaves cycle 27
of chip ``N - 4`` to cycle 17 of chip ``N - 1``, 81 cycles. Four SF 4
channels in slots 20 to 23 of every pair (case ``sf4_pairs``) need ``4 *
LANES`` active cycles in that time. Where lane B of the same slots takes a set
at the same flip (case ``sf4_takes``) they need ``6 * LANES``, 72 at 12 lanes
and 84 at 14, so that case fits only at 12 lanes.

The code trees bound the legal bursts. A slot that flips every 4 chips holds
an SF 4 code on at least one lane, and at one flip it needs at most 4 active
cycles, when both lanes run and are rebuilt together. The four trees hold 16
SF 4 codes. With all 16 in use no code is left for a partner, so the partner
lanes can only take sets, 3 cycles a slot and 48 in all. With 15 in use, the
free quarter of one tree holds 128 SF 512 codes, and each of the 15 slots can
carry a running SF 512 partner (tree use 15/4 + 15/512 = 3.78). At a flip on
a multiple of 512 every slot then needs 4 cycles, 60 in all, and fewer SF 4
codes give fewer (56 with 14). The hardest legal 4-chip burst is therefore
the 15 SF 4 codes with running SF 512 partners. Each such slot carries 1/4 +
1/512 symbols per chip, so a pair holds at most three of them and the burst
spans at least five pairs. The same construction gives 31 SF 8 codes with
partners (124 cycles, at most seven slots in a pair) and 62 SF 16 codes with
partners (248 cycles, at most 15 in a pair), which the model also runs.

.. list-table:: Scheduler model, worst slack in chips (``python3 model/scheduler.py --all-sizes``, commit fb6bae5)
   :header-rows: 1

   * - lanes
     - ``sf4_pairs``
     - ``sf4_takes``
     - ``sf4_full``
     - ``sf4_takes`` in pairs 0 to 3
     - partner loads of SF 4, 8 and 16
   * - 12
     - 0.87
     - 0.83
     - 0.87
     - 0.87
     - 0.87, 2.87, 6.87
   * - 14
     - 0.87
     - -0.13 (4 late)
     - 0.87
     - 0.87
     - 0.87, 2.87, 6.87
   * - 16
     - 0.87
     - -0.13 (8 late)
     - 0.83
     - 0.87
     - 0.87, 2.87, 6.87
   * - 18
     - 0.83
     - -1.13 (12 late)
     - -0.13 (1 late)
     - 0.87
     - 0.87, 2.87, 6.87
   * - 20
     - 0.83
     - -4.13 (19 late)
     - -0.13 (4 late)
     - 0.87
     - 0.87, 2.87, 6.87

At every lane count the model schedules four SF 4 channels in every pair, the
16 SF 4 codes with takes beside them in four pairs, and the partner loads of
SF 4, 8 and 16, packed into the fewest pairs or spread over all of them, so
every code-tree-legal burst in the model's list fits at every size when the
port is quiet. The table is the same on the paced port as on the unpaced
port of release 1.3 (run scheduler-paced). With the port held valid
(``--lanes 14``, ``18`` and ``20``) every legal load of the worst-case list
below also keeps at least 0.87 chips at those sizes. The per-pair limit
allows two loads beyond the code trees.
``sf4_takes`` (four SF 4 channels in slots 20 to 23 of every pair, with lane
B of those slots taking a set at one flip) fits only at 12 lanes, the built
size, and sets the refill-late flag at its take from 14 lanes on.
``sf4_full`` (four SF 4 channels in every pair at mixed slots, some with
STTD, each idle partner lane taking a set at one flip) fits up to 16 lanes
and misses from 18 lanes on. The RTL gives the same result as the model for
the cases and sizes that ``make lanes-sim`` runs. The model counts every SRAM
and context cycle for the cases in its test list.

The worst cases are the same at 12 and 16 lanes. The 16 SF 4 codes are
packed into slots 20 to 23 of pairs 0 to 3 or spread over all pairs, each
with a take on its partner lane at chip 1280, and the symbol port, the ring
or both run at full rate from chip 1200 to chip 1400. The partner loads are
packed into the fewest pairs or spread over all pairs, in the last slots of
each pair, and the flip of chip 1536 rebuilds both lanes of every slot. Their
port and ring run from chip 1456 to chip 1656, or from chip 784 to chip
1736 (952 chips) where the table says held. A port held valid has a sender
that offers a word in every cycle in which it has none on the port, and a
paced sender leaves 8 cycles between its words. The ring at full rate is a
stream of write packets sent back to back. The model's port takes words as
the input unit does, and its ring node takes accesses as the RTL's node does
(*Symbol port in the model* and *Ring accesses in the model* below). The
ring clock has no fixed phase to the core clock, so every load runs at the
testbench's phase and at 15 more, the ring clock moved by 2.5 to 37.5 ns
(``--ring-shift``). The table is that of model commit bdbdf2a, and run
ring-timing lists the rows that it changed. The record *Scheduler model with
the paced port*
(scheduler-paced) gives every row of the model before it at both lane counts
and placements, and the record *Scheduler review cases* (scheduler-review)
the same loads on the unpaced port of release 1.3. Slack is the margin of
the latest refill to its flip. The word wait runs from a word's take at the
port to its queue write, and the gap is the longest time between two taken
words while a word waits on the port. Where the placements, the lane counts
or the phases differ, the table gives the smaller slack and the longer wait
and gap.

.. list-table:: Scheduler model at 12 and 16 lanes, worst cases
   :header-rows: 1

   * - load
     - slack at 12 lanes (chips)
     - slack at 16 lanes (chips)
     - word wait (cycles)
     - gap (cycles)
   * - 16 SF 4 codes, takes at one flip
     - 0.87
     - 0.87
     - 32
     -
   * - the same, ring at full rate
     - 0.87
     - 0.87
     - 38
     -
   * - the same, symbol port held valid
     - 1.80
     - 1.80
     - 51
     - 44
   * - the same, symbol port held valid and ring at full rate
     - 1.80
     - 0.87
     - 60
     - 53
   * - 15 SF 4 codes with running SF 512 partners
     - 0.87
     - 0.87
     - 32
     -
   * - the same, ring at full rate
     - 0.87
     - 0.87
     - 36
     -
   * - the same, symbol port held valid for 200 or 952 chips
     - 0.87
     - 0.87
     - 61
     - 54
   * - the same, symbol port held valid and ring at full rate for 200 or
       952 chips
     - 0.87
     - 0.87
     - 68
     - 61
   * - 31 SF 8 codes with running SF 512 partners
     - 2.87
     - 2.87
     - 9
     -
   * - the same, symbol port held valid
     - 1.87
     - 1.87
     - 9
     - 8
   * - the same, symbol port held valid and ring at full rate
     - 0.87
     - 0.87
     - 13
     - 8
   * - 62 SF 16 codes with running SF 512 partners
     - 6.87
     - 6.87
     - 9
     -
   * - the same, symbol port held valid
     - 4.83
     - 3.87
     - 9
     - 8
   * - the same, symbol port held valid and ring at full rate
     - 3.87
     - 3.87
     - 13
     - 8
   * - each legal load above, sender 8 cycles apart and ring at full rate
       for 200 or 952 chips
     - 0.87
     - 0.87
     - 68
     - 61
   * - running swaps of every channel at one slot boundary
     - 119.80
     - 116.83
     - 11
     -
   * - start inside the clearing sweep
     - 225.87
     - 223.87
     - 0
     -
   * - every queue filled after a core reset, ring idle or at full rate
     - 220.87
     - 215.87
     - 10
     - 8
   * - beyond the code trees, ``sf4_pairs``
     - 0.87
     - 0.87
     - 63
     -
   * - beyond the code trees, ``sf4_full``
     - 0.87
     - 0.83
     - 54
     -
   * - beyond the code trees, ``sf4_takes``
     - 0.83
     - -0.13 (8 late)
     - 63
     -
   * - the same, symbol port held valid
     - 0.83
     - -0.13 (5 late)
     - 99
     - 92

With the port paced every legal load keeps its flips at both lane counts, also
with a sender that holds ``sym_valid`` high, at each of the 16 phases of the
ring clock. A word waits at most 68 cycles, far inside the 960 cycles (32 chips)
of its deadline, and the gap is at most 61 cycles. A held port lowers the
slack of the SF 8 and SF 16 partner bursts from 2.87 and 6.87 chips to 1.87
and 3.87, and that of the SF 8 burst to 0.87 with the ring at full rate
beside it at some phases (1.87 at the testbench's). The 16 SF 4 codes with
takes keep 1.80 chips with the port held, and 0.87 at 16 lanes at one phase
of 16 with the ring at full rate as well. Over the 952 chips held the port
takes at least 9 words in every 120 cycles with the ring idle and at least 8
with the ring at full rate, against the 1.5 words that one symbol per chip
in every pair needs at 12 lanes (2 at 16 lanes, 2.5 at 20). A ring access is
done at most 60 core cycles after the node accepts it, against the limit of
1,200.

The spacing of 8 cycles comes from ``python3 model/scheduler.py --lanes N
--port-sweep --unpaced``, which runs every legal burst of the table on the
unpaced port of release 1.3 with a sender that leaves 4 to 40 cycles between
its words, at every start phase, with the ring idle and at full rate. No
refill is late from 8 cycles on at 12 and at 16 lanes, also for 20 senders
that add up to 3 cycles at random to each spacing, and at 7 cycles the SF 8
burst misses again (run scheduler-review). The same sweep on the paced port
(without ``--unpaced``) has no refill late for any sender, down to one that
leaves 4 cycles and so holds ``sym_valid`` high, with a worst slack of 0.87
chips at both lane counts (runs scheduler-paced and ring-timing). In the
words-first order of releases 1.0 and 1.1 (``--words-first``) the unpaced
limit is 10 cycles, and at 9 cycles the packed 16 SF 4 codes miss with the
ring at full rate. With
words at full rate that order misses every burst of the table, the 16 SF 4
codes by 0.13 chips (2 or 3 refills late, the case of release 1.1) and the
partner loads by 1.13 to 9.13 chips. With paced words and the ring at full
rate it keeps at least 0.83 chips, words wait at most 13 cycles and the gap
is at most 18 cycles (run scheduler-review).

**Symbol port in the model.** The model has one sender. Its offer stays on the
port until it is taken, and a word that falls due while another is offered
waits behind it. A word is taken in a cycle at least 8 after the previous
take, when ready is high (2 cycles after the clearing sweep ends) and the
input buffer holds at most one word. The word enters the buffer 2 cycles after
its take, and its entry is freed 3 cycles after its access starts, when the
access unit acknowledges it. ``--unpaced`` gives the port of release 1.3 and
``--pacing N`` another spacing. The port figures under the hardest legal loads
are the same at 12 and 16 lanes, over the 16 phases of the ring clock (run
ring-timing):

.. list-table:: Symbol port in the scheduler model, hardest legal loads
   :header-rows: 1

   * - figure
     - ring idle
     - ring at full rate
   * - least spacing of taken words (cycles)
     - 8
     - 8
   * - longest wait of an offered word (cycles)
     - 53
     - 60
   * - longest gap between taken words while a word waits (cycles)
     - 54
     - 61
   * - fewest words taken in any 120 cycles
     - 9
     - 8

The loads are the legal loads of the worst-case table and the partner cases,
with the port held valid or the sender 8 cycles apart. With the ring idle the
bench gives the same figures on the RTL (9 words in any 120 cycles, and a gap
of 53 cycles at 12 lanes and 54 at 16, for the spread SF 4 partner load held
valid), and with the ring at full rate through the SF 4 partner load
(``sf4_partners_ring``) it gives the model's 9 words and 56 cycles at the
testbench's phase.

A port held valid from the start of the clearing sweep fills every queue
(288 channel slots and 1,152 words at 12 lanes, 384 and 1,536 at 16) by the
queue write of the last word in cycle 9,727 after the sweep starts (324.2
chips) at 12 lanes and 12,799 (426.6 chips) at 16. Ready rises 514 cycles
after the sweep starts, the words are taken 8 cycles apart, and the last one
reaches its queue 5 cycles after its take, so the fill takes 519 + 8 (W - 1)
cycles for W words. The two synchronizer cycles of ``core_rst_n`` come before
the sweep. The ring at full rate leaves the fill time as it is. The plan's
estimate of about 307 and 410 chips counted only the 8 cycles a word.

**Ring accesses in the model.** The model plays the testbench's ring master
and the block's node on the testbench's two clocks, with the ring clock's
phase to the core clock that the testbench gives each case. The master sends
one request at a time and no earlier than its cycle: an access followed by
fetches until one finds it done, or a stream of write packets back to back.
A packet takes 10 ring cycles, nine bytes and an idle byte, and its status
byte comes 8 ring edges after its first byte. The node takes a write or a
read only if its command byte, 7 ring edges before the status byte, found no
access in flight. It raises its request on the status byte's edge, and the
access reaches the access unit on the fifth core edge after the first one
that follows (two synchronizer edges, the start, the parameter request and
the access unit's ring flag). The access unit acknowledges it on the edge
that ends the fourth cycle after its start, the node drops its request on
the third ring edge after that and is idle for a command byte from the
third ring edge after the core has dropped its acknowledge. A register
access that is not a parameter access is acknowledged on the third core edge
after the first one that follows the status byte. The read that follows a
write cut by a ring reset reaches the access unit no earlier than 8 cycles
after the cut write starts there.

The ring at full rate is therefore a write packet every 10 ring cycles (46.1
core cycles), of which the node takes at most every second one, since the
previous access is still in flight at the next packet's command byte. On a
quiet arbiter an access is done at most 24 core cycles after its acceptance.

The model was compared with the RTL edge by edge on a copy of the bench that
prints every access start, lane operation and grant (run ring-timing). In 72
runs, 32 cases at 12 lanes, 31 at 16 and three at each of 14, 18 and 20,
every access start fell on the RTL's edge, 2,573 ring accesses included, and
so did every lane operation and grant but those of the 47 chips after the
resume of case ``resume``, where the model's order of the first refills
differs and no ring access takes part. The node answered 317 of the 619
packets of the ring stream of ``sf4_partners_ring`` busy, as the bench's
node did. The model follows the testbench's clocks from the block's default
initial state.

**Accesses granted behind a longer refill.** The parameter arbiter holds the
access unit off only while the refill stage holds a 4-chip refill whose lane
operation fits, so an input word or a ring access can start while a 4-chip
request waits behind a longer refill in the stage. The model counts these
accesses. A pair shows a 4-chip candidate while a request of a 4-chip slot
heads its waiting requests, it has a free refill buffer entry and it is not
sitting out the cycles after a grant to it. An access is counted when it
starts in a cycle in which some pair shows a 4-chip candidate and the refill
stage holds a refill of a longer slot period. The count restarts whenever no
4-chip request waits in any pair. Over every legal load of the worst-case
table and ``sf4_takes``, on the paced port at 12 to 20 lanes and on the
unpaced port at 12 and 16, at most 2 such accesses are counted between two
restarts, and at most 1 within a run of cycles in which a pair shows a 4-chip
candidate. The bound on these accesses is therefore 2. No legal load has a
refill late. The testbench's check counts the same accesses on the same
edges as the model in every run compared with it (run ring-timing).

The scenarios and test cases of the built size (``python3
model/scheduler.py``, model commit fb6bae5, run scheduler-paced, the same
slacks with the ring node of 024e217 in run ring-timing) also keep every
deadline. The paced port moves only case ``workload``, from 2.23 chips
on the unpaced port to 1.77:

.. list-table:: Scheduler model at 12 lanes, other scenarios
   :header-rows: 1

   * - scenario
     - slack (chips)
   * - four SF 4 channels in one pair
     - 1.83
   * - sixteen SF 4 channels, four per pair
     - 1.83
   * - a pair of mixed SFs at full rate
     - 2.10
   * - odd and even SF 512 offsets in every slot
     - 241.80
   * - idle slots with armed sets
     - 241.87
   * - SF 256 everywhere, resume 24 chips before a flip
     - 12.87
   * - case ``workload``
     - 1.77
   * - case ``sttd_sf512``
     - 3.27
   * - case ``swaps``
     - 119.87
   * - case ``underrun``
     - 2.43
   * - case ``random1``
     - 2.30
   * - case ``random2``
     - 6.50
   * - case ``carrier``
     - 3.10
   * - case ``resume``
     - 2.73
   * - case ``underrun_flags``
     - 6.43
   * - case ``request_flags``
     - 6.47

A refill that misses its deadline sets the sticky refill-late flag. It must
never happen in a legal load, and the testbench fails on it.

Clearing sweep
~~~~~~~~~~~~~~

The SRAMs are not reset. After every core reset and every BIST exit the
scheduler writes zero to all 512 words of the active and pending SRAMs and
to all 64 words of every context SRAM, and clears every copy-select flop. The
sweep takes 512 cycles. The core is not ready until it ends: ``sym_ready``
stays low, and ring accesses fail with the error status.

Resets
------

Each clock has its own reset, ``core_rst_n`` and ``ring_rst_n``, active low,
asserted asynchronously and released through a two-stage reset synchronizer
in its own domain. Each reset clears only flops of its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 core cycles
     - core logic reset, counters stopped until the next strobe, clearing
       sweep after release, ring accesses failed until the sweep ends
       (answered with error from the second ring edge after assertion)
   * - ``ring_rst_n``
     - 4 ring cycles (160 ns)
     - ring node reset, packets in flight dropped, ``ring_out_frame`` low;
       the core keeps producing chips with its configuration

The minimum length is the two synchronizer stages plus two cycles, so that
the synchronized reset is seen for at least two cycles of every flop it
clears. Reset assertion needs no running clock. Both resets may be asserted
together. Neither reset clears the held data of the ring crossing, only its
request and acknowledge flops, so a reset of one domain cannot tear a
transfer: the ring side sees either the completed result or no result. A
write that was accepted in the four ring cycles before a ring reset may or
may not be executed.

The core reset clears the core's ready flag at once, and the flag reaches
the ring node through a two-stage synchronizer that only the ring reset
clears. An access accepted in the two ring cycles after a core reset asserts
is therefore answered 0x01 and then failed by the core, as is an access
during which the core is reset. The fetch returns 0x03 for both.

A ring reset does not stop an access that the core has started. The core
starts an access once the request has passed its two-stage synchronizer,
within four core cycles of the acceptance, and keeps its own copy of the
address and data. It then executes the access to the end, also where the
access waits in the parameter arbiter behind a burst of 4-chip refills (at
most 66 core cycles in the scheduler model, run scheduler-review). The ring
reset clears the ring side's request, so the core does not acknowledge that
access, and a fetch after the reset returns the error status although the
write was made. The ring node accepts a new access from the first packet after the reset, and
the core starts it only once the old access is done. Under a ring reset of
the minimum length the new packet is accepted about 14 ring cycles (64 core
cycles) after the reset is asserted, so the new access waits a few core
cycles at most and then completes normally. A write is therefore lost only
where the reset is asserted before its request reaches the core, or before
an older access that the core still serves after an earlier ring reset is
done. Both cases lie within the four ring cycles above.

BIST
----

The shared SRAM BIST port is driven by the SoC's BIST controller. ``bist_en``
high requests BIST. The entry sequence drops ``sym_ready``, answers ring
accesses with error, forces every carrier off (every ``chip_stb`` that rises at a
later edge than the sampling one carries zeros), waits for the scheduler to drain, holds every memory enable low for a
cycle, raises every macro's ``A_BIST_EN`` and holds the enables low for one
more cycle. BIST accesses are taken from the 32nd cycle after the edge that
samples ``bist_en`` high. BIST must not be requested while the clearing sweep
runs (the first 520 cycles after a core reset or a BIST exit), because the
drain waits for the sweep and accesses before it ends are dropped. ``bist_en`` low leaves BIST with the mirror
sequence, clears the requested carrier mask and runs the clearing sweep,
after which traffic resumes.

A BIST access selects one macro by ``bist_sel`` (0 to ``LANES/2 - 1``
context, then the queues, then active, then pending; other values select
none) and writes the byte ``bist_din`` repeated over the 64-bit word, with
write mask byte ``b`` set by ``bist_wmask[b]``. A read sampled at edge ``t``
shows its 64-bit word on ``bist_dout`` from edge ``t + 6`` until the next
read's data. Addresses beyond a macro's depth wrap.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``core_clk`` 115.2 MHz, ``ring_clk`` 25 MHz, asynchronous
     - ``test_mode = 0``, ``scan_en = 0``
   * - ``shift``
     - both clock ports 20 MHz (50 ns)
     - ``test_mode = 1``, ``scan_en = 1``

Every flop is a scan flop. The core domain has 16 chains and the ring domain
one (``scan_in[16]`` to ``scan_out[16]``), so no chain crosses domains, and
no chain ends on a synchronizer's first stage. ``test_mode`` bypasses the
reset synchronizers. Clock gates are the PDK's scan clock gate, with the
test enable driven by ``scan_en``.

Implementation
--------------

Pipeline
~~~~~~~~

Edges are counted from the edge ``E`` that samples the strobe. Slot ``k`` of
chip 0 moves as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - ``E``
     - ``tm_stb`` registered at the north edge
   * - ``E + k + 1``
     - context address registered
   * - ``E + k + 2``
     - context SRAM clocked
   * - ``E + k + 3``
     - record captured at the SRAM pins
   * - ``E + k + 4``
     - lane products registered
   * - ``E + k + 5``
     - products registered at the east end of the lane channel
   * - ``E + k + 6``, ``E + k + 7``
     - carrier mask and adder tree
   * - ``E + k + 8``
     - accumulate
   * - ``E + 32``
     - scramble (after slot 23 at ``E + 31``)
   * - ``E + 33``
     - round, saturate and output register, ``chip_stb`` high

Clocks and gating
~~~~~~~~~~~~~~~~~

The core tree is a balanced trunk to about 40 clock gates: one for each
SRAM, one for each lane pair, one for each carrier's trees and accumulators,
and one for each register bank. The SRAM clock pins are placed about 1.0 ns
early, because their data and mask inputs need about 1.0 ns of hold at the
slow corner, and read paths and write setup keep margin with that skew. The
insertion delay is at most 3.0 ns at the slow corner. In idle every gate but
the counters' closes and no SRAM is enabled. The scrambling code generators,
the counters and the output register stay on the free clock.

Power
~~~~~

Standard-cell power in idle (all carriers off, counters running) must stay
within 15% of its value at full load, at the slow corner where the targets
are given. The figures below come from ``make power-check`` on the routed
layout of the run record *Route 3: sign-off pass*, with sign-off's extracted
parasitics and activity from simulations of the final netlist (a 1,200-cycle
idle window and chips 2,048 to 2,111 of the workload, every channel
running), as the run record *Idle power at the slow corner* describes. The
macros are outside the target.

.. list-table::
   :header-rows: 1

   * - corner
     - idle (mW)
     - full load (mW)
     - idle / full load
     - leakage in idle
     - leakage at full load
   * - slow, 1.08 V, 125 C
     - 4.980
     - 42.517
     - 11.71%
     - 0.061 mW (1.2%)
     - 0.065 mW (0.2%)
   * - typical, 1.20 V, 25 C
     - 6.085
     - 51.917
     - 11.72%
     - 0.014 mW (0.2%)
     - 0.015 mW (0.03%)

The lower supply of the slow corner scales the dynamic power of both states
by about the same factor, and leakage at 125 C is still small in this PDK
(about four times its typical value), so the ratio is the same at both
corners. Idle power is almost all clock power in the logic that stays on
the free clock.

.. list-table::
   :header-rows: 1

   * - unit
     - idle, slow (mW)
     - idle, typical (mW)
     - full load, slow (mW)
     - idle cells
   * - ``u_output``
     - 2.538
     - 3.179
     - 3.115
     - scrambling code generators, rounding and chip output registers
       (754 flops) and their clock leaves, all on the free clock
   * - shared
     - 1.065
     - 1.276
     - 1.396
     - core clock trunk to the clock gates, and logic driving several units
   * - ``g_pair`` (six)
     - 0.345
     - 0.377
     - 25.085
     - clock branches up to the closed pair and context gates, buffered
       counter signals, and leakage (0.032 mW)
   * - ``u_timing``
     - 0.280
     - 0.341
     - 0.288
     - chip and frame counters
   * - ``u_input``
     - 0.259
     - 0.322
     - 0.393
     - symbol port registers
   * - eight other units
     - 0.493
     - 0.590
     - 12.240
     -

Floorplan
~~~~~~~~~

The outline is frozen. It was derived for 46% starting utilization
(standard-cell area after scan insertion over the core area less the macros)
at 1.6:1 from the netlist of the run place-4, which has 1,038,223 um2 of
cells after scan insertion (9,400 flops) and 1,053,447 um2 of macros. The
core area is then 1,038,223 / 0.46 + 1,053,447 = 3,310,410 um2, which is
1,438.4 um high at 1.6:1. The height is rounded up to 381 rows of 3.78 um,
and 1.6 times that height is rounded up to 4,801 sites of 0.48 um. The die
adds 21 sites at each side and 3 rows at the top and bottom.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,304.48 x 1,440.18 um, lower left corner at (10.08, 11.34) um
   * - die
     - 2,324.64 x 1,462.86 um (3,400,623 um2)
   * - starting utilization of place-4
     - 45.8%

Later netlists keep this outline, so only their utilization moves. The
placed design must have exactly this core and die. Its starting utilization,
taken on the floorplan with scan flops before repair adds buffers, must stay
within 45% to 47%. One point is 22,650 um2 of cells, about a quarter of a
lane pair (91,000 um2, 4.0 points). The band takes in edits of the scheduler
and a functional ECO of up to 250 cells (about 0.2 points). A netlist that
has lost or gained a lane pair, or whose cell area has changed by about 2%
or more, falls outside it, and the outline would then have to be derived
again.

The 12-lane RTL was frozen at commit d42b9a0 and is frozen again at commit
fcc1a77, which serves new refill reads of 4-chip slots first at every lane
count and reads ``ID`` from identification ties. The change was made because
the released order misses a code-tree-legal burst with the symbol port at
full rate (design review finding 45, run order12-fail). The outline is kept,
and so is the west edge of the east region (1,974.24 um), which the
floorplan would otherwise derive again from the new netlist's cell area and
which places the eastern scan pins. The abstract of each 12-lane revision
therefore keeps release 1.1's size, pins and obstructions (run lef12).

The RTL of every build is frozen again at commit c17ecca, in which the input
unit paces the symbol port (8 cycles between taken words), ``ID`` reads the
refill-order field 2 and the unused constant ``ID`` branch is removed. The
change was made because with a sender that holds ``sym_valid`` high the SF 8
and SF 16 partner loads, which are code-tree-legal, miss their flips in every
earlier build (design review finding 56, runs partner-bursts and
paced-cases). It adds three flops and a few gates in the input unit at the
west edge. The 12-lane and 16-lane layouts are rebuilt in their frozen
outlines by the same scripts, and their abstracts keep their size, pins and
obstructions (release 1.1's at 12 lanes, release 1.2's at 16).

The RTL of every build changed again at commit 1e246e7. A BIST request holds
the force-off of the carriers until a chip start has cleared the applied
mask, blanking clears the carriers of the chip in flight, and only the ring
reset clears the ring node's core-ready synchronizer. The change was made
because a ``bist_en`` request shorter than the entry let the chip in flight
reach ``chip_data`` and could leave the carriers applied, and because the
core reset cleared flops of the ring domain (design review findings 71 and
72). It adds one flop and a few gates in the register block and the output
unit, and the ready synchronizer takes the ring reset alone. The 12-lane and
16-lane layouts are rebuilt in their frozen outlines by the same scripts, and
their abstracts keep their size, pins and obstructions.

Macros keep R0 or MX, their pins (Metal2, bottom edge in R0) face logic
channels, and their backs meet with a 10 um gap. Signals route on Metal1 to
Metal5. Over a macro only Metal5 is free, and it runs across, so every
vertical wire passes in a channel, the west strip or the bus column.

.. list-table::
   :header-rows: 1

   * - region, from the west
     - width (um)
     - contents
   * - west strip
     - 100
     - wires between the west channels, with only their repeaters beside
       the memories: queue read words, queue write data from the west pins,
       register access (about 230 at the busiest cut, at 2.3 tracks per um
       on Metal2 and Metal4)
   * - west column
     - 787
     - from the top: queue 0 (R0), channel A, queue 1 (MX) and pending (R0)
       back to back, channel B with the scheduler and the west pins, active
       (MX) and queue 2 (R0) back to back, channel C at the bottom edge.
       Input, timing, ring and BIST logic in the channels.
   * - bus column
     - 244
     - vertical buses and their repeaters only: write broadcast, grants and
       slot states, BIST bus and read words, counters, queue read words,
       register access and scan, about 525 wires at the busiest cut, sized
       for 560
   * - context column
     - 844
     - face-to-face context pairs (R0 above, MX below) around three lane
       channels of 337 um, each holding two lane pairs, with the product
       registers at the east ends
   * - east region
     - 330
     - trees, accumulators, scrambling and output registers at the east
       pins

The parameter memories face channel B, which holds the scheduler, so that the
refill reaches the queues above and below it and the lane pairs at the same
height. The west channels are weighted by the wires that leave through their
east ends, which carry about 3 tracks per um of channel height. During
global placement each lane channel holds its two pairs in a fence that runs
on past the context memories, and the east logic has its own. The fences are
lifted before repair, so that repair buffers stay beside the cells they
serve. The bus column and the west strip beside the memories have soft
placement blockages, which keep logic out during global placement and let
repair place repeaters there. The west strip leaves no tracks to spare for
logic, because its width covers only the wires that pass through it. The
north ports sit over the bus column, and ``core_clk`` enters there.

The power grid has horizontal Metal5 straps, also over the macros to reach
their Metal4 supply pins and placed so that they cross each macro's
VDDARRAY band, and vertical TopMetal1 straps that are the block's supply
pins. TopMetal2 belongs to the chip. The static drop must stay within 3% of
the supply on each rail.

Spare cells
^^^^^^^^^^^

The base carries spare cells for later changes that may alter only the
metal layers. Such a change maps its new logic onto spares by master name,
so the spares are the masters that synthesis uses for small control changes,
standing near the logic that is most likely to change: the register ring's
fields and flags, status logic, the select of each context's write data at
its SRAM, and the scheduler and carrier control.

The count follows from the underrun ECO of release 1.0, which needed 71
gates and 4 flops, and 44 more cells from timing repair. Of the gates, 57
served the register read data and the four flags in the register block,
and 10 the write data of the six context SRAMs. Its most used masters were
inv_1 (13), o21ai_1 (10), nand2_1 (9), a22oi_1 (6), a21oi_1 and nor2_1 (5
each), and and2_1, a221oi_1 and nand3_1 (4 each). A metal-only change can
use only spares within reach of the logic it changes, so the spares stand
in clusters on a regular grid. A control cluster holds about a quarter of
that ECO's register-block part (19 gates and 2 flops), so that the four
control clusters of the scheduler channel hold such a change with margin.
Any other tile with logic gets a small cluster for a single-bit fix in the
datapath.

.. list-table::
   :header-rows: 1

   * - master
     - control cluster
     - logic cluster
     - reason
   * - ``sg13g2_inv_1``
     - 3
     - 1
     - most used cell of the ECO (polarity)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1 each
     - enables, flag set and clear terms
   * - ``sg13g2_o21ai_1``
     - 2
     - 1
     - second most used, held-value and sticky-flag terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``
     - 1 each
     -
     - read data and write-data selects of two to three sources
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nand3_1``
     - 1 each
     -
     - qualifiers of a condition
   * - ``sg13g2_mux2_1``
     - 1
     -
     - a new select in a record field
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - ``xor2_1`` 1
     - compares, parity, an inverted sum bit
   * - ``sg13g2_buf_4``
     - 1
     - 1
     - a new connection between clusters or to a far pin
   * - ``sg13g2_sdfrbpq_1``
     - 2
     -
     - a new status flag or pipeline stage
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - 2 and 0
     - hold the spares' inputs, eight inputs each at most (the library's
       fanout limit), and give a used spare its constants

The core is divided into 12 by 8 tiles of 192.04 by 180.02 um. A tile
with at least 64 registers of the control logic and the context write path
(``u_regs``, ``u_ring``, ``u_sched``, ``u_timing``, ``u_input``, carrier
registers and the write data, address, state and sweep registers of each
lane pair) gets a control cluster at the centre of those registers, and any
other tile with at least 300 cells a logic cluster at the centre of its
cells. Where that centre lies within 20 um of a memory, its keep-out, the
bus column or the west strip, or where the cells round it are packed more
densely than round half of the tile's cells, the cluster moves to the
nearest place that is clear of both, because the overflow of global
routing gathers where placement is densest. The stage runs after global
placement, so that it finds these places by query, and before the scan
chains are stitched and the scan enable and reset trees are built.

The set follows the placement, so the base of release 1.3, placed from the
changed netlist, holds two control clusters more than that of release 1.1,
the base of release 1.4, placed by the rules of run paced-base, two
logic clusters fewer than release 1.3, and the base of the RTL of commit
1e246e7 (run mends-signoff) one control and one logic cluster more than
release 1.4.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
     - release 1.4
     - run mends-signoff
   * - clusters (control, logic)
     - 53 (26, 27)
     - 55 (28, 27)
     - 53 (28, 25)
     - 55 (29, 26)
   * - spare gates and flops
     - 708, of which 52 flops (1.2% of 58,895 synthesized cells)
     - 750, of which 56 flops (1.3% of 59,204 synthesized cells)
     - 738, of which 56 flops (1.2% of 59,187 synthesized cells)
     - 765, of which 58 flops (1.3% of 59,255 synthesized cells)
   * - tie cells
     - 236
     - 250
     - 246
     - 255
   * - area
     - 11,442 um2, 0.5 points of utilization
     - 12,171 um2, 0.5 points of utilization
     - 12,026 um2, 0.5 points of utilization
     - 12,463 um2, 0.6 points of utilization

Every spare is named ``spare_<cluster>_<kind>_<index>``, where the cluster
is ``c`` with its tile's column and row (``c0903``) and the kind is the
master without its prefix and drive (``nand2``, ``flop``, ``tielow``).
Gate outputs stay open, every gate and tie cell is marked dont_touch so
that repair neither removes nor resizes it, and
``build/flow/reports/spares.txt`` lists every spare with its master, place
and cluster. The flops are not marked, because the clock tree builder
stops on a dont_touch sink.

Each spare flop is a sink of the free core clock, with D tied low and
RESET_B tied high by its cluster's ties and SCE on ``scan_en``, and the
location-based stitching puts it into a core chain like any other flop. A
change that uses one therefore changes neither the clock tree nor a chain.
Their clock pins still toggle in idle, so the spares take 0.174 mW of the
5.185 mW of idle power at the slow corner, which is then 12.02% of full load
(run record *Spares 1: spare cells in the base*).


The base of release 1.3 estimated 105 tracks of route overflow, most of it
east of the middle pair of context memories, where release 1.1 had already
used 13 to 17 of the 17 vertical tracks of every gcell. Nothing had moved
into the east region: three kinds of wire crossed there without need (run
paced-base). The flow of release 1.4 therefore keeps these rules:

* At 12 lanes, a net from the west whose loads in another lane channel all
  lie in that channel's east half enters the channel through a buffer held
  in the middle of the bus column at its height (the refill broadcast and
  some BIST and counter bits, about 225 buffers on 112 nets). At 16 lanes
  the bus column is the busier cut and the nets keep their own trees.
* The reset pins of the registers without a reset take a tie cell for every
  group of eight, in place of one tie cell behind a buffer tree.
* The scan enable and reset trees and the tie groups take sinks of one band
  of each memory column only, cut at the middle of the back gaps.
* During global placement the capture registers of each west memory's read
  word are fenced in a 15 um band in front of its pin edge, as the read
  budget asks.
* Between the context memories a rail keeps its via stack to TopMetal1 at
  every fourth strap of its net, where the stacks took 3 of 22 horizontal
  tracks. Elsewhere every stack stays, since thinning them over the whole
  die raised the estimated drop from 0.4% to 12.3%.

After hold repair, a memory input driven by a delay cell gets a buffer beside
its pin, and one driven by a small repair buffer takes the largest buffer,
because sign-off read up to 0.64 ns of slew at such pins of ``csum16``
against the memory's 0.595 ns, where the router's estimate stayed inside.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner with 5% OCV
   * - 64x64 read (5.3 ns access)
     - 2.5 ns for wire, setup and skew with the clock on time, so the record
       is captured within 100 um of the pins with no logic
   * - 512x64 read (6.6 ns access)
     - 1.2 ns, the same rule
   * - SRAM data and mask hold
     - about 1.0 ns, met by the early SRAM clock
   * - symbol inputs (3.5 ns outside)
     - 4.9 ns inside, so they are registered at the west pins
   * - chip outputs (4.8 ns outside)
     - 3.6 ns from clock to pin, so they leave from flops at the east edge
   * - latency
     - 33 of 34 cycles

Derivative csum16
-----------------

``csum16`` is the 16-lane build of the same RTL, with the memories that the
requirements plan. Its top module ``csum16`` is also its hand-off cell, so
that it can sit beside ``csum`` in one chip library. It instantiates ``csum``
as ``u_csum`` with ``LANES = 16`` and ``ID_TIES = 1``, so every instance name
in its netlist starts with ``u_csum.``. Ports, prefixes, clocks, modes and port
budgets are those of ``csum``. It ships as a base revision and an ECO
revision (``csum16-eco``), which is the released underrun patch applied
unchanged on the routed base. From release 1.3 the 12-lane revisions
(``csum``, ``csum-eco`` and ``csum-metal``) take the refill order and the
identification ties of ``csum16`` (*Scheduling*, *Identification*), so their
netlists change and they are rebuilt in their frozen outline. The netlists
of ``csum16`` and ``csum16-eco`` do not change.

.. list-table::
   :header-rows: 1

   * - item
     - at 16 lanes
   * - lane pairs
     - 8
   * - channel slots
     - 384
   * - core scan chains
     - 16, of about 700 flops each
   * - ring scan chain
     - 1, of 106 flops
   * - macros
     - 13

Memories
~~~~~~~~

The three queues are exactly full, because 384 channels of 64 four-bit
symbols take 3 x 512 words of 64 bits. Slot ``s`` uses queue ``s / 128``.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - role
     - ``bist_sel``
   * - 64x64
     - 8
     - context of lane pairs 0 to 7, current and next record copies
     - 0 to 7
   * - 512x64
     - 3
     - symbol queues of slots 0 to 127, 128 to 255 and 256 to 383
     - 8 to 10
   * - 512x64
     - 1
     - active parameter sets and queue read pointers
     - 11
   * - 512x64
     - 1
     - pending parameter sets and queue write pointers
     - 12

Identification
~~~~~~~~~~~~~~

Bits 15:8 of ``ID`` hold the lane count (0x0C or 0x10) and bits 3:0 the
revision (1 base, 2 ECO, 3 metal). Bits 7:4 are the refill-order field. It
reads 2 in every build whose input unit paces its port (release 1.4 and later
releases, at every lane count). Earlier builds left the spacing to the
sender: a 12-lane build reads 1 there when it serves 4-chip refills first
(release 1.3) and 0 when it serves input words first (releases 1.0 and 1.1),
and the 16-lane builds of releases 1.2 and 1.3 read 0. The field tells the
order and the sender's duty, not the release. Release 1.0 has no metal
revision, and its base and ECO revision read the values of release 1.1, with
the same order.

.. list-table::
   :header-rows: 1

   * - build
     - base
     - ECO
     - metal
   * - ``csum``, release 1.4
     - 0x4353_0C21
     - 0x4353_0C22
     - 0x4353_0C23
   * - ``csum``, release 1.3
     - 0x4353_0C11
     - 0x4353_0C12
     - 0x4353_0C13
   * - ``csum``, release 1.1
     - 0x4353_0C01
     - 0x4353_0C02
     - 0x4353_0C03
   * - ``csum``, release 1.0
     - 0x4353_0C01
     - 0x4353_0C02
     -
   * - ``csum16``, release 1.4
     - 0x4353_1021
     - 0x4353_1022
     -
   * - ``csum16``, releases 1.2 and 1.3
     - 0x4353_1001
     - 0x4353_1002
     -

Each of the 32 bits comes from a tie cell inside the wrapper
``csum_id_ties`` (``u_regs.u_id``, below ``u_csum`` in ``csum16``; in
releases 1.2 and 1.3 ``u_regs.g_id_ties.u_id``), which synthesis keeps. A
tie-high and a tie-low cell stand beside each bit, so that a change in the
metal layers alone can set any bit. A revision sets its value by moving the
bit's reader to the other cell of the pair, which changes no cell and needs
no spare gate. The ECO revisions change bits 1:0 in this way, and the metal
revision bit 0 of the ECO revision's value. The 12-lane revisions of
releases 1.0 and 1.1 read a constant that synthesis merged into the register
block's read logic, so their ECO and metal revisions edited that logic.

Scheduling at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~

The scheduler and its order are those of ``csum`` (*Scheduling*), which
``csum16`` has used from its first build. It must keep every deadline under
every legal load, one whose channels fit the four code trees and in which
each lane pair stays within 3.84 Msym/s, with any sender on the paced symbol
port. The table of worst cases in *Scheduling* gives the slack at 16 lanes
beside that at 12, and its word waits and gaps cover both sizes (run
records scheduler-16, scheduler-review and scheduler-paced). As at 12 lanes
the hardest legal 4-chip burst is the 15 SF 4 codes with running SF 512
partners, which keeps 0.87 chips. On the unpaced port of releases 1.2 and
1.3 the SF 8 and SF 16 partner bursts miss their flips when the sender runs
at full rate, so ``csum16`` as released there needs the sender's spacing of
8 cycles. The paced port keeps them at 1.87 and 3.87 chips.

Four SF 4 channels in every pair (32) with takes on their partner lanes keep
each pair within 3.84 Msym/s, but four carriers hold only 16 SF 4 codes, so
the load lies outside the guarantee. It needs 96 active cycles against the
budget of about 80, and sets the refill-late flag at its take. With the port
held valid through that load the paced port takes no word for up to 92
cycles and 5 refills are late (117 cycles and 8 refills on the unpaced
port).
With words ahead of 4-chip refills, the order of releases 1.0 and 1.1 at 12
lanes, 2 or 3 of the 16 SF 4 refills would miss their flip by 4 cycles.

A start inside the sweep meets no refill, because the ring is refused until
the sweep ends and no carrier can be switched on before that. The first
requests after the resume are those of idle slots, whose first flip is at
chip 256, and their slack (223.87 chips at 16 lanes, 225.87 at 12) is that
margin. Every record is rebuilt within 13.9 chips of the resume at 16 lanes
and within 11.9 at 12.

Clocks and scan
~~~~~~~~~~~~~~~

The clocks, modes and constraints are those of ``csum``. The synthesis has
38 clock gates, four more than at 12 lanes (two for each added lane pair).
The insertion delay must stay within 3.0 ns at the slow corner. The trunk
from the north of the bus column reaches about 330 um farther than in
``csum``, so the insertion was estimated at 2.4 to 2.5 ns against the 2.26
ns of release 1.1. On the routed layout it is 2.517 ns at the slow corner
(run derivative-1).

The synthesis has 11,282 flops. The ring node is the same as in ``csum``, so
the ring chain keeps its 106 flops, and the other 11,176 and the spare flops
share the 16 core chains, 702 or 703 flops each in the routed layout. A
shift through every chain takes 703 cycles, 35.2 us at 20 MHz.

Underrun ECO at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~

``csum16-eco`` is made as ``csum-eco`` is made: the released underrun
patches are applied unchanged to a copy of the RTL and bench, the copy is
synthesized as ``csum16``, and the ECO stage copies the changed cones into
the routed ``csum16`` database. The four flags join existing clock leaves and
scan chains, the clock tree and the macros stay, and at most 250 cells may be
added, removed, resized or moved. ``ID`` bits 0 and 1 change (0x4353_1001 to
0x4353_1002). Their readers move from one tie cell of each pair to the other,
which changes no cell, so the register block's read logic is not copied.

The count was estimated from the 12-lane ECO of release 1.1 before the patch
was applied. There the edits added 65 cells (36 in the register read data,
which also took the new ``ID``, the four flags with 21 cells in their cones,
and 4 at the merges of six lane pairs), repair added 63 buffers for the new
nets, and 38 cells were left without loads, 166 in all. The merges and their repairs
grow with the pairs, the flags and the read data do not, and the ``ID``
logic is no longer edited. If every one of the 166 cells grew with the pairs
the count would be 166 x 8 / 6 = 221, and if none did it would stay at 166,
both within 250.

Cells by unit at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

``make cell-units LANES=16 SYNTH_DIR=build/synth16 UNITS_DIR=build/units16``
at commit d06004c synthesizes ``csum`` at 16 lanes with the RTL of release
1.1 and gives the counts below, attributed as for the 12-lane table. Area is
the synthesized standard-cell area without buffers, ties and macros.
``csum16`` adds the 64 tie cells of ``ID``.

.. list-table::
   :header-rows: 1

   * - unit
     - plan at 16 lanes
     - cells
     - flops
     - area (um2)
   * - timing
     - 300
     - 298
     - 57
     - 4,956
   * - input
     - 1,000
     - 539
     - 225
     - 13,642
   * - scheduler
     - 3,000
     - 3,428
     - 1,082
     - 74,793
   * - lane pairs (8)
     - 4,000
     - 27,962
     - 6,624
     - 518,992
   * - lanes (16)
     - 8,800
     - 6,961
     - 880
     - 103,035
   * - trees (16)
     - 16,800
     - 18,890
     - 784
     - 217,377
   * - accumulators
     - 2,100
     - 2,958
     - 356
     - 41,892
   * - output
     - 2,500
     - 5,969
     - 754
     - 87,119
   * - ring and registers
     - 1,200
     - 1,004
     - 246
     - 18,521
   * - BIST
     - 800
     - 1,092
     - 269
     - 21,273
   * - reset synchronizers
     -
     - 4
     - 4
     - 196
   * - between units
     -
     - 1,306
     - 1
     - 9,141
   * - all units
     - 40,500
     - 70,411
     - 11,282
     - 1,110,938
   * - flat netlist
     -
     - 70,409
     - 11,282
     - 1,110,927
   * - buffers and ties, flat netlist
     -
     - 3,208
     -
     -

The flat netlist has 73,630 cells with buffers, ties and macros, and
1,141,884 um2 of standard cells. Its worst setup slack with ideal clocks is
-1.275 ns (-1.201 ns at 12 lanes), and the synthesis estimate of the layout
meets the clock by 0.011 ns. The trees grow with the lanes that they sum, and
the lane pairs and lanes with their count. The other units are nearly those
of ``csum``.

Floorplan at 16 lanes
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of ``csum``. Synthesis buffers are removed at
the floorplan and placement buffers each net by its places, so the starting
utilization is taken there, on the cells with their scan flops. After scan
insertion every flop gains 14.515 um2 (``sg13g2_sdfrbpq_1`` against
``sg13g2_dfrbpq_1``), and the cells take 1,275,249 um2 in the netlist of RTL
freeze. The spare cells join after global placement with about 14,000 um2.
With 1,154,425 um2 of macros, 46% at 1.6:1 gives the outline below.

.. list-table:: Outline of ``csum16`` at RTL freeze
   :header-rows: 1

   * - item
     - value
   * - core
     - 2,518.08 x 1,572.48 um (1.601:1)
   * - die
     - 2,538.24 x 1,595.16 um
   * - die area
     - 4,048,899 um2
   * - starting utilization
     - 45.5%, 46.2% with the spare cells

The RTL of ``csum16`` is frozen with this outline. The outline does not
change after the freeze, and ``make flow-check`` fails on any other. The
limits of ``csum16`` hold the die area as a goal of at most 4,049,000 um2.

The columns of ``csum`` are kept, and the lane channels continue east of
the context memories. The eight context memories (515 um with their gaps)
leave four lane channels of 249 um, each holding two lane pairs. The five
512x64 memories leave 215, 252 and 110 um for the three west channels. The
bus column carried about 525 wires at its busiest cut in ``csum``. At 16
lanes that cut lies between the two upper lane channels and the scheduler
channel, and passes the candidates and slot states of four lane pairs and the
BIST read words of two lane channels. The first placement at 16 lanes with
the column of ``csum`` (244 um, 560 wires) overflowed 438 tracks there,
about 30 a row, so the column is sized for 660 wires.

.. list-table::
   :header-rows: 1

   * - region, from the west
     - x (um)
     - contents
     - density
   * - west strip
     - 0 to 100
     - wires between the west channels and their repeaters
     - repeaters only
   * - west column
     - 100 to 887
     - the five 512x64 memories, scheduler, input, timing, ring, registers,
       BIST and the cells between units in the west channels
     - 27.0%
   * - bus column
     - 887 to 1,174
     - vertical buses and their repeaters
     - 1.7%
   * - context column and lane extension
     - 1,174 to 2,180
     - four face-to-face context pairs around four lane channels, each lane
       pair with its context port, request state, refill buffer, record
       capture and write data at the memory pins, and east of the memories
       its two lanes and product registers in line with its channel
     - 68.4%
   * - east region
     - 2,180 to 2,518
     - trees, accumulators, scrambling and output registers at the east pins
     - 74.6%

The lane channels run east of the context memories as far as equal
densities of the lane pairs and the east logic require (73% at the
floorplan). The densities in the table are those of the placed layout with
its repair buffers and spare cells (run place16). From the synthesized units
the lane channels were expected at 68.7% and the east logic at 59.7%; the
east region is narrower than the plan's 400 um because the bus column takes
43 um more and the lane pairs take their share of the width.

Spare cells at 16 lanes
^^^^^^^^^^^^^^^^^^^^^^^

The spare cells are derived as for ``csum``, from the same likely changes:
the write data at the context memories, the register read data and the
control registers. The same 12 x 8 grid of tiles gives 61 clusters at 16
lanes, 32 control clusters and 29 logic clusters, with the contents of
``csum``'s clusters: 846 gates and flops (64 ``sg13g2_sdfrbpq_1``) and 282
tie cells, 13,775 um2. The clusters keep 35 um off the memories, the bus
column and the west strip, because a cluster 20 um off the bus column was
legalized into it. The two tie cells of each ``ID`` bit stand side by side
and are held (``make flow-check`` counts the pairs).

Clock tree at 16 lanes
^^^^^^^^^^^^^^^^^^^^^^

The tree is built as in ``csum``. The memories' clock gates hang on a branch
of their own and lead the registers by about 1.0 ns at the slow corner. A
memory clock gate that placement leaves far from its memory is put beside the
memory's clock pins, which at 16 lanes moved the active memory's gate. The
flow's estimate puts the registers' insertion at 2.30 to 2.41 ns at the slow
corner, within 3.0 ns.
