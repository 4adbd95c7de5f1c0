Mollet-CSUM interface
=====================

This is what is seen at the ports and in the registers of ``csum``. The
function behind them is in the *Mollet-CSUM specification*. All core-side
ports are sampled and driven on the rising edge of ``core_clk``, the ring
ports on the rising edge of ``ring_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - direction
     - width
     - clock
     - function
   * - north
     - ``core_clk``
     - in
     - 1
     -
     - core clock, 115.2 MHz
   * - north
     - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - north
     - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to the core clock
   * - north
     - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - west
     - ``sym_valid``
     - in
     - 1
     - core
     - symbol word offered
   * - west
     - ``sym_ready``
     - out
     - 1
     - core
     - symbol word taken when both are high at an edge
   * - west
     - ``sym_data``
     - in
     - 64
     - core
     - 16 symbols, symbol 0 in bits 3:0
   * - west
     - ``sym_slot``
     - in
     - 9
     - core
     - channel slot of the word
   * - east
     - ``chip_data``
     - out
     - 256
     - core
     - eight streams, stream ``s`` in bits ``32 s + 31 : 32 s``, Q above I
   * - east
     - ``chip_stb``
     - out
     - 1
     - core
     - one cycle per chip period
   * - north
     - ``tm_stb``
     - in
     - 1
     - core
     - frame strobe, cycle 0 of chip 0
   * - north
     - ``tm_frame``
     - in
     - 12
     - core
     - number of the frame that the strobe starts
   * - north
     - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - register ring input
   * - north
     - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - register ring output
   * - north
     - ``bist_en``
     - in
     - 1
     - core
     - BIST request
   * - north
     - ``bist_sel``
     - in
     - 4
     - core
     - macro select
   * - north
     - ``bist_addr``
     - in
     - 9
     - core
     - word address
   * - north
     - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - core
     - memory enable, write, read
   * - north
     - ``bist_din``
     - in
     - 8
     - core
     - write byte, repeated over the word
   * - north
     - ``bist_wmask``
     - in
     - 8
     - core
     - write mask, one bit per byte
   * - north
     - ``bist_dout``
     - out
     - 64
     - core
     - read data
   * - north
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - scan shift enable, test mode
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - ``shift``
     - chains 0 to 15 core, chain 16 ring

``sym_slot`` values of ``24 * LANES`` and above select no slot: the word is
taken and discarded, and the sticky bad-slot flag is set.

After a core reset ``sym_ready``, ``chip_stb``, ``chip_data`` and
``bist_dout`` are 0, and every output is defined from the first edge after
the reset is asserted. ``scan_out`` shows the last flop of each scan chain, and
its value in ``func`` has no meaning.

Symbol port
-----------

A word is taken at every edge at which ``sym_valid`` and ``sym_ready`` are
both high. ``sym_data`` and ``sym_slot`` must be stable while ``sym_valid`` is
high and ``sym_ready`` low, and ``sym_valid`` must not fall before the word is
taken, except when ``core_rst_n`` is asserted, which withdraws a waiting
word. ``sym_ready`` is low during a core reset and until the 516th edge after
the first edge that samples ``core_rst_n`` high (the two synchronizer cycles
and 514 cycles from the start of the clearing sweep), in BIST and its exit
sweep, and while the input buffer is full. It never depends on the
state of one slot's queue: a word for a full queue is taken and discarded
(overflow flag). While a word waits on the port, the gap between two taken
words is the run of ``sym_ready`` low plus one cycle.

The input unit paces the port. After every taken word ``sym_ready`` is low
for at least 7 cycles, so that two taken words are at least 8 cycles apart
(at most 3.75 words a chip) at every lane count. The sender needs no spacing
of its own and may hold ``sym_valid`` high. A core reset clears the pacing,
and the first word after the reset is taken as soon as ``sym_ready`` rises.
A legal load needs far fewer words, about one word in 16 chips for every
pair at one symbol per chip, a little more where channels are swapped with
the start bit (0.41 words a chip at 12 lanes and 0.55 at 16 lanes).

