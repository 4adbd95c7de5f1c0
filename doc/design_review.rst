Design review
=============

The plan was reviewed against the requirements before any design work,
by readers who had no part in it, in two rounds. Each finding below gives
the failing case as it held for the plan, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``), model case or flow
run that covers it. Runs named here are described in the testbench's own
documentation. A finding whose cover has not passed yet is listed as open
in ``signoff/pending`` or ``tb/pending``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two SF 512 channels in one slot with odd and even frame offsets. The
       slot flipped only on multiples of 512, so the odd channel's symbols,
       which end at 256 modulo 512, were never replaced.
     - serious
     - Each lane has its own boundaries from its record period and phase
       bit, and the slot flips at every boundary of either lane.
     - ``sttd_sf512``, scheduler model case "odd and even SF 512"
   * - 2
     - STTD at SF 512 spans 1,024 chips, and a frame holds 37.5 pairs, so one
       parity bit cannot give the pair phase.
     - serious
     - STTD is limited to SF 256 and below. The phase bit of a 512-chip
       record period is the offset's least significant bit.
     - ``sttd_sf512``
   * - 3
     - After reset every slot is idle, so no slot flips, no refill runs and
       no armed set reaches a record. No channel could start.
     - serious
     - An idle record counts as a 256-chip period, and every slot raises a
       request at its first read after a start or resume.
     - every case that starts channels (``workload`` first)
   * - 4
     - A set armed 100 chips before its boundary was taken or missed
       depending on scheduler load. A ring write between a take's read and
       its clearing of the arm bit was lost while the ring reported success.
     - serious
     - The cutoff is the request of the slot's last flip before the
       boundary. Writes to a pending set are refused while it is armed or
       its refill waits. The take is one atomic step of the arbiter.
       Symbols have a stated deadline.
     - ``swaps``, ``ring``
   * - 5
     - DTX bits, F-DPCH gaps and a zero symbol had no code. A zero gain used
       instead persisted because refills carried the gain forward.
     - serious
     - QPSK is queued as a sign and an on bit per component. Every new
       record is rebuilt from the active set, and a QPSK symbol of 0 is the
       zero symbol.
     - ``underrun``, ``random1``
   * - 6
     - A pending set written right after ``core_rst_n`` was accepted during
       the clearing sweep and then erased. A reset of one domain while the
       other sampled held data wrote a mix of old and reset bits.
     - serious
     - Ring accesses are answered with error until the sweep ends. Resets
       clear only the request and acknowledge flops of the crossing.
     - ``resets``
   * - 7
     - BIST entered during traffic broke the macros' rule on enables around
       ``A_BIST_EN``, put test patterns on ``chip_data`` and left armed
       patterns in the parameter words.
     - serious
     - A core-side entry and exit sequence stops traffic, forces carriers
       off, holds enables low around the change and sweeps on exit.
     - ``bist``
   * - 8
     - A packet owned at hop count 0 was passed on unchanged, so the next
       node also saw 0 and performed the access.
     - serious
     - Every node decrements the hop count, the owner passes 255 and
       answers in the status byte.
     - ``ring``
   * - 9
     - Trees were costed at 650 cells, but the PDK has no full adder. The
       block is about 40,000 cells at 16 lanes.
     - serious
     - Estimates redone, ``LANES`` set after the first synthesis, memory
       counts and floorplan follow it.
     - first synthesis run record
   * - 10
     - The east region would have held 44% of the cells in 30% of the free
       area.
     - serious
     - Product registers at the east ends of the lane channels, ring,
       timing and BIST logic in the west channels, trees grouped by antenna
       and component, first tree stage into the lane channels if the
       placement shows the east region over about 60%.
     - placement run record, density map
   * - 11
     - The 110 um bus column must carry about 320 wires beside 3,000
       scheduler cells.
     - serious
     - The column carries buses and repeaters only, and the scheduler sits
       in the west channels.
     - floorplan check in CI
   * - 12
     - SRAM data and mask inputs need about 1.0 ns of hold at the slow
       corner, which would take some 990 delay cells at the ECO's site.
     - serious
     - SRAM clock pins are placed about 1.0 ns early.
     - clock tree run record, sign-off hold
   * - 13
     - An STTD record would have been replaced in the middle of its pair.
     - minor
     - The record period of an STTD lane is ``2 SF``, so it is replaced only
       where its pair ends.
     - ``sttd_sf512``
   * - 14
     - The first strobe after reset always realigned the counters and set
       the timing error.
     - minor
     - The first strobe starts the counters without an error.
     - ``realign``, ``resets``
   * - 15
     - A carrier switched off mid-chip left partial sums behind a closed
       gate, and gated scrambling generators lost their phase.
     - minor
     - Carriers switch at chip 0 of a frame, and the generators run on the
       free clock.
     - ``carrier``
   * - 16
     - Evenly spaced Metal5 straps more than 19 um apart can miss the 64x64
       macro's VDDARRAY band.
     - minor
     - Straps are placed for each macro over that band.
     - power grid stage, sign-off grid check
   * - 17
     - The centre of the north edge lies over the context column.
     - minor
     - ``core_clk`` enters above the bus column.
     - floorplan check in CI
   * - 18
     - The IR budget was stated as 3% of the typical supply.
     - minor
     - 3% of the supply on each rail, at the corner that sign-off uses.
     - sign-off drop check

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - A full queue held ``sym_ready`` low for every slot, possibly for
       ever, because an idle slot never frees its words.
     - serious
     - ``sym_ready`` never depends on one queue. A word for a full queue is
       discarded with a sticky overflow flag, and the coder paces each slot
       from the chip count as the specification states.
     - ``underrun``
   * - 20
     - After all carriers were off, the first symbols sent after switch-on
       were stale, every later symbol one period late, and a pending set due
       at chip 0 missed its cutoff.
     - serious
     - The requested mask is sampled 2,048 chips before each frame start
       and applied there, and the block runs from the write on, so every
       record is refreshed before the carrier sends. No symbol is read for
       a period whose carrier is off.
     - ``carrier +then=resume``, which plays the model cases ``carrier``
       and ``resume`` one after the other
   * - 21
     - Filler symbols left in a partly used word shifted the next channel on
       that slot by a whole slot.
     - serious
     - A set with the start bit moves the read pointer to the next word
       boundary. Idle lanes read no symbols.
     - ``swaps``
   * - 22
     - The write broadcast could deliver only three refills per chip to all
       lane pairs together, against eight needed at full load.
     - serious
     - The broadcast carries one refill per cycle of the whole chip period
       into a two-entry refill buffer in each lane pair, drained in its own
       write window.
     - ``sf4_full``, ``workload``, scheduler model case "SF 4 channels, four in every pair"
   * - 23
     - A pending set could be overwritten between its cutoff and its take,
       or taken one slot early.
     - serious
     - An armed set is never replaced, and writes are refused while a
       slot's refill waits.
     - ``swaps``, ``ring``
   * - 24
     - Realigning at the next chip-period boundary left the cycle phase
       wrong, and chip 0 came 52 cycles after the strobe.
     - serious
     - The running chip period completes, and the next one starts exactly
       30 cycles after the strobe, as chip 1.
     - ``realign``

