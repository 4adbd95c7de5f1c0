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
