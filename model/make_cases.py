#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import sys
from dataclasses import dataclass, replace

from csum_model import (ADDRESS_ACTIVE, ADDRESS_CARRIER, ADDRESS_ID, ADDRESS_PENDING,
                        ADDRESS_SCRAMBLE, ADDRESS_STATUS, ADDRESS_UNDERRUN, ARM_LEAD, BASE, CHIP_CYCLES, CORE_PS,
                        ECO, FRAME_CHIPS, LANES, LATENCY, METAL, REFILL_AHEAD, REFILL_WAIT, REVISIONS, RING_OK,
                        RING_PS, RING_REFUSED, RING_SPREAD, SLOT_WORDS, TIME_SLOTS, CaseError, Model, ParameterSet,
                        RingRead, RingWrite, Word)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# The bench starts a ring access no earlier than its cycle and is assumed to
# finish one (write, fetches) well within the pitch, so accesses never queue.
# Before the first strobe the parameter arbiter is quiet, and a write with its
# fetch takes 143 cycles.
RING_PITCH = 300
SETUP_PITCH = 150
RING_START = 2000
WORD_PITCH = 30
PORT_CYCLES = 4
PORT_BACKLOG = 6
FILL_DATA = 0xA5A5_5A5A_0F0F_F0F0
START_MARGIN = 1000 * CHIP_CYCLES
CARRIER_LEAD = 1000

# A write cut by a ring reset, with the read that follows the reset, takes up
# to 66 ring cycles (304 core cycles), and must start exactly at its cycle.
CUT_PITCH = 340
CUT_READ = 250
CUT_LEAD = 250

# An arming write placed at an exact cycle executes 44 to 60 cycles after it
# starts (nine ring cycles to its status byte, the crossing and a quiet
# arbiter). A refill request of its slot is granted within 73 cycles, the
# 7 cycles to the first lane operation and a burst of 4-chip refills.
EXACT_DELAY = 44
EXACT_SPREAD = 16
EXACT_WAIT = 73

KIND_WORD = 1
KIND_WRITE = 2
KIND_STROBE = 3
KIND_READ = 4
KIND_END = 5
KIND_BARRIER = 6
KIND_FILL = 7
KIND_CUT = 8
KIND_STREAM = 9

# A ring packet takes nine bytes and one idle byte at 25 MHz.
RING_PACKET_CYCLES = 10 * 40.0 / 8.68

# The bench's core clock first rises at 4,340 ps and its ring clock at
# 27,389 ps. Counting that first core edge as 0, cycle 0 of a case ends on
# core edge start_cycle + 12. The scheduler model can move the ring clock
# later by RING_SHIFT ps, since the two clocks have no fixed phase in the chip.
BENCH_CORE_RISE = 4340
BENCH_RING_RISE = 27389
BENCH_EDGE_LEAD = 12
RING_SHIFT = 0


def ring_phase(start_cycle):
    end = BENCH_CORE_RISE + CORE_PS * (start_cycle + BENCH_EDGE_LEAD)
    return (BENCH_RING_RISE + RING_SHIFT - end) % RING_PS


@dataclass
class Stream:
    qam: int
    limit: int = None
    hold: tuple = None
    dtx: float = 0.05
    constant: int = None
    opener: object = None
    sent: int = 0
    base: int = None


@dataclass
class Action:
    address: int
    data: int = 0
    read: bool = False
    mask: int = 0xFFFFFFFF
    status: int = RING_OK
    chip: int = None
    slot: int = None
    urgent: bool = False
    event: object = None
    cycle: int = None
    lead: int = ARM_LEAD
    phase: int = 1
    cut: int = None
    read_event: object = None
    exact: bool = False
    expect: int = 0


def channel(sf, code, gain, carrier=0, qam=0, sttd=0, start=1, offset=1):
    assert 4 <= sf <= 512 and 0 <= code < sf and not (sttd and sf > 256)
    return ParameterSet(sf + code, gain, carrier, qam, sttd, start, offset)


def slot_number(pair, side, k):
    return TIME_SLOTS * (2 * pair + side) + k


def allocate_codes(sfs, rng):
    used = set()
    codes = []
    for sf in sorted(sfs):
        free = [code for code in range(sf)
                if not any((sf >> shift, code >> shift) in used for shift in range(sf.bit_length() - 2))]
        code = rng.choice(free)
        used.add((sf, code))
        codes.append((sf, code))
    rng.shuffle(codes)
    return codes