Underrun ECO
------------

The specification and interface text of the ECO revision (zero symbol on an
underrun and the sticky ``UNDERRUN`` flags) were reviewed in the same way,
against the requirements and the base RTL of the context write path, the
scheduler's record build and broadcast, the register block and the ring node.
The runs named below belong to the testbench of the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - The size is taken from the netlist and layout of route-2, while the
       ECO is made on the base that passed sign-off (route-3). The text does
       not say how a cell is counted whose function changes, whose driver is
       resized for the new loads on the broadcast registers, or which
       legalization displaces beside the SRAM pins. If each of the 93 to 108
       merge cells is replaced by a cell of another function and counts as
       removed and added, the merge alone takes 186 to 216 cells and the
       total 223 to 257, above the limit of 250.
     - serious
     - State the counting rule for a replaced, a resized and a displaced
       cell, take the merge count from the route-3 netlist, and record the
       count of changed cells in the ECO run.
     - ECO run records eco-3 and release-1.0, count of added, removed,
       resized and moved cells against the limit of 250
   * - 26
     - The total of 130 to 149 cells lies above the requirements' estimate of
       about 60 to 120 gates and four flops (124 cells at most), and the text
       neither notes nor explains the excess. From the RTL, the select of 9
       bits changes in each record half (the map bit and bits 7:0), and 2
       halves in each of 6 pairs give 108 changed bits, which exceed the
       estimate on their own unless the netlist shares the selects.
     - minor
     - State the excess and its cause beside the size table, or count the
       change with the selects shared per buffer entry (36 buffered underrun
       bits in all) and show that it stays within the estimate.
     - ECO run record eco-3 (152 cells, the merge by moved select pins)
   * - 27
     - A 16QAM set is taken at a boundary with an empty queue and its carrier
       on. Once the take term is removed from the scheduler's underrun bit,
       the record build sets the map bit from ``(read | underrun) & map``,
       so the broadcast record has map 1 and symbol bits 0, which is a symbol
       of level plus or minus 1 on I and Q. The text says that this record
       was already the zero symbol. It is written as the zero symbol only
       because the merge clears the map bit.
     - minor
     - Say that every underrun record, a take included, reaches the merge
       with the set's map bit and symbol bits 0, and that the merge alone
       makes it the zero symbol.
     - ECO runs ``underrun_flags`` (a 16QAM set on carrier 1 taken at an
       empty queue where a carrier 2 channel ends, zero chips, only the flag
       of carrier 1) and ``flags`` (a 16QAM SF 512 take, chips compared)
   * - 28
     - After ``core_rst_n`` the text says both that the first read after the
       sweep returns 0 and that flags are set again once software takes new
       sets. Software that switches a carrier on and arms a set before its
       first read of ``UNDERRUN``, with the queue still empty at the take,
       reads a set flag.
     - minor
     - Say that ``UNDERRUN`` reads 0 after the sweep until a set taken after
       it underruns.
     - ECO run ``flags``: ``UNDERRUN`` as the first access after every
       sweep, and again after a take at an empty queue after a core reset
   * - 29
     - The edge that sets a flag is the broadcast edge inside the block, and
       only an upper bound is given (the flag is set before the zero symbol
       reaches ``chip_data``). A testbench at the ports can neither place a
       clearing write or a read at the set edge nor tell whether an underrun
       came before or after a clearing write that executed near it, so the
       same-edge outcome and the four-bit snapshot cannot be checked from
       the ports.
     - minor
     - Give the earliest set time (not before the read of slot ``k`` in chip
       ``N - Pslot`` that raises the refill request), so that a flag must
       read 1 after a clear executed before that read, and specify the
       same-edge outcome and the snapshot as assertions on the register
       block.
     - ECO runs ``underrun_flags`` (a clear before the request of the first
       underrun reads back set) and ``flags``, which reaches both
       assertions of the register block with its seed. RTL that breaks
       either rule fails that run.
   * - 30
     - A new channel armed after chip ``N - P - 32`` but before its cutoff
       at chip ``N - Pslot`` is taken at ``N``, yet its word 0, which may only
       be sent after the arm, can no longer meet its deadline. An SF 4
       channel (``P`` and ``Pslot`` of 4) armed at chip ``N - 20`` with word
       0 sent at once underruns at the take under a refill burst and not
       otherwise, so the ECO revision sets the flag depending on load
       although every arming rule was kept.
     - minor
     - State the arming lead (``P + 32`` chips before the boundary, with word
       0 sent at once) below which a take may underrun and set the flag.
     - ECO run ``underrun_flags``: two sets armed about 300 chips ahead in
       one context slot, one taken with its first word and no flag, the
       other at an underrun with zero chips and its flag. An arm between
       the lead and the cutoff depends on the load and is not run.