A legal load is one in which the channels of each carrier fit its code tree
(no code in use lies below another one in use, so that four carriers hold at
most 16 SF 4 codes) and every lane pair carries at most one symbol per chip
(3.84 Msym/s). Under a legal load, outside a core reset, the clearing sweeps
and BIST, a word that waits on the port is taken at most 90 cycles (three
chips) after the previous taken word, because the input unit waits at most
for one burst of refills of 4-chip slots (*Parameter SRAMs*), and every
refill keeps its deadline with the sender at full rate. Beyond the code trees
the gap can exceed 90 cycles and refills can be late.

.. list-table:: Symbol port under the hardest legal loads, sender at full rate
   :header-rows: 1

   * - figure
     - ``csum`` (12 lanes)
     - ``csum16`` (16 lanes)
   * - least spacing of taken words (cycles)
     - 8
     - 8
   * - bound on the gap (cycles)
     - 90
     - 90
   * - longest wait of an offered word, ring idle (cycles)
     - 53
     - 53
   * - longest wait of an offered word, ring at full rate (cycles)
     - 60
     - 60
   * - longest gap while a word waits, ring idle (cycles)
     - 54
     - 54
   * - longest gap while a word waits, ring at full rate (cycles)
     - 61
     - 61
   * - fewest words taken in any 120 cycles, ring idle
     - 9
     - 9
   * - fewest words taken in any 120 cycles, ring at full rate
     - 8
     - 8
   * - fill of every queue after a core reset (words)
     - 1,152
     - 1,536
   * - fill time from the start of the clearing sweep (chips)
     - 324.2
     - 426.6

The figures come from the scheduler model paced as the input unit, with the
sender holding ``sym_valid`` high through the 16 SF 4 codes with takes at one
flip and the SF 4, SF 8 and SF 16 codes with running SF 512 partners (run
records scheduler-paced and ring-timing), at 16 phases of the ring clock to
the core clock. The ring at full rate sends a write packet every 10 ring
cycles, and the node answers those that come while its previous access is in
flight busy, so it starts at most one access in 92 cycles. With the ring
idle the testbench agrees: at least 9 words in every 120 cycles, and a
longest gap of 53 cycles at 12 lanes and 54 at 16 (runs paced-cases and
scheduler-paced). The fill time is 514 cycles from the start of the sweep
plus 8 cycles a word, with the last word in its queue 5 cycles after its
take.

Builds released before release 1.4 leave the spacing to the sender (``ID``
bits 7:4 read 0 or 1, *Identification*). Their sender must keep taken words
at least 8 cycles apart, and at least 10 cycles apart (3 words a chip) in the
12-lane builds whose bits 7:4 read 0 (releases 1.0 and 1.1). With a faster
sender those builds can miss refill deadlines under a legal load, because
input words go ahead of refills of 8-chip and longer slots, and of every
refill in the 12-lane builds whose bits 7:4 read 0: the SF 8 and SF 16
partner loads miss their flip by up to 9 chips, and in releases 1.0 and 1.1
the 16 SF 4 codes with takes miss 2 or 3 flips by 4 cycles. The lane then
sends a wrong record for one period and the refill-late flag is set. Held to
their spacing, those builds take a waiting word within 90 cycles (30 in the
words-first order of releases 1.0 and 1.1, run record scheduler-review).

Words are written to the queues in the order they are taken.

Register ring
-------------

The ring passes bytes from node to node. A packet is nine bytes with
``ring_in_frame`` high on every one of them, and ``ring_in_frame`` is low for
at least one cycle between packets. The node passes every byte to
``ring_out_*`` with one ring cycle of delay: a byte sampled at edge ``r`` is
driven right after edge ``r``. Bytes with ``ring_in_frame`` low are passed
unchanged.

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count
   * - 1
     - command: 0x01 write, 0x02 read, 0x03 fetch
   * - 2, 3
     - register address, high byte first
   * - 4 to 7
     - data, least significant byte first
   * - 8
     - status: 0x00 untaken request, set by the owner

Every node passes the hop count decremented by one, modulo 256. The node that
receives hop count 0 owns the packet and answers it in byte 8, whatever that
byte held, and since it passes 255 no later node owns it. The other bytes
pass unchanged, except that the owner of a fetch replaces bytes 4 to 7 as
they pass, before byte 8 arrives. A packet shorter than nine bytes starts no
access and changes no result.

