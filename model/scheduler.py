#!/usr/bin/env python3
import heapq
import math
import sys
import time
from collections import deque

import make_cases as cases
from csum_model import (ADDRESS_ACTIVE, ADDRESS_CARRIER, ADDRESS_PENDING, CHIP_CYCLES, LANES, QUEUE_WORDS,
                        SETTLE_CHIPS, SLOT_WORDS, TIME_SLOTS, ParameterSet, RingWrite)

BUFFER_ENTRIES = 3
WINDOW_READS = (24, 25, 26)
WRITE_DELAY = 3
QUEUE_SLOTS = QUEUE_WORDS // SLOT_WORDS

# An accepted word must be in its queue within the 32 chips that the symbol
# deadline allows for it. A ring access must be done within 1,200 cycles,
# of which about 16 ring cycles go to the node and the crossing.
WORD_LIMIT = 32 * CHIP_CYCLES
RING_LIMIT = 1200
RING_OVERHEAD = math.ceil(16 * 40.0 / 8.68)

# The specification gives no pipeline latencies. The model assumes two
# cycles from an SRAM read to the use of its data and two cycles on the
# write broadcast. A refill issues in a cycle in which the first SRAM it
# reads is free (active, or pending where both lanes are idle), and its
# other accesses take the next free cycles of their SRAMs.
READ_DELAY = 2
BROADCAST_DELAY = 2


class Port:
    def __init__(self, name):
        self.name = name
        self.booked = set()
        self.accesses = 0
        self.windows = {}

    def free(self, cycle):
        return cycle not in self.booked

    def book(self, earliest):
        cycle = earliest
        while cycle in self.booked:
            cycle += 1
        self.booked.add(cycle)
        self.accesses += 1
        window = cycle // (256 * CHIP_CYCLES)
        self.windows[window] = self.windows.get(window, 0) + 1
        return cycle

    def prune(self, cycle):
        if len(self.booked) > 4096:
            self.booked = {booked for booked in self.booked if booked >= cycle}