The following cases were also worked through and are decided by the text and
met by the base RTL with the described change. An underrun refill merged
beside other refills of its pair (reads in cycles 24 to 26, merges in cycles 27
to 29, each buffer entry with its own rebuild and underrun bits) gets map 0 and
symbol bits 0 for QPSK, 16QAM and STTD, keeps its phase bit, and leaves the
other lane rebuilt from its own refill or copied from the word in use. An
underrun at chip 0 of a frame follows the mask of the period's first chip,
which is sampled 2,048 chips ahead while a refill is built at most 512 chips
ahead. The record build indexes the carriers of the period with the record's
own carrier, and the choice between the applied and the next mask lies in the
grant unit, which this review did not cover. Takes with enough symbols, takes
of node 0 and gap records set no flag. ``core_rst_n``, ``ring_rst_n`` and both
together behave as the table of events states, with a refill in flight or
buffered and with a clearing write in flight when each reset ends, because
``bc_valid``, the refill buffer and the flags share the core reset, and a write
that reaches the core during the sweep is answered with error. A set wins over
a clearing write at the same edge, as for ``STATUS``, and a read returns the
four flags of one edge through the held result of the register crossing.

After the freeze
----------------

The scheduler model found the case below after the RTL freeze, once it
followed the RTL's arbiter cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - Four SF 4 channels in slots 20 to 23 of every pair, with lane B of
       those slots taking a set at one flip. Served smallest class first and
       then lowest pair, the last pair received all four refills after its
       second write window and wrote only three in time, so chip 1,280 was
       wrong at the built 12 lanes. Without the takes the same load failed
       from 16 lanes on.
     - serious
     - The grant takes the smallest class, then the lowest slot, then the
       lowest pair. From 20 lanes on, refills of 4-chip slots go ahead of
       input words and ring accesses. With takes on the partner lanes the
       burst still misses from 14 lanes on, because the active SRAM has too
       few cycles for it, which stays open in ``signoff/pending``.
     - ``sf4_full`` (with ``sf4_takes``), model cases ``sf4_takes`` and
       ``sf4_pairs`` at every lane count
       (``python3 model/scheduler.py --all-sizes``), ``make lanes-sim
       LANES_RUN=12 LANES_CASE=sf4_takes``, ``make lanes20``

Underrun flags of the metal revision
------------------------------------

The metal revision sets the underrun flag of a carrier only while the
carrier is requested. Its rule was reviewed, before the RTL change and the
specification text were written, by a reviewer who had no part in the change
and worked concrete cases through the specification and interface of the ECO
revision. The runs named below belong to the testbench of the metal
revision.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - Carrier 1 is requested off at chip 30,000 and its feed stops, so the
       sample takes bit 1 as 0 and the carrier goes off at the next frame
       start. At chip 37,000 it is requested on again for the frame after.
       Until the frame start it still sends, and its underruns there, whose
       set edges lie after the second write, set the flag that the change is
       meant to hide.
     - serious
     - From the sample to the frame start a set also needs the carrier's
       bit of the sampled mask. The flag is enabled by ``requested &
       upcoming``, where the mask for the next frame start is the requested
       mask before the sample and the sampled mask after it, so no flop is
       added.
     - ``request_flags`` (carrier 1 requested off before the sample and on
       after it, no flag up to chip 38,400), model test
       ``test_request_flags_case``
   * - 33
     - Carrier 2 is requested off at chip 5,000, its feed stops, and it is
       requested on again at chip 30,000, before the sample. It stays on the
       air throughout and sends zero symbols for some 25,000 chips with no
       flag. A request written off after the sample keeps the carrier on for
       the whole next frame, also without a flag.
     - serious
     - None in metal. A flag that is decided only at the sample would need a
       flop for each carrier. The specification states the outcome and
       requires software to keep feeding a carrier until the sample that
       takes its off request.
     - ``request_flags`` (carrier 0 requested off from chip 1,000 to 2,400
       sends zero and sets no flag), ``requests``
   * - 34
     - An SF 4 channel fed just in time. Software stops feeding when its
       ``CARRIER`` write is accepted, but the write executes up to 40 chips
       later under a refill burst, while the first missing word can underrun
       32 chips after the feed stops. The flag is then set or not depending
       on the load.
     - minor
     - Software stops feeding only after a fetch of the ``CARRIER`` write
       has returned status 0x01, which the specification states.
     - ``requests`` (every request completes its fetch before the next
       step), ``request_flags``
   * - 35
     - A ``CARRIER`` write executes between the queue read of an underrun
       and its set edge, or at the set edge itself. Whether the old or the
       new requested bit counts was not stated, and the ECO revision's
       assertion that a set term wins at its edge becomes false for a set
       that the request hides.
     - minor
     - The masks are taken as they stood before the set edge, so a write
       executed at that edge counts only for later set edges. The register
       block asserts that an enabled set wins over a clearing write and that
       no flag rises without one.
     - both assertions, reached by ``requests`` with its seed (checked on
       RTL whose clear wins and on RTL that ignores the request)
   * - 36
     - A ``CARRIER`` write accepted just before a ring reset may or may not
       execute, and the register map marks bits 3:0 as the requested mask
       written, not read back. Software cannot tell which mask now decides
       the flags.
     - minor
     - Bits 3:0 of ``CARRIER`` read back the requested mask, as the RTL of
       every revision does, and the register map says so.
     - ``requests`` (a request cut by a ring reset, ``CARRIER`` read back
       and the flags checked against it), ``ring``
   * - 37
     - The change is to be made in metal alone, but the documents list no
       spare cells, and every cell of the released layouts serves the
       function.
     - minor
     - The gates are taken from spare cells, which the routed layout must
       provide beside the register block. The cells changed against the
       routed ECO revision are counted by the frozen check, as for the ECO.
     - layout run of the metal revision, not part of this change and open
   * - 38
     - A carrier requested off but still applied on underruns after a
       clearing write, and ``UNDERRUN`` reads 0, while the text says that an
       underrun sets its flag, that a take at an underrun sets it, that
       a switched-on carrier's first rebuilds can set it, that no underrun
       is lost at a clearing write, and that there are two revisions and
       two ``ID`` values.
     - minor
     - Each statement is qualified for the metal revision, and ``ID``,
       ``CARRIER`` and ``UNDERRUN`` list all three revisions. The metal
       revision is made from the routed ECO revision, which stays as
       released.
     - specification and interface text, ``request_flags``