.. list-table:: Status at the owner
   :header-rows: 1

   * - command
     - status
     - meaning
   * - write, read
     - 0x01
     - accepted. The node issues the access to the core.
   * - write, read
     - 0x02
     - busy. The node still has an access in flight. Nothing is done.
   * - write, read
     - 0x03
     - error. The core is in reset, sweeping or in BIST, as the node sees
       it two ring edges late. Nothing is done.
   * - fetch
     - 0x01
     - the last access is done and succeeded. Bytes 4 to 7 hold its read
       data (0 after a write).
   * - fetch
     - 0x02
     - the last access is still in flight. Bytes 4 to 7 are 0.
   * - fetch
     - 0x03
     - the last access failed (no such register, a write to a read-only
       register, a core reset during it or in the two ring cycles before its
       acceptance, or no access since the ring reset). Bytes 4 to 7 are 0.
   * - fetch
     - 0x04
     - the last access was a write to a pending set that the scheduler
       refused (armed, or its refill waiting). Bytes 4 to 7 are 0.
   * - other
     - 0x03
     - unknown command

A fetch returns the same result until the next access is accepted. An
access is done within 16 ring cycles of its acceptance when the parameter
arbiter is quiet, and within 1,200 core cycles (40 chips) under a burst of
refills, which have priority.

Registers
---------

Registers are 32 bits wide. Addresses not listed fail with status 0x03.
Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - read
     - [31:16] 0x4353, [15:8] ``LANES``, [7:4] refill order, 1 in a
       12-lane build that serves 4-chip refills first, [3:0] revision, 1 in
       the base revision, 2 in the ECO revision and 3 in the metal revision
   * - 0x0001
     - ``CARRIER``
     - read, write
     - [3:0] requested on mask, read back as written, [7:4] applied mask
       (read only)
   * - 0x0002
     - ``STATUS``
     - read, write 1 to clear
     - [0] timing error, [1] queue overflow, [2] bad slot, [3] refill late;
       read only: [8] core ready, [9] counters running, [10] BIST active,
       [11] block active
   * - 0x0003
     - ``UNDERRUN``
     - read, write 1 to clear
     - [3:0] underrun flag of carriers 3 to 0 in the ECO and metal
       revisions, reads 0 in the base revision
   * - 0x0004
     - ``FRAME``
     - read
     - [11:0] frame counter, [27:12] chip counter, at the access
   * - 0x0008 + c
     - ``SCRAMBLE`` c
     - read, write
     - [8:0] primary scrambling code number ``i`` of carrier c (code
       ``16 i``)
   * - 0x1000 + 2 s
     - ``PENDING_LO`` s
     - read, write
     - [9:0] node, [19:10] gain, [21:20] carrier, [22] map, [23] sttd,
       [24] start
   * - 0x1001 + 2 s
     - ``PENDING_HI`` s
     - read, write
     - [7:0] offset (write arms the set), [16] arm (read only),
       [26:24] queue write pointer (read only)
   * - 0x2000 + 2 s
     - ``ACTIVE_LO`` s
     - read
     - as ``PENDING_LO``
   * - 0x2001 + 2 s
     - ``ACTIVE_HI`` s
     - read
     - [7:0] offset, [22:16] queue read pointer

``s`` runs from 0 to ``24 * LANES - 1``. A write to ``PENDING_LO`` changes
the fields without arming. A write to ``PENDING_HI`` stores the offset and
arms the whole set. A new scrambling code number is used from the first
frame start at least 300 chips after the write, because the code generator
steps to its start state one state per cycle (up to 8,176 cycles). Software
writes it while the carrier is off.

The core reset clears every register and, by the sweep, every parameter
word. The ring reset clears only the ring node.

``ID`` tells the builds, refill orders and revisions apart. Software reads
the lane count in bits 15:8 and the revision in bits 3:0. Bits 7:4 give the
refill order, and with it the sender's duty and the port's bound (*Symbol
port*): 2 where the input unit paces its port (release 1.4 and later, at
every lane count), 1 for 4-chip refills first with the spacing left to the
sender (12 lanes, release 1.3), and 0 for the builds before (input words
first at 12 lanes in releases 1.0 and 1.1, 4-chip refills first at 16 lanes
in releases 1.2 and 1.3). The field does not tell releases of one order
apart.

