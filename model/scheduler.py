#!/usr/bin/env python3
import bisect
import heapq
import math
import random
import sys
import time
from collections import deque
from concurrent.futures import ProcessPoolExecutor

import make_cases as cases
from csum_model import (ADDRESS_ACTIVE, ADDRESS_CARRIER, ADDRESS_PENDING, CHIP_CYCLES, CORE_PS, LANES,
                        QUEUE_WORDS, RING_PS, SETTLE_CHIPS, SLOT_WORDS, TIME_SLOTS, ParameterSet, RingRead,
                        RingWrite, Word)

BUFFER_ENTRIES = 3
WINDOW_READS = (24, 25, 26)
WRITE_DELAY = 3
QUEUE_SLOTS = QUEUE_WORDS // SLOT_WORDS

# An accepted word must be in its queue within the 32 chips that the symbol
# deadline allows for it. A ring access must be done within 1,200 cycles of
# its acceptance.
WORD_LIMIT = 32 * CHIP_CYCLES
RING_LIMIT = 1200

# pipeline latencies of the RTL, in cycles
# A request can have its first lane operation REQUEST_DELAY + 1 cycles after
# its slot read. A lane operation reads the parameter SRAMs in its cycle and
# writes them WRITE_BACK cycles later, and the refill is in its lane pair's
# buffer DELIVERY cycles after its last lane operation. A pair shows a new
# candidate SIT_OUT cycles after a grant, and CREDIT_DELAY cycles after a
# window write frees one of its buffer entries.
REQUEST_DELAY = 6
WRITE_BACK = 4
DELIVERY = 9
SIT_OUT = 3
CREDIT_DELAY = 3

# input words and ring accesses take turns in one access unit, whose
# read-modify-writes write ACCESS_WRITE cycles after the read
ACCESS_CYCLES = 4
ACCESS_WRITE = 3

# Refills of the shortest slot period go ahead of input words and ring
# accesses at every lane count, because the hardest 4-chip burst with the
# port at full rate needs the cycles that its words would take. A word may
# then wait for the burst, up to three chips. With --words-first the builds
# below 16 lanes serve words first, as the 12-lane revisions of release 1.1 do.
URGENT_PSLOT = 4
URGENT_WORD_GAP = 3 * CHIP_CYCLES
WORDS_FIRST_BELOW = 16

# The clearing sweep holds both parameter SRAMs for its 512 cycles after a
# core reset. The input buffer holds two words behind the port register.
SWEEP_CYCLES = 512
INPUT_ENTRIES = 2

# the port's sustained rate is counted in windows of one 4-chip period
WINDOW_CYCLES = 4 * CHIP_CYCLES

# The input unit holds sym_ready low for PORT_SPACING cycles after each taken
# word. A taken word passes the port register and reaches the input buffer
# PORT_DELAY cycles later, and its entry is freed only ACCESS_WRITE cycles
# after its access starts. Ready is a flop, so it rises READY_DELAY cycles
# after the clearing sweep ends.
PORT_SPACING = 8
PORT_DELAY = 2
READY_DELAY = 2


# ring node and crossing, in ps and in edges of the two clocks
# A packet takes nine bytes and an idle byte. The node samples the first byte
# on the ring edge after the master drives it and decides on the status byte,
# eight edges later, which is also the edge on which it raises its request.
# A write or read packet is accepted only if the command byte, seven edges
# before the status byte, found the node idle.
PACKET_PS = 10 * RING_PS
STATUS_PS = 8 * RING_PS
COMMAND_PS = 7 * RING_PS

# The request reaches the access unit CROSS_IN cycles after the first core
# edge that follows the status byte: two synchronizer edges, the start, the
# parameter request and the access unit's ring flag. A register access is
# acknowledged LOCAL_ACK edges after that edge, and a parameter access on the
# edge that ends cycle go + ACCESS_ACK. The node drops its request on the
# ACK_EDGES-th ring edge after the acknowledge rises, the core drops the
# acknowledge on the RELEASE_EDGES-th core edge after the first one that
# follows, and the node is idle again for a command byte on the ACK_EDGES-th
# ring edge after that.
CROSS_IN = 5
LOCAL_ACK = 3
ACCESS_ACK = 4
ACK_EDGES = 3
RELEASE_EDGES = 2

# After a cut the bench sends the read on a fixed timing, with its status
# byte 15 ring edges after the last edge before the reset, and the core
# starts it only once the cut write has left the access unit, so that it
# reaches the unit no earlier than CUT_START cycles after that write's start.
CUT_READ_PS = 15 * RING_PS
CUT_START = 8


def core_edge_after(time):
    return time // CORE_PS + 1


