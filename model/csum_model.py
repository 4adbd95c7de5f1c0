import heapq
from dataclasses import dataclass, replace

import numpy as np

LANES = 12
CHIP_CYCLES = 30
TIME_SLOTS = 24
FRAME_CHIPS = 38400
SLOT_CHIPS = 2560
CARRIERS = 4
TREES = 16
CODE_PERIOD = (1 << 18) - 1
CODE_Q_SHIFT = 131072
MASK_LEAD = 2048
SETTLE_CHIPS = 1024
CODE_LEAD = 300
LATENCY = 33
QUEUE_WORDS = 512
SLOT_WORDS = 4

# clock periods in ps
CORE_PS = 8680
RING_PS = 40000

# The base revision repeats the symbol in use on an underrun. The ECO revision
# sends the zero symbol and sets the sticky flag of the record's carrier. The
# metal revision sets that flag only while the carrier is requested and, from
# the sample to the frame start, also sampled.
BASE = "base"
ECO = "eco"
METAL = "metal"
REVISIONS = {BASE: 0x1, ECO: 0x2, METAL: 0x3}
REFILL_ORDER = 0x2
FLAG_REVISIONS = (ECO, METAL)

# How far the bench may be from the nominal cycle of an event. The model
# treats an event as executed at its cycle and refuses any case whose
# outcome would change anywhere in this spread.
RING_SPREAD = 16 * CHIP_CYCLES
WORD_SPREAD = 20 * CHIP_CYCLES

# A pending write is kept this far from every refill request of its slot,
# so that it can never meet a waiting refill and be refused.
REFILL_WAIT = 64 * CHIP_CYCLES
REFILL_AHEAD = 2 * CHIP_CYCLES
ARM_LEAD = 1000

ADDRESS_ID = 0x0000
ADDRESS_CARRIER = 0x0001
ADDRESS_STATUS = 0x0002
ADDRESS_UNDERRUN = 0x0003
ADDRESS_SCRAMBLE = 0x0008
ADDRESS_PENDING = 0x1000
ADDRESS_ACTIVE = 0x2000

STATUS_OVERFLOW = 1 << 1
STATUS_BAD_SLOT = 1 << 2

RING_OK = 0x01
RING_FAILED = 0x03
RING_REFUSED = 0x04


class CaseError(Exception):
    pass


# scrambling code

_sequences = None


def m_sequences():
    global _sequences
    if _sequences is None:
        x = bytearray(CODE_PERIOD)
        y = bytearray(CODE_PERIOD)
        x[0] = 1
        y[:18] = b"\x01" * 18
        for i in range(CODE_PERIOD - 18):
            x[i + 18] = x[i + 7] ^ x[i]
            y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
        _sequences = (np.frombuffer(bytes(x), np.uint8), np.frombuffer(bytes(y), np.uint8))
    return _sequences


_codes = {}


def scrambling_code(number):
    if number not in _codes:
        n = 16 * number
        x, y = m_sequences()
        i = np.arange(FRAME_CHIPS)
        z_i = x[(i + n) % CODE_PERIOD] ^ y[i]
        z_q = x[(i + CODE_Q_SHIFT + n) % CODE_PERIOD] ^ y[(i + CODE_Q_SHIFT) % CODE_PERIOD]
        _codes[number] = (1 - 2 * z_i.astype(np.int64), 1 - 2 * z_q.astype(np.int64))
    return _codes[number]


# spreading, levels and output

def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def ovsf_chip(sf, code, j):
    mirrored = reverse_bits(code, sf.bit_length() - 1)
    return -1 if bin(mirrored & j).count("1") & 1 else 1


_ovsf = {}


def ovsf_code(sf, code):
    if (sf, code) not in _ovsf:
        _ovsf[(sf, code)] = np.array([ovsf_chip(sf, code, j) for j in range(sf)], np.int64)
    return _ovsf[(sf, code)]


def component_level(qam, sign, magnitude):
    if qam:
        value = 3 if magnitude else 1
    else:
        value = 1 if magnitude else 0
    return -value if sign else value


def symbol_levels(qam, symbol):
    return (component_level(qam, symbol >> 3 & 1, symbol >> 2 & 1),
            component_level(qam, symbol >> 1 & 1, symbol & 1))