.. list-table:: ``ID`` values
   :header-rows: 1

   * - cell
     - release
     - revision
     - ``ID``
   * - ``csum`` (12 lanes)
     - 1.4
     - base, ECO, metal
     - 0x4353_0C21, 0x4353_0C22, 0x4353_0C23
   * - ``csum`` (12 lanes)
     - 1.3
     - base, ECO, metal
     - 0x4353_0C11, 0x4353_0C12, 0x4353_0C13
   * - ``csum`` (12 lanes)
     - 1.1
     - base, ECO, metal
     - 0x4353_0C01, 0x4353_0C02, 0x4353_0C03
   * - ``csum`` (12 lanes)
     - 1.0
     - base, ECO
     - 0x4353_0C01, 0x4353_0C02
   * - ``csum16`` (16 lanes)
     - 1.4
     - base, ECO
     - 0x4353_1021, 0x4353_1022
   * - ``csum16`` (16 lanes)
     - 1.2, 1.3
     - base, ECO
     - 0x4353_1001, 0x4353_1002

In ``csum16`` and in the 12-lane revisions from release 1.3 on each of the 32 bits
of ``ID`` has a tie-high and a tie-low cell side by side (64 cells), and the
bit is read from one of them, so that a change in the metal layers alone can
set any bit. The 12-lane revisions of releases 1.0 and 1.1 read a constant.

Underrun flags
~~~~~~~~~~~~~~

In the ECO revision bit ``c`` of ``UNDERRUN`` is the sticky underrun flag of
carrier ``c``, which the *Mollet-CSUM specification* defines under
*Underrun in the ECO revision*. A flag is set by hardware only. A write
clears the flags whose bits are 1 in the written data and leaves the others.
Every flag is 0 after a core reset, and the register reads 0 after the
clearing sweep until a set taken after the sweep underruns. The ring reset
leaves the flags as they are. Bits 31:4 read 0.

In the metal revision the flags behave in the same way, except that an
underrun sets flag ``c`` only while bit ``c`` of the requested mask
(``CARRIER`` bits 3:0) is 1 and, from the mask sample at chip 36,352 to the
next frame start, bit ``c`` of the sampled mask is also 1. The *Mollet-CSUM
specification* gives the outcomes under *Underrun in the metal revision*.
The core reset and the exit from BIST clear the requested mask, so after
them no flag is set until ``CARRIER`` is written.

In the base revision the register reads 0. A write to it completes with
status 0x01 and changes nothing.

.. list-table::
   :header-rows: 1

   * - bit
     - reset
     - base revision
     - ECO revision
     - metal revision
   * - 0 to 3
     - 0
     - reads 0, writes ignored
     - underrun flag of carrier 0 to 3, write 1 to clear
     - as in the ECO revision, set only while the carrier is requested
       and, after the sample, sampled
   * - 4 to 31
     - 0
     - reads 0, writes ignored
     - reads 0, writes ignored
     - reads 0, writes ignored

.. list-table:: Flags of the metal revision against the carrier masks
   :header-rows: 1

   * - requested bit at the set edge
     - sampled bit at the set edge
     - flag of an underrun
   * - 0
     - any
     - not set, the lane sends zero
   * - 1
     - before the sample, or after the frame start
     - set
   * - 1
     - 1, between the sample and the frame start
     - set
   * - 1
     - 0, between the sample and the frame start
     - not set, the lane sends zero

Shared resources
----------------

Parameter SRAMs
~~~~~~~~~~~~~~~

The active and pending SRAMs are single-port. One arbiter in the scheduler
serves, in this order of priority:

#. the clearing sweep,
#. the write edges that refills reserved when they started,
#. new refill reads of slots that flip every 4 chips (``Pslot`` 4), except
   in the 12-lane revisions of releases 1.0 and 1.1,
#. the input unit and ring accesses in turn,
#. the other new refill reads.