The outcomes at the mask sample, at the frame start, with a clearing write at
the same edge and across each reset were worked through in the same way and
are stated in the specification. Both lanes of one broadcast are enabled by
the bit of each lane's own carrier, so the four set lines can be gated after
their OR. The zero symbol, ``STATUS`` and the refill-late flag do not change.

Derivative csum16
-----------------

The 16-lane derivative was reviewed twice before its RTL changes. The plan's
own review removed a second active memory and moved the lane pairs' products
east of the context memories (rows 39 to 44). A second reviewer, who had no
part in the derivative and read only the requirements, the specification and
the interface, then worked concrete cases through the derivative's
specification (rows 45 to 49).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 39
     - Two active parameter memories were justified by four SF 4 channels in
       every pair with takes at one flip, 32 SF 4 channels at 16 lanes,
       while four carriers hold only 16 SF 4 codes. The second memory adds a
       fourteenth macro and a second grant for a load that the requirements
       do not ask for.
     - serious
     - One active 512x64, the 13 memories of the requirements. The
       specification states the guarantee (every code-tree-legal load, each
       pair within 3.84 Msym/s) and the load beyond it that misses (-0.13
       chips, 8 refills late).
     - run scheduler-16, the 16-lane testbench's worst-case runs
   * - 40
     - Eight context memories and three gaps leave four lane channels of about
       256 um, about 101,000 um2 a pair against 138,000 at 12 lanes, near 86%
       local density for a lane pair.
     - serious
     - The lane channels continue east of the context memories with each
       pair's products and product registers in line. The first placement
       measures the densities against the specification's.
     - first placement of run place16
   * - 41
     - The column heights did not add up: eight memories of 64.36 um, three
       gaps of 10 um and four channels of 265 um make 1,605 um against a
       1,575 um core.
     - minor
     - Channels of about 250 um, west channels of about 590 um with the five
       512x64 memories.
     - floorplan of run place16
   * - 42
     - Moving the shared ``ID`` into a tie-cell wrapper changes lines that the
       released ECO and metal patches match, a lane-count field changes the
       12-lane netlist, and one tie cell per bit cannot be flipped in metal.
     - minor
     - The 12-lane text that the patches match stays, ``csum16`` gets its own
       ``ID`` values, the lane count is read in the existing field, and each
       tie-driven bit has a tie-high and a tie-low cell.
     - run netlist12 (the 12-lane netlists equal those of release 1.1, the
       patches apply), run eco16 (bits moved in metal)
   * - 43
     - The cell ceiling of 148,000 cannot fail at any lane count (20 lanes
       synthesized to about 90,000 cells).
     - minor
     - Kept, as twice the level's estimate, as for ``csum``. It bounds a
       synthesis that runs away.
     - sign-off's size check
   * - 44
     - Only ``csum16`` was named, while the requirements ship the underrun ECO
       beside the base.
     - minor
     - ``csum16`` ships a base and an ECO revision (``csum16-eco``) on its
       routed database, with the ECO's changed cells estimated against 250
       before the patch.
     - run eco16
   * - 45
     - The 16 SF 4 codes with partner takes at one flip, while the symbol
       port runs at full rate (a legal load): the burst needs 48 cycles of the
       active memory in about 84, words take 42 of them, and 2 or 3 refills
       miss their flip by 4 cycles, at 12 lanes too.
     - serious
     - Refills of 4-chip slots go ahead of input words and ring accesses,
       from 16 lanes on and, from release 1.3, at 12 lanes too, and a word
       may wait up to three chips (interface). The burst then keeps 0.87
       chips.
     - runs scheduler-16 and scheduler-12, cases ``sf4_port_packed`` and
       ``sf4_port_spread`` (runs order12-fail and order12-function)
   * - 46
     - The released patch names 12-lane instances and six pairs' merge
       logic. Applied unchanged, its edits would miss lane pairs 6 and 7 and
       the ``u_csum`` names, and the ``ID`` constant gates no longer exist.
       Replacing the merge cells of eight pairs would need 285 to 329 cells.
     - serious
     - The patch changes the RTL only. The ECO stage derives its edits from
       the patched synthesis of ``csum16`` itself, so they cover all eight
       pairs under their own names, and sets ``ID`` bits 0 and 1 by moving
       their readers to the other tie cell. The changed cells are estimated
       from the 12-lane ECO before the patch.
     - run eco16
   * - 47
     - The outline counts the cells without synthesis buffers and ties and
       without spares. With them, a 2,510 x 1,569 um core starts at 47.1%,
       47.6% with spares.
     - serious
     - Kept as for ``csum``: synthesis buffers are removed at the floorplan
       and placement rebuffers by place, so the starting utilization is
       taken there, with scan flops and without synthesis buffers. The
       frozen outline starts at 45.5%, and at 46.3% with the spare cells.
     - floorplan check of run place16 (45% to 47%)
   * - 48
     - The context column was narrowed from 844 to 800 um, leaving 8 um beside
       each 784 um memory, and the lane-channel density of 68.7% rests on that
       width.
     - minor
     - The column keeps the memories, their 2 um side halos and the open west
       ends of the lane channels, and the lane fences run on east to the
       width that equal densities give. The densities are stated from the
       first placement.
     - first placement of run place16
   * - 49
     - Nothing keeps the 64 ``ID`` tie cells beside their bits through
       layout, and the interface could be read as 96 tie cells.
     - minor
     - Both cells of each bit are held after global placement, the unread one
       beside the read one, and the floorplan check counts the pairs. The
       interface counts 64 cells.
     - floorplan check of run place16, run eco16