def round_chip(value):
    value = (np.asarray(value, np.int64) + 64) >> 7
    return np.clip(value, -32768, 32767)


def spreading_factor(node):
    return 1 << (node.bit_length() - 1)


# parameter sets and records

@dataclass
class ParameterSet:
    node: int = 0
    gain: int = 0
    carrier: int = 0
    qam: int = 0
    sttd: int = 0
    start: int = 0
    offset: int = 0

    def low_word(self):
        return (self.node | self.gain << 10 | self.carrier << 20 | self.qam << 22
                | self.sttd << 23 | self.start << 24)

    def with_low_word(self, word):
        return replace(self, node=word & 0x3FF, gain=word >> 10 & 0x3FF, carrier=word >> 20 & 3,
                       qam=word >> 22 & 1, sttd=word >> 23 & 1, start=word >> 24 & 1)

    @property
    def enabled(self):
        return self.node >= 4

    @property
    def sf(self):
        return spreading_factor(self.node)

    @property
    def period(self):
        if not self.enabled:
            return 256
        return self.sf * (2 if self.sttd else 1)


@dataclass(frozen=True)
class Record:
    carrier: int = 0
    gain: int = 0
    node: int = 0
    sttd: int = 0
    qam: int = 0
    symbols: int = 0
    phase: int = 0
    zero: bool = False

    @property
    def idle(self):
        return self.node < 4

    @property
    def sf(self):
        return spreading_factor(self.node)

    @property
    def period(self):
        if self.idle:
            return 256
        return self.sf * (2 if self.sttd else 1)

    def boundary(self, chip):
        return chip % self.period == (256 * self.phase) % self.period

    def next_boundary(self, chip):
        return chip + 1 + (256 * self.phase - chip - 1) % self.period


IDLE = Record()


def next_flip(records, chip):
    return min(record.next_boundary(chip) for record in records)


def slot_period(records):
    first, second = records
    if first.period == second.period == 512 and first.phase != second.phase:
        return 256
    return min(first.period, second.period)


class Slot:
    def __init__(self):
        self.active = ParameterSet()
        self.pending = ParameterSet()
        self.armed = False
        self.arm_time = None
        self.arm_lead = ARM_LEAD
        self.arm_spread = RING_SPREAD
        # symbols read and words written since reset, the registers show them modulo 128 and 8
        self.read = 0
        self.written = 0
        self.words = {}
        self.outstanding = None
        self.taken = None
        self.arrivals = []


class PairSlot:
    def __init__(self):
        self.records = [IDLE, IDLE]
        self.prepared = [IDLE, IDLE]
        self.rebuilt = [False, False]
        self.flip = None
        self.last_raise = None


@dataclass
class Word:
    time: int
    slot: int
    data: int
    late: bool = False
    discard: bool = False
    index: int = 0
    absolute: int = None
    accepted: bool = None
    fill: bool = False


# A write that the bench places at an exact cycle executes within spread
# cycles of its time, and keeps its own distances from refill requests. The
# bench starts it in cycle start where that is not its time. A cut write
# meets a ring reset that many ring cycles after its acceptance, and the read
# after it names it. A streamed write is one packet of a stream sent back to
# back.
@dataclass
class RingWrite:
    time: int
    address: int
    data: int
    status: int = RING_OK
    queued: int = None
    lead: int = ARM_LEAD
    spread: int = RING_SPREAD
    wait: int = REFILL_WAIT
    ahead: int = REFILL_AHEAD
    start: int = None
    cut: int = None
    streamed: bool = False


@dataclass
class RingRead:
    time: int
    address: int
    mask: int = 0xFFFFFFFF
    value: int = None
    after: object = None


@dataclass
class Refill:
    pair: int
    time_slot: int
    raise_time: int
    flip: int
    pslot: int
    lanes: tuple


@dataclass
class LaneRebuild:
    kind: str
    queue_read: bool
    take: bool
    idle: bool
    sending: bool = False