Input words go ahead of the other refill reads, so that a word accepted
before its deadline always reaches its queue before the refill that needs it
reads the queue. A word can wait behind one burst of 4-chip refills, about
three chips, which the 32 chips between its deadline and its use cover, so
the order still holds. A read-modify-write of one word is atomic in the
arbiter. Each field has one writer (the scheduler the active word, the arm bit's clearing
and a copy of the read pointer in the pending word, the input unit the write
pointer, the ring the pending fields and the arm bit's setting), and writes
use the SRAM bit mask. The read pointer's copy lets the
rebuild of an idle lane work from its pending word alone: it is written at
every take and every idle gap, and an idle lane's pointer does not move in
between. Two
requests in one cycle are served in priority order. The outcome never
depends on it, except as stated below.

Input against refill on the queue pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input unit reads the read pointer for its full check while the scheduler
may be about to advance it. A stale read pointer can only make a queue look
fuller, so a word is discarded only if the queue was full at some cycle
between the word's acceptance and its write. Words sent as *Symbol pacing and
deadline* allows are never discarded. The scheduler reads the write pointer
for its underrun check while a word may be on its way. A word accepted before
the deadline is always seen. For a later word the outcome is free, as that
section states.

Ring write against a pending take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``PENDING_LO`` or ``PENDING_HI`` of slot ``s`` is refused (fetch
status 0x04, nothing written) while the set is armed or while the slot's
refill request is waiting. Otherwise it is written. An arming write before the
cutoff is taken at the boundary, and no write lands between the cutoff and
the take. Whether a write close to the cutoff is executed before it or
refused depends on the ring crossing and on the write's wait in the
parameter arbiter, which can last one burst of 4-chip refills (66 core
cycles in the scheduler model, run scheduler-review). It is free, and the
fetch status tells which.

BIST against traffic
~~~~~~~~~~~~~~~~~~~~

BIST stops traffic before the macros change mode. ``sym_ready`` is low after
the edge that samples ``bist_en`` high, so a word can still be taken at that
edge, and the exit sweep then drops it with the queues. From that edge new
ring accesses fail with 0x03 (in the first two ring cycles they are still
answered 0x01 and then failed by the core), and an access already accepted
completes or fails with 0x03. Every ``chip_stb`` that rises at a later edge
carries zero chips, because the chips in flight lose their records when the
memories stop. One that rises at that edge still carries its chip.
``bist_en`` may fall at any time, also before the entry ends: the entry then
completes and the exit follows, with the same outcome as a longer request.
Traffic resumes after the exit sweep, with every carrier off and every slot
disabled. The ``STATUS`` flags keep their values through BIST and its exit
sweep, apart from the events that still set them there (a realigning strobe,
or the word taken at the sampling edge).

Underrun against a clearing write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision an underrun and a write to ``UNDERRUN`` can reach one
flag at the same core edge. The flag is then set after the edge, so that no
underrun is lost. The core executes a read at one edge and passes the four
flags as they stood before it through the held result of the register
crossing, so the four bits of a read always come from the same edge. An
underrun at that edge shows at the next read. Software that clears with the
value it read clears only flags that it has seen. An underrun between such a
read and its write on a flag that read 1 is cleared with it.

The flag of an underrun is never set before the read of its slot that raises
the refill request, so it reads 1 after a clearing write executed before that
read (in the metal revision, where the underrun is enabled).
The two rules at one edge cannot be reached from the ports, because the ring
cannot place an access at a given core edge. The register block of the ECO
revision holds them as assertions: a flag whose set term is high at an edge
is 1 after it, and the data of a read of ``UNDERRUN`` are the four flags
before its executing edge.

In the metal revision the set wins only where the flag is enabled, with the
requested and sampled masks as they stood before the edge, so the flag after
the edge is ``(flag & ~clear) | (set & enable)``. An underrun that is not
enabled sets nothing, and a clearing write at its edge acts alone. A ``CARRIER`` write
executed at the set edge counts only for later set edges. Software stops
feeding a carrier only after a fetch has returned status 0x01 for the
``CARRIER`` write that requests it off, so that every underrun after the feed
stops finds the carrier's bit at 0. The register block of the metal revision
asserts that an enabled set wins over a clearing write at its edge and that
no flag rises at an edge without one.

Strobe during the write window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A realigning strobe never cuts a chip period short. The write window of the
running chip completes, so no read-modify-write is lost, and the gap follows
it.

Reset against traffic
~~~~~~~~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset. A word offered
in the first cycle after ``core_rst_n`` rises is not taken, because the
synchronized reset is still asserted there and the clearing sweep follows
it. A packet that starts in the first cycle after ``ring_rst_n`` is
synchronized high is handled normally, also while the core still executes an
access accepted before the reset. One that was in flight during the ring
reset is not forwarded. An access that the core started before a ring reset
is executed, but a fetch after the reset answers 0x03 for it, as the
*Mollet-CSUM specification* states under *Resets*.