The derivative's memory sizes and addressing, the BIST select of 13
memories, the ``ID`` values, the unit and region sums, the clock gates, the
scan chains (about 700 flops, 35 us of shift), the insertion delay estimate,
the latency of 33 of 34 cycles, the sweep, the resets and idle power were
worked through and found to hold.

Refill order from release 1.3
-----------------------------

The change that serves refills of 4-chip slots ahead of input words and ring
accesses at every lane count was reviewed by a reviewer who had no part in
it and read only the requirements and the changed sections of the
specification and the interface. The model figures below come from the
scheduler model at commit bdefefd (run record scheduler-review). Where a
covering testbench case does not exist yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 50
     - A sender that works from the interface alone is promised one word
       every 90 cycles (0.33 words a chip), while one symbol per chip in
       every pair needs 0.375 words a chip at 12 lanes and 0.5 at 16, so it
       cannot show that it meets the symbol deadlines.
     - serious
     - The interface adds a sustained figure beside the 90-cycle gap: a
       sender that offers every word as early as its spacing allows has at
       least 7 words taken in every 120 cycles (model, paced words and the
       ring at full rate over 952 chips of the hardest load).
     - model rows held over 952 chips at 12 and 16 lanes, and the bench run
       of ``sf4_partners`` with ``+window_words`` at 12 and 16 lanes, which
       holds the sender at 8 cycles over 238 periods of 4 chips of that load
       and takes at least 9 words in every 120-cycle window (run
       partner-bursts). ``sf4_partners_ring`` adds a ring stream through
       that load at 12 and 16 lanes, a write packet every 10 ring cycles, of
       which the node takes about half (an access every 95 cycles), and still
       takes at least 9 words in every window (run partner-spread). The
       node takes at most one access in 92 cycles, so the model's earlier
       ring of one access in 47 cycles cannot occur (run ring-timing).
   * - 51
     - ``csum16`` with four SF 4 channels in slots 20 to 23 of all eight
       pairs and takes on their partner lanes keeps every pair within one
       symbol per chip, yet its 96 active cycles hold the input unit off for
       more than 90 cycles and make 8 refills late. The interface promised
       the bound under any legal load without saying what legal means.
     - serious
     - The interface defines a legal load (the code trees and the per-pair
       rate) and states that beyond the code trees the gap can exceed 90
       cycles and refills can be late (117 cycles and 8 refills in the
       model).
     - model case ``sf4_takes`` with the port at full rate at 16 lanes.
       Open: a testbench case that expects the refill-late flag there and
       makes no claim on the gap.
   * - 52
     - 15 SF 4 codes, each with a running SF 512 partner from the free
       quarter of one carrier's tree, need 60 active cycles at a flip on a
       multiple of 512, against the 48 of the 16 codes with takes on which
       the slack, the wait and the gap rested.
     - serious
     - The specification derives 60 cycles as the most that the code trees
       allow and names this load the hardest. It keeps 0.87 chips packed into
       five pairs and spread, alone and with the port, the ring or both at
       full rate, and words wait at most 77 cycles with a gap of at most 67.
     - model partner loads at every lane count (``--all-sizes``,
       ``--lanes 12``, ``--lanes 16``), and the testbench case
       ``sf4_partners``, packed into five pairs with the sender at 8 cycles,
       at 12 and 16 lanes (run partner-bursts). ``sf4_partners_spread``
       with the sender at 8 cycles and at full rate, and
       ``sf4_partners_ring`` with the ring stream, keep every chip at 12 and
       16 lanes (run partner-spread). Open: the same load in ``make
       lanes-sim``, and the packed load with the port at full rate.
   * - 53
     - An SF 4 channel armed exactly ``P + 32`` chips before its boundary,
       word 0 sent at once: its deadline (acceptance before cycle 0 of chip
       ``N - P - 32``) is already missed, and behind a 4-chip burst the word
       is taken up to three chips later, while the text promised a take with
       its first symbol.
     - serious
     - Word 0 must be accepted before cycle 0 of chip ``N - P - 32``. A
       sender that offers it right after the arm needs the lead of
       ``P + 35`` chips, which covers the 90-cycle gap.
     - ECO case ``arm_lead``, run outside the sign-off lists: arms that
       execute in chips ``N - P - 36`` and ``N - P - 33``, word 0 held 25
       cycles at the port by a full input buffer and a 4-chip burst, no flag
       for the longer lead and the shorter one's flag not compared (run
       control-cases).
   * - 54
     - A ``PENDING_HI`` write waits in the arbiter behind a 4-chip burst
       when a ring reset of minimum length clears its request, and a packet
       follows in the first cycle after the reset. The text said neither
       whether the core still executes the write nor whether the new access
       can enter before it is done.
     - serious
     - Stated from the RTL of the crossing, which needs no change: the core
       starts an access within four core cycles of its acceptance, keeps its
       own copy and executes it whatever the ring reset does, without an
       acknowledge, so a fetch after the reset answers 0x03. The ring node
       accepts the next packet at once, and the core starts it after the
       old access. A ring access waits at most 66 core cycles in the
       arbiter (model), so the four-ring-cycle window still covers the
       loss.
     - model ring waits at 12 and 16 lanes. Case ``ring_cuts`` at 12 and
       16 lanes, run outside the sign-off lists: 21 ``PENDING_HI`` writes
       held 22 to 30 cycles behind the 16-code burst, each cut by a ring
       reset of 4 ring cycles in ring cycle 0 to 20 after its acceptance and
       followed by a read in the first cycle after it, which finds the write
       made, and every set taken once (run control-cases). Open: a burst
       that still holds the write when the new access reaches the core.
   * - 55
     - A 12-lane block of release 1.1 (``ID`` bits 7:4 = 0) running the 16
       SF 4 codes with takes while the port is held valid misses 2 or 3
       flips by 4 cycles, a legal load, and the interface gave no
       restriction that avoids it.
     - serious
     - The interface holds the sender of those builds to taken words at
       least 10 cycles apart, the least at which the model's port sweep
       finds no late refill in that order (at 9 cycles the packed codes miss
       with the ring at full rate). Every legal load then keeps at least
       0.83 chips, with a gap of at most 18 cycles.
     - ``--lanes 12 --words-first --port-sweep``, and the testbench cases
       ``sf4_port_packed_spaced`` and ``sf4_port_spread_spaced`` (sender 10
       cycles apart), which pass on the RTL of release 1.1 and the current
       RTL, while their full-rate forms fail on release 1.1 at chip 1,280
       (run partner-spread). The SF 4 partner load with the ring stream and
       the sender at 8 cycles fails on release 1.1 at chip 1,536.
   * - 56
     - 31 SF 8 codes with running SF 512 partners need 124 active cycles at
       a flip on a multiple of 512, and words still go ahead of their
       refills. The model shows the miss: with a word every 4 cycles this
       burst is 1.13 chips late and 62 SF 16 codes with partners 9.13
       chips, 5 or 6 refills, in both orders at 12 and 16 lanes, so the
       released ``csum16`` misses too.
     - serious
     - The input unit's share is stated (a word every 4 cycles, holding the
       active SRAM in two of them), and the interface requires taken words
       at least 8 cycles apart in every build of the new order, the least
       at which the port sweep finds no late refill at 12 and 16 lanes,
       also with up to 3 cycles of random extra spacing. The arbiter is not
       changed.
     - model partner loads and ``--port-sweep`` at 12 and 16 lanes, and the
       testbench cases at 12 and 16 lanes (run partner-bursts):
       ``sf8_partners`` and ``sf16_partners`` pass with the sender held to 8
       cycles, and ``sf8_partners_full`` and ``sf16_partners_full`` fail at
       chip 1,536 as listed misses, with the refills late that the model
       names. Spread over all pairs the same holds at 12 and 16 lanes:
       ``sf8_partners_spread`` and ``sf16_partners_spread`` pass, and their
       full-rate forms fail at chip 1,536 as listed misses (run
       partner-spread). Open: a decision on spacing the words in the arbiter
       instead.
   * - 57
     - The priority list of the parameter SRAMs gave the order of release
       1.1, with the 4-chip exception in a separate sentence.
     - minor
     - The list puts new refill reads of 4-chip slots between the reserved
       write edges and the input unit, except in the 12-lane revisions of
       releases 1.0 and 1.1.
     - Open: an arbiter assertion that no input or ring grant is given while
       a 4-chip refill read is eligible (release 1.3).
   * - 58
     - The 16-lane text called 74 cycles a wait within the three chips that
       the interface allows, mixing a word's wait with the gap between taken
       words, and its table had neither column nor the case with the port
       and the ring at full rate.
     - minor
     - Both documents define the word wait and the gap apart, and one table
       gives the slack at 12 and 16 lanes with both columns, also with the
       port and the ring at full rate.
     - ``--lanes 16``
   * - 59
     - ``sf4_takes`` at 14 lanes needs 84 active cycles, the stated budget,
       yet 4 refills are late, because the budget started at slot 23 and
       left out the 9 cycles to the buffer.
     - minor
     - The budget is derived from the first lane operation of slot 20 to 9
       cycles before the last window read of chip ``N - 1``, 81 cycles.
     - ``--all-sizes``
   * - 60
     - The ECO and metal size texts counted the ``ID`` constant for release
       1.3 too, bits 7:4 were called the release although every release
       from 1.3 on reads 1, and release 1.0 had no ``ID`` entry.
     - minor
     - The counts are marked as those of release 1.1 (no ``ID`` cell from
       release 1.3), bits 7:4 are the refill-order field, and release 1.0
       reads the base and ECO values of release 1.1.
     - run ``ring`` of every build's sign-off list, which compares ``ID``
       with the build's value, as does every wait for core ready after a
       sweep (run control-cases). The release 1.3 ECO changed 197 cells by
       the frozen check's count (run order12-eco) and the metal revision
       none, with 18 spares (run order12-metal).
   * - 61
     - After ``core_rst_n`` rises, ``sym_ready`` stays low for the
       synchronizer and the 512-cycle sweep, far beyond the 90-cycle bound,
       which did not exclude it. The first-cycle word was said to be refused
       because the sweep runs, while the synchronized reset is still
       asserted there.
     - minor
     - The bound holds outside a core reset, the sweeps and BIST, and the
       reason names the synchronized reset followed by the sweep.
     - the testbench check in every run of every build that ``sym_ready``
       is low at every edge of a core reset but the one at time 0, and at
       edges 0 to 514 after each release, the two synchronizer cycles and
       the sweep (run control-cases)
   * - 62
     - ``sf4_full`` was not defined, one sentence read as if ``sf4_takes``
       fit at every lane count, the slack of the start inside the sweep did
       not say what it measured, and a ring write near a cutoff was said to
       depend on the ring crossing alone.
     - minor
     - ``sf4_full`` is defined, what fits at every size is told apart from
       what fits only at 12 lanes, the sweep-start slack is that of the
       idle slots' first requests, and the cutoff text adds the wait of up
       to one 4-chip burst in the arbiter.
     - ``--all-sizes``, ``--lanes 16``