class Scheduler:
    def __init__(self, model, idle_active=0):
        self.model = model
        self.idle_active = idle_active
        self.pairs = model.pairs
        self.active = Port("active")
        self.pending = Port("pending")
        self.queues = [Port(f"queue {index}") for index in range(model.queue_srams)]
        self.broadcast = Port("broadcast")
        self.context = [Port(f"context {pair}") for pair in range(self.pairs)]

    def run(self):
        model = self.model
        chips = model.chips
        end = CHIP_CYCLES * chips
        requests = sorted(((refill.raise_time, index, refill) for index, refill in enumerate(model.refills)),
                          key=lambda item: item[:2])
        words = deque(sorted(((word.time, word) for word in model.words
                              if 0 <= word.time < end and word.slot < model.slot_count),
                             key=lambda item: item[0]))
        rings = deque(sorted(((event.time, self.active if event.address >= ADDRESS_ACTIVE else self.pending,
                               2 if isinstance(event, RingWrite) else 1)
                              for event in model.ring_events
                              if 0 <= event.time < end
                              and ADDRESS_PENDING <= event.address < ADDRESS_ACTIVE + 2 * model.slot_count),
                             key=lambda item: item[0]))
        waiting = [[] for _ in range(self.pairs)]
        buffers = [deque() for _ in range(self.pairs)]
        inputs = deque()
        ring_queue = deque()
        self.worst = None
        self.late = 0
        self.served = 0
        self.settling = {chip: [0, CHIP_CYCLES * chip] for chip in model.resumes}
        self.deepest = [0] * self.pairs
        self.most_waiting = 0
        self.input_wait = 0
        self.ring_wait = 0
        self.slow_wait = 0
        next_request = 0
        cycle = 0
        stage = None
        ring_stage = None
        ring_free = 0
        while cycle < end + 600 * CHIP_CYCLES:
            while next_request < len(requests) and requests[next_request][0] < cycle:
                refill = requests[next_request][2]
                heapq.heappush(waiting[refill.pair], (refill.pslot, refill.time_slot, next_request, refill))
                next_request += 1
            while words and words[0][0] <= cycle:
                inputs.append(words.popleft())
            while rings and rings[0][0] <= cycle:
                ring_queue.append(rings.popleft())
            count = sum(len(queue) for queue in waiting)
            self.most_waiting = max(self.most_waiting, count)

            # issue the nearest deadline
            best = None
            for pair in range(self.pairs):
                if waiting[pair] and len(buffers[pair]) < BUFFER_ENTRIES:
                    head = waiting[pair][0]
                    key = (head[0], pair, head[1])
                    if best is None or key < best[0]:
                        best = (key, pair)
            if best is not None:
                pair = best[1]
                refill = waiting[pair][0][3]
                if (self.active if self.reads_active(refill) else self.pending).free(cycle):
                    heapq.heappop(waiting[pair])
                    if refill.pslot >= 128:
                        self.slow_wait = max(self.slow_wait, cycle - refill.raise_time)
                    buffers[pair].append((self.issue(refill, cycle), refill))

            # input unit and ring, on cycles no refill holds
            if stage is None and inputs:
                stage = [inputs.popleft(), 0]
            if stage is not None:
                word = stage[0][1]
                if stage[1] == 0 and self.active.free(cycle) and self.pending.free(cycle):
                    self.active.book(cycle)
                    self.pending.book(cycle)
                    stage[1] = cycle + READ_DELAY
                elif stage[1] and cycle >= stage[1]:
                    queue = self.queues[word.slot // QUEUE_SLOTS]
                    if self.pending.free(cycle) and (not word.accepted or queue.free(cycle)):
                        self.pending.book(cycle)
                        if word.accepted:
                            queue.book(cycle)
                        self.input_wait = max(self.input_wait, cycle - stage[0][0])
                        stage = None
            # one ring access in flight at a time, a write being a read-modify-write
            if ring_stage is None and ring_queue and cycle >= ring_free:
                arrival, port, accesses = ring_queue.popleft()
                ring_stage = [max(arrival, ring_free), port, accesses]
            if ring_stage is not None and ring_stage[1].free(cycle):
                ring_stage[1].book(cycle)
                ring_stage[2] -= 1
                if ring_stage[2] == 0:
                    self.ring_wait = max(self.ring_wait, cycle + 1 - ring_stage[0])
                    ring_free = cycle + 1
                    ring_stage = None

            # write window
            if cycle % CHIP_CYCLES in WINDOW_READS:
                for pair in range(self.pairs):
                    buffer = buffers[pair]
                    self.deepest[pair] = max(self.deepest[pair], len(buffer))
                    if buffer and buffer[0][0] <= cycle:
                        _, refill = buffer.popleft()
                        self.context[pair].book(cycle)
                        done = self.context[pair].book(cycle + WRITE_DELAY)
                        self.finish(refill, done)

            if cycle % 1024 == 0:
                for port in [self.active, self.pending, self.broadcast] + self.queues:
                    port.prune(cycle)
            idle = (not any(waiting) and not any(buffers) and stage is None and ring_stage is None
                    and not inputs and not ring_queue)
            if idle:
                upcoming = [requests[next_request][0] + 1] if next_request < len(requests) else []
                upcoming += [words[0][0]] if words else []
                upcoming += [rings[0][0]] if rings else []
                if not upcoming:
                    break
                cycle = max(cycle + 1, min(upcoming))
            else:
                cycle += 1
        self.unserved = len(requests) - self.served
        return self

    def reads_active(self, refill):
        return any(not lane.idle or self.idle_active for _, lane in self.rebuilt(refill))

    def issue(self, refill, cycle):
        ready = cycle
        writes = []
        for number, lane in self.rebuilt(refill):
            pending_read = self.pending.book(cycle)
            data = pending_read + READ_DELAY
            if not lane.idle or self.idle_active:
                data = max(data, self.active.book(cycle) + READ_DELAY)
                if not lane.idle or lane.take:
                    writes.append(lane)
            elif lane.take:
                # an idle lane reads its active word (read pointer) only once the pending word shows a take
                data = self.active.book(data) + READ_DELAY
                writes.append(lane)
            if lane.queue_read:
                queue = self.queues[number // QUEUE_SLOTS]
                data = queue.book(data) + READ_DELAY
            ready = max(ready, data)
        for lane in writes:
            self.active.book(ready)
            if lane.take:
                self.pending.book(ready)
        sent = self.broadcast.book(ready + 1)
        return sent + BROADCAST_DELAY

    def rebuilt(self, refill):
        for side, lane in enumerate(refill.lanes):
            if lane is not None:
                yield TIME_SLOTS * (2 * refill.pair + side) + refill.time_slot, lane

    def settle_window(self, refill):
        resumes = [chip for chip in self.settling if CHIP_CYCLES * chip <= refill.raise_time]
        return max(resumes) if resumes else None

    def finish(self, refill, done):
        self.served += 1
        deadline = CHIP_CYCLES * refill.flip + refill.time_slot
        slack = (deadline - done) / CHIP_CYCLES
        resume = self.settle_window(refill)
        if resume is not None:
            settle = self.settling[resume]
            if done >= deadline and refill.flip < resume + SETTLE_CHIPS:
                settle[0] += 1
                settle[1] = max(settle[1], done)
                return
            if refill.raise_time < CHIP_CYCLES * (resume + 1):
                settle[1] = max(settle[1], done)
        if done >= deadline:
            self.late += 1
        if refill.flip < self.model.chips and (self.worst is None or slack < self.worst[0]):
            self.worst = (slack, refill)

    def settled(self):
        return all(rebuilt <= CHIP_CYCLES * (resume + SETTLE_CHIPS) for resume, (_, rebuilt) in self.settling.items())

    def report(self, name, seconds):
        chips = self.model.chips
        total = CHIP_CYCLES * chips
        ports = [self.active, self.pending] + self.queues + [self.broadcast]
        use = ", ".join(f"{port.name} {100 * port.accesses / total:.1f}% "
                        f"(peak {100 * max(port.windows.values(), default=0) / (256 * CHIP_CYCLES):.1f}%)"
                        for port in ports)
        context = max(port.accesses for port in self.context) / 2 / chips
        slack, refill = self.worst
        print(f"{name}")
        print(f"  refills {self.served}, late {self.late}, unserved {self.unserved}, "
              f"worst slack {slack:.2f} chips (pair {refill.pair} slot {refill.time_slot} flip {refill.flip} "
              f"Pslot {refill.pslot})")
        print(f"  SRAM cycles used: {use}")
        print(f"  busiest lane pair {context:.2f} refills per chip, buffer depth at most "
              f"{max(self.deepest)}, requests waiting at most {self.most_waiting}, "
              f"Pslot 128 and above served within {self.slow_wait / CHIP_CYCLES:.1f} chips, "
              f"input word done within {self.input_wait} cycles (limit {WORD_LIMIT}), "
              f"ring access within {self.ring_wait + RING_OVERHEAD} cycles (limit {RING_LIMIT}) [{seconds:.1f} s]")
        for resume, (missed, rebuilt) in sorted(self.settling.items()):
            print(f"  resume at chip {resume}: {missed} refills missed their flip in the first {SETTLE_CHIPS} chips "
                  f"(resume settling), every record rebuilt within "
                  f"{(rebuilt - CHIP_CYCLES * resume) / CHIP_CYCLES:.1f} chips")
        return (self.late == 0 and self.unserved == 0 and self.input_wait <= WORD_LIMIT
                and self.ring_wait + RING_OVERHEAD <= RING_LIMIT and self.settled())


# scenarios

def simple_case(name, chips, seed=1, lanes=LANES):
    case = cases.Case(name, chips, seed, outputs=False, lanes=lanes)
    case.scramble([0, 0, 0, 0])
    case.write(ADDRESS_CARRIER, 0xF)
    return case


def sf4_pairs(pairs, lanes=LANES, chips=1536):
    case = simple_case(f"{4 * pairs} SF 4 channels, four per pair in slots 20 to 23 of lane A, pairs 0 to {pairs - 1}, "
                       f"{lanes} lanes", chips, lanes=lanes)
    for pair in range(pairs):
        for index, k in enumerate(range(20, 24)):
            parameters = cases.channel(4, index, 1000, pair % 4, 1, 0, 1, 1)
            case.arm(cases.slot_number(pair, 0, k), parameters, stream=cases.Stream(1))

    # parameter reads that meet the refill bursts
    for chip in range(509, chips - 4, 256):
        case.read(ADDRESS_ACTIVE + 2 * cases.slot_number(pairs - 1, 0, 23), chip=chip)
    return case


def mixed_pair():
    case = simple_case("a pair of mixed SFs at full rate, SF 4 to 512 sharing slots", 3072)
    sfs = cases.WORKLOAD_PAIRS[1]
    places = [(side, k) for k in range(TIME_SLOTS) for side in (0, 1)]
    for (sf, code), (side, k) in zip(sorted(cases.allocate_codes(sfs, case.rng)), places):
        parameters = cases.random_channel(case.rng, sf, code)
        case.arm(cases.slot_number(0, side, k), parameters, stream=cases.Stream(parameters.qam))
    return case


def odd_even_sf512():
    case = simple_case("odd and even SF 512 offsets in every slot of every pair", 3072)
    for pair in range(case.model.pairs):
        for k in range(TIME_SLOTS):
            for side in (0, 1):
                code = 2 * k + side
                parameters = cases.channel(512, code, 700, pair % 4, side, 0, 1, 2 + side + 10 * (k % 5))
                case.arm(cases.slot_number(pair, side, k), parameters, stream=cases.Stream(side))
    return case


def idle_armed():
    case = simple_case("idle slots with armed sets, takes spread over ten boundaries", 2900)
    for slot in range(case.model.slot_count):
        offset = 10 * (slot % 14) + slot % 10
        sf = 256 if slot % 3 else 512
        parameters = cases.channel(sf, slot % sf, 600, slot % 4, slot & 1, 0, 1, offset)
        case.arm(slot, parameters, stream=cases.Stream(slot & 1))
    return case


def running_swaps(lanes=LANES):
    slots = TIME_SLOTS * lanes
    case = simple_case(f"{slots} running channels swapped at one slot boundary (chip 3840), {lanes} lanes", 4096,
                       lanes=lanes)
    rng = case.rng
    for pair in range(case.model.pairs):
        sfs = [128] * 16 + [256] * 16 + [512] * 16
        for (sf, code), (side, k) in zip(cases.allocate_codes(sfs, rng),
                                         [(side, k) for k in range(TIME_SLOTS) for side in (0, 1)]):
            parameters = cases.random_channel(rng, sf, code, 0.3, offsets=[1])
            case.arm(cases.slot_number(pair, side, k), parameters, stream=cases.Stream(parameters.qam))
    return case


def resume_probe():
    # every flip of every slot falls on a multiple of 256 chips
    resume = 160 * 256 - 24
    case = simple_case(f"SF 256 channels in every slot stopped at chip 38,400 and resumed at chip {resume}, "
                       f"24 chips before a flip", resume + SETTLE_CHIPS + 256)
    for slot in range(case.model.slot_count):
        parameters = cases.channel(256, slot // 4, 600, slot % 4, slot & 1, 0, 1, 1 + slot % 10)
        case.arm(slot, parameters, stream=cases.Stream(slot & 1))
    case.write(ADDRESS_CARRIER, 0, chip=1000)
    case.write(ADDRESS_CARRIER, 0xF, chip=resume - 1)
    return case


def arm_all(case, chip, offset):
    # written straight into the model, since two ring writes for every slot would not fit the case
    model = case.model
    time = CHIP_CYCLES * chip
    for slot in range(model.slot_count):
        old = model.slots[slot].active
        new = ParameterSet(old.node, (old.gain * 7 + 1) % 1024, (old.carrier + 1) % 4, old.qam, old.sttd, 0, offset)
        model.post(RingWrite(time, ADDRESS_PENDING + 2 * slot, new.low_word()))
        model.post(RingWrite(time, ADDRESS_PENDING + 2 * slot + 1, new.offset))


def run_case(case, before=None):
    case.prestart()
    model = case.model
    model.start()
    for chip in range(case.chips):
        if before and chip == before[0]:
            model.strict = False
            before[1](case)
        case.emit_ring(chip)
        case.emit_word(chip)
        model.step()
        if before and chip == before[0] + 1:
            model.strict = True
    return case


def swapped(lanes=LANES):
    return run_case(running_swaps(lanes), (1300, lambda case: arm_all(case, 1300, 5)))


def full_load(lanes=LANES):
    return run_case(sf4_pairs(lanes // 2, lanes))


def scenarios(other_sizes):
    yield "four SF 4 channels in one pair", lambda: run_case(sf4_pairs(1))
    yield "sixteen SF 4 channels, four per pair", lambda: run_case(sf4_pairs(4))
    yield "mixed pair", lambda: run_case(mixed_pair())
    yield "odd and even SF 512", lambda: run_case(odd_even_sf512())
    yield "idle slots with armed sets", lambda: run_case(idle_armed())
    yield "running swaps", swapped
    yield "SF 256 everywhere, resume 24 chips before a flip", lambda: run_case(resume_probe())
    for name in cases.BUILDERS:
        yield f"case {name}", lambda name=name: cases.build(name, outputs=False)
    yield f"{2 * LANES} SF 4 channels, four in every pair", full_load
    if not other_sizes:
        return
    for lanes in (16, 20):
        yield f"{lanes} lanes: running swaps", lambda lanes=lanes: swapped(lanes)
        yield f"{lanes} lanes: {2 * lanes} SF 4 channels, four in every pair", lambda lanes=lanes: full_load(lanes)


def variants(other_sizes):
    global BUFFER_ENTRIES
    print("SF 4 channels, four in every pair, with other buffer depths and idle-lane accesses:")
    for lanes in (LANES, 16, 20) if other_sizes else (LANES,):
        model = full_load(lanes).model
        for entries in (2, 3):
            for idle in (1, 0):
                BUFFER_ENTRIES = entries
                scheduler = Scheduler(model, idle).run()
                print(f"  {lanes} lanes, {entries} buffer entries, {idle} active access per idle-lane rebuild: "
                      f"late {scheduler.late}, worst slack {scheduler.worst[0]:.2f} chips")
    BUFFER_ENTRIES = 3


def main():
    # the built lane count by default, every accepted lane count with --all-sizes
    other_sizes = "--all-sizes" in sys.argv[1:]
    missed = []
    table = []
    for label, build in scenarios(other_sizes):
        began = time.time()
        case = build()
        scheduler = Scheduler(case.model).run()
        if not scheduler.report(label if label.startswith("case") else case.name, time.time() - began):
            missed.append(label)
        settling = scheduler.settling.items()
        settle = sum(count for _, (count, _) in settling)
        rebuilt = max(((done - CHIP_CYCLES * resume) / CHIP_CYCLES for resume, (_, done) in settling), default=None)
        table.append((label, scheduler.worst[0], scheduler.late, settle, rebuilt, scheduler.input_wait,
                      scheduler.ring_wait + RING_OVERHEAD))
    variants(other_sizes)
    print(f"{'scenario':52} {'worst slack':>11} {'late':>5} {'settle':>6} {'rebuilt':>7} {'word':>5} {'ring':>5}")
    for label, slack, late, settle, rebuilt, word, ring in table:
        rebuilt = "-" if rebuilt is None else f"{rebuilt:.1f}"
        print(f"{label:52} {slack:11.2f} {late:5} {settle:6} {rebuilt:>7} {word:5} {ring:5}")
    if missed:
        print("missed: " + ", ".join(missed))
        return 1
    print("no deadline missed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