class Model:
    def __init__(self, chips, lanes=LANES, outputs=True, strict=True, revision=BASE):
        if lanes % 2 or not 12 <= lanes <= 20:
            raise ValueError(f"{lanes} lanes: the lane count is even, 12 to 20")
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision}: one of {', '.join(REVISIONS)}")
        self.revision = revision
        self.lanes = lanes

        # ID bits 7:4 tell the paced symbol port (2) from the unpaced orders of
        # earlier releases (0 words first, 1 4-chip refills first)
        self.refill_order = REFILL_ORDER

        self.pairs = lanes // 2
        self.slot_count = TIME_SLOTS * lanes
        self.queue_srams = -(-self.slot_count * SLOT_WORDS // QUEUE_WORDS)
        self.chips = chips
        self.outputs = outputs
        self.strict = strict
        self.failures = []
        self.slots = [Slot() for _ in range(self.slot_count)]
        self.pair_slots = [[PairSlot() for _ in range(TIME_SLOTS)] for _ in range(self.pairs)]
        self.timeline = []
        self.sequence = 0
        self.chip = None
        self.flips = {}
        self.requested_mask = 0
        self.applied_mask = 0
        self.mask_writes = []
        self.frame_masks = {}
        self.stopped = False
        self.first_read = 0
        self.stops = []
        self.resumes = []
        self.scramble_writes = [[] for _ in range(CARRIERS)]
        self.frame_codes = {}
        self.status = 0
        self.trees = np.zeros((TREES, chips), np.int64) if outputs else None
        self.refills = []
        self.words = []
        self.ring_events = []
        # first rising edge of the ring clock after the core edge that ends cycle 0, in ps
        self.ring_phase = 0
        self.consumed = [dict() for _ in range(self.slot_count)]
        self.takes = []
        self.underruns = []
        # underrun flags: each set lies somewhere between the read that raised
        # its refill request and its flip, each clearing write within the ring spread
        self.flag_sets = []
        self.flag_clears = []
        self.gaps = []

    # events

    def post(self, event):
        heapq.heappush(self.timeline, (event.time, self.sequence, event))
        self.sequence += 1
        return event

    def fail(self, message):
        if self.strict:
            raise CaseError(message)
        self.failures.append(message)

    def run_events(self, limit):
        while self.timeline and self.timeline[0][0] < limit:
            _, _, event = heapq.heappop(self.timeline)
            if isinstance(event, Word):
                self.symbol_word(event)
            elif isinstance(event, RingWrite):
                self.ring_write(event)
            elif isinstance(event, RingRead):
                self.ring_read(event)
            else:
                event()

    # symbol port

    def words_in_use(self, slot, read):
        return slot.written - read // 16

    def symbol_word(self, word):
        self.words.append(word)
        if word.slot >= self.slot_count:
            self.status |= STATUS_BAD_SLOT
            word.accepted = False
            return
        slot = self.slots[word.slot]
        full = self.words_in_use(slot, slot.read) >= 4
        outstanding = slot.outstanding
        if outstanding and word.time < outstanding[0]:
            if outstanding[2]:
                self.fail(f"word for slot {word.slot} at {word.time} meets an underrun refill")
            if (self.words_in_use(slot, outstanding[1]) >= 4) != full:
                self.fail(f"word for slot {word.slot} at {word.time} meets a pointer update")
        word.accepted = not full
        if word.discard != full:
            self.fail(f"word for slot {word.slot} at {word.time}: full {full}, expected {word.discard}")
        slot.arrivals.append(word)
        if len(slot.arrivals) > 8:
            slot.arrivals.pop(0)
        if full:
            self.status |= STATUS_OVERFLOW
            return
        word.absolute = slot.written
        slot.words[slot.written] = [word.data >> (4 * i) & 0xF for i in range(16)]
        slot.written += 1

    def queue_symbol(self, slot, index):
        return slot.words[index // 16][index % 16]

    # register ring

    def pending_slot(self, address):
        slot = (address - ADDRESS_PENDING) >> 1
        if 0 <= slot < self.slot_count:
            return slot
        return None

    def ring_write(self, event):
        self.ring_events.append(event)
        address, data, time = event.address, event.data, event.time
        status = RING_OK
        if address == ADDRESS_CARRIER:
            self.carrier_write(time, data & 0xF)
        elif address in (ADDRESS_STATUS, ADDRESS_UNDERRUN):
            if address == ADDRESS_STATUS:
                self.status &= ~(data & 0xF)
            elif self.revision in FLAG_REVISIONS:
                self.flag_clears.append((time, data & 0xF))
        elif ADDRESS_SCRAMBLE <= address < ADDRESS_SCRAMBLE + CARRIERS:
            self.scramble_write(time, address - ADDRESS_SCRAMBLE, data & 0x1FF)
        elif self.pending_slot(address) is not None:
            status = self.pending_write(event, self.pending_slot(address))
        else:
            status = RING_FAILED
        if status != event.status:
            self.fail(f"ring write {address:#06x} at {time}: status {status}, expected {event.status}")

    def pending_write(self, event, number):
        slot = self.slots[number]
        if slot.armed:
            self.post_check(event.time + RING_SPREAD, lambda: self.slots[number].armed,
                            f"refused write to slot {number} meets its take")
            return RING_REFUSED
        if self.chip is not None:
            self.check_refill_distance(number, event.time, event.spread, event.wait, event.ahead)
        if event.address & 1:
            slot.pending.offset = event.data & 0xFF
            slot.armed = True
            slot.arm_time = event.time
            slot.arm_lead = event.lead
            slot.arm_spread = event.spread
            event.queued = 16 * slot.written - slot.read
        else:
            slot.pending = slot.pending.with_low_word(event.data)
        return RING_OK

    def check_refill_distance(self, number, time, spread=RING_SPREAD, wait=REFILL_WAIT, ahead=REFILL_AHEAD):
        lane, k = divmod(number, TIME_SLOTS)
        pair_slot = self.pair_slots[lane // 2][k]
        last = pair_slot.last_raise
        if last is not None and time < last + wait:
            self.fail(f"pending write to slot {number} at {time} is {time - last} cycles after a refill request")
        if self.stopped:
            return
        coming = CHIP_CYCLES * (pair_slot.flip or 0) + k
        if time + spread + ahead > coming:
            self.fail(f"pending write to slot {number} at {time} is {coming - time} cycles before a refill request")

    def post_check(self, time, condition, message):
        def check():
            if not condition():
                self.fail(message)
        check.time = time
        heapq.heappush(self.timeline, (time, self.sequence, check))
        self.sequence += 1

    def register(self, address, time):
        if address == ADDRESS_ID:
            return 0x4353 << 16 | self.lanes << 8 | self.refill_order << 4 | REVISIONS[self.revision]
        if address == ADDRESS_CARRIER:
            return self.requested_mask | self.applied_mask << 4
        if address == ADDRESS_STATUS:
            running = self.chip is not None
            active = bool(self.requested_mask | self.applied_mask | self.sampled_mask(time))
            return self.status | 1 << 8 | running << 9 | active << 11
        if address == ADDRESS_UNDERRUN:
            return 0
        if ADDRESS_SCRAMBLE <= address < ADDRESS_SCRAMBLE + CARRIERS:
            writes = self.scramble_writes[address - ADDRESS_SCRAMBLE]
            return writes[-1][1] if writes else 0
        number = self.pending_slot(address)
        if number is not None:
            slot = self.slots[number]
            if address & 1:
                return slot.pending.offset | slot.armed << 16 | (slot.written % 8) << 24
            return slot.pending.low_word()
        if ADDRESS_ACTIVE <= address < ADDRESS_ACTIVE + 2 * self.slot_count:
            slot = self.slots[(address - ADDRESS_ACTIVE) >> 1]
            if address & 1:
                return slot.active.offset | (slot.read % 128) << 16
            return slot.active.low_word()
        raise CaseError(f"read of {address:#06x} is not modelled")

    def ring_read(self, event):
        self.ring_events.append(event)
        if event.address == ADDRESS_UNDERRUN and self.revision in FLAG_REVISIONS:
            self.underrun_read(event)
            return
        event.value = self.register(event.address, event.time)
        self.check_pointer_read(event)
        later = event.time + RING_SPREAD
        self.post_check(later, lambda: (self.register(event.address, later) ^ event.value) & event.mask == 0,
                        f"read of {event.address:#06x} at {event.time} is not stable")

    # The read executes within the ring spread after its cycle, so its value
    # is known only once every set that could come before it is built.
    def underrun_read(self, event):
        later = event.time + RING_SPREAD
        event.value = 0

        def resolve():
            event.value = self.underrun_flags(event.time, event.mask)
        resolve.time = later
        heapq.heappush(self.timeline, (later, self.sequence, resolve))
        self.sequence += 1

    def underrun_flags(self, time, mask=0xF):
        value = 0
        for carrier in range(CARRIERS):
            if not mask >> carrier & 1:
                continue
            clears = [start for start, bits in self.flag_clears if start < time and bits >> carrier & 1]
            cleared = max(clears) if clears else None
            sets = [(start, end) for start, end, number in self.flag_sets
                    if number == carrier and start < time + RING_SPREAD
                    and self.flag_enabled(carrier, start, end) != 0]
            if cleared is not None:
                sets = [(start, end) for start, end in sets if end >= cleared]
            after = cleared + RING_SPREAD if cleared is not None else None
            if any(end < time and (after is None or start >= after) and self.flag_enabled(carrier, start, end)
                   for start, end in sets):
                value |= 1 << carrier
            elif any(self.flag_enabled(carrier, start, end) is None for start, end in sets):
                self.fail(f"read of UNDERRUN at {time} meets an underrun of carrier {carrier} "
                          f"whose flag depends on a carrier write or the sample")
            elif sets:
                clearing = f" or its clearing write at {cleared}" if cleared is not None else ""
                self.fail(f"read of UNDERRUN at {time} meets an underrun of carrier {carrier}{clearing}")
        return value

    # Whether a flag set of the metal revision is enabled: 1 or 0 where that
    # holds over the whole window of the set, None where a carrier write or the
    # sample may change it inside the window. The set needs the carrier's
    # requested bit and, from the sample to the frame start, its sampled bit.
    # The ECO revision sets the flag whatever the masks.
    def flag_enabled(self, carrier, start, end):
        if self.revision != METAL:
            return 1
        frame = max(start, 0) // (CHIP_CYCLES * FRAME_CHIPS) * FRAME_CHIPS
        sample = CHIP_CYCLES * (frame + FRAME_CHIPS - MASK_LEAD)
        following = CHIP_CYCLES * (frame + FRAME_CHIPS)
        sampled = self.frame_mask(frame + FRAME_CHIPS) >> carrier & 1
        if sample <= start and end < following and not sampled:
            return 0
        requested = self.requested_during(carrier, start, end)
        if not requested:
            return requested
        if start < following and end >= sample and not sampled:
            return None
        return 1

    def requested_during(self, carrier, start, end):
        before = [mask for time, mask in self.mask_writes if time + RING_SPREAD < start]
        value = before[-1] >> carrier & 1 if before else 0
        for time, mask in self.mask_writes:
            if start - RING_SPREAD <= time <= end and (mask >> carrier & 1) != value:
                return None
        return value

    def check_pointer_read(self, event):
        address = event.address
        if address & 1 == 0 or not ADDRESS_PENDING <= address < ADDRESS_ACTIVE + 2 * self.slot_count:
            return
        number = (address - (ADDRESS_PENDING if address < ADDRESS_ACTIVE else ADDRESS_ACTIVE)) >> 1
        if number >= self.slot_count:
            return
        slot = self.slots[number]
        active = address >= ADDRESS_ACTIVE
        outstanding = slot.outstanding
        if (active and event.mask & 0x7F0000 and outstanding and outstanding[1] != slot.read
                and event.time < outstanding[0] + RING_SPREAD):
            self.fail(f"read of {address:#06x} at {event.time} meets a read pointer update")
        if (event.mask & (0xFF if active else 0x10000) and slot.taken is not None
                and event.time < slot.taken + RING_SPREAD):
            self.fail(f"read of {address:#06x} at {event.time} meets a take")
        if (not active and event.mask & 0x7000000
                and any(word.time > event.time - WORD_SPREAD for word in slot.arrivals)):
            self.fail(f"read of {address:#06x} at {event.time} meets a symbol word")

    # carriers and codes

    def frame_target(self, time, lead):
        if time < 0:
            return 0 if time <= -lead * CHIP_CYCLES else None
        chip = -(-time // CHIP_CYCLES) + lead
        return -(-chip // FRAME_CHIPS) * FRAME_CHIPS

    def carrier_write(self, time, mask):
        if time < 0:
            if time + RING_SPREAD >= 0:
                self.fail(f"carrier write at {time} is too close to the first strobe")
        else:
            self.check_carrier_write(time, mask)
        self.requested_mask = mask
        self.mask_writes.append((time, mask))
        if self.chip is None:
            return
        if self.stopped and mask:
            self.resume(time)
        elif not self.stopped and not mask | self.applied_mask | self.sampled_mask(time):
            self.stop(time // CHIP_CYCLES + 1)

    def check_carrier_write(self, time, mask):
        frame = (time // (CHIP_CYCLES * FRAME_CHIPS) + 1) * FRAME_CHIPS
        sample = CHIP_CYCLES * (frame - MASK_LEAD)
        if time < sample + CHIP_CYCLES and time + RING_SPREAD >= sample:
            self.fail(f"carrier write at {time} is too close to the sample at chip {frame - MASK_LEAD}")
            return
        if time < sample or self.stopped or self.frame_mask(frame):
            return
        if bool(mask) != bool(self.requested_mask) and time + RING_SPREAD >= CHIP_CYCLES * frame:
            self.fail(f"carrier write at {time} is too close to the frame start at chip {frame}, "
                      f"where the block can stop")

    def frame_mask(self, frame):
        sample = CHIP_CYCLES * (frame - MASK_LEAD) if frame else 0
        before = [mask for time, mask in self.mask_writes if time < sample]
        return before[-1] if before else 0

    def sampled_mask(self, time):
        if time < 0:
            return 0
        frame = time // (CHIP_CYCLES * FRAME_CHIPS) * FRAME_CHIPS
        if time < CHIP_CYCLES * (frame + FRAME_CHIPS - MASK_LEAD):
            return self.frame_mask(frame)
        return self.frame_mask(frame + FRAME_CHIPS)

    def mask_at(self, chip):
        frame = chip - chip % FRAME_CHIPS
        if frame in self.frame_masks:
            return self.frame_masks[frame]
        return self.frame_mask(frame)

    def scramble_write(self, time, carrier, number):
        target = self.frame_target(time, CODE_LEAD)
        if target is None or target != self.frame_target(time + RING_SPREAD, CODE_LEAD):
            self.fail(f"scrambling code write at {time} is too close to the 300-chip limit")
        self.scramble_writes[carrier].append((time, number))

    def code_at(self, carrier, frame):
        number = 0
        for time, value in self.scramble_writes[carrier]:
            target = self.frame_target(time, CODE_LEAD)
            if target is not None and target <= frame:
                number = value
        return number

    def frame_start(self, chip):
        mask = self.frame_mask(chip)
        if self.stopped and mask:
            self.fail(f"the mask {mask:#x} is applied at chip {chip} while the block is stopped")
        self.applied_mask = mask
        self.frame_masks[chip] = mask
        self.frame_codes[chip] = [self.code_at(carrier, chip) for carrier in range(CARRIERS)]
        if not self.stopped and not self.requested_mask | mask:
            self.stop(chip)

    # stop and resume

    def stop(self, chip):
        # Reads can go on for a few chips until no refill waits, so a set armed
        # across the stop could be taken on either side of it.
        if chip > self.first_read and any(slot.armed for slot in self.slots):
            self.fail(f"a set is armed when the block stops at chip {chip}, which the model leaves out")
        self.stopped = True
        self.stops.append(chip)
        self.flips = {}
        for pair_slots in self.pair_slots:
            for pair_slot in pair_slots:
                pair_slot.flip = None

    def resume(self, time):
        chip = time // CHIP_CYCLES + 1
        latest = (time + RING_SPREAD) // CHIP_CYCLES + 1
        for pair_slots in self.pair_slots:
            for pair_slot in pair_slots:
                if next_flip(pair_slot.records, chip - 1) != next_flip(pair_slot.records, latest):
                    self.fail(f"carrier write at {time} resumes the block too close to a flip")
        self.stopped = False
        self.first_read = chip
        self.resumes.append(chip)
        self.flips = {}

    # chip loop

    def start(self):
        self.run_events(0)
        self.chip = 0

    def step(self):
        chip = self.chip
        base = CHIP_CYCLES * chip
        if chip % FRAME_CHIPS == 0:
            self.frame_start(chip)
        first = not self.stopped and chip == self.first_read
        reads = [] if self.stopped else sorted(self.flips.pop(chip, []))
        if first:
            reads = [(k, pair) for k in range(TIME_SLOTS) for pair in range(self.pairs)]
        for k, pair in reads:
            self.run_events(base + k)
            self.read_slot(chip, k, pair, first)
        self.run_events(base + CHIP_CYCLES)
        self.chip = chip + 1

    def read_slot(self, chip, k, pair, first=False):
        pair_slot = self.pair_slots[pair][k]
        time = CHIP_CYCLES * chip + k
        if not first:
            for side in (0, 1):
                if pair_slot.rebuilt[side]:
                    self.contribute(pair_slot.prepared[side], chip)
            pair_slot.records = pair_slot.prepared
        flip = next_flip(pair_slot.records, chip)
        pair_slot.last_raise = time
        pair_slot.flip = flip
        self.flips.setdefault(flip, []).append((k, pair))
        lanes = []
        prepared = []
        for side in (0, 1):
            record = pair_slot.records[side]
            number = TIME_SLOTS * (2 * pair + side) + k
            if record.boundary(flip):
                new, rebuild = self.rebuild(number, record, time, flip)
            else:
                new, rebuild = record, None
            prepared.append(new)
            lanes.append(rebuild)
        pair_slot.prepared = prepared
        pair_slot.rebuilt = [rebuild is not None for rebuild in lanes]
        self.refills.append(Refill(pair, k, time, flip, slot_period(pair_slot.records), tuple(lanes)))

    def rebuild(self, number, record, time, flip):
        slot = self.slots[number]
        slot.outstanding = None
        pending = slot.pending
        armed = slot.armed and slot.arm_time < time
        take = armed and (flip - 256 * pending.offset) % SLOT_CHIPS == 0
        if take:
            self.take(number, slot, time, flip)
        active = slot.active
        kind = "take" if take else "run"
        if not active.enabled:
            return IDLE, LaneRebuild("take" if take else "idle", False, take, record.idle)

        # a 512-chip lane whose pending set starts 256 chips off its own phase
        if armed and active.period == 512 and (flip + 256 - 256 * pending.offset) % SLOT_CHIPS == 0:
            if time - slot.arm_time < RING_SPREAD:
                self.fail(f"slot {number} is armed too close to the refill that idles it")
            self.gaps.append((number, flip))
            return IDLE, LaneRebuild("gap", False, False, record.idle)

        fields = dict(carrier=active.carrier, gain=active.gain, node=active.node,
                      sttd=active.sttd, phase=active.offset & 1)
        if not self.mask_at(flip) >> active.carrier & 1:
            return Record(**fields, zero=True), LaneRebuild(kind, False, take, record.idle)
        need = 2 if active.sttd else 1
        available = 16 * slot.written - slot.read
        self.check_arrivals(number, slot, time, available, need)
        if available >= need:
            before = slot.read
            symbols = self.queue_symbol(slot, slot.read)
            if active.sttd:
                symbols |= self.queue_symbol(slot, slot.read + 1) << 4
            for index in range(slot.read, slot.read + need):
                self.consumed[number][index] = (flip, active.period)
            slot.read += need
            for index in [w for w in slot.words if w < slot.read // 16]:
                del slot.words[index]
            slot.outstanding = (CHIP_CYCLES * flip + number % TIME_SLOTS, before, False)
            return (Record(**fields, qam=active.qam, symbols=symbols),
                    LaneRebuild(kind, True, take, record.idle, True))

        self.underruns.append((number, flip, take))
        slot.outstanding = (CHIP_CYCLES * flip + number % TIME_SLOTS, slot.read, True)
        if self.revision in FLAG_REVISIONS:
            self.flag_sets.append((time, CHIP_CYCLES * flip, active.carrier))
            return Record(**fields, zero=True), LaneRebuild(kind, False, take, record.idle)

        # the base revision repeats the symbol and map bits in use
        if take:
            return Record(**fields, zero=True), LaneRebuild(kind, False, take, record.idle, True)
        mask = 0xFF if active.sttd else 0xF
        return (Record(**fields, qam=record.qam, symbols=record.symbols & mask, zero=record.zero),
                LaneRebuild(kind, False, take, record.idle, True))

    def check_arrivals(self, number, slot, time, available, need):
        recent = [word for word in slot.arrivals if word.time > time - WORD_SPREAD]
        unsure = 16 * sum(1 for word in recent if word.accepted)
        if available >= need > available - unsure:
            self.fail(f"slot {number} at {time}: a symbol word arrives too close to its refill")
        for word in recent:
            if not word.accepted and word.slot < self.slot_count:
                self.fail(f"slot {number} at {time}: a discarded word arrives too close to a refill")

    def take(self, number, slot, time, flip):
        if CHIP_CYCLES * flip - slot.arm_time < slot.arm_lead * CHIP_CYCLES:
            self.fail(f"slot {number} armed at {slot.arm_time} is taken at chip {flip}, "
                      f"less than {slot.arm_lead} chips later")
        if time - slot.arm_time < slot.arm_spread:
            self.fail(f"slot {number} is armed too close to its cutoff")
        slot.active = replace(slot.pending)
        if slot.active.start:
            slot.read = -(-slot.read // 16) * 16
        if slot.active.sttd:
            slot.read += slot.read & 1
        slot.armed = False
        slot.taken = CHIP_CYCLES * flip + number % TIME_SLOTS
        self.takes.append((number, flip, time, replace(slot.active)))

    # products and trees

    def contribute(self, record, chip):
        if record.idle or not self.outputs or record.zero:
            return
        end = min(chip + record.period, self.chips)
        if end <= chip:
            return
        sf = record.sf
        code = np.tile(ovsf_code(sf, record.node - sf), record.period // sf)[:end - chip]
        code = code * record.gain
        tree = 4 * record.carrier
        if not record.sttd:
            i_level, q_level = symbol_levels(record.qam, record.symbols & 0xF)
            self.trees[tree, chip:end] += i_level * code
            self.trees[tree + 1, chip:end] += q_level * code
            return
        i0, q0 = symbol_levels(record.qam, record.symbols & 0xF)
        i1, q1 = symbol_levels(record.qam, record.symbols >> 4)
        first = np.arange(end - chip) < sf
        for offset, values in ((0, (i0, i1)), (1, (q0, q1)), (2, (-i1, i0)), (3, (q1, -q0))):
            self.trees[tree + offset, chip:end] += np.where(first, values[0], values[1]) * code

    # output

    def chip_streams(self):
        chips = np.arange(self.chips)
        result = np.zeros((CARRIERS * 2, 2, self.chips), np.int64)
        for frame in range(0, self.chips, FRAME_CHIPS):
            span = slice(frame, min(frame + FRAME_CHIPS, self.chips))
            index = chips[span] - frame
            for carrier in range(CARRIERS):
                if not self.frame_masks[frame] >> carrier & 1:
                    continue
                code_i, code_q = scrambling_code(self.frame_codes[frame][carrier])
                code_i, code_q = code_i[index], code_q[index]
                for antenna in (0, 1):
                    tree = 4 * carrier + 2 * antenna
                    a_i, a_q = self.trees[tree, span], self.trees[tree + 1, span]
                    stream = 2 * carrier + antenna
                    result[stream, 0, span] = round_chip(a_i * code_i - a_q * code_q)
                    result[stream, 1, span] = round_chip(a_i * code_q + a_q * code_i)
        return result

    def chip_lines(self):
        streams = self.chip_streams() & 0xFFFF
        words = np.zeros((self.chips, 8), np.uint64)
        for stream in range(8):
            words[:, stream] = (streams[stream, 1] << 16 | streams[stream, 0]).astype(np.uint64)
        return ["".join(f"{int(value):08x}" for value in row[::-1]) for row in words]


def run(model, until=None):
    if model.chip is None:
        model.start()
    while model.chip < (model.chips if until is None else until):
        model.step()
    return model