The other cases worked through held: a word accepted before its deadline
reaches its queue before the refill that reads it, the earliest legal word is
not discarded, a core reset and both resets clear the flags and leave every
slot disabled, the sweep grants no refill and sets no flag, the ECO's zero
symbol and flag and the metal revision's enable keep their outcomes under the
new order, and the burst and reset arithmetic and the ``ID`` values agree.
The model commands above are ``python3 model/scheduler.py`` with the options
named.

Symbol port paced by the block
------------------------------

The change in which the block paces its own symbol port was reviewed by a
reviewer who had no part in it and read only the requirements and the plan,
then the change at commit 7ef4a5e, the RTL that it touches, the arbiter, and
the symbol port and register text of the interface. The testbench, its cases
and the reference model were read only to find why a run failed. The rows
continue the numbering of the table above. Every figure comes from run
paced-review, on the RTL of commit 7ef4a5e or on copies of it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 63
     - The reference model, the cases written from it and the four-state run
       still expect ``ID`` bits 7:4 to read 1 at 12 lanes and 0 at 16, while
       the change reads 2 in every build. The sign-off bench passes 14 of 16
       runs at both lane counts, because ``workload`` and ``backpressure``
       stop at their first ``ID`` read (0x4353_0C21 against 0x4353_0C11, and
       0x4353_1021 against 0x4353_1001 at 16 lanes), and the four-state run
       fails on its ``ID`` read, so the change cannot land.
     - serious
     - The model gives bits 7:4 the value 2 in every build and revision, the
       cases that read ``ID`` are written again for every build and
       revision, and the four-state run takes the field's value from the
       package.
     - the sign-off bench of ``csum`` and ``csum16`` and the four-state run,
       which fail on it at 7ef4a5e (run paced-review) and pass from commit
       059ff67 on, where the model reads field 2 and the cases that read
       ``ID`` are generated again
   * - 64
     - The ECO and metal patches were not written again on the new RTL. The
       bench patch of each revision no longer applies, because its hunk
       holds the old ``ID_VALUE`` line of the testbench as context, and the
       package hunk of each RTL patch applies only with fuzz 2. The ECO copy
       stops at its second patch, so ``csum-eco``, ``csum-metal`` and
       ``csum16-eco`` cannot be built, simulated or signed off.
     - serious
     - The ECO and metal branches are rebased on the change and both pairs
       of patches are generated again by their scripts, which gives
       0x4353_0C22 and 0x4353_0C23 at 12 lanes and 0x4353_1022 at 16.
     - the ECO revision's extra runs and the sign-off of every ECO and metal
       revision, which stop at the bench patch at 7ef4a5e (run paced-review);
       the patches written again in commit ad3d80d apply, and the extra runs
       of ``csum-eco``, ``csum-metal`` and ``csum16-eco`` pass (run
       paced-cases)
   * - 65
     - The full-rate partner bursts, which the change is made for, are still
       listed misses and now pass. ``sf8_partners_full``,
       ``sf16_partners_full`` and their spread forms keep every chip at 12
       and 16 lanes, with taken words 8 cycles apart and at least 15 in
       every 120 cycles, so the extra runs fail on the four lines of each
       lane count that expect BENCH FAIL. No full-rate run is in a sign-off
       list or in the ECO revision's list, while the plan asks that they
       pass in every revision's checks.
     - serious
     - The four runs become passing lines, and they join the sign-off list
       of every revision at 12 and 16 lanes together with
       ``sf4_partners_spread_full``. The pending rows of the scheduler name
       the new result.
     - the extra runs at 12 and 16 lanes, which fail on the four lines at
       7ef4a5e (run paced-review). The runs are passing lines from run
       paced-cases on, with ``sf4_partners_full``, ``sf4_packed_full`` and
       ``sf4_spread_full``, in the extra lists of all five revisions, which
       ``make check`` and ``make signoff`` run. They stay beside the
       sign-off lists, which are full (12 runs in 40 s).
   * - 66
     - None of the three arbiter assertions of the plan exists, and the
       bench cannot tell the paced port from a weaker one. A copy of the RTL
       whose ``sym_ready`` rises two cycles early (taken words 6 cycles
       apart) gives the same result as the change in every run of the
       sign-off list and in the five full-rate partner runs, which keep
       every chip. Only a copy with words 4 cycles apart, as released, fails
       them, at chip 1,536. A mutant of the spacing therefore survives, and
       the 8 cycles rest on the scheduler model alone.
     - serious
     - Assertions bound to the design, each seen to fail on a copy of the RTL
       that breaks it: taken words at least ``PORT_SPACING`` cycles apart,
       no access started in a cycle in which the refill stage holds a 4-chip
       refill whose lane operation fits, and the model's bound on the
       accesses granted while a 4-chip request waits behind a longer
       refill. The load with which the model misses at 7 cycles becomes a
       bench case, which must fail on the 6-cycle copy.
     - ``port_spacing`` at the pins in every bench build, the sign-off lists
       included, and ``fitting_refill_hold`` and ``behind_longer_refill``
       (bound 2, the model's count) bound into the scheduler in the
       simulator's runs of the sign-off lists and the extra lists, since the
       sign-off bench may not reach inside the design. Each fails on its own
       broken copy of the RTL (``make broken-rtl``; runs paced-checks and
       behind-bound). Held valid, the model misses only the SF 8 partner
       load at 7 cycles (-0.13 chips, 2 refills late) and keeps it at 6 with
       the ring idle. ``sf8_partners_spaced7``, that load with a sender 7
       cycles apart, keeps every chip in the extra lists of all five
       revisions and fails at chip 1,536 on copies of the RTL paced at 7 and
       6 cycles, as ``sf8_partners_full`` does at 7 (``make broken-rtl``, run
       pace-seven).
   * - 67
     - The interface still describes the released port. *Symbol port* asks
       every sender for 8 or 10 cycles between taken words and warns that a
       sender that holds ``sym_valid`` high can make refills late. Its list
       of the causes of ``sym_ready`` low lacks the 7 cycles after each
       taken word. *Registers* gives bits 7:4 only the values 0 and 1 and
       says that every 16-lane build reads 0, and the ``ID`` table has none
       of the new values. The port's least spacing, the longest wait of an
       offered word and the fewest words taken in 120 cycles are not stated
       at either lane count. Software that reads 2 in bits 7:4 finds no rule
       for its sender.
     - serious
     - *Symbol port* states the port's own pacing (``sym_ready`` low for the
       7 cycles after each taken word, so taken words are at least 8 cycles
       apart) and the longest wait and the fewest words in 120 cycles at 12
       and 16 lanes from the model and the bench. The sender's rule is kept
       for the released values only (10 cycles for field 0 at 12 lanes, 8
       for the other released values). *Registers* gives field value 2 and
       the new ``ID`` values, and the tie cells are stated for every build.
     - the interface's *Symbol port* and *Registers* text of release 1.4,
       with the model's figures (run scheduler-paced) and the bench's
       (run paced-cases)
   * - 68
     - The other documents were not changed with the RTL. The specification
       (*Derivative csum16*, *Identification*) names the parameter
       ``ID_TIES`` and the instance ``u_regs.g_id_ties.u_id``, which the
       change removed, so that the tie cells now lie under ``u_regs.u_id``.
       *Scheduling at 16 lanes* in the specification and the integration
       notes (*Layouts of the revisions*, *Ports and budgets*) ask the coder
       for 8 or 10 cycles between taken words, and the README says that
       bits 7:4 read 1.
     - minor
     - The three documents follow the interface of row 67 and give the new
       instance name of the tie cells.
     - the specification's *Scheduling* and *Identification* text, and the
       integration notes and README of release 1.4
   * - 69
     - ``pace`` is 3 bits wide whatever ``PORT_SPACING`` is, and is loaded
       with ``3'(PORT_SPACING - 1)``. A spacing above 8, such as the 10
       cycles of release 1.1 or a value that another lane count may need,
       wraps without a warning. With ``PORT_SPACING = 10`` the counter loads
       1, and the input unit alone, with a sender that holds ``sym_valid``
       high, takes 25 words in 100 cycles, 2 cycles apart.
     - minor
     - The counter is sized from ``$clog2(PORT_SPACING)``, and elaboration
       stops for a spacing below 2.
     - commit c17ecca; elaboration stopped at ``PORT_SPACING`` 1 and passed
       at 10 in a lint run, and the 16-lane netlist is byte-identical at 8
   * - 70
     - ``PORT_SPACING`` is one value for every lane count, while the model
       shows 8 cycles at 12 and 16 lanes only. At 14, 18 and 20 lanes, which
       the requirements accept, no run shows that 8 cycles keep every legal
       load with a sender that holds ``sym_valid`` high.
     - minor
     - The model's port sweep runs at 14, 18 and 20 lanes. Where a lane
       count needs more, ``PORT_SPACING`` becomes a function of ``LANES``,
       once row 69 is fixed.
     - ``--lanes 14``, ``--lanes 18`` and ``--lanes 20`` with the paced
       port keep every legal load with the sender at full rate and the ring
       at full rate (run scheduler-paced), and the six full-rate partner
       cases pass in ``make lanes-sim`` at 14, 18 and 20 lanes in ``make
       signoff`` (run paced-cases). The spacing stays one value.