class Case:
    def __init__(self, name, chips, seed, outputs=True, frame=0, lanes=LANES, revision=BASE):
        self.name = name
        self.chips = chips
        self.rng = random.Random(seed)
        self.model = Model(chips, lanes, outputs, revision=revision)
        self.frame = frame
        self.actions = []
        self.streams = {}
        self.specials = []
        self.strobes = []
        self.events = []
        self.sent = {}
        self.word_events = []
        self.late_words = 0
        self.load = {}
        self.first = 0
        self.held = None
        self.filled = None
        self.spacing = 0
        self.offers = []
        self.planned = set()
        self.stream = None

    # plan

    def write(self, address, data, chip=None, slot=None, status=RING_OK):
        action = Action(address, data, chip=chip, slot=slot, status=status)
        self.actions.append(action)
        return action

    def read(self, address, chip=None, mask=0xFFFFFFFF, expect=0):
        action = Action(address, read=True, mask=mask, chip=chip, expect=expect)
        self.actions.append(action)
        return action

    # an arming write started in a given cycle of a chip, cut by a ring reset
    # that many ring cycles after its acceptance, and read back right after it
    def cut(self, slot, offset, chip, phase, ring_cycles):
        action = Action(ADDRESS_PENDING + 2 * slot + 1, offset, chip=chip, slot=slot)
        action.phase = phase
        action.cut = ring_cycles
        action.lead = CUT_LEAD
        self.actions.append(action)
        return action

    # an arming write started in a given cycle of a chip, for a set whose
    # PENDING_LO is written in the setup
    def arm_at(self, slot, parameters, chip, phase, stream):
        self.load[slot] = max(self.load.get(slot, 0), 512 // parameters.sf)
        self.write(ADDRESS_PENDING + 2 * slot, parameters.low_word(), slot=slot)
        action = Action(ADDRESS_PENDING + 2 * slot + 1, parameters.offset, chip=chip, slot=slot, phase=phase,
                        exact=True, lead=0)
        self.actions.append(action)
        stream.opener = action
        self.streams.setdefault(slot, []).append(stream)
        return action

    # words offered one a cycle from a given cycle of a chip, without the
    # pacing rules
    def offer(self, chip, phase, words):
        self.offers.append((chip, phase, words))

    # write packets sent back to back over a span of chips, the ring at full rate
    def ring_stream(self, chip, chips, address, data):
        self.stream = (chip, chips, address, data)

    def scramble(self, codes):
        for carrier, number in enumerate(codes):
            self.write(ADDRESS_SCRAMBLE + carrier, number)

    def arm(self, slot, parameters, chip=None, stream=None, urgent=False, lead=ARM_LEAD):
        units = 512 // parameters.sf if parameters.enabled else 0
        self.load[slot] = max(self.load.get(slot, 0), units)
        self.write(ADDRESS_PENDING + 2 * slot, parameters.low_word(), chip, slot).urgent = urgent
        opener = self.write(ADDRESS_PENDING + 2 * slot + 1, parameters.offset, chip, slot)
        opener.urgent = urgent
        opener.lead = lead
        if stream is not None:
            stream.opener = opener
            self.streams.setdefault(slot, []).append(stream)
        return opener

    def word(self, chip, slot, data, discard=False):
        self.specials.append((chip, slot, data, discard))

    def hold_port(self, chip, streams, count=4):
        self.held = (chip, streams, count)

    def fill_port(self, chip, slots, count, spacing=0):
        self.filled = (chip, slots, count)
        self.spacing = spacing

    # symbols

    def symbols(self, stream):
        if stream.constant is not None:
            return stream.constant * 0x1111111111111111
        data = 0
        for index in range(16):
            if stream.qam:
                symbol = self.rng.randrange(16)
            else:
                symbol = self.rng.randrange(16) | 0b0101
                if self.rng.random() < stream.dtx:
                    symbol &= ~0b0100
                if self.rng.random() < stream.dtx:
                    symbol &= ~0b0001
            data |= symbol << (4 * index)
        return data

    def current_stream(self, slot):
        for stream in self.streams.get(slot, []):
            if stream.limit is None or stream.sent < stream.limit:
                return stream
        return None

    def words_in_use(self, slot, time):
        state = self.model.slots[slot]
        read = state.read
        if state.outstanding and time < state.outstanding[0]:
            read = state.outstanding[1]
        return self.sent.get(slot, 0) - read // 16

    def window_open(self, slot, stream, time):
        if stream.sent < 3:
            return True
        if stream.sent == 3:
            taken = self.take_time(slot, stream.opener.event)
            return taken is not None and time >= taken
        opened = self.model.consumed[slot].get(16 * (stream.base + stream.sent - 3))
        return opened is not None and time >= CHIP_CYCLES * (opened[0] + 1)

    def take_time(self, slot, arm):
        # Word 3 waits for the take where the previous channel left a word in
        # use, and the flip is the latest time the take can have happened.
        if arm.queued == 0:
            return arm.time
        for number, flip, time, _ in self.model.takes:
            if number == slot and time > arm.time:
                return CHIP_CYCLES * flip + slot % TIME_SLOTS
        return None

    def stream_open(self, stream, time):
        event = stream.opener.event
        return event is not None and time >= event.time + RING_SPREAD

    # emission

    def emit(self, cycle, kind, a=0, b=0):
        event = [cycle, kind, a, b]
        self.events.append(event)
        return event

    def post_action(self, action, time):
        action.cycle = self.start_cycle + time
        if action.exact:
            action.event = self.model.post(RingWrite(time + EXACT_DELAY, action.address, action.data, lead=action.lead,
                                                     spread=EXACT_SPREAD, wait=EXACT_WAIT, ahead=0, start=time))
            self.emit(action.cycle, KIND_WRITE, action.address, action.data)
        elif action.cut is not None:
            action.event = self.model.post(RingWrite(time, action.address, action.data, lead=action.lead,
                                                     cut=action.cut))
            action.read_event = self.model.post(RingRead(time + CUT_READ, action.address, after=action.event))
            action.record = self.emit(action.cycle, KIND_CUT, action.address | action.cut << 16, action.data)
        elif action.read:
            action.event = self.model.post(RingRead(time, action.address, action.mask))
            action.record = self.emit(action.cycle, KIND_READ, action.address)
        else:
            action.event = self.model.post(RingWrite(time, action.address, action.data, action.status,
                                                     lead=action.lead))
            b = action.data
            if action.status != RING_OK:
                b |= 0x04 << 56 | action.status << 32
            self.emit(action.cycle, KIND_WRITE, action.address, b)

    def post_word(self, time, slot, data, stream=None, discard=False, late=False, fill=False, planned=False):
        word = Word(time, slot, data, late=late, discard=discard, index=stream.sent if stream else 0, fill=fill)
        if planned:
            self.planned.add(id(word))
        self.model.post(word)
        self.emit(self.start_cycle + time, KIND_FILL if fill else KIND_WORD, slot, data)
        if stream is not None:
            if stream.base is None:
                stream.base = self.sent.get(slot, 0)
            stream.sent += 1
            self.word_events.append((word, stream))
        if not discard and slot < self.model.slot_count:
            self.sent[slot] = self.sent.get(slot, 0) + 1
        self.late_words += late

    def check_load(self):
        for pair in range(self.model.pairs):
            units = sum(self.load.get(slot, 0) for slot in range(2 * TIME_SLOTS * pair, 2 * TIME_SLOTS * (pair + 1)))
            if units > 512:
                raise CaseError(f"{self.name}: lane pair {pair} carries {units / 512:.3f} symbols per chip")

    def prestart(self):
        self.check_load()
        # The carrier mask is written last, shortly before the strobe, so that the
        # block stays stopped while it is set up.
        setup = [action for action in self.actions if action.chip is None]
        carriers = [action for action in setup if action.address == ADDRESS_CARRIER and not action.read]
        cycle = RING_START
        for action in setup:
            if action not in carriers:
                action.cycle = cycle
                cycle += SETUP_PITCH
        ring_end = cycle
        word_cycle = RING_START
        planned = []
        for slot, streams in self.streams.items():
            stream = streams[0]
            if stream.opener.chip is None:
                count = min(4, stream.limit or 4, stream.hold[0] if stream.hold else 4)
                planned.append((stream.opener.cycle + RING_SPREAD, slot, stream, count))
        words = []
        for opening, slot, stream, count in sorted(planned, key=lambda item: item[0]):
            for _ in range(count):
                word_cycle = max(word_cycle, opening)
                words.append((word_cycle, slot, stream))
                word_cycle += WORD_PITCH
        self.start_cycle = max(ring_end, word_cycle) + START_MARGIN
        self.model.ring_phase = ring_phase(self.start_cycle)
        for number, action in enumerate(carriers):
            action.cycle = self.start_cycle - CARRIER_LEAD + SETUP_PITCH * (number - len(carriers) + 1)
        for action in self.actions:
            if action.chip is None:
                self.post_action(action, action.cycle - self.start_cycle)
        self.emit(ring_end, KIND_BARRIER)
        if carriers:
            self.emit(self.start_cycle - CARRIER_LEAD + SETUP_PITCH, KIND_BARRIER)
        for cycle, slot, stream in words:
            self.post_word(cycle - self.start_cycle, slot, self.symbols(stream), stream)
        self.emit(self.start_cycle - 1, KIND_STROBE, 0, self.frame)
        for count, chip in enumerate(self.strobes, 1):
            self.emit(self.start_cycle - 1 + CHIP_CYCLES * chip, KIND_STROBE, 0, (self.frame + count) & 0xFFF)
        self.running = sorted((action for action in self.actions if action.chip is not None),
                              key=lambda action: action.chip)
        self.specials.sort(key=lambda item: item[0])
        self.ring_free = 0
        self.word_free = 0

    def write_allowed(self, action, time):
        state = self.model.slots[action.slot]
        if action.status == RING_REFUSED:
            return state.armed
        if state.armed:
            return False
        lane, k = divmod(action.slot, TIME_SLOTS)
        pair_slot = self.model.pair_slots[lane // 2][k]
        if pair_slot.last_raise is not None and time < pair_slot.last_raise + REFILL_WAIT:
            return False
        if self.model.stopped:
            return True
        if pair_slot.flip is None:
            return False
        return time + RING_SPREAD + REFILL_AHEAD <= CHIP_CYCLES * pair_slot.flip + k

    def emit_ring(self, chip):
        time = CHIP_CYCLES * chip + 1
        if self.ring_free > time:
            return
        waiting = set()
        chosen = None
        for index, action in enumerate(self.running):
            if action.chip > chip:
                break
            if action.slot is not None:
                if action.slot in waiting:
                    continue
                waiting.add(action.slot)
                if not action.exact and not self.write_allowed(action, time):
                    continue
            if chosen is None or action.urgent and not self.running[chosen].urgent:
                chosen = index
        if chosen is not None:
            action = self.running.pop(chosen)
            if action.cut is not None or action.exact:
                if action.chip != chip:
                    raise CaseError(f"{self.name}: ring access planned for chip {action.chip} found room at chip {chip}")
                time = CHIP_CYCLES * chip + action.phase
            self.post_action(action, time)
            self.ring_free = time + (RING_PITCH if action.cut is None else CUT_PITCH)

    def emit_word(self, chip):
        time = CHIP_CYCLES * chip + 2
        if self.word_free > time:
            return
        if self.specials and self.specials[0][0] <= chip:
            _, slot, data, discard = self.specials.pop(0)
            self.post_word(time, slot, data, discard=discard)
            self.word_free = time + WORD_PITCH
            return
        best = None
        for slot in self.streams:
            stream = self.current_stream(slot)
            if stream is None or not self.stream_open(stream, time):
                continue
            late = False
            if stream.hold and stream.sent >= stream.hold[0]:
                if chip < stream.hold[1]:
                    continue
                late = stream.sent == stream.hold[0]
            in_use = self.words_in_use(slot, time)
            if in_use > 3 or not self.window_open(slot, stream, time):
                continue
            key = (not late, in_use, self.model.slots[slot].active.period, slot)
            if best is None or key < best[0]:
                best = (key, slot, stream, late)
        if best is not None:
            _, slot, stream, late = best
            self.post_word(time, slot, self.symbols(stream), stream, late=late)
            self.word_free = time + WORD_PITCH

    def post_held(self):
        # A few words wait at the first cycle and one more follows every 4
        # cycles, the access unit's fastest rate, so that the port always has
        # a word offered until the last one is taken.
        if self.held is None:
            return
        chip, streams, count = self.held
        number = 0
        for slot, stream in streams:
            for _ in range(count):
                time = CHIP_CYCLES * chip + PORT_CYCLES * max(0, number - PORT_BACKLOG)
                self.post_word(time, slot, self.symbols(stream), stream)
                number += 1

    def post_fills(self):
        # Fill words are offered only while no other word is due, so that the
        # sender keeps the port busy as its spacing allows. Their slots carry no
        # channel and their queues are never read, so each takes four words and
        # discards the rest, which costs the access unit the same cycles.
        if self.filled is None:
            return
        chip, slots, count = self.filled
        for number in range(count):
            slot = slots[number % len(slots)]
            discard = number >= SLOT_WORDS * len(slots)
            self.post_word(CHIP_CYCLES * chip, slot, FILL_DATA, discard=discard, fill=True)
    def post_stream(self):
        # Every packet counts as an access in the scheduler model, although the
        # node refuses one that comes while its previous access is in flight.
        # The set of the slot is never armed, so the model leaves it alone.
        if self.stream is None:
            return
        chip, chips, address, data = self.stream
        start = CHIP_CYCLES * chip
        count = int(CHIP_CYCLES * chips / RING_PACKET_CYCLES)
        for number in range(count):
            self.model.ring_events.append(RingWrite(start + round(number * RING_PACKET_CYCLES), address, data,
                                                    streamed=True))
        self.emit(self.start_cycle + start, KIND_STREAM, address, count << 32 | data)

    def post_offers(self, chip):
        for planned_chip, phase, words in self.offers:
            if planned_chip != chip:
                continue
            time = CHIP_CYCLES * chip + phase
            for number, (slot, stream) in enumerate(words):
                self.post_word(time + number, slot, self.symbols(stream), stream, planned=True)
            self.word_free = max(self.word_free, time + len(words) + WORD_PITCH)

    def run(self):
        self.prestart()
        self.post_held()
        self.post_fills()
        self.post_stream()
        model = self.model
        model.start()
        for chip in range(self.chips):
            self.emit_ring(chip)
            self.post_offers(chip)
            self.emit_word(chip)
            model.step()
        if self.running:
            raise CaseError(f"{self.name}: {len(self.running)} ring accesses found no room")
        model.run_events(CHIP_CYCLES * self.chips + RING_SPREAD + 1)
        for action in self.actions:
            if action.read:
                action.record[3] = (action.event.value | action.expect) & action.mask | action.mask << 32
            if action.cut is not None:
                action.record[3] = action.read_event.value << 32 | action.data
        self.check_pacing()
        self.emit(self.start_cycle + CHIP_CYCLES * self.chips, KIND_END, self.chips - self.first)
        return self

    def check_pacing(self):
        for word, stream in self.word_events:
            if word.late or not word.accepted or id(word) in self.planned:
                continue
            consumed = self.model.consumed[word.slot]
            first = consumed.get(16 * word.absolute)
            if first is not None:
                start, period = first
                deadline = start - period - 32
                if word.time > CHIP_CYCLES * (deadline - period - 64):
                    raise CaseError(f"{self.name}: word {word.index} of slot {word.slot} is sent at {word.time}, "
                                    f"less than {period + 64} chips before its deadline at chip {deadline}")
            if word.index == 3:
                taken = self.take_time(word.slot, stream.opener.event)
                if taken is None or word.time < taken:
                    raise CaseError(f"{self.name}: word 3 of slot {word.slot} is sent before the take")
            if word.index >= 4:
                opened = consumed.get(16 * (word.absolute - 3))
                if opened is None or word.time < CHIP_CYCLES * opened[0]:
                    raise CaseError(f"{self.name}: word {word.index} of slot {word.slot} is sent before its window")

    # files

    def files(self):
        self.events.sort(key=lambda event: event[0])
        return {
            "events.hex": "".join(f"{cycle:08x}{kind:02x}{a:06x}{b:016x}\n" for cycle, kind, a, b in self.events),
            "chips.hex": "\n".join(self.model.chip_lines()[self.first:]) + "\n",
            "meta.hex": f"{self.first:08x}\n{self.chips - self.first:08x}\n{LATENCY:08x}\n"
                        + (f"{self.spacing:08x}\n" if self.spacing else ""),
        }

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        for name, text in self.files().items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)

    def summary(self):
        model = self.model
        kinds = {}
        for event in self.events:
            kinds[event[1]] = kinds.get(event[1], 0) + 1
        fills = f", {kinds[KIND_FILL]} fill words" if KIND_FILL in kinds else ""
        return (f"{self.name}: {self.chips} chips, {kinds.get(KIND_WORD, 0)} words "
                f"({self.late_words} late by design){fills}, {kinds.get(KIND_WRITE, 0)} writes, "
                f"{kinds.get(KIND_READ, 0)} reads, {len(model.takes)} takes, "
                f"{len(model.underruns)} underruns, strobe at cycle {self.start_cycle - 1}")


# cases

def random_channel(rng, sf, code, sttd_share=0.3, offsets=range(1, 7)):
    sttd = int(sf <= 256 and rng.random() < sttd_share)
    qam = int(rng.random() < 0.4)
    gain = 1023 if rng.random() < 0.1 else rng.randint(1, 1023)
    offset = 10 * rng.randrange(15) + rng.choice(offsets)
    return channel(sf, code, gain, rng.randrange(4), qam, sttd, 1, offset)


# pair loads in the order the pairs take them, repeated beyond the eighth pair
WORKLOAD_PAIRS = [
    [4] * 4,
    [4, 8, 8] + [16] * 4 + [32] * 4 + [64] * 4 + [128] * 4 + [256] * 4 + [512] * 8,
    [32] * 27 + [64] * 8 + [128] * 2 + [256] * 2 + [512] * 4,
    [4, 4, 8, 8, 16, 16, 32, 32, 64, 64, 128, 128, 256, 256, 512, 512, 512, 512],
    [8] * 6 + [16, 16, 32, 32, 64, 64, 128, 128, 256, 256, 512, 512, 512, 512],
    [4, 8, 16, 16] + [32] * 8 + [64] * 8 + [128] * 8 + [256] * 12 + [512] * 8,
    [8] * 4 + [16] * 4 + [32] * 4 + [64] * 4 + [128] * 4 + [256] * 4 + [512] * 8,
    [16] * 12 + [32] * 4 + [64] * 4 + [128] * 4 + [256] * 4 + [512] * 8,
]


def workload(outputs=True, lanes=LANES, revision=BASE):
    case = Case("workload", 3072, 11, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([0, 145, 302, 511])
    case.write(ADDRESS_CARRIER, 0xF)
    case.read(ADDRESS_ID)
    for pair in range(case.model.pairs):
        sfs = WORKLOAD_PAIRS[pair % len(WORKLOAD_PAIRS)]
        assert sum(512 // sf for sf in sfs) == 512 and len(sfs) <= 48
        places = [(side, k) for side in (0, 1) for k in range(TIME_SLOTS)]
        rng.shuffle(places)
        if pair == 0:
            places = [(0, k) for k in range(20, 24)]
        for (sf, code), (side, k) in zip(allocate_codes(sfs, rng), places):
            parameters = random_channel(rng, sf, code, offsets=range(3, 7))
            case.arm(slot_number(pair, side, k), parameters, stream=Stream(parameters.qam))
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    return case


def sttd_sf512(outputs=True, lanes=LANES, revision=BASE):
    case = Case("sttd_sf512", 3400, 12, outputs, lanes=lanes, revision=revision)
    case.scramble([7, 8, 300, 480])
    case.write(ADDRESS_CARRIER, 0xF)
    plan = [
        # odd and even SF 512 offsets in one slot
        (slot_number(0, 0, 5), channel(512, 3, 700, 0, 0, 0, 1, 2)),
        (slot_number(0, 1, 5), channel(512, 4, 900, 0, 1, 0, 1, 3)),
        (slot_number(0, 0, 6), channel(512, 300, 1023, 1, 1, 0, 1, 21)),
        (slot_number(0, 1, 6), channel(512, 301, 500, 1, 0, 0, 1, 14)),
        # STTD SF 256 with odd and even offsets in one slot
        (slot_number(1, 0, 0), channel(256, 17, 800, 2, 0, 1, 1, 11)),
        (slot_number(1, 1, 0), channel(256, 18, 1023, 2, 1, 1, 1, 4)),
        (slot_number(1, 0, 23), channel(256, 200, 600, 0, 1, 1, 1, 5)),
        # mixed SFs in one slot
        (slot_number(2, 0, 7), channel(4, 1, 300, 3, 1, 0, 1, 1)),
        (slot_number(2, 1, 7), channel(512, 9, 1000, 3, 0, 0, 1, 33)),
        (slot_number(2, 0, 8), channel(4, 2, 450, 1, 0, 1, 1, 2)),
        (slot_number(2, 1, 8), channel(64, 40, 650, 1, 1, 1, 1, 3)),
        (slot_number(3, 0, 12), channel(8, 5, 1023, 2, 1, 1, 1, 4)),
        (slot_number(3, 1, 12), channel(256, 100, 333, 2, 0, 0, 1, 1)),
        (slot_number(3, 0, 13), channel(16, 9, 777, 0, 0, 1, 1, 2)),
        (slot_number(3, 1, 13), channel(32, 30, 222, 0, 1, 1, 1, 5)),
        (slot_number(4, 0, 1), channel(128, 77, 999, 1, 1, 1, 1, 6)),
        (slot_number(4, 1, 1), channel(512, 511, 640, 3, 1, 0, 1, 1)),
    ]
    for slot, parameters in plan:
        case.arm(slot, parameters, stream=Stream(parameters.qam))
    # a set with STTD and no start bit taken after an odd number of symbols
    slot = slot_number(5, 0, 9)
    case.arm(slot, channel(256, 31, 900, 1, 0, 0, 1, 1), stream=Stream(0))
    case.arm(slot, channel(128, 15, 880, 1, 0, 1, 0, 2), chip=700)

    # 512-chip lanes idle for 256 chips before a set of the other phase
    even = slot_number(5, 0, 3)
    case.arm(even, channel(512, 200, 800, 2, 1, 0, 1, 2), stream=Stream(1))
    case.arm(even, channel(512, 200, 600, 2, 0, 0, 0, 9), chip=700)
    odd = slot_number(5, 0, 4)
    case.arm(odd, channel(256, 90, 700, 3, 0, 1, 1, 3), stream=Stream(0))
    case.arm(odd, channel(256, 90, 900, 3, 1, 1, 0, 10), chip=800)
    case.read(ADDRESS_STATUS, chip=3300, mask=0xF0F)
    return case


def swaps(outputs=True, lanes=LANES, revision=BASE):
    case = Case("swaps", 4400, 13, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([1, 2, 3, 4])
    case.write(ADDRESS_CARRIER, 0xF)
    sets = {}
    pairs = case.model.pairs
    for pair in range(pairs):
        sfs = [128] * 16 + [256] * 16 + [512] * 16
        for (sf, code), (side, k) in zip(allocate_codes(sfs, rng),
                                         [(side, k) for k in range(TIME_SLOTS) for side in (0, 1)]):
            parameters = random_channel(rng, sf, code, 0.3, offsets=[1])
            slot = slot_number(pair, side, k)
            sets[slot] = parameters
    stop = slot_number(pairs - 2, 0, 2)
    disable = slot_number(pairs - 1, 1, 4)
    sets[stop] = channel(256, 3, 1000, 2, 0, 0, 1, 1)
    sets[stop + TIME_SLOTS] = channel(256, 4, 900, 2, 0, 0, 1, 11)
    for slot in sorted(sets):
        limit = 1 if slot == stop else None
        case.arm(slot, sets[slot], stream=Stream(sets[slot].qam, limit))

    # stop after five symbols, restart after the filler
    case.arm(stop, ParameterSet(0, 0, 0, 0, 0, 0, 6), chip=300)
    restart = channel(128, 5, 1023, 2, 1, 0, 1, 1)
    case.arm(stop, restart, chip=1620, stream=Stream(1), urgent=True)
    case.read(ADDRESS_ACTIVE + 2 * stop + 1, chip=1700)

    # a disable
    case.arm(disable, ParameterSet(0, 0, 0, 0, 0, 0, 3), chip=800)

    # many running channels swapped at chip 3840
    chosen = [slot for slot in sorted(sets) if slot not in (stop, disable, stop + TIME_SLOTS)]
    chosen = sorted(rng.sample(chosen, 48))
    for slot in chosen:
        old = sets[slot]
        new = ParameterSet(old.node, rng.randint(1, 1023), rng.randrange(4), old.qam, old.sttd, 0, 5)
        if old.sf == 512 and old.sttd == 0 and rng.random() < 0.5:
            new.node = 256 + (old.node - 512) // 2
        case.arm(slot, new, chip=1300)
    case.write(ADDRESS_PENDING + 2 * chosen[0], 0x123, chip=2500, slot=chosen[0], status=RING_REFUSED)
    case.read(ADDRESS_PENDING + 2 * chosen[0] + 1, chip=2600, mask=0x100FF)
    case.read(ADDRESS_STATUS, chip=4300, mask=0xF0F)
    return case


def underrun(outputs=True, lanes=LANES, revision=BASE):
    case = Case("underrun", 3600, 14, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([100, 200, 300, 400])
    case.write(ADDRESS_CARRIER, 0xF)
    background = [
        (slot_number(0, 0, 0), channel(16, 3, 500, 0, 1, 0, 1, 1)),
        (slot_number(0, 1, 0), channel(128, 33, 900, 1, 0, 1, 1, 2)),
        (slot_number(1, 0, 10), channel(4, 3, 700, 2, 0, 0, 1, 1)),
        (slot_number(2, 1, 20), channel(32, 5, 1023, 3, 1, 1, 1, 3)),
        (slot_number(3, 0, 3), channel(512, 11, 640, 0, 1, 0, 1, 5)),
        (slot_number(4, 1, 7), channel(8, 6, 810, 1, 1, 0, 1, 2)),
        (slot_number(5, 0, 15), channel(64, 9, 300, 2, 0, 1, 1, 4)),
        (slot_number(5, 1, 23), channel(256, 99, 1000, 3, 0, 0, 1, 1)),
    ]
    for slot, parameters in background:
        case.arm(slot, parameters, stream=Stream(parameters.qam))

    # starved for four periods, then refilled
    starved = slot_number(4, 0, 4)
    case.arm(starved, channel(64, 21, 1000, 1, 1, 0, 1, 1), stream=Stream(1, hold=(1, 1488)))
    case.arm(slot_number(4, 1, 4), channel(8, 3, 400, 1, 0, 0, 1, 1), stream=Stream(0))

    # STTD starved for four pairs, then a new set taken at an underrun
    sttd = slot_number(2, 0, 9)
    case.arm(sttd, channel(64, 50, 950, 0, 0, 1, 1, 1), stream=Stream(0, hold=(1, 2350)))
    case.arm(sttd, channel(256, 50, 700, 0, 1, 1, 0, 7), chip=500)

    # a full queue: the channel starts at chip 2304
    full = slot_number(1, 1, 16)
    case.arm(full, channel(16, 7, 850, 2, 1, 0, 1, 9), stream=Stream(1))
    case.word(600, full, 0xFFFFFFFFFFFFFFFF, discard=True)
    case.word(620, case.model.slot_count, 0x5555555555555555, discard=True)

    case.read(ADDRESS_ACTIVE + 2 * sttd + 1, chip=2000)
    case.read(ADDRESS_STATUS, chip=3000, mask=0xF0F)
    case.read(ADDRESS_UNDERRUN, chip=3020)
    case.write(ADDRESS_STATUS, 0x6, chip=3040)
    case.read(ADDRESS_STATUS, chip=3060, mask=0xF0F)
    return case


def random_case(name, seed, outputs=True, lanes=LANES, revision=BASE, coherent=False):
    case = Case(name, 2800, seed, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([rng.randrange(512) for _ in range(4)])
    mask = rng.choice([0x7, 0xB, 0xD, 0xE, 0xF, 0xF])
    case.write(ADDRESS_CARRIER, mask)
    sets = {}
    spare = {}
    reserve = -(-96 // case.model.pairs) if coherent else 0
    for pair in range(case.model.pairs):
        budget = rng.choice([128, 256, 384, 512]) - reserve
        sfs = []
        while budget and len(sfs) < 2 * TIME_SLOTS - reserve:
            choices = [sf for sf in (4, 8, 16, 32, 64, 128, 256, 512)
                       if 512 // sf <= budget and (sf >= 16 or rng.random() < 0.3)]
            if not choices:
                break
            sf = rng.choice(choices)
            sfs.append(sf)
            budget -= 512 // sf
        spare[pair] = budget + reserve
        places = [(side, k) for side in (0, 1) for k in range(TIME_SLOTS)]
        rng.shuffle(places)
        for (sf, code), (side, k) in zip(allocate_codes(sfs, rng), places):
            parameters = random_channel(rng, sf, code, offsets=range(1, 6))
            slot = slot_number(pair, side, k)
            sets[slot] = parameters
            case.arm(slot, parameters, stream=Stream(parameters.qam))

    # later changes on slots whose refills are far apart
    def slow(slot):
        lane, k = divmod(slot, TIME_SLOTS)
        partner = slot_number(lane // 2, 1 - lane % 2, k)
        return all(sets[number].period >= 128 if number in sets else True for number in (slot, partner))

    # one code on many lanes with one symbol, so that the sums reach the upper output bits
    if coherent:
        free = [slot for slot in range(case.model.slot_count) if slot not in sets]
        rng.shuffle(free)
        group = []
        for slot in free:
            pair = slot // (2 * TIME_SLOTS)
            if spare[pair] and len(group) < 96:
                spare[pair] -= 1
                group.append(slot)
        for slot in group:
            parameters = channel(512, 5, 1023, 1, 1, 0, 1, 10 * rng.randrange(15) + 3)
            sets[slot] = parameters
            case.arm(slot, parameters, stream=Stream(1, constant=0b0101))

    candidates = [slot for slot in sorted(sets) if slow(slot)]
    for slot in rng.sample(candidates, min(6, len(candidates))):
        old = sets[slot]
        phase = rng.choice([0, 9])
        new = ParameterSet(old.node, rng.randint(1, 1023), old.carrier, old.qam, old.sttd, 0,
                           phase + 10 * rng.randrange(14))
        if rng.random() < 0.3:
            new.node = 0
        case.arm(slot, new, chip=rng.randrange(1000, 1100))
    case.read(ADDRESS_STATUS, chip=2700, mask=0xF0F)
    return case


def sf4_pairs(outputs=True, lanes=LANES, pairs=None, takes=False, revision=BASE):
    case = Case("sf4_takes" if takes else "sf4_pairs", 1536, 1, outputs, lanes=lanes, revision=revision)
    case.scramble([9, 140, 271, 402])
    case.write(ADDRESS_CARRIER, 0xF)
    pairs = case.model.pairs if pairs is None else pairs

    # Every pair raises its four requests last in the chip. With takes, lane B
    # of the same slots takes a disabled set at chip 1280, so that each of
    # those refills also writes an active and a pending word.
    for pair in range(pairs):
        for index, k in enumerate(range(20, 24)):
            parameters = channel(4, index, 1000, pair % 4, 1, 0, 1, 1)
            case.arm(slot_number(pair, 0, k), parameters, stream=Stream(1))
            if takes:
                case.arm(slot_number(pair, 1, k), ParameterSet(0, 64 + k, pair % 4, 0, 0, 0, 5))

    # parameter reads that meet the refill bursts
    for chip in range(509, case.chips - 4, 256):
        case.read(ADDRESS_ACTIVE + 2 * slot_number(pairs - 1, 0, 23), chip=chip)
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    return case


# sf4_takes with the port at full rate around the takes, beyond the code
# trees. Where the scheduler model finds refills late at the flip, the case
# expects the refill-late flag after it, clears the flag, and compares the
# chips from the next 4-chip period on, since a late lane sends a wrong record
# for one period. No claim is made on the symbol port there.
REFILL_LATE = 0x8


def sf4_takes_full(outputs=True, lanes=LANES, revision=BASE, fills=None):
    case = sf4_pairs(outputs, lanes, takes=True, revision=revision)
    case.name = "sf4_takes_full"
    first, last = TAKES_PORT
    if fills is not None:
        case.fill_port(first, fill_slots(case)[1], fills)
        return case
    fills = count_fills(lambda count: sf4_takes_full(False, lanes, revision, count), first, last)
    case.fill_port(first, fill_slots(case)[1], fills)

    import scheduler
    probe = sf4_takes_full(False, lanes, revision, fills).run()
    late = scheduler.Scheduler(probe.model, spacing=probe.spacing).run().late_refills
    if not late:
        raise CaseError(f"sf4_takes_full: no refill late at {lanes} lanes, so the flag would stay clear")
    flip = max(flip for _, _, flip, _ in late)
    if any(other != flip for _, _, other, _ in late):
        raise CaseError(f"sf4_takes_full: refills late at more than one flip at {lanes} lanes")
    case.read(ADDRESS_STATUS, chip=flip + 10, mask=REFILL_LATE, expect=REFILL_LATE)
    case.write(ADDRESS_STATUS, REFILL_LATE, chip=flip + 20)
    case.first = flip + 4
    return case


# lane and time slot of the four SF 4 channels of each pair but the last
SF4_PLACES = [
    [(0, 20), (1, 20), (0, 21), (1, 21)],
    [(0, 22), (1, 22), (0, 23), (0, 12)],
    [(0, 0), (0, 8), (0, 16), (1, 23)],
    [(0, 20), (0, 21), (1, 22), (1, 23)],
    [(0, 19), (1, 20), (0, 21), (0, 23)],
]
SF4_LAST_PLACES = [(0, 20), (0, 21), (0, 22), (0, 23)]
SF4_STTD = {(0, 1, 21), (1, 0, 22), (2, 0, 0), (4, 0, 19)}


def sf4_full(outputs=True, lanes=LANES, revision=BASE):
    case = Case("sf4_full", 2816, 17, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([9, 140, 271, 402])
    case.write(ADDRESS_CARRIER, 0xF)
    pairs = case.model.pairs

    # The last pair is served last among equal periods and raises its
    # requests last in the chip, so it gets plain SF 4 lanes in slots 20 to 23.
    partners = []
    codes = [0] * 4
    for pair in range(pairs):
        places = SF4_LAST_PLACES if pair == pairs - 1 else SF4_PLACES[pair % len(SF4_PLACES)]
        for index, (side, k) in enumerate(places):
            carrier_index = (pair + index) % 4
            sttd = int((pair, side, k) in SF4_STTD)
            parameters = channel(4, codes[carrier_index] % 4, rng.randint(300, 1023), carrier_index,
                                 int(rng.random() < 0.5), sttd, 1, 1 + (pair + index) % 3)
            codes[carrier_index] += 1
            case.arm(slot_number(pair, side, k), parameters, stream=Stream(parameters.qam))
            if (1 - side, k) not in places:
                partners.append(slot_number(pair, 1 - side, k))

    # idle partner lanes take a disabled set at the boundary of chip 1280,
    # which adds active SRAM accesses to the SF 4 refills there
    for number, slot in enumerate(partners):
        case.arm(slot, ParameterSet(0, 64 + number, number % 4, 0, 0, 0, 5))
    case.read(ADDRESS_PENDING + 2 * partners[-1] + 1, chip=1000, mask=0x100FF)
    case.read(ADDRESS_PENDING + 2 * partners[-1] + 1, chip=1400, mask=0x100FF)
    case.read(ADDRESS_ACTIVE + 2 * partners[-1], chip=1420)
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    return case


def sf4_codes(outputs=True, lanes=LANES, revision=BASE, spread=False, port=False, spacing=0, full=False, fills=None):
    name = (("sf4_port_" if port else "sf4_") + ("spread" if spread else "packed") + ("_spaced" if spacing else "")
            + ("_full" if full else ""))
    case = Case(name, 1536, (21 if spread else 20) + 4 * port, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([31, 62, 124, 248])
    case.write(ADDRESS_CARRIER, 0xF)
    pairs = case.model.pairs

    # The 16 SF 4 codes that the four code trees hold, either four to a pair in
    # the last four pairs, which the scheduler serves last, or spread over
    # every pair. They sit on lane A of the last slots of each pair, which
    # raise their requests last in the chip, and lane B of the same slots
    # takes a disabled set at the flip of chip 1280. STTD is left out, because
    # it gives the scheduler about one chip more slack here.
    codes = [(carrier, code) for code in range(4) for carrier in range(4)]
    places = []
    for index in range(len(codes)):
        if spread:
            places.append((index % pairs, 23 - index // pairs))
        else:
            places.append((pairs - 4 + index // 4, 20 + index % 4))
    for number, ((carrier, code), (pair, k)) in enumerate(zip(codes, places)):
        parameters = channel(4, code, rng.randint(300, 1023), carrier, int(rng.random() < 0.5), 0, 1,
                             1 + number % 3)
        case.arm(slot_number(pair, 0, k), parameters, stream=Stream(parameters.qam))
        case.arm(slot_number(pair, 1, k), ParameterSet(0, 64 + number, carrier, 0, 0, 0, 5))

    # parameter reads that meet the refill bursts
    last = slot_number(places[-1][0], 0, places[-1][1])
    for chip in range(509, case.chips - 4, 256):
        case.read(ADDRESS_ACTIVE + 2 * last, chip=chip)
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    if port:
        sf4_port(case, places)
    case.spacing = spacing

    # fill words at full rate around the takes
    if full:
        first, last = TAKES_PORT
        if fills is None:
            fills = count_fills(lambda count: sf4_codes(False, lanes, revision, spread, full=True, fills=count),
                                first, last)
        case.fill_port(first, fill_slots(case)[1], fills)
    return case


# Sets for SF 512 channels that start at chip 2,048, after the case, are armed
# on 96 idle slots of the pairs with room below their limit. Words 0 to 3 of
# such a set may go at once, which queues 384 words from chip 1,240 on and
# keeps the symbol port at full rate through the burst of chip 1,280 until
# chip 1,292.
PORT_CHIP = 1240
PORT_SLOTS = 96

# least spacing of taken words for the 12-lane builds that serve words first
WORDS_FIRST_SPACING = 10

# the port held by fill words from 80 chips before the takes of chip 1280 to
# 120 chips after them
TAKES_PORT = (1200, 1400)


def sf4_port(case, places):
    streams = []
    for pair in range(case.model.pairs):
        room = 512 - 128 * sum(1 for used, _ in places if used == pair)
        for k in range(TIME_SLOTS):
            for side in (0, 1):
                if (pair, k) in places or room == 0 or len(streams) == PORT_SLOTS:
                    continue
                number = len(streams)
                slot = slot_number(pair, side, k)
                stream = Stream(side)
                stream.opener = case.arm(slot, channel(512, number, 600, number % 4, side, 0, 1, 8))
                streams.append((slot, stream))
                room -= 1
    case.hold_port(PORT_CHIP, streams)


# The codes of one SF that the four code trees hold with a running SF 512
# partner beside each, the hardest burst of that slot period: both lanes of
# every slot are rebuilt at each flip on a multiple of 512 chips.
PARTNER_CHIPS = 1800
PARTNER_SPREADS = 512

# The port is loaded around the flip of chip 1536, and for the SF 4 codes
# over 238 periods of 4 chips that also hold the flip of chip 1024.
PARTNER_PORT = (1456, 1656)
HELD_PORT = (784, 1736)
SENDER_SPACING = 8
FILL_SLOTS = 8

# Words taken 7 cycles apart make the SF 8 flip late. A sender that leaves 7
# cycles between words gets that only from a port paced below 8 cycles, and
# the paced port takes its words 8 apart, as from a sender that holds
# sym_valid high.
PACING_SPACING = 7


def partner_load(case, sf, spread=False):
    # The last carrier is short of enough codes that its free subtree gives
    # every one a partner on lane B of its own slot. A pair holds as many of
    # these slots as one symbol per chip allows, packed into the fewest pairs
    # or spread over all of them, in the pairs' last slots.
    below = PARTNER_SPREADS // sf
    short = next(count for count in range(1, sf) if count * below >= 4 * sf - count)
    codes = [(carrier, code) for code in range(sf) for carrier in range(4) if carrier < 3 or code < sf - short]
    free = range((sf - short) * below, PARTNER_SPREADS)
    fit = PARTNER_SPREADS // (PARTNER_SPREADS // sf + 1)
    pairs = case.model.pairs
    places = []
    for index in range(len(codes)):
        if spread:
            places.append((index % pairs, TIME_SLOTS - 1 - index // pairs))
        else:
            places.append((index // fit, TIME_SLOTS - 1 - index % fit))
    assert max(pair for pair, _ in places) < pairs, f"{len(codes)} SF {sf} slots need more than {pairs} pairs"
    for number, ((carrier, code), (pair, k), partner) in enumerate(zip(codes, places, free)):
        parameters = channel(sf, code, 300 + 7 * number, carrier, number % 2, 0, 1, 1 + number % 3)
        case.arm(slot_number(pair, 0, k), parameters, stream=Stream(parameters.qam))
        # an even offset puts the partner's boundaries on multiples of 512
        parameters = channel(PARTNER_SPREADS, partner, 500 + 3 * number, 3, 0, 0, 1, 2)
        case.arm(slot_number(pair, 1, k), parameters, stream=Stream(0))
    return len(codes)


def partners(outputs=True, lanes=LANES, revision=BASE, sf=8, full=False, fills=None, spread=False, ring=False,
             spacing=None):
    name = (f"sf{sf}_partners" + ("_spread" if spread else "") + ("_full" if full else "") + ("_ring" if ring else "")
            + (f"_spaced{spacing}" if spacing else ""))
    case = Case(name, PARTNER_CHIPS, 1, outputs, lanes=lanes, revision=revision)
    case.scramble([60, 121, 242, 484])
    case.write(ADDRESS_CARRIER, 0xF)
    partner_load(case, sf, spread)
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)

    idle, slots = fill_slots(case)
    first, last = HELD_PORT if sf == 4 else PARTNER_PORT
    if spacing is None:
        spacing = 0 if full else SENDER_SPACING
    if fills is None:
        fills = port_fills(lanes, revision, sf, full, first, last, spread, ring, spacing)
    case.fill_port(first, slots, fills, spacing)

    # PENDING_LO of an idle slot, written back to back while the port is loaded
    if ring:
        stream_slot = slot_number(idle, 1, 0)
        assert stream_slot not in case.load
        case.ring_stream(first, last - first, ADDRESS_PENDING + 2 * stream_slot, 0x1F_0000 + stream_slot)
    return case


# fill words for eight channel slots of the first lane pair without a
# channel, or of the last pair's first slots where every pair has one
def fill_slots(case):
    used = {slot // (2 * TIME_SLOTS) for slot in case.load}
    idle = min((pair for pair in range(case.model.pairs) if pair not in used), default=case.model.pairs - 1)
    slots = [slot_number(idle, 0, k) for k in range(FILL_SLOTS)]
    assert not any(slot in case.load for slot in slots)
    return idle, slots


def count_fills(build, first, last):
    # As many fill words as the scheduler model's sender takes before the end
    # of the port load, found on a copy of the case with more than enough.
    import scheduler
    probe = build(CHIP_CYCLES * (last - first) // PORT_CYCLES).run()
    run = scheduler.Scheduler(probe.model, spacing=probe.spacing).run()
    return sum(1 for cycle, fill in run.port_taken if fill and cycle < CHIP_CYCLES * last)


def port_fills(lanes, revision, sf, full, first, last, spread=False, ring=False, spacing=None):
    return count_fills(lambda count: partners(False, lanes, revision, sf, full, count, spread, ring, spacing),
                       first, last)


# Arming writes held behind the burst of the 16 SF 4 codes and cut by a ring
# reset. Each goes to PENDING_HI of an idle slot of pair 0 or 1, far from the
# slot's refill requests, and starts in cycle CUT_PHASE of a chip before a
# 4-chip flip, so that it reaches the parameter arbiter as the burst starts.
# The sets of the first block are taken at chip 768 and those of the second
# at chip 1,024, and each is read back after its take.
CUT_BLOCKS = ((323, 14, 3, 790), (579, 7, 4, 1045))
CUT_CHIP_PITCH = 12
CUT_PHASE = 15


def ring_cuts(outputs=True, lanes=LANES, revision=BASE):
    case = Case("ring_cuts", 1200, 26, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([40, 80, 160, 320])
    case.write(ADDRESS_CARRIER, 0xF)
    pairs = case.model.pairs
    codes = [(carrier, code) for code in range(4) for carrier in range(4)]
    for number, (carrier, code) in enumerate(codes):
        parameters = channel(4, code, rng.randint(300, 1023), carrier, int(rng.random() < 0.5), 0, 1, 1)
        case.arm(slot_number(pairs - 4 + number // 4, 0, 20 + number % 4), parameters,
                 stream=Stream(parameters.qam))
    trial = 0
    for first, count, offset, read_chip in CUT_BLOCKS:
        for index in range(count):
            slot = slot_number(trial % 2, trial // 2 % 2, trial // 4)
            case.write(ADDRESS_PENDING + 2 * slot, ParameterSet(0, 64 + trial, trial % 4).low_word())
            case.cut(slot, offset, first + CUT_CHIP_PITCH * index, CUT_PHASE, trial)
            case.read(ADDRESS_PENDING + 2 * slot + 1, chip=read_chip)
            trial += 1
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    return case


# Two SF 4 channels armed late, each on lane B of a slot whose lane A runs an
# SF 4 code, so that the slot flips every 4 chips and its cutoff lies 4 chips
# before the boundary. The arm of the first executes in chip N - P - 36 and
# that of the second in chip N - P - 33 (P = 4). Two filler words take the
# port register and the input buffer as the burst of 4-chip refills of the
# first one's chip starts, and words 0 to 2 of the channel follow them, so
# that word 0 waits at the port until the burst lets the input unit go on.
# The second channel has gain 0, so that its chips are the same whether its
# take underruns or not, and its flag is not compared. Each row: boundary,
# chip and cycle of the arming write, chip and cycle of the fillers, pair,
# lane and time slot, carrier, gain.
ARM_LEADS = ((768, 726, 15, 728, 28, (2, 1, 22), 0, 800),
             (1024, 985, 25, 987, 26, (3, 1, 22), 1, 0))
FILLERS = 2


def arm_lead(outputs=True, lanes=LANES, revision=ECO):
    case = Case("arm_lead", 1200, 27, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([11, 22, 33, 44])
    case.write(ADDRESS_CARRIER, 0xF)

    # 14 SF 4 codes on lane A of slots 20 to 23 of pairs 2 to 5, which leave
    # code 3 of carriers 0 and 1 and a quarter of pairs 2 and 3 free. The case
    # uses pairs 0 to 5 only, so that its files are the same at 16 lanes.
    codes = [(carrier, code) for carrier in range(4) for code in range(4) if not (carrier < 2 and code == 3)]
    places = [(pair, k) for pair in range(2, 6) for k in range(20, 24) if not (pair < 4 and k == 23)]
    for (carrier, code), (pair, k) in zip(codes, places):
        parameters = channel(4, code, rng.randint(300, 1023), carrier, int(rng.random() < 0.5), 0, 1, 1)
        case.arm(slot_number(pair, 0, k), parameters, stream=Stream(parameters.qam))

    # fillers: words 0 of SF 512 sets on idle slots of pairs 0 and 1, taken after the case
    fillers = []
    for number in range(FILLERS * len(ARM_LEADS)):
        slot = slot_number(number % 2, 0, number // 2)
        stream = Stream(0)
        stream.opener = case.arm(slot, channel(512, number, 500, 2, 0, 0, 1, 8))
        fillers.append((slot, stream))

    for index, (boundary, arm_chip, arm_phase, word_chip, word_phase, place, carrier, gain) in enumerate(ARM_LEADS):
        parameters = channel(4, 3, gain, carrier, index, 0, 1, boundary // 256 % 10)
        slot = slot_number(*place)
        stream = Stream(parameters.qam)
        case.arm_at(slot, parameters, arm_chip, arm_phase, stream)
        case.offer(word_chip, word_phase, fillers[FILLERS * index:FILLERS * (index + 1)] + [(slot, stream)] * 3)

    # flags of carriers 0, 2 and 3 after each take
    case.read(ADDRESS_UNDERRUN, chip=800, mask=0xD)
    case.read(ADDRESS_UNDERRUN, chip=1060, mask=0xD)
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    return case


def every_sf(outputs=True, lanes=LANES, revision=BASE):
    case = Case("every_sf", 2304, 22, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([3, 130, 257, 384])
    case.write(ADDRESS_CARRIER, 0xF)
    pairs = case.model.pairs

    # Every pair carries one channel of each SF from 4 to 512. Channel j of
    # pair p is on carrier (p + j) mod 4, so at eight pairs each carrier
    # holds two channels of every SF, 0.996 symbols per chip, within its code
    # tree.
    spreads = [4 << shift for shift in range(8)]
    trees = {carrier: [] for carrier in range(4)}
    for pair in range(pairs):
        for j, sf in enumerate(spreads):
            trees[(pair + j) % 4].append(sf)
    codes = {carrier: sorted(allocate_codes(sfs, rng)) for carrier, sfs in trees.items()}
    for pair in range(pairs):
        places = [(side, k) for side in (0, 1) for k in range(TIME_SLOTS)]
        rng.shuffle(places)
        for j, (sf, (side, k)) in enumerate(zip(spreads, places)):
            carrier = (pair + j) % 4
            free = [code for tree_sf, code in codes[carrier] if tree_sf == sf]
            code = free[0]
            codes[carrier].remove((sf, code))
            sttd = int(sf <= 256 and rng.random() < 0.3)
            parameters = channel(sf, code, rng.randint(1, 1023), carrier, int(rng.random() < 0.4), sttd, 1,
                                 10 * rng.randrange(15) + rng.choice([1, 2, 3]))
            case.arm(slot_number(pair, side, k), parameters, stream=Stream(parameters.qam))
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    return case


def rearm(outputs=True, lanes=LANES, revision=BASE, phase=1):
    name = "rearm_odd" if phase else "rearm_even"
    first = 256 if phase else 512
    case = Case(name, 4700, 23 + phase, outputs, lanes=lanes, revision=revision)
    rng = case.rng
    case.scramble([12, 99, 205, 430])
    case.write(ADDRESS_CARRIER, 0xF)
    pairs = case.model.pairs

    # Both lanes of every context slot run 512-chip records (SF 512, or SF 256
    # with STTD) at one phase, from chip 256 at the odd phase or chip 512 at
    # the even phase. The start bit stays 0, so that a new offset alone, one
    # write to PENDING_HI, moves a lane to the other phase.
    contexts = [(pair, k) for pair in range(pairs) for k in range(TIME_SLOTS)]
    codes = {}
    for carrier in range(4):
        chosen = [number for number in range(2 * len(contexts)) if number % 4 == carrier]
        sfs = [512 if rng.random() < 0.7 else 256 for _ in chosen]
        codes.update(zip(chosen, allocate_codes(sfs, rng)))
    for number, ((pair, k), side) in enumerate((context, side) for context in contexts for side in (0, 1)):
        sf, code = codes[number]
        parameters = channel(sf, code, rng.randint(1, 1023), number % 4, int(rng.random() < 0.4),
                             int(sf == 256), 0, 10 * rng.randrange(15) + first // 256)
        case.arm(slot_number(pair, side, k), parameters, stream=Stream(parameters.qam))

    # One lane of each context slot is moved to the other phase while both
    # run. The refill that ends its last record before the take, one
    # record period ahead of the new set's boundary, reads the slot's phase
    # bit, and a wrong bit moves the gap and the take by 256 chips. The writes
    # go out about one every 12 chips, and each boundary lies at least 1,000
    # chips after its estimated write.
    begin = first + 80
    for index, (pair, k) in enumerate(contexts):
        side = (pair + k) % 2
        estimate = begin + 12 * index + 1100
        boundary = estimate + ((1 - phase) * 256 - estimate) % 512
        case.write(ADDRESS_PENDING + 2 * slot_number(pair, side, k) + 1, 10 * rng.randrange(15) + boundary // 256 % 10,
                   chip=begin + index, slot=slot_number(pair, side, k))
    case.read(ADDRESS_STATUS, chip=case.chips - 100, mask=0xF0F)
    return case

def carrier(outputs=True, lanes=LANES, revision=BASE):
    case = Case("carrier", 39300, 15, outputs, 0x123, lanes, revision)
    case.strobes.append(FRAME_CHIPS)
    case.scramble([33, 66, 99, 132])
    case.write(ADDRESS_CARRIER, 0x3)
    plan = [
        (slot_number(0, 0, 0), channel(128, 3, 900, 0, 0, 0, 1, 1)),
        (slot_number(1, 1, 5), channel(512, 100, 1023, 0, 1, 0, 1, 3)),
        (slot_number(2, 0, 11), channel(256, 7, 600, 0, 0, 1, 1, 2)),
        (slot_number(3, 0, 2), channel(4, 1, 500, 1, 0, 0, 1, 1)),
        (slot_number(3, 1, 2), channel(512, 255, 800, 1, 1, 0, 1, 5)),
        (slot_number(4, 0, 17), channel(64, 20, 700, 1, 0, 1, 1, 2)),
        (slot_number(5, 0, 6), channel(4, 2, 650, 2, 0, 0, 1, 1)),
        (slot_number(5, 1, 6), channel(512, 77, 950, 2, 1, 0, 1, 7)),
        (slot_number(4, 0, 21), channel(256, 200, 720, 2, 0, 1, 1, 9)),
        (slot_number(4, 1, 22), channel(32, 17, 1000, 2, 1, 0, 1, 4)),
        (slot_number(5, 0, 13), channel(256, 8, 880, 3, 0, 0, 1, 3)),
    ]
    for slot, parameters in plan:
        case.arm(slot, parameters, stream=Stream(parameters.qam))
    case.write(ADDRESS_CARRIER, 0x5, chip=36200)

    # after the sample, so carrier 1 stays off at chip 38,400
    case.write(ADDRESS_CARRIER, 0x7, chip=36900)
    case.read(ADDRESS_CARRIER, chip=37000)
    case.read(ADDRESS_CARRIER, chip=38600)
    for slot in (slot_number(5, 0, 13), slot_number(5, 0, 6)):
        case.read(ADDRESS_ACTIVE + 2 * slot + 1, chip=38000)
    case.read(ADDRESS_ACTIVE + 2 * slot_number(3, 0, 2) + 1, chip=38700)
    case.read(ADDRESS_STATUS, chip=39200, mask=0xF0F)
    return case


def resume(outputs=True, lanes=LANES, revision=BASE):
    case = Case("resume", 39300, 16, outputs, 0x2A0, lanes, revision)
    case.first = 35840
    case.scramble([5, 50, 150, 250])

    # no carrier is written before the strobe, so the block starts stopped
    plan = [
        (slot_number(0, 0, 3), channel(16, 5, 800, 0, 1, 0, 1, 1)),
        (slot_number(1, 1, 8), channel(256, 40, 1000, 1, 0, 1, 1, 2)),
        (slot_number(2, 0, 14), channel(512, 77, 900, 3, 1, 0, 1, 7)),
        (slot_number(3, 0, 20), channel(4, 3, 600, 0, 0, 0, 1, 1)),
        (slot_number(4, 1, 1), channel(64, 11, 700, 2, 0, 0, 1, 3)),
    ]
    for slot, parameters in plan:
        case.arm(slot, parameters, stream=Stream(parameters.qam))
    case.read(ADDRESS_STATUS, chip=2000, mask=0xF0F)
    case.read(ADDRESS_PENDING + 2 * slot_number(0, 0, 3) + 1, chip=2100)

    # sets armed and words sent while stopped
    case.arm(slot_number(5, 0, 9), channel(32, 7, 950, 1, 1, 1, 1, 4), chip=12000, stream=Stream(1))
    case.arm(slot_number(4, 1, 17), channel(128, 100, 1023, 3, 0, 0, 1, 9), chip=12000, stream=Stream(0))

    # 16QAM with no symbol at the switch-on, so its zero record is repeated
    starved = slot_number(5, 0, 5)
    case.arm(starved, channel(64, 21, 1000, 0, 1, 0, 1, 2), chip=12000, stream=Stream(1, hold=(0, 38600)))
    case.arm(slot_number(5, 1, 5), channel(16, 9, 600, 0, 0, 0, 1, 1), chip=12000, stream=Stream(0))

    # resume, then a second write that replaces the first before the sample
    case.write(ADDRESS_CARRIER, 0x3, chip=34000)
    case.arm(slot_number(2, 1, 14), channel(512, 78, 500, 3, 0, 0, 1, 2), chip=34500, stream=Stream(0))
    case.write(ADDRESS_CARRIER, 0xB, chip=36000)
    case.read(ADDRESS_STATUS, chip=36100, mask=0xF0F)
    case.read(ADDRESS_CARRIER, chip=37000)
    case.read(ADDRESS_ACTIVE + 2 * slot_number(0, 0, 3) + 1, chip=37100)

    # all masks but the sampled one zero, so the block keeps running into the frame start
    case.write(ADDRESS_CARRIER, 0x0, chip=37200)
    case.read(ADDRESS_STATUS, chip=37300, mask=0xF0F)
    case.read(ADDRESS_CARRIER, chip=37400)
    case.read(ADDRESS_CARRIER, chip=38600)
    case.read(ADDRESS_STATUS, chip=39200, mask=0xF0F)
    return case


def underrun_flags(outputs=True, lanes=LANES, revision=ECO):
    case = Case("underrun_flags", 3200, 18, outputs, lanes=lanes, revision=revision)
    case.scramble([21, 42, 84, 168])
    case.write(ADDRESS_CARRIER, 0x7)
    case.read(ADDRESS_UNDERRUN)
    background = [
        (slot_number(0, 0, 2), channel(8, 5, 600, 0, 1, 0, 1, 1)),
        (slot_number(0, 1, 17), channel(64, 30, 900, 1, 0, 1, 1, 4)),
        (slot_number(2, 0, 6), channel(128, 77, 1000, 2, 1, 0, 1, 3)),
        (slot_number(3, 1, 19), channel(16, 11, 750, 2, 0, 0, 1, 2)),
        (slot_number(5, 1, 0), channel(32, 13, 820, 0, 0, 1, 1, 5)),
    ]
    for slot, parameters in background:
        case.arm(slot, parameters, stream=Stream(parameters.qam))

    # carrier 3 is off, so its starved channel sends zero and sets no flag
    case.arm(slot_number(3, 0, 7), channel(8, 2, 700, 3, 0, 0, 1, 1))

    # Starved channels share their context slot with an SF 8 lane, so that
    # their refills are requested 8 chips ahead and a late word can arrive
    # between a boundary and the next request.

    # a clear before the request of the first underrun, which must read back set
    starved = slot_number(2, 1, 11)
    case.arm(starved - TIME_SLOTS, channel(8, 6, 610, 2, 0, 0, 1, 1), stream=Stream(0))
    case.arm(starved, channel(64, 9, 950, 0, 0, 0, 1, 2), stream=Stream(0, hold=(1, 1730)))
    case.write(ADDRESS_UNDERRUN, 0x1, chip=1450)
    case.read(ADDRESS_UNDERRUN, chip=1600)
    case.write(ADDRESS_UNDERRUN, 0xF, chip=1850)
    case.read(ADDRESS_UNDERRUN, chip=1950)

    # a 16QAM set on carrier 1 taken at an empty queue where a carrier 2
    # channel ends, with the SF 8 lane beside it started after the arm
    taken = slot_number(1, 0, 5)
    case.arm(taken + TIME_SLOTS, channel(8, 7, 580, 1, 1, 0, 1, 6), stream=Stream(1))
    case.arm(taken, channel(128, 70, 640, 2, 0, 0, 1, 1), stream=Stream(0, limit=1))
    case.arm(taken, channel(64, 33, 1000, 1, 1, 0, 1, 9), chip=1000, stream=Stream(1, hold=(0, 2434)))
    case.read(ADDRESS_UNDERRUN, chip=2450)
    case.write(ADDRESS_UNDERRUN, 0x2, chip=2500)
    case.read(ADDRESS_UNDERRUN, chip=2540)

    # sets armed about 330 chips before their boundary at chip 2,816 in one
    # context slot: one sends its first word at once and is taken with it,
    # the other underruns at the take
    case.arm(slot_number(5, 0, 20), channel(16, 3, 500, 0, 0, 0, 1, 11), chip=2455, stream=Stream(0),
             lead=280)
    case.arm(slot_number(5, 1, 20), channel(64, 17, 930, 2, 1, 0, 1, 11), chip=2455,
             stream=Stream(1, hold=(0, 2882)), lead=280)

    # both lanes of one context slot underrun in every refill from chip 2,816
    # on, and are cleared with the value read while they still underrun
    for side in (0, 1):
        parameters = channel(16, 12 + side, 870 - 90 * side, side, side, 0, 1, 10)
        case.arm(slot_number(4, side, 13), parameters, stream=Stream(side, limit=1))
    case.read(ADDRESS_UNDERRUN, chip=2950)
    case.write(ADDRESS_UNDERRUN, 0x7, chip=3000)
    case.read(ADDRESS_UNDERRUN, chip=3100)
    case.read(ADDRESS_STATUS, chip=3150, mask=0xF0F)
    return case


def request_flags(outputs=True, lanes=LANES, revision=METAL):
    case = Case("request_flags", 39000, 19, outputs, 0x3C0, lanes, revision)
    case.strobes.append(FRAME_CHIPS)
    case.scramble([7, 70, 140, 280])
    case.write(ADDRESS_CARRIER, 0x7)
    case.read(ADDRESS_UNDERRUN)
    background = [
        (slot_number(0, 0, 2), channel(8, 3, 640, 0, 0, 0, 1, 1)),
        (slot_number(1, 1, 4), channel(64, 40, 900, 1, 1, 0, 1, 2)),
        (slot_number(2, 0, 6), channel(128, 90, 1000, 2, 0, 1, 1, 3)),
        (slot_number(3, 1, 9), channel(32, 5, 780, 3, 1, 0, 1, 1)),
    ]
    for slot, parameters in background:
        case.arm(slot, parameters, stream=Stream(parameters.qam))

    # starved channels, each underrunning in every period once its words are used
    case.arm(slot_number(4, 0, 3), channel(16, 6, 950, 0, 1, 0, 1, 1), stream=Stream(1, limit=1))
    case.arm(slot_number(5, 1, 8), channel(64, 17, 820, 1, 0, 0, 1, 1), stream=Stream(0, limit=3))
    case.arm(slot_number(1, 0, 12), channel(8, 5, 700, 2, 0, 0, 1, 1), stream=Stream(0, limit=1))

    # carrier 0 requested off while it sends: its underruns and a take at an
    # empty queue set no flag until it is requested again. The SF 8 lane beside
    # the take makes room for its late words between two requests.
    case.arm(slot_number(2, 0, 15), channel(8, 1, 560, 1, 0, 0, 1, 1), stream=Stream(0))
    case.arm(slot_number(2, 1, 15), channel(64, 9, 600, 0, 0, 0, 1, 8), stream=Stream(0, hold=(0, 2570)))
    case.write(ADDRESS_CARRIER, 0x6, chip=1000)
    case.write(ADDRESS_UNDERRUN, 0xF, chip=1100)
    case.read(ADDRESS_UNDERRUN, chip=1300)
    case.read(ADDRESS_UNDERRUN, chip=2200)
    case.write(ADDRESS_CARRIER, 0x7, chip=2400)
    case.read(ADDRESS_UNDERRUN, chip=2600)

    # both lanes of one context slot underrun in one refill, carrier 1 requested off
    for side in (0, 1):
        parameters = channel(16, 12 + side, 870 - 90 * side, side, side, 0, 1, 10)
        case.arm(slot_number(3, side, 13), parameters, stream=Stream(side, limit=1))
    case.write(ADDRESS_CARRIER, 0x5, chip=2700)
    case.write(ADDRESS_UNDERRUN, 0xF, chip=2900)
    case.read(ADDRESS_UNDERRUN, chip=3000)
    case.write(ADDRESS_CARRIER, 0x7, chip=3100)
    case.read(ADDRESS_UNDERRUN, chip=3500)

    # Around the sample at chip 36,352: carriers 0 and 1 requested off and
    # carrier 3 on before it, carrier 1 on and carrier 3 off again after it.
    # Carrier 3 then sends from chip 38,400 for one frame with its request off.
    case.arm(slot_number(0, 1, 20), channel(16, 2, 990, 3, 0, 0, 1, 1), stream=Stream(0, limit=1))
    case.write(ADDRESS_CARRIER, 0xC, chip=36000)
    case.write(ADDRESS_UNDERRUN, 0xF, chip=36100)
    case.read(ADDRESS_UNDERRUN, chip=36300)
    case.write(ADDRESS_CARRIER, 0x6, chip=36600)
    case.read(ADDRESS_UNDERRUN, chip=37000)
    case.read(ADDRESS_CARRIER, chip=37010)
    case.write(ADDRESS_UNDERRUN, 0xF, chip=38500)
    case.read(ADDRESS_CARRIER, chip=38600)
    case.read(ADDRESS_UNDERRUN, chip=38700)
    case.read(ADDRESS_STATUS, chip=38900, mask=0xF0F)
    return case


BUILDERS = {
    "workload": workload,
    "sttd_sf512": sttd_sf512,
    "swaps": swaps,
    "underrun": underrun,
    "random1": lambda outputs=True, lanes=LANES, revision=BASE: random_case("random1", 101, outputs, lanes, revision),
    "random2": lambda outputs=True, lanes=LANES, revision=BASE: random_case("random2", 202, outputs, lanes, revision,
                                                                          coherent=True),
    "sf4_full": sf4_full,
    "sf4_pairs": sf4_pairs,
    "sf4_takes": lambda outputs=True, lanes=LANES, revision=BASE: sf4_pairs(outputs, lanes, takes=True,
                                                                           revision=revision),
    "sf4_takes_full": sf4_takes_full,
    "sf4_packed": sf4_codes,
    "sf4_spread": lambda outputs=True, lanes=LANES, revision=BASE: sf4_codes(outputs, lanes, revision, spread=True),
    "sf4_packed_full": lambda outputs=True, lanes=LANES, revision=BASE: sf4_codes(outputs, lanes, revision,
                                                                                full=True),
    "sf4_spread_full": lambda outputs=True, lanes=LANES, revision=BASE: sf4_codes(outputs, lanes, revision,
                                                                                spread=True, full=True),
    "sf4_port_packed": lambda outputs=True, lanes=LANES, revision=BASE: sf4_codes(outputs, lanes, revision,
                                                                                port=True),
    "sf4_port_spread": lambda outputs=True, lanes=LANES, revision=BASE: sf4_codes(outputs, lanes, revision,
                                                                                spread=True, port=True),
    "sf4_partners": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 4),
    "sf8_partners": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 8),
    "sf16_partners": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 16),
    "sf4_partners_full": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 4,
                                                                                  full=True),
    "sf8_partners_full": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 8,
                                                                                  full=True),
    "sf16_partners_full": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 16,
                                                                                   full=True),
    "sf4_partners_spread": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 4,
                                                                                    spread=True),
    "sf8_partners_spread": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 8,
                                                                                    spread=True),
    "sf16_partners_spread": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 16,
                                                                                     spread=True),
    "sf4_partners_spread_full": lambda outputs=True, lanes=LANES, revision=BASE: partners(
        outputs, lanes, revision, 4, full=True, spread=True),
    "sf8_partners_spread_full": lambda outputs=True, lanes=LANES, revision=BASE: partners(
        outputs, lanes, revision, 8, full=True, spread=True),
    "sf16_partners_spread_full": lambda outputs=True, lanes=LANES, revision=BASE: partners(
        outputs, lanes, revision, 16, full=True, spread=True),
    "sf4_partners_ring": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 4,
                                                                                  ring=True),
    "sf8_partners_spaced7": lambda outputs=True, lanes=LANES, revision=BASE: partners(outputs, lanes, revision, 8,
                                                                                     spacing=PACING_SPACING),
    "sf4_port_packed_spaced": lambda outputs=True, lanes=LANES, revision=BASE: sf4_codes(
        outputs, lanes, revision, port=True, spacing=WORDS_FIRST_SPACING),
    "sf4_port_spread_spaced": lambda outputs=True, lanes=LANES, revision=BASE: sf4_codes(
        outputs, lanes, revision, spread=True, port=True, spacing=WORDS_FIRST_SPACING),
    "every_sf": every_sf,
    "rearm_odd": rearm,
    "rearm_even": lambda outputs=True, lanes=LANES, revision=BASE: rearm(outputs, lanes, revision, phase=0),
    "carrier": carrier,
    "resume": resume,
    "underrun_flags": underrun_flags,
    "request_flags": request_flags,
    "ring_cuts": ring_cuts,
    "arm_lead": arm_lead,
}

# Cases that a revision adds. Every other case is written for a revision only
# where its files differ from those of the revision before it.
OWN_CASES = {BASE: [], ECO: ["underrun_flags", "arm_lead"], METAL: ["request_flags"]}
PREVIOUS = {ECO: BASE, METAL: ECO}

# Cases built for another lane count, in tests/cases/lanes<N>, where a case
# is kept only if its files differ from those at 12 lanes. At 16 lanes
# sf4_takes is left out: its 32 SF 4 channels lie beyond the code trees, and
# the scheduler misses that burst from 14 lanes on. sf4_takes_full is the
# same load built to expect that miss.
LANE_CASES = {16: ["workload", "sttd_sf512", "swaps", "underrun", "random1", "sf4_full", "sf4_packed",
                   "sf4_spread", "every_sf", "rearm_odd", "rearm_even", "carrier", "resume", "sf4_partners",
                   "sf8_partners", "sf16_partners", "sf4_partners_full", "sf8_partners_full", "sf16_partners_full",
                   "ring_cuts", "sf4_partners_spread", "sf8_partners_spread", "sf16_partners_spread",
                   "sf4_partners_spread_full", "sf8_partners_spread_full", "sf16_partners_spread_full",
                   "sf4_partners_ring", "sf4_packed_full", "sf4_spread_full", "sf4_takes_full",
                   "sf8_partners_spaced7"]}
LANE_ONLY = ["sf4_packed", "sf4_spread", "every_sf", "rearm_odd", "rearm_even", "sf4_takes_full"]


def build(name, outputs=True, lanes=LANES, revision=BASE):
    return BUILDERS[name](outputs, lanes, revision=revision).run()


# The files that the bench plays where a case has no folder of its own, and
# whether a folder of its own would be found. At another lane count the
# bench of a revision looks for lanes<N>/NAME below the revision's folder
# only where tests/cases/lanes<N>/NAME holds a base case, and otherwise plays
# the revision's 12-lane case.
def fallback(name, lanes, revision):
    if lanes == LANES:
        if revision == BASE or name in OWN_CASES[revision]:
            return None, None, True
        return build(name, revision=PREVIOUS[revision]), f"the {PREVIOUS[revision]} revision", True
    if revision == BASE:
        if name in LANE_ONLY:
            return None, None, True
        return build(name), f"at {LANES} lanes", True
    if os.path.isfile(os.path.join(CASES, f"lanes{lanes}", name, "meta.hex")):
        return build(name, lanes=lanes, revision=PREVIOUS[revision]), f"the {PREVIOUS[revision]} revision", True
    return build(name, revision=revision), f"the {revision} revision at {LANES} lanes", False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--revision", choices=list(REVISIONS), default=BASE)
    parser.add_argument("--output", help="default tests/cases, tests/cases/REVISION for the ECO and metal revisions, "
                        "and lanes<N> below them at another lane count")
    parser.add_argument("--lanes", type=int, default=LANES)
    arguments = parser.parse_args()
    revision = arguments.revision
    revisions = list(REVISIONS)[:list(REVISIONS).index(revision) + 1]
    lanes = arguments.lanes
    if lanes == LANES:
        names = [name for name in BUILDERS if (any(name in OWN_CASES[r] for r in revisions)
                                               or not any(name in cases for cases in OWN_CASES.values()))
                 and name not in LANE_ONLY]
    else:
        names = LANE_CASES.get(lanes, []) + [name for r in revisions for name in OWN_CASES[r]]
    names = arguments.names or names
    output = arguments.output or os.path.join(CASES, *([revision] if revision != BASE else []),
                                              *([f"lanes{lanes}"] if lanes != LANES else []))
    missed = 0
    for name in names:
        case = build(name, lanes=arguments.lanes, revision=revision)
        folder = os.path.join(output, name)
        summary = case.summary()
        reference, source, found = None, None, True
        if lanes == LANES or arguments.output is None:
            reference, source, found = fallback(name, lanes, revision)
        if reference is not None and case.files() == reference.files():
            if os.path.isdir(folder):
                shutil.rmtree(folder)
            print(f"{summary}, the same files as {source}")
            continue
        if not found:
            print(f"{name}: differs from {source}, which the bench plays because lanes{lanes}/{name} holds no "
                  f"base case, so nothing was written", file=sys.stderr)
            missed += 1
            continue
        case.write_files(folder)
        print(summary)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