def ring_edge_after(phase, time):
    return phase + RING_PS * ((time - phase) // RING_PS + 1)


def parameter_access(event, slots):
    # the register block hands only these to the scheduler
    page = event.address >> 12
    slot = (event.address & 0xFFF) >> 1
    write = isinstance(event, RingWrite)
    return page in (ADDRESS_PENDING >> 12, ADDRESS_ACTIVE >> 12) and slot < slots and not (
        write and page == ADDRESS_ACTIVE >> 12)


class RingNode:
    # The bench's ring master and the block's node. The master sends one job
    # at a time, each no earlier than its start cycle: an access with the
    # fetches that poll it until done, a stream of packets back to back with
    # those fetches after its last packet, or a write cut by a ring reset with
    # the read after it. Every packet follows the previous one by PACKET_PS.
    # The node takes a write or read only while no access is in flight, so in
    # a stream it answers the packets in between busy.
    def __init__(self, events, slots, phase, floods=(), ready=None):
        self.phase = phase
        self.ready = ready
        self.slots = slots
        self.jobs = sorted(self.jobs_of(events) + [("stream", first, [(True, False, True)] * (
            (last - first) * CORE_PS // PACKET_PS)) for first, last in floods], key=lambda job: job[1])
        self.master = None
        self.idle = None
        self.longest = 0
        self.accepted = 0
        self.refused = 0
        self.steps = self.play()
        self.waiting = next(self.steps, None)

    def jobs_of(self, events):
        jobs = []
        stream = None
        reads = {id(event.after): event for event in events if isinstance(event, RingRead) and event.after}
        for event in events:
            if isinstance(event, RingRead) and event.after:
                continue
            access = (parameter_access(event, self.slots), event.address >= ADDRESS_ACTIVE,
                      isinstance(event, RingWrite))
            start = event.time if getattr(event, "start", None) is None else event.start
            if getattr(event, "streamed", False):
                if stream is None:
                    stream = ("stream", start, [])
                    jobs.append(stream)
                stream[2].append(access)
                continue
            stream = None
            if getattr(event, "cut", None) is not None:
                read = reads[id(event)]
                jobs.append(("cut", start, [access, (parameter_access(read, self.slots),
                                                     read.address >= ADDRESS_ACTIVE, False)], event.cut))
            else:
                jobs.append(("access", start, [access]))
        return jobs

    def first_status(self, start):
        # The bench's task wakes on the falling core edge of cycle start, the
        # master drives the first byte on the next falling ring edge, and the
        # node samples it half a ring cycle later.
        status = ring_edge_after(self.phase, CORE_PS * start - CORE_PS // 2 + RING_PS // 2) + STATUS_PS
        return status if self.master is None else max(status, self.master)

    def accepts(self, status):
        command = status - COMMAND_PS
        return (self.idle is None or command >= self.idle) and (self.ready is None or status >= self.ready)

    def access(self, status, parameter, active, write, arrival=None):
        # one accepted access, yielding a parameter access to the scheduler,
        # which sends back the cycle of its start; returns its done edge
        self.accepted += 1
        edge = core_edge_after(status)
        if parameter:
            arrival = edge + CROSS_IN if arrival is None else max(edge + CROSS_IN, arrival)
            start = arrival if arrival < 0 else (yield arrival, active, write)
            acknowledge = CORE_PS * (start + ACCESS_ACK)
        else:
            start = None
            acknowledge = CORE_PS * (edge + LOCAL_ACK)
        done = ring_edge_after(self.phase, acknowledge) + (ACK_EDGES - 1) * RING_PS
        released = CORE_PS * (core_edge_after(done) + RELEASE_EDGES)
        self.idle = ring_edge_after(self.phase, released) + (ACK_EDGES - 1) * RING_PS
        self.longest = max(self.longest, done - status)
        return done, start

    def fetches(self, status, done):
        # fetches follow until one whose command byte comes after the done edge
        status += PACKET_PS
        while done is not None and status - COMMAND_PS <= done:
            status += PACKET_PS
        self.master = status + PACKET_PS

    def play(self):
        for job in self.jobs:
            kind, start, accesses = job[:3]
            status = self.first_status(start)
            if kind == "stream":
                done = None
                for number, access in enumerate(accesses):
                    packet = status + number * PACKET_PS
                    if self.accepts(packet):
                        done, _ = yield from self.access(packet, *access)
                    else:
                        self.refused += 1
                self.fetches(status + (len(accesses) - 1) * PACKET_PS, done)
            elif kind == "cut":
                _, started = yield from self.access(status, *accesses[0])
                read = status + job[3] * RING_PS + CUT_READ_PS
                self.idle = None
                follow = None if started is None else started + CUT_START
                done, _ = yield from self.access(read, *accesses[1], arrival=follow)
                self.fetches(read, done)
            elif self.accepts(status):
                done, _ = yield from self.access(status, *accesses[0])
                self.fetches(status, done)
            else:
                self.refused += 1
                self.master = status + PACKET_PS

    def served(self, cycle):
        try:
            self.waiting = self.steps.send(cycle)
        except StopIteration:
            self.waiting = None


class Port:
    def __init__(self, name):
        self.name = name
        self.booked = set()
        self.blocked = set()
        self.accesses = 0
        self.windows = {}

    def free(self, cycle):
        return cycle not in self.booked and cycle not in self.blocked

    def book(self, cycle):
        self.booked.add(cycle)
        self.accesses += 1
        window = cycle // (256 * CHIP_CYCLES)
        self.windows[window] = self.windows.get(window, 0) + 1
        return cycle

    def block(self, cycle):
        self.blocked.add(cycle)

    def prune(self, cycle):
        if len(self.booked) + len(self.blocked) > 4096:
            self.booked = {booked for booked in self.booked if booked >= cycle}
            self.blocked = {blocked for blocked in self.blocked if blocked >= cycle}


class Scheduler:
    def __init__(self, model, idle_active=0, order="deadline", urgent=None, flood=None, ring_flood=None,
                 sweep=False, words_first=False, flood_pitch=1, flood_seed=None, spacing=0, pacing=PORT_SPACING):
        self.model = model
        self.flood = flood
        self.spacing = spacing
        self.pacing = pacing
        self.flood_pitch = flood_pitch
        self.flood_random = None if flood_seed is None else random.Random(flood_seed)
        self.ring_flood = ring_flood
        self.sweep = SWEEP_CYCLES if sweep else 0
        self.idle_active = idle_active
        self.order = order
        if urgent is None:
            urgent = order == "deadline" and not (words_first and model.lanes < WORDS_FIRST_BELOW)
        self.urgent = urgent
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

        # A case with fill words or a spacing has one sender, as in the bench:
        # every word waits for room in the input buffer and for the spacing,
        # and fill words go only where no other word is due.
        sending = self.spacing > 0 or any(word.fill for _, word in words)
        fills = deque(item for item in words if item[1].fill)
        words = deque(item for item in words if not item[1].fill)
        sender_next = 0
        self.port_taken = []
        self.fill_start = fills[0][0] if fills else None
        # The ring at full rate is a stream of pending writes, which hold both
        # SRAMs in their read and their write cycle. After the sweep the node
        # takes a status byte once core_ready has crossed.
        ready = None
        if self.sweep:
            ready = ring_edge_after(model.ring_phase, CORE_PS * self.sweep) + 2 * RING_PS
        self.node = RingNode([event for event in model.ring_events if event.time < end], model.slot_count,
                             model.ring_phase, [self.ring_flood] if self.ring_flood else (), ready)
        waiting = [[] for _ in range(self.pairs)]
        buffers = [deque() for _ in range(self.pairs)]
        credits = [0] * self.pairs
        releases = []
        shown = [0] * self.pairs
        inputs = deque()
        ring_queue = deque()
        self.worst = None
        self.late = 0
        self.late_refills = []
        self.flood_offered = []
        self.arrivals = []
        self.served = 0
        self.settling = {chip: [0, CHIP_CYCLES * chip] for chip in model.resumes}
        self.deepest = [0] * self.pairs
        self.most_waiting = 0
        self.input_wait = 0
        self.ring_wait = 0
        self.slow_wait = 0
        self.flood_words = 0
        self.flood_gap = 0
        self.flood_taken = []
        self.writes = set()
        self.offer_wait = 0
        self.words_written = None
        self.behind_grants = 0
        self.behind_bursts = 0
        self.behind_shown = 0
        self.behind_longest = None
        burst_grants = 0
        shown_grants = 0
        shown_start = None
        offer = None
        arriving = deque()
        port_next = 0
        ready_from = self.sweep + READY_DELAY if self.sweep else 0
        last_word_access = -ACCESS_CYCLES
        flood_slot = 0
        flood_next = 0
        last_taken = None
        next_request = 0
        cycle = 0
        refill = None
        lanes = []
        last_operation = None
        access_free = 0
        ring_turn = False
        while cycle < end + 600 * CHIP_CYCLES:
            while next_request < len(requests) and requests[next_request][0] + REQUEST_DELAY < cycle:
                request = requests[next_request][2]
                heapq.heappush(waiting[request.pair], (request.pslot, request.time_slot, next_request, request))
                next_request += 1
            if self.pacing:
                while arriving and arriving[0][0] <= cycle:
                    inputs.append(arriving.popleft()[1])

                # one sender, whose offer stays on the port until it is taken:
                # due words first, then fill words, then words of the flood
                if offer is None and cycle >= sender_next:
                    if words and words[0][0] <= cycle:
                        offer = (cycle, words.popleft()[1])
                    elif fills and fills[0][0] <= cycle:
                        offer = (cycle, fills.popleft()[1])
                    elif self.flood and self.flood[0] <= cycle < self.flood[1]:
                        offer = (cycle, Word(cycle, flood_slot, 0, accepted=True))
                        flood_slot = (flood_slot + 1) % model.slot_count
                held = len(inputs) + len(arriving) + (last_word_access >= cycle - ACCESS_WRITE)
                if (offer is not None and cycle >= port_next and cycle >= ready_from
                        and held < INPUT_ENTRIES):
                    offered, word = offer
                    offer = None
                    arriving.append((cycle + PORT_DELAY, (cycle, word)))
                    port_next = cycle + self.pacing
                    sender_next = cycle + max(self.spacing, self.flood_pitch if self.flood else 0)
                    if self.flood_random:
                        sender_next += self.flood_random.randrange(JITTER + 1)
                    self.port_taken.append((cycle, word.fill))
                    self.offer_wait = max(self.offer_wait, cycle - max(offered, ready_from))
                    if self.flood and self.flood[0] <= cycle < self.flood[1]:
                        self.flood_words += 1
                        self.flood_taken.append(cycle)
                        if last_taken is not None:
                            self.flood_gap = max(self.flood_gap, cycle - last_taken)
                        last_taken = cycle
            elif not sending:
                while words and words[0][0] <= cycle:
                    inputs.append(words.popleft())
                    self.arrivals.append(cycle)
            elif len(inputs) < INPUT_ENTRIES and cycle >= sender_next:
                source = words if words and words[0][0] <= cycle else fills if fills and fills[0][0] <= cycle else None
                if source:
                    word = source.popleft()[1]
                    inputs.append((cycle, word))
                    sender_next = cycle + max(self.spacing, 1)
                    self.port_taken.append((cycle, word.fill))
            # sender at full rate, or held to one word every flood_pitch cycles and,
            # with a seed, up to JITTER cycles more at random
            if (not self.pacing and self.flood and self.flood[0] <= cycle < self.flood[1]
                    and len(inputs) < INPUT_ENTRIES and cycle >= flood_next):
                inputs.append((cycle, Word(cycle, flood_slot, 0, accepted=True)))
                self.flood_offered.append(cycle)
                flood_slot = (flood_slot + 1) % model.slot_count
                flood_next = cycle + self.flood_pitch
                if self.flood_random:
                    flood_next += self.flood_random.randrange(JITTER + 1)
            # the ring node hands over one access at a time
            if self.node.waiting and not ring_queue and self.node.waiting[0] <= cycle:
                ring_queue.append(self.node.waiting)
                self.node.waiting = None
            while releases and releases[0][0] <= cycle:
                credits[heapq.heappop(releases)[1]] -= 1
            self.most_waiting = max(self.most_waiting, sum(len(queue) for queue in waiting))

            # the sweep holds both parameter SRAMs, so no grant or access starts
            if cycle < self.sweep:
                self.active.block(cycle)
                self.pending.block(cycle)
                cycle += 1
                continue

            # grant, the refill register taking one refill at a time
            if refill is None:
                pair = self.choose(waiting, credits, shown, cycle)
                if pair is not None:
                    refill = heapq.heappop(waiting[pair])[3]
                    credits[pair] += 1
                    shown[pair] = cycle + SIT_OUT
                    lanes = list(self.rebuilt(refill))
                    if refill.pslot >= 128:
                        self.slow_wait = max(self.slow_wait, cycle - refill.raise_time)

            # lane operation or access, one of them per cycle
            lane = self.next_lane(lanes, cycle) if refill is not None else None
            urgent = lane is not None and self.urgent and refill.pslot <= URGENT_PSLOT

            # A pair shows a 4-chip candidate while a 4-chip request heads its
            # waiting requests, it has a free buffer entry and it sits out no
            # grant. The request waits behind a longer refill while the refill
            # register holds one. Accesses granted then are counted until no
            # 4-chip request waits, and until no pair shows one.
            shown_urgent = any(queue and queue[0][0] <= URGENT_PSLOT and credits[pair] < BUFFER_ENTRIES
                               and shown[pair] <= cycle for pair, queue in enumerate(waiting))
            behind = shown_urgent and refill is not None and refill.pslot > URGENT_PSLOT
            if not any(queue and queue[0][0] <= URGENT_PSLOT for queue in waiting):
                burst_grants = 0
            if not shown_urgent:
                shown_grants = 0
                shown_start = None
            elif shown_start is None:
                shown_start = cycle
            requested = cycle >= access_free and (inputs or ring_queue)
            if requested and not urgent:
                ring = ring_queue and (ring_turn or not inputs)
                write = ring_queue[0][2] if ring else True
                if cycle not in self.writes and not (write and last_operation == cycle - 1):
                    ring_turn = not ring
                    access_free = cycle + ACCESS_CYCLES
                    self.access(cycle, ring_queue.popleft() if ring else inputs.popleft(), ring, write)
                    if not ring:
                        last_word_access = cycle
                    if behind:
                        self.behind_grants += 1
                        burst_grants += 1
                        self.behind_bursts = max(self.behind_bursts, burst_grants)
                        shown_grants += 1
                        if shown_grants > self.behind_shown:
                            self.behind_shown = shown_grants
                            self.behind_longest = (shown_start, cycle, refill.pslot)
                    if (not self.pacing and not ring and self.flood
                            and self.flood[0] <= cycle < self.flood[1]):
                        self.flood_words += 1
                        self.flood_taken.append(cycle)
                        if last_taken is not None:
                            self.flood_gap = max(self.flood_gap, cycle - last_taken)
                        last_taken = cycle
                    if ring:
                        self.node.served(cycle)
            elif lane is not None:
                lanes.remove(lane)
                self.operate(refill, lane, cycle)
                last_operation = cycle
                if not lanes:
                    self.broadcast.book(cycle + DELIVERY - 1)
                    buffers[refill.pair].append((cycle + DELIVERY, refill))
                    refill = None

            # write window
            if cycle % CHIP_CYCLES in WINDOW_READS:
                for pair in range(self.pairs):
                    buffer = buffers[pair]
                    self.deepest[pair] = max(self.deepest[pair], credits[pair])
                    if buffer and buffer[0][0] <= cycle:
                        _, served = buffer.popleft()
                        self.context[pair].book(cycle)
                        written = self.context[pair].book(cycle + WRITE_DELAY)
                        heapq.heappush(releases, (written + CREDIT_DELAY, pair))
                        self.finish(served, written)

            if cycle % 1024 == 0:
                for port in [self.active, self.pending, self.broadcast] + self.queues:
                    port.prune(cycle)
                self.writes = {edge for edge in self.writes if edge >= cycle}
            idle = (refill is None and not any(waiting) and not any(buffers) and not releases
                    and not inputs and not ring_queue and cycle >= access_free
                    and offer is None and not arriving)
            if idle:
                upcoming = [requests[next_request][0] + REQUEST_DELAY + 1] if next_request < len(requests) else []
                upcoming += [max(words[0][0], sender_next)] if words else []
                upcoming += [max(fills[0][0], sender_next)] if fills else []
                upcoming += [self.node.waiting[0]] if self.node.waiting else []
                upcoming += [max(self.flood[0], flood_next)] if self.flood and cycle < self.flood[1] else []
                if not upcoming:
                    break
                cycle = max(cycle + 1, min(upcoming))
            else:
                cycle += 1
        self.unserved = len(requests) - self.served
        self.ring_wait = -(-self.node.longest // CORE_PS)
        return self

    def choose(self, waiting, credits, shown, cycle):
        best = None
        for pair in range(self.pairs):
            if waiting[pair] and credits[pair] < BUFFER_ENTRIES and shown[pair] <= cycle:
                head = waiting[pair][0]
                key = (head[0], head[1], pair) if self.order == "deadline" else (head[0], pair, head[1])
                if best is None or key < best[0]:
                    best = (key, pair)
        return None if best is None else best[1]

    def fits(self, lane, cycle):
        idle = lane[1].idle and not self.idle_active
        return self.pending.free(cycle) and (idle or self.active.free(cycle))

    def next_lane(self, lanes, cycle):
        # lane A first, unless lane B fits where lane A does not
        if not lanes:
            return None
        if self.fits(lanes[0], cycle):
            return lanes[0]
        if len(lanes) > 1 and self.fits(lanes[1], cycle):
            return lanes[1]
        return None

    def operate(self, refill, lane, cycle):
        number, rebuild = lane
        self.pending.book(cycle)
        if not rebuild.idle or self.idle_active:
            self.active.book(cycle)

        # an idle lane takes the read pointer from its copy in the pending word
        write = cycle + WRITE_BACK
        kept = not rebuild.idle and rebuild.kind != "gap"
        if rebuild.take or (kept and rebuild.sending):
            self.writes.add(write)
            if rebuild.take or rebuild.queue_read:
                self.active.book(write)
            else:
                self.active.block(write)
        if rebuild.take or rebuild.kind == "gap":
            self.writes.add(write)
            self.pending.book(write)
        if rebuild.queue_read:
            self.queues[number // QUEUE_SLOTS].book(write)

    def access(self, cycle, item, ring, write):
        # the access unit loads both SRAMs' inputs in its read cycle and in its write cycle
        self.active.block(cycle)
        self.pending.block(cycle)
        if ring:
            _, active, _ = item
            (self.active if active else self.pending).book(cycle)
            if write:
                (self.active if active else self.pending).book(cycle + ACCESS_WRITE)
        else:
            arrival, word = item
            self.active.book(cycle)
            self.pending.book(cycle)
            self.pending.book(cycle + ACCESS_WRITE)
            if word.accepted:
                self.queues[word.slot // QUEUE_SLOTS].book(cycle + ACCESS_WRITE)
            self.input_wait = max(self.input_wait, cycle + ACCESS_WRITE - arrival)
            self.words_written = cycle + ACCESS_WRITE
        if write:
            self.writes.add(cycle + ACCESS_WRITE)
            self.active.block(cycle + ACCESS_WRITE)
            self.pending.block(cycle + ACCESS_WRITE)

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
            self.late_refills.append((refill.pair, refill.time_slot, refill.flip, done - deadline))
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
        print(f"  busiest lane pair {context:.2f} refills per chip, buffer entries held at most "
              f"{max(self.deepest)}, requests waiting at most {self.most_waiting}, "
              f"Pslot 128 and above served within {self.slow_wait / CHIP_CYCLES:.1f} chips, "
              f"input word done within {self.input_wait} cycles (limit {WORD_LIMIT}), "
              f"ring access done within {self.ring_wait} cycles of its acceptance (limit {RING_LIMIT}) "
              f"[{seconds:.1f} s]")
        if self.flood:
            chips = (self.flood[1] - self.flood[0]) / CHIP_CYCLES
            held = "held valid" if self.flood_pitch == 1 else f"offered a word every {self.flood_pitch} cycles"
            print(f"  port {held} for {chips:.0f} chips: {self.flood_words} words taken "
                  f"({self.flood_words / chips:.1f} a chip), at most {self.flood_gap} cycles apart "
                  f"(limit {self.gap_limit()}), at least {self.fewest_words()} in any {WINDOW_CYCLES} cycles"
                  + (f", an offered word taken within {self.offer_wait} cycles" if self.pacing else ""))
        gap, fewest = self.port_figures()
        if fewest is not None:
            first, last = self.fill_span()
            count = sum(1 for cycle, _ in self.port_taken if first <= cycle <= last)
            sender = f"at least {self.spacing} cycles apart" if self.spacing else "at full rate"
            print(f"  sender {sender}, fill words from chip {first / CHIP_CYCLES:.0f} "
                  f"to {last / CHIP_CYCLES:.0f}: {count} words taken, at most {gap} cycles apart, "
                  f"at least {fewest} in any {WINDOW_CYCLES} cycles")
        if self.sweep and self.words_written is not None:
            print(f"  last word written in its queue in cycle {self.words_written} from the start of the sweep "
                  f"({self.words_written / CHIP_CYCLES:.1f} chips)")
        if self.behind_grants:
            first, last, pslot = self.behind_longest
            print(f"  accesses granted behind a longer refill while a 4-chip candidate was shown: "
                  f"{self.behind_grants}, at most {self.behind_bursts} while 4-chip requests waited and "
                  f"{self.behind_shown} while candidates were shown without a break (chip "
                  f"{first // CHIP_CYCLES} cycle {first % CHIP_CYCLES} to chip {last // CHIP_CYCLES} cycle "
                  f"{last % CHIP_CYCLES}, behind a Pslot {pslot} refill)")
        for resume, (missed, rebuilt) in sorted(self.settling.items()):
            print(f"  resume at chip {resume}: {missed} refills missed their flip in the first {SETTLE_CHIPS} chips "
                  f"(resume settling), every record rebuilt within "
                  f"{(rebuilt - CHIP_CYCLES * resume) / CHIP_CYCLES:.1f} chips")
        return (self.late == 0 and self.unserved == 0 and self.input_wait <= WORD_LIMIT
                and self.ring_wait <= RING_LIMIT and self.settled()
                and (self.flood_pitch > 1 or self.flood_gap <= self.gap_limit()))

    def gap_limit(self):
        return URGENT_WORD_GAP if self.urgent else CHIP_CYCLES

    def fewest_words(self):
        # words taken in every window of WINDOW_CYCLES that lies inside the flood
        if not self.flood or self.flood[1] - self.flood[0] < WINDOW_CYCLES:
            return None
        taken = self.flood_taken
        fewest = None
        for start in range(self.flood[0], self.flood[1] - WINDOW_CYCLES + 1):
            count = bisect.bisect_left(taken, start + WINDOW_CYCLES) - bisect.bisect_left(taken, start)
            fewest = count if fewest is None else min(fewest, count)
        return fewest

    def least_spacing(self):
        taken = [cycle for cycle, _ in self.port_taken]
        return min((later - earlier for earlier, later in zip(taken, taken[1:])), default=None)

    def port_takes(self):
        # without pacing a load's words are taken as they reach the input buffer
        if self.pacing:
            return [cycle for cycle, _ in self.port_taken]
        return self.flood_offered + self.arrivals

    def fill_span(self):
        taken = [cycle for cycle, fill in self.port_taken if fill]
        return (self.fill_start, taken[-1]) if taken else None

    def port_figures(self):
        # Words taken at the port from the first fill word's cycle to the take
        # of the last one, while the sender always has a word to offer: the
        # longest gap and the fewest in any window of WINDOW_CYCLES.
        span = self.fill_span()
        if span is None or span[1] - span[0] < WINDOW_CYCLES:
            return None, None
        first, last = span
        taken = [cycle for cycle, _ in self.port_taken if first <= cycle <= last]
        gap = max(later - earlier for earlier, later in zip(taken, taken[1:]))
        fewest = min(bisect.bisect_left(taken, start + WINDOW_CYCLES) - bisect.bisect_left(taken, start)
                     for start in range(first, last - WINDOW_CYCLES + 2))
        return gap, fewest


# scenarios

def simple_case(name, chips, seed=1, lanes=LANES):
    case = cases.Case(name, chips, seed, outputs=False, lanes=lanes)
    case.scramble([0, 0, 0, 0])
    case.write(ADDRESS_CARRIER, 0xF)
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


def sf4_spread(lanes=LANES):
    # the 16 SF 4 codes dealt over every pair, latest slots first, with lane B
    # of each slot taking a disabled set at chip 1280
    case = simple_case(f"the 16 SF 4 codes spread over every pair with takes at chip 1280, {lanes} lanes", 1536,
                       lanes=lanes)
    pairs = case.model.pairs
    for number in range(16):
        pair = number % pairs
        k = TIME_SLOTS - 1 - number // pairs
        carrier = number % 4
        parameters = cases.channel(4, number // 4, 1000, carrier, 1, 0, 1, 1)
        case.arm(cases.slot_number(pair, 0, k), parameters, stream=cases.Stream(1))
        case.arm(cases.slot_number(pair, 1, k), ParameterSet(0, 64 + k, carrier, 0, 0, 0, 5))
    return run_case(case)


def tree_use(case):
    # Every channel's OVSF node must have no armed ancestor or descendant on
    # its carrier. Returns each carrier's share of its code tree.
    nodes = {}
    for action in case.actions:
        if ADDRESS_PENDING <= action.address < ADDRESS_ACTIVE and action.address % 2 == 0:
            parameters = ParameterSet().with_low_word(action.data)
            if parameters.enabled:
                nodes.setdefault(parameters.carrier, []).append(parameters.node)
    shares = {}
    for carrier, armed in nodes.items():
        taken = set(armed)
        assert len(taken) == len(armed), f"carrier {carrier}: a code is used twice"
        for node in armed:
            assert not any(node >> shift in taken for shift in range(1, node.bit_length() - 2)), \
                f"carrier {carrier}: node {node} lies below another code in use"
        shares[carrier] = sum(1 / ParameterSet(node).sf for node in armed)
    return shares


def partners(sf, lanes=LANES, spread=False):
    # The codes of one SF that four carriers hold with running SF 512
    # partners (cases.partner_load), packed into the fewest pairs or spread
    # over all of them.
    placement = "spread over all pairs" if spread else "packed"
    case = simple_case("", cases.PARTNER_CHIPS, lanes=lanes)
    count = cases.partner_load(case, sf, spread)
    case.name = f"{count} SF {sf} codes with running SF 512 partners, {placement}, {lanes} lanes"
    shares = tree_use(case)
    assert max(shares.values()) <= 1, shares
    return run_case(case)


def sweep_start(lanes=LANES):
    # The strobe comes in the first cycle of the sweep with every carrier off,
    # and the earliest carrier write follows the sweep, since the ring is
    # refused until it ends.
    case = cases.Case(f"start in the clearing sweep, carriers on at chip 18, {lanes} lanes", 1400, 1,
                      outputs=False, lanes=lanes)
    case.scramble([0, 0, 0, 0])
    case.write(ADDRESS_CARRIER, 0xF, chip=18)
    return run_case(case)


def queue_fill(lanes=LANES):
    # every queue filled after a core reset by a sender that holds sym_valid
    # high from the first cycle of the clearing sweep
    case = sweep_start(lanes)
    model = case.model
    model.words += [Word(0, slot, 0, accepted=True) for _ in range(SLOT_WORDS) for slot in range(model.slot_count)]
    case.name = f"every queue filled from the start of the clearing sweep, {len(model.words)} words, {lanes} lanes"
    return case


SIZES = (12, 14, 16, 18, 20)


def scenarios():
    yield "four SF 4 channels in one pair", lambda: run_case(cases.sf4_pairs(False, pairs=1))
    yield "sixteen SF 4 channels, four per pair", lambda: run_case(cases.sf4_pairs(False, pairs=4))
    yield "mixed pair", lambda: run_case(mixed_pair())
    yield "odd and even SF 512", lambda: run_case(odd_even_sf512())
    yield "idle slots with armed sets", lambda: run_case(idle_armed())
    yield "running swaps", swapped
    yield "SF 256 everywhere, resume 24 chips before a flip", lambda: run_case(resume_probe())
    # cases built for another lane count only are left out at the built size,
    # and the worst-case list runs the bursts with the port at full rate
    for name in cases.BUILDERS:
        if name in cases.LANE_ONLY or name in PORT_CASES or name in PARTNER_CASES:
            continue
        yield f"case {name}", lambda name=name: cases.build(name, outputs=False)


def size_scenarios(lanes):
    yield "running swaps", lambda: swapped(lanes)
    for name in ("sf4_pairs", "sf4_takes", "sf4_full"):
        yield f"case {name}", lambda name=name: cases.build(name, outputs=False, lanes=lanes)

    # four pairs of sf4_takes hold the 16 SF 4 codes of the four code trees
    yield "sf4_takes in pairs 0 to 3 (code-tree limit)", lambda: cases.sf4_pairs(False, lanes, 4, True).run()
    for sf in (4, 8, 16):
        for placement in ("packed", "spread"):
            yield f"SF {sf} partners {placement}", lambda sf=sf, placement=placement: partners(
                sf, lanes, placement == "spread")


# port and ring held at full rate around the takes of chip 1280, and around
# the flip of chip 1536 where every partner slot rebuilds both lanes
FLOOD = (CHIP_CYCLES * 1200, CHIP_CYCLES * 1400)
PARTNER_FLOOD = tuple(CHIP_CYCLES * chip for chip in cases.PARTNER_PORT)

# the port held valid from the first flip on which every channel runs to
# beyond the flip of chip 1536, over 238 periods of 4 chips
SUSTAINED_FLOOD = tuple(CHIP_CYCLES * chip for chip in cases.HELD_PORT)

# A sender must leave this many cycles between two words, the least at which
# no legal burst misses in --port-sweep. Words first needs two cycles more.
SENDER_PITCH = 8
SENDER_PITCH_WORDS_FIRST = 10

# the same bursts as cases, with real words for sets that the pacing rule lets go at once
PORT_CASES = ("sf4_port_packed", "sf4_port_spread", "sf4_port_packed_spaced", "sf4_port_spread_spaced")

# the partner loads as cases, with a sender that fills the port as its spacing allows
PARTNER_CASES = ("sf4_partners", "sf8_partners", "sf16_partners", "sf4_partners_full", "sf8_partners_full",
                 "sf16_partners_full", "sf4_partners_spread", "sf8_partners_spread", "sf16_partners_spread",
                 "sf4_partners_spread_full", "sf8_partners_spread_full", "sf16_partners_spread_full",
                 "sf4_partners_ring", "sf8_partners_spaced7")


def sender_pitch(lanes, words_first):
    return SENDER_PITCH_WORDS_FIRST if words_first and lanes < WORDS_FIRST_BELOW else SENDER_PITCH


def once(build):
    built = []

    def cached():
        if not built:
            built.append(build())
        return built[0]
    return cached


def derivative_scenarios(lanes, words_first=False):
    packed = once(lambda: cases.sf4_pairs(False, lanes, 4, True).run())
    spread = once(lambda: sf4_spread(lanes))
    yield "legal: 16 SF 4 codes packed in 4 pairs, takes", packed, {}
    yield "legal: 16 SF 4 codes spread over all pairs, takes", spread, {}
    yield "legal: running swaps", lambda: swapped(lanes), {}
    yield "legal: packed, words at the port's full rate", packed, {"flood": FLOOD}
    yield "legal: spread, words at the port's full rate", spread, {"flood": FLOOD}
    yield "legal: packed, ring accesses at full rate", packed, {"ring_flood": FLOOD}
    yield "legal: spread, ring accesses at full rate", spread, {"ring_flood": FLOOD}
    yield "legal: packed, words and ring at full rate", packed, {"flood": FLOOD, "ring_flood": FLOOD}
    yield "legal: spread, words and ring at full rate", spread, {"flood": FLOOD, "ring_flood": FLOOD}

    # running partners beside the codes of one SF, flip at chip 1536
    for sf, floods in ((4, ("", "words", "ring", "words and ring")), (8, ("", "words", "words and ring")),
                       (16, ("", "words", "words and ring"))):
        for placement in ("packed", "spread"):
            build = once(lambda sf=sf, placement=placement: partners(sf, lanes, placement == "spread"))
            for flood in floods:
                options = {}
                if "words" in flood:
                    options["flood"] = PARTNER_FLOOD
                if "ring" in flood:
                    options["ring_flood"] = PARTNER_FLOOD
                rate = f", {flood} at full rate" if flood else ""
                yield f"legal: SF {sf} partners {placement}{rate}", build, options

    # the port held valid over many 4-chip periods, the ring idle or at full rate
    for placement in ("packed", "spread"):
        build = once(lambda placement=placement: partners(4, lanes, placement == "spread"))
        yield f"legal: SF 4 partners {placement}, port held 952 chips", build, {"flood": SUSTAINED_FLOOD}
        yield (f"legal: SF 4 partners {placement}, port and ring held", build,
               {"flood": SUSTAINED_FLOOD, "ring_flood": SUSTAINED_FLOOD})

    # words paced as the sender rule allows, with the ring at full rate
    pitch = sender_pitch(lanes, words_first)
    paced = [("16 SF 4 codes packed", packed, FLOOD), ("16 SF 4 codes spread", spread, FLOOD)]
    for sf in (4, 8, 16):
        for placement in ("packed", "spread"):
            build = once(lambda sf=sf, placement=placement: partners(sf, lanes, placement == "spread"))
            paced.append((f"SF {sf} partners {placement}", build, PARTNER_FLOOD))
    for label, build, flood in paced:
        yield f"legal: {label}, paced words and ring", build, {"flood": flood, "ring_flood": flood,
                                                               "flood_pitch": pitch}
    for label, build, _ in paced[2:4]:
        yield f"legal: {label}, paced and ring held", build, {"flood": SUSTAINED_FLOOD,
                                                              "ring_flood": SUSTAINED_FLOOD, "flood_pitch": pitch}
    yield "legal: start in the clearing sweep", lambda: sweep_start(lanes), {"sweep": True}
    yield "legal: every queue filled after reset", lambda: queue_fill(lanes), {"sweep": True}
    yield ("legal: every queue filled after reset, ring at full rate", lambda: queue_fill(lanes),
           {"sweep": True, "ring_flood": (SWEEP_CYCLES, CHIP_CYCLES * 600)})
    for name in PORT_CASES + PARTNER_CASES:
        yield f"legal: case {name}", lambda name=name: cases.build(name, outputs=False, lanes=lanes), {}
    for name in ("sf4_pairs", "sf4_full", "sf4_takes"):
        yield f"beyond: case {name}", lambda name=name: cases.build(name, outputs=False, lanes=lanes), {}
    takes = lambda: cases.build("sf4_takes", outputs=False, lanes=lanes)
    yield "beyond: case sf4_takes, words at the port's full rate", takes, {"flood": FLOOD}


def variants(lanes, models, words_first, pacing):
    global BUFFER_ENTRIES
    rules = [("frozen order", 3, 0, "pair", False), ("input words first", 3, 0, "deadline", False),
             ("4-chip refills first", 3, 0, "deadline", True), ("2 buffer entries", 2, 0, "deadline", None),
             ("active read for idle lanes", 3, 1, "deadline", None)]
    rows = []
    for label, model in models:
        for rule, entries, idle, order, urgent in rules:
            if rule != "frozen order" and label != "case sf4_pairs":
                continue
            BUFFER_ENTRIES = entries
            scheduler = Scheduler(model, idle, order, urgent, words_first=words_first, pacing=pacing).run()
            rows.append((f"{label}, {rule}", scheduler.worst[0], scheduler.late))
    BUFFER_ENTRIES = 3
    print(f"{f'{lanes} lanes, other rules':60} {'worst slack':>11} {'late':>5}")
    for label, slack, late in rows:
        print(f"{label:60} {slack:11.2f} {late:5}")


def print_table(title, table, port=False):
    heading = f"{title:60} {'worst slack':>11} {'late':>5} {'settle':>6} {'rebuilt':>7} {'word':>5} {'ring':>5}"
    print(heading + (f" {'gap':>5} {'fewest':>6} {'offer':>5} {'least':>5} {'behind':>6}" if port else ""))
    for label, slack, late, settle, rebuilt, word, ring, gap, fewest, offer, least, behind in table:
        rebuilt = "-" if rebuilt is None else f"{rebuilt:.1f}"
        line = f"{label:60} {slack:11.2f} {late:5} {settle:6} {rebuilt:>7} {word:5} {ring:5}"
        if port:
            line += " ".join(f" {'-' if value is None else value:>{width}}"
                             for value, width in ((gap, 4), (fewest, 5), (offer, 4), (least, 4), (behind[0], 5)))
        print(line)


def evaluate(label, build, missed, options=None, title=None):
    began = time.time()
    case = build()
    scheduler = Scheduler(case.model, spacing=case.spacing, **(options or {})).run()
    title = title or (label if label.startswith("case") else case.name)
    if not scheduler.report(title, time.time() - began):
        missed.append(label)
    settling = scheduler.settling.items()
    settle = sum(count for _, (count, _) in settling)
    rebuilt = max(((done - CHIP_CYCLES * resume) / CHIP_CYCLES for resume, (_, done) in settling), default=None)
    gap = scheduler.flood_gap if scheduler.flood else None
    fewest = scheduler.fewest_words()
    if scheduler.port_figures()[1] is not None:
        gap, fewest = scheduler.port_figures()
    offer = scheduler.offer_wait if scheduler.pacing and scheduler.port_taken else None
    row = (label, scheduler.worst[0], scheduler.late, settle, rebuilt, scheduler.input_wait,
           scheduler.ring_wait, gap, fewest, offer, scheduler.least_spacing(),
           (scheduler.behind_bursts, scheduler.behind_shown))
    return case.model, row


def derivative(lanes, words_first, pacing):
    missed = []
    rows = [evaluate(label, build, missed, dict(options, words_first=words_first, pacing=pacing), label)[1]
            for label, build, options in derivative_scenarios(lanes, words_first)]
    print_table(f"{lanes} lanes, worst cases", rows, port=True)
    print(f"paced: a sender leaving {sender_pitch(lanes, words_first)} cycles between words; "
          + (f"the port takes one word in {pacing} cycles at most" if pacing else "the port unpaced"))
    print("offer: longest wait of an offered word at the port; least: least spacing of taken words; "
          "behind: most accesses granted behind a longer refill while 4-chip requests wait")
    counted = [row[11] for row in rows if row[0].startswith("legal") or "sf4_takes" in row[0]]
    print(f"accesses granted behind a longer refill, legal loads and sf4_takes: at most "
          f"{max(burst for burst, _ in counted)} while 4-chip requests wait, "
          f"{max(shown for _, shown in counted)} while 4-chip candidates are shown without a break")
    legal = [label for label in missed if label.startswith("legal")]
    beyond = [label for label in missed if not label.startswith("legal")]
    if beyond:
        print("missed beyond the code trees: " + ", ".join(beyond))
    if legal:
        print("missed: " + ", ".join(legal))
        return 1
    print("no deadline of a legal load missed")
    return 0


SWEEP_PITCHES = list(range(4, 17)) + [18, 20, 24, 30, 40]
SWEEP_WORKERS = 4
SWEEP_SEEDS = 20
JITTER = 3
built_loads = {}


def sweep_loads(lanes):
    # the 16 SF 4 codes with takes, then the codes of each SF with partners
    yield "takes packed", lambda: cases.sf4_pairs(False, lanes, 4, True).run(), FLOOD
    yield "takes spread", lambda: sf4_spread(lanes), FLOOD
    for sf in (4, 8, 16):
        for placement in ("packed", "spread"):
            build = lambda sf=sf, placement=placement: partners(sf, lanes, placement == "spread")
            yield f"SF {sf} {placement}", build, PARTNER_FLOOD


def sweep_run(lanes, words_first, pacing, index, pitch, ring, seeds=None):
    # Every phase of the first word against the burst is tried, since the
    # refills lost to one word depend on where it falls between lane operations.
    _, build, flood = list(sweep_loads(lanes))[index]
    if (lanes, index) not in built_loads:
        built_loads[lanes, index] = build().model
    late, slack = 0, math.inf
    trials = [(phase, None) for phase in range(pitch)] if seeds is None else [(seed % pitch, seed) for seed in seeds]
    for phase, seed in trials:
        scheduler = Scheduler(built_loads[lanes, index], flood=(flood[0] + phase, flood[1]),
                              ring_flood=flood if ring else None, words_first=words_first,
                              flood_pitch=pitch, flood_seed=seed, pacing=pacing).run()
        late, slack = max(late, scheduler.late), min(slack, scheduler.worst[0])
    return late, slack


def port_sweep(lanes, words_first, pacing, workers=SWEEP_WORKERS):
    # A sender that leaves at least PITCH cycles between two words taken at
    # the port, through each legal burst, with the ring idle and at full rate.
    # The rate kept is the highest from which every slower rate misses no flip.
    labels = [label for label, _, _ in sweep_loads(lanes)]
    jobs = [(pitch, index, ring) for pitch in SWEEP_PITCHES for index in range(len(labels)) for ring in (False, True)]
    with ProcessPoolExecutor(workers) as pool:
        results = pool.map(sweep_run, *zip(*[(lanes, words_first, pacing, index, pitch, ring)
                                             for pitch, index, ring in jobs]))
        late = dict(zip(jobs, results))
    order = "words first" if words_first and lanes < WORDS_FIRST_BELOW else "4-chip refills first"
    port = f"port paced to one word in {pacing} cycles" if pacing else "port unpaced"
    print(f"{lanes} lanes, {order}, {port}: refills late with a sender leaving PITCH cycles between words, "
          f"ring idle / at full rate")
    print(f"{'pitch':>5} {'words a chip':>12} " + " ".join(f"{label:>13}" for label in labels))
    for pitch in SWEEP_PITCHES:
        cells = " ".join(f"{f'{late[pitch, index, False][0]} / {late[pitch, index, True][0]}':>13}"
                         for index in range(len(labels)))
        print(f"{pitch:5} {CHIP_CYCLES / max(pitch, pacing):12.2f} {cells}")
    kept = None
    for pitch in reversed(SWEEP_PITCHES):
        if any(late[pitch, index, ring][0] for index in range(len(labels)) for ring in (False, True)):
            break
        kept = pitch
    if kept is None:
        print("every rate in the sweep misses a flip")
        return 1
    slack = min(late[kept, index, ring][1] for index in range(len(labels)) for ring in (False, True))
    print(f"no refill late from a sender leaving {kept} cycles between words "
          f"({CHIP_CYCLES / max(kept, pacing):.2f} words a chip taken) down, worst slack there {slack:.2f} chips")

    # senders that leave kept to kept + JITTER cycles between words at random
    checks = [(index, ring) for index in range(len(labels)) for ring in (False, True)]
    with ProcessPoolExecutor(workers) as pool:
        results = list(pool.map(sweep_run, *zip(*[(lanes, words_first, pacing, index, kept, ring, range(SWEEP_SEEDS))
                                                 for index, ring in checks])))
    missed = sum(late for late, _ in results)
    slack = min(slack for _, slack in results)
    print(f"{SWEEP_SEEDS} senders on each load with {kept} to {kept + JITTER} cycles between words at random: "
          f"{missed} refills late, worst slack {slack:.2f} chips")
    return 1 if missed else 0


# spacings of the port's pacing tried against the held port, from the RTL's down
SWEEP_PACINGS = range(PORT_SPACING, 3, -1)


def pacing_run(lanes, index, pacing, ring):
    # sym_valid held high through the burst from every start phase of the
    # port's pacing, since the refills lost depend on where the takes fall
    _, build, flood = list(sweep_loads(lanes))[index]
    if (lanes, index) not in built_loads:
        built_loads[lanes, index] = build().model
    late, slack, missed = 0, math.inf, 0
    for phase in range(pacing):
        scheduler = Scheduler(built_loads[lanes, index], flood=(flood[0] + phase, flood[1]),
                              ring_flood=flood if ring else None, pacing=pacing).run()
        late, slack = max(late, scheduler.late), min(slack, scheduler.worst[0])
        missed += scheduler.late > 0
    return late, slack, missed


def pacing_sweep(lanes, workers=SWEEP_WORKERS):
    # Each legal burst with the port paced at fewer cycles than the RTL's,
    # the sender holding sym_valid high and the ring idle and at full rate.
    labels = [label for label, _, _ in sweep_loads(lanes)]
    jobs = [(index, pacing, ring) for index in range(len(labels)) for pacing in SWEEP_PACINGS for ring in (False, True)]
    with ProcessPoolExecutor(workers) as pool:
        results = dict(zip(jobs, pool.map(pacing_run, *zip(*[(lanes, index, pacing, ring)
                                                             for index, pacing, ring in jobs]))))
    print(f"{lanes} lanes, sym_valid held high: refills late / worst slack in chips with the port paced at "
          f"PACING cycles, ring idle and at full rate, over every start phase")
    print(f"{'load':13} {'ring':>4} " + " ".join(f"{pacing:>12}" for pacing in SWEEP_PACINGS) + f" {'first late':>10}")
    largest = None
    for index, label in enumerate(labels):
        for ring in (False, True):
            cells = []
            first = None
            for pacing in SWEEP_PACINGS:
                late, slack, _ = results[index, pacing, ring]
                cells.append(f"{late:>3} {slack:8.2f}")
                if late and first is None:
                    first = pacing
            if first is not None:
                largest = first if largest is None else max(largest, first)
            print(f"{label:13} {'full' if ring else 'idle':>4} " + " ".join(f"{cell:>12}" for cell in cells)
                  + f" {'-' if first is None else first:>10}")
    for (index, pacing, ring), (late, slack, missed) in results.items():
        if late:
            print(f"  {labels[index]}, ring {'at full rate' if ring else 'idle'}, paced at {pacing} cycles: "
                  f"at most {late} late at {missed} of {pacing} start phases, worst slack {slack:.2f} chips")
    if largest is None:
        print(f"no refill late at any pacing from {SWEEP_PACINGS[0]} to {SWEEP_PACINGS[-1]} cycles")
        return 0
    print(f"largest pacing with a refill late: {largest} cycles")
    return 1 if largest >= PORT_SPACING else 0


def window_figures(taken, first, last):
    # words taken from cycle first to cycle last, the longest gap between two
    # of them and the fewest in any window of WINDOW_CYCLES
    taken = sorted(cycle for cycle in taken if first <= cycle <= last)
    gap = max(later - earlier for earlier, later in zip(taken, taken[1:]))
    fewest = min(bisect.bisect_left(taken, start + WINDOW_CYCLES) - bisect.bisect_left(taken, start)
                 for start in range(first, last - WINDOW_CYCLES + 2))
    return taken, gap, fewest


def partner_cases(lanes, pacing):
    # Each partner case against the model's partner load with the port held
    # as in the worst cases: the same sets, the same refills and flips, the
    # same late refills, and the words taken at the port over the load.
    print(f"{lanes} lanes: partner cases against the model's loads (case / load)")
    print(f"{'case':26} {'sets':>5} {'refills':>8} {'late':>7} {'worst slack':>13} {'words':>11} "
          f"{'same cycle':>10} {'apart':>6} {'fewest':>7} {'gap':>9}")
    differ = []
    for name in PARTNER_CASES:
        sf = int(name[2:].split("_")[0])
        ring = name.endswith("_ring")
        case = cases.build(name, outputs=False, lanes=lanes)
        played = Scheduler(case.model, spacing=case.spacing, pacing=pacing).run()
        load = partners(sf, lanes, "_spread" in name)
        flood = SUSTAINED_FLOOD if sf == 4 else PARTNER_FLOOD
        judged = Scheduler(load.model, flood=flood, flood_pitch=case.spacing or 1,
                           ring_flood=flood if ring else None, pacing=pacing).run()

        def sets(built):
            return [(action.address, action.data) for action in built.actions
                    if ADDRESS_PENDING <= action.address < ADDRESS_ACTIVE]
        same_sets = sets(case) == sets(load)
        same_refills = case.model.refills == load.model.refills
        same_late = played.late_refills == judged.late_refills and played.worst[0] == judged.worst[0]
        first, last = played.fill_span()
        last = min(last, flood[1] - 1)
        taken, gap, fewest = window_figures([cycle for cycle, _ in played.port_taken], first, last)
        expected, expected_gap, expected_fewest = window_figures(judged.port_takes(), first, last)
        same = len(set(taken) & set(expected))
        apart = max(min(abs(cycle - other) for other in expected[max(0, index - 1):index + 2])
                    for cycle in taken for index in [bisect.bisect_left(expected, cycle)])
        print(f"{name:26} {'same' if same_sets else 'differ':>5} {'same' if same_refills else 'differ':>8} "
              f"{played.late:>3} / {judged.late:<1} {played.worst[0]:6.2f} / {judged.worst[0]:<5.2f} "
              f"{len(taken):>5} / {len(expected):<4} {same:>10} {apart:>6} {fewest:>3} / {expected_fewest:<2} "
              f"{gap:>4} / {expected_gap:<3}")
        if played.late_refills:
            print("  late (pair, slot, flip, cycles): " + ", ".join(f"{pair} {slot} {flip} {cycles}"
                                                               for pair, slot, flip, cycles in played.late_refills))
        if not (same_sets and same_refills and same_late):
            differ.append(name)
    print("words taken at the port from the first fill word's cycle to the end of the load's port run, "
          "same cycle counting the case's words taken in a cycle where the load takes one, apart the farthest "
          "of them from the nearest word of the load")
    if differ:
        print("differ from the model's loads: " + ", ".join(differ))
        return 1
    print("every case has the sets, refills, late refills and worst slack of its load")
    return 0


def main():
    # the built lane count by default, every accepted lane count with --all-sizes,
    # the worst cases at one lane count with --lanes, the 12-lane order of release 1.1 with --words-first,
    # and with --port-sweep the highest word rate at which the legal bursts at that lane count keep their flips;
    # --unpaced gives the port of release 1.3, which takes a word whenever the input buffer has room,
    # and --pacing N another spacing of taken words; --pacing-sweep runs the held port through
    # the legal bursts at every pacing from the RTL's down, and --workers N sets the processes of both sweeps;
    # --ring-shift PS moves the ring clock against the core clock from the bench's phase
    words_first = "--words-first" in sys.argv[1:]
    if "--ring-shift" in sys.argv[1:]:
        cases.RING_SHIFT = int(sys.argv[sys.argv.index("--ring-shift") + 1])
    workers = SWEEP_WORKERS
    if "--workers" in sys.argv[1:]:
        workers = int(sys.argv[sys.argv.index("--workers") + 1])
    pacing = PORT_SPACING
    if "--pacing" in sys.argv[1:]:
        pacing = int(sys.argv[sys.argv.index("--pacing") + 1])
    if "--unpaced" in sys.argv[1:]:
        pacing = 0
    if "--lanes" in sys.argv[1:]:
        lanes = int(sys.argv[sys.argv.index("--lanes") + 1])
        if "--cases" in sys.argv[1:]:
            return partner_cases(lanes, pacing)
        if "--port-sweep" in sys.argv[1:]:
            return port_sweep(lanes, words_first, pacing, workers)
        if "--pacing-sweep" in sys.argv[1:]:
            return pacing_sweep(lanes, workers)
        return derivative(lanes, words_first, pacing)
    all_sizes = "--all-sizes" in sys.argv[1:]
    options = {"words_first": words_first, "pacing": pacing}
    missed = []
    table = [evaluate(label, build, missed, options)[1] for label, build in scenarios()]
    tables = []
    for lanes in SIZES if all_sizes else ():
        results = [evaluate(label, build, missed if lanes == LANES else [], options)
                   for label, build in size_scenarios(lanes)]
        if lanes != LANES:
            missed += [f"{lanes} lanes: {row[0]}" for _, row in results if row[2] or row[5] > WORD_LIMIT]
        tables.append((lanes, [(label, model) for (model, _), (label, _) in zip(results, size_scenarios(lanes))],
                       [row for _, row in results]))
    print_table(f"{LANES} lanes, scenario", table)
    for lanes, models, rows in tables:
        print()
        print_table(f"{lanes} lanes", rows)
        variants(lanes, models, words_first, pacing)
    if missed:
        print("missed: " + ", ".join(missed))
        return 1
    print("no deadline missed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