The other cases worked through held. ``sym_ready`` stays a flop output, and
after a taken word it is low for 7 cycles, so that a sender that holds
``sym_valid`` high has its words taken 8 cycles apart (least spacing 8 in
every run that measured it). A core reset clears the counter with ``sym_ready``, no word is
taken while the reset or the sweep lasts, and the first word after the sweep is
taken in the first cycle that ``sym_ready`` is high (run ``resets`` of both
sign-off lists passes). The input buffer never holds more than its two words,
because ``sym_ready`` rises only where the next count is at most 1 and no word
was taken in the cycle before. BIST entry and the exit sweep lower
``sym_ready`` through the core-ready flag as before, and a word taken in the
cycle in which ``bist_en`` rises still drains before the macros change mode.
The three new flops are scan flops on the core reset, and in idle they hold 0
on the ungated clock. Pacing holds at the port only: after a wait of the
access unit, its two buffered words reach the parameter SRAMs 4 cycles apart,
as before the change (1,257 of 5,593 input accesses in
``sf4_partners_spread_full``, at most 5 in 24 cycles), which the scheduler
model's two words behind the port register follow. The new ``ID`` values
differ from every released value.

Short BIST request and core-ready synchronizer
----------------------------------------------

Two faults that the RTL had carried since its first version are fixed at
commit 1e246e7. The rows continue the numbering of the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 71
     - ``bist_en`` high for fewer cycles than the entry takes, so that BIST is
       entered and left between two chip starts. The force-off of the
       carriers lasted only while BIST was active, so no chip start cleared
       the applied mask. The carriers stayed applied after the exit sweep,
       and the next ``chip_stb`` carried the data of the chip in flight.
     - serious
     - The force-off is held until a chip start has cleared the applied
       mask, and blanking clears the carriers of the chip in flight, so a
       short request ends as a longer one does.
     - the run ``+test=bist +bist_short`` of the extra lists, with its
       checks ``bist_zero_chips`` and ``bist_carriers_off``, and its two
       lines in ``make broken-rtl``
   * - 72
     - A core reset that asserts close to the ring edge of a status byte.
       ``core_rst_n`` cleared both stages of the ring node's core-ready
       synchronizer asynchronously, and the synchronizer's output decided
       the request, the result code and the status byte at that edge, so
       their flops could take different values (an answer of 0x01 with no
       request raised, whose fetch then returns the previous result).
     - serious
     - Only the ring reset clears the synchronizer, so each reset clears
       only flops of its own domain. An access accepted in the two ring
       cycles after a core reset asserts is answered 0x01 and failed by the
       core, and its fetch returns 0x03.
     - ``ready_sync_edge``, bound into the ring node in the simulator's
       runs, and its line in ``make broken-rtl``
