import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from csum_model import (ADDRESS_ACTIVE, ADDRESS_CARRIER, ADDRESS_ID, ADDRESS_PENDING, ADDRESS_SCRAMBLE,
                        ADDRESS_STATUS, ADDRESS_UNDERRUN, CHIP_CYCLES, ECO, FRAME_CHIPS, LANES, MASK_LEAD, METAL,
                        RING_FAILED, RING_SPREAD, TIME_SLOTS, CaseError, Model, ParameterSet, Record, Refill,
                        RingRead, RingWrite, Word, ovsf_code, round_chip, run, scrambling_code, symbol_levels)


def shift_register(taps, state, steps):
    # state[0] is the oldest bit, the new bit is the sum of the tapped ones
    state = list(state)
    bits = []
    for _ in range(steps):
        bits.append(state[0])
        state = state[1:] + [sum(state[tap] for tap in taps) % 2]
    return bits


def reference_code(number, chips, x_taps=(0, 7), y_taps=(0, 5, 7, 10)):
    n = 16 * number
    length = n + 131072 + chips
    x = shift_register(x_taps, [1] + [0] * 17, length)
    y = shift_register(y_taps, [1] * 18, 131072 + chips)
    i_part = [1 - 2 * (x[i + n] ^ y[i]) for i in range(chips)]
    q_part = [1 - 2 * (x[i + 131072 + n] ^ y[i + 131072]) for i in range(chips)]
    return i_part, q_part


def test_ovsf_orthogonal():
    for sf in (4, 8, 16, 32, 64, 128, 256, 512):
        codes = np.array([ovsf_code(sf, code) for code in range(sf)])
        assert (codes @ codes.T == sf * np.eye(sf, dtype=np.int64)).all()
        if sf < 512:
            for code in range(sf):
                parent = ovsf_code(sf, code)
                assert (ovsf_code(2 * sf, 2 * code) == np.concatenate([parent, parent])).all()
                assert (ovsf_code(2 * sf, 2 * code + 1) == np.concatenate([parent, -parent])).all()


def test_scrambling_code():
    i_part, q_part = reference_code(0, 64)
    assert i_part[:18] == [1] + [-1] * 17
    for number in (0, 1, 511):
        i_part, q_part = reference_code(number, 64)
        code_i, code_q = scrambling_code(number)
        assert list(code_i[:64]) == i_part
        assert list(code_q[:64]) == q_part


def test_sttd_halves():
    model = Model(64)
    s0, s1 = 0b1011, 0b0110
    record = Record(carrier=1, gain=5, node=16 + 5, sttd=1, qam=1, symbols=s0 | s1 << 4)
    model.contribute(record, 0)
    code = ovsf_code(16, 5) * 5
    i0, q0 = symbol_levels(1, s0)
    i1, q1 = symbol_levels(1, s1)
    trees = model.trees[4:8]
    assert (trees[:, :16] == np.array([i0, q0, -i1, q1])[:, None] * code).all()
    assert (trees[:, 16:32] == np.array([i1, q1, i0, -q0])[:, None] * code).all()
    assert not trees[:, 32:].any()


def test_rounding_and_saturation():
    values = [0, 63, 64, -64, -65, 191, 192, 4194303, -4194304, 4194303 - 128]
    expected = [0, 0, 1, 0, -1, 1, 2, 32767, -32768, 32767]
    assert list(round_chip(values)) == expected


def test_single_channel():
    chips = 600
    model = Model(chips)
    start = -40000
    writes = [
        (ADDRESS_SCRAMBLE + 2, 37),
        (ADDRESS_CARRIER, 0x4),
        (ADDRESS_PENDING + 2 * 50, ParameterSet(16 + 9, 811, 2, 1, 0, 1, 1).low_word()),
        (ADDRESS_PENDING + 2 * 50 + 1, 1),
    ]
    for index, (address, data) in enumerate(writes):
        model.post(RingWrite(start + 300 * index, address, data))
    symbols = [(3 * index + 1) % 16 for index in range(32)]
    for word in range(2):
        data = sum(symbol << (4 * index) for index, symbol in enumerate(symbols[16 * word:16 * word + 16]))
        model.post(Word(start + 2000 + CHIP_CYCLES * word, 50, data))
    streams = run(model).chip_streams()
    code_i, code_q = reference_code(37, chips)
    spread = ovsf_code(16, 9)
    for chip in range(chips):
        a_i = a_q = 0
        if 256 <= chip < 256 + 16 * 32:
            level_i, level_q = symbol_levels(1, symbols[(chip - 256) // 16])
            a_i = spread[(chip - 256) % 16] * 811 * level_i
            a_q = spread[(chip - 256) % 16] * 811 * level_q
        expected_i = (a_i * code_i[chip] - a_q * code_q[chip] + 64) >> 7
        expected_q = (a_i * code_q[chip] + a_q * code_i[chip] + 64) >> 7
        assert streams[4, 0, chip] == expected_i and streams[4, 1, chip] == expected_q
        assert not streams[[0, 1, 2, 3, 5, 6, 7], :, chip].any()


def test_underrun():
    model = Model(1700, strict=False)
    base = -40000
    model.post(RingWrite(base, ADDRESS_CARRIER, 0x1))
    model.post(RingWrite(base + 300, ADDRESS_PENDING, ParameterSet(8 + 3, 100, 0, 0, 0, 1, 1).low_word()))
    model.post(RingWrite(base + 600, ADDRESS_PENDING + 1, 1))
    model.post(Word(base + 900, 0, 0xFEDCBA9876543210))
    later = CHIP_CYCLES * 300
    model.post(RingWrite(later, ADDRESS_PENDING, ParameterSet(16 + 3, 100, 0, 1, 0, 0, 6).low_word()))
    model.post(RingWrite(later + 300, ADDRESS_PENDING + 1, 6))
    run(model, 385)
    lane = model.pair_slots[0][0]
    assert model.underruns[0] == (0, 384, False)
    assert lane.records[0].symbols == 0xF and not lane.records[0].zero
    assert model.slots[0].read == 16
    run(model)
    assert (0, 1536, True) in model.underruns
    assert (0, 1552, False) in model.underruns
    assert model.takes[-1][:2] == (0, 1536)
    # the new set is 16QAM, but the repeat keeps the map bit of the zero record
    assert lane.records[0].symbols == 0 and lane.records[0].qam == 0 and lane.records[0].sf == 16
    assert model.slots[0].active.qam == 1
    assert not model.trees[:, 1536:1700].any()


def starved_model(revision, chips=1700, reads=(), clears=(), carriers=()):
    model = Model(chips, strict=False, revision=revision)
    base = -40000
    model.post(RingWrite(base, ADDRESS_CARRIER, 0x3))
    model.post(RingWrite(base + 300, ADDRESS_PENDING, ParameterSet(8 + 3, 100, 1, 0, 0, 1, 1).low_word()))
    model.post(RingWrite(base + 600, ADDRESS_PENDING + 1, 1))
    model.post(Word(base + 900, 0, 0xFEDCBA9876543210))
    later = CHIP_CYCLES * 300
    model.post(RingWrite(later, ADDRESS_PENDING, ParameterSet(16 + 3, 100, 0, 1, 0, 0, 6).low_word()))
    model.post(RingWrite(later + 300, ADDRESS_PENDING + 1, 6))
    for time in clears:
        model.post(RingWrite(time, ADDRESS_UNDERRUN, 0xF))
    for time, mask in carriers:
        model.post(RingWrite(time, ADDRESS_CARRIER, mask))
    events = [model.post(RingRead(time, ADDRESS_UNDERRUN, 0xF)) for time in reads]
    return model, events


def test_underrun_eco():
    model, _ = starved_model(ECO)
    run(model, 385)
    lane = model.pair_slots[0][0]
    assert model.underruns[0] == (0, 384, False)
    assert model.flag_sets[0] == (CHIP_CYCLES * 376, CHIP_CYCLES * 384, 1)
    assert lane.records[0].zero and lane.records[0].sf == 8 and lane.records[0].carrier == 1
    assert model.slots[0].read == 16
    run(model)
    assert (0, 1536, True) in model.underruns
    assert (CHIP_CYCLES * 1528, CHIP_CYCLES * 1536, 0) in model.flag_sets
    assert model.trees[:, 383].any() and not model.trees[:, 384:].any()

    # the base revision repeats the symbol until the take
    base, _ = starved_model("base")
    run(base)
    assert base.trees[:, 384:1536].any() and not base.flag_sets


def test_underrun_flags():
    raised = CHIP_CYCLES * 376
    flip = CHIP_CYCLES * 384
    model, events = starved_model(ECO, 600, reads=[raised - RING_SPREAD - 1, flip + 1, CHIP_CYCLES * 500])
    run(model)
    assert [event.value for event in events] == [0, 0x2, 0x2]
    assert model.register(ADDRESS_ID, 0) == 0x43530C22

    # the read's spread reaches the request, or the window of the set
    for time in (raised - RING_SPREAD + 1, raised + 1, flip - 1):
        model, _ = starved_model(ECO, 600, reads=[time])
        run(model)
        assert flag_refused(model)

    # a clear before the request leaves the flag set, one during the
    # starvation is followed by the next underrun
    model, events = starved_model(ECO, 600, reads=[CHIP_CYCLES * 420], clears=[raised - RING_SPREAD - 100])
    run(model)
    assert events[0].value == 0x2 and not flag_refused(model)
    model, events = starved_model(ECO, 600, reads=[CHIP_CYCLES * 460], clears=[CHIP_CYCLES * 410])
    run(model)
    assert events[0].value == 0x2 and not flag_refused(model)
    model, events = starved_model(ECO, 600, reads=[CHIP_CYCLES * 414], clears=[CHIP_CYCLES * 410])
    run(model)
    assert flag_refused(model)


def test_underrun_flags_metal():
    raised = CHIP_CYCLES * 376
    flip = CHIP_CYCLES * 384
    model, events = starved_model(METAL, 600, reads=[CHIP_CYCLES * 500])
    run(model)
    assert events[0].value == 0x2 and model.register(ADDRESS_ID, 0) == 0x43530C23

    # carrier 1 requested off before the first request: zero symbols as in the
    # ECO revision, no flag, and the applied mask keeps the carrier on
    off = [(raised - RING_SPREAD - 1, 0x1)]
    model, events = starved_model(METAL, 600, reads=[CHIP_CYCLES * 500], carriers=off)
    run(model)
    eco, _ = starved_model(ECO, 600, reads=[CHIP_CYCLES * 500], carriers=off)
    run(eco)
    assert events[0].value == 0 and not flag_refused(model)
    assert model.flag_sets == eco.flag_sets and (model.trees == eco.trees).all()
    assert model.register(ADDRESS_CARRIER, CHIP_CYCLES * 500) == 0x31

    # requested again: the underruns after the write set the flag
    model, events = starved_model(METAL, 600, reads=[CHIP_CYCLES * 400, CHIP_CYCLES * 500],
                                  carriers=off + [(CHIP_CYCLES * 420, 0x3)])
    run(model)
    assert [event.value for event in events] == [0, 0x2]

    # a carrier write in the window of the only set that a read could see
    model, _ = starved_model(METAL, 600, reads=[flip + RING_SPREAD + 1], carriers=[(raised + 60, 0x1)])
    run(model)
    assert flag_refused(model)
    model, _ = starved_model(METAL, 600, reads=[flip + RING_SPREAD + 1],
                             carriers=[(raised - RING_SPREAD - 1, 0x1), (raised + 60, 0x3)])
    run(model)
    assert flag_refused(model)

    # a clear after the request went off leaves the flag clear while the underruns go on
    model, events = starved_model(METAL, 600, reads=[CHIP_CYCLES * 480, CHIP_CYCLES * 560],
                                  clears=[CHIP_CYCLES * 440], carriers=[(CHIP_CYCLES * 400, 0x1)])
    run(model)
    assert [event.value for event in events] == [0, 0] and not flag_refused(model)
    eco, events = starved_model(ECO, 600, reads=[CHIP_CYCLES * 480, CHIP_CYCLES * 560],
                                clears=[CHIP_CYCLES * 440], carriers=[(CHIP_CYCLES * 400, 0x1)])
    run(eco)
    assert [event.value for event in events] == [0x2, 0x2]


def test_request_flags_case():
    import make_cases
    case = make_cases.build("request_flags", outputs=False, revision=METAL)
    values = [action.event.value for action in case.actions if action.read and action.address == ADDRESS_UNDERRUN]
    assert values == [0, 0x4, 0x4, 0x5, 0x5, 0x7, 0x4, 0x4, 0x4]
    eco = make_cases.build("request_flags", outputs=False, revision=ECO)
    values = [action.event.value for action in eco.actions if action.read and action.address == ADDRESS_UNDERRUN]
    assert values == [0, 0x5, 0x5, 0x5, 0x7, 0x7, 0x7, 0x7, 0xC]


def flag_refused(model):
    return any("UNDERRUN" in message for message in model.failures)


def test_idle_before_other_phase():
    model = Model(2600, strict=False)
    base = -40000
    model.post(RingWrite(base, ADDRESS_CARRIER, 0x1))
    model.post(RingWrite(base + 300, ADDRESS_PENDING, ParameterSet(512 + 3, 100, 0, 0, 0, 1, 2).low_word()))
    model.post(RingWrite(base + 600, ADDRESS_PENDING + 1, 2))
    model.post(Word(base + 900, 0, 0x4321))
    later = CHIP_CYCLES * 700
    model.post(RingWrite(later, ADDRESS_PENDING, ParameterSet(512 + 3, 200, 0, 0, 0, 0, 9).low_word()))
    model.post(RingWrite(later + 300, ADDRESS_PENDING + 1, 9))
    run(model)
    assert model.gaps == [(0, 2048)]
    assert [take[:2] for take in model.takes] == [(0, 512), (0, 2304)]
    assert [model.consumed[0][index][0] for index in range(5)] == [512, 1024, 1536, 2304, 2816]
    assert model.trees[:, 2047].any() and not model.trees[:, 2048:2304].any() and model.trees[:, 2304].any()


def refused(action):
    try:
        action()
    except (CaseError, ValueError):
        return True
    return False


def test_carrier_sample():
    model = Model(1, outputs=False)
    model.post(RingWrite(-1000, ADDRESS_CARRIER, 0x3))
    run(model)
    assert model.frame_masks[0] == 0x3 and not model.stopped
    sample = CHIP_CYCLES * (FRAME_CHIPS - MASK_LEAD)
    model.carrier_write(CHIP_CYCLES * 30000, 0x6)
    model.carrier_write(sample - RING_SPREAD - 1, 0x5)
    model.carrier_write(sample + CHIP_CYCLES, 0x7)
    assert model.frame_mask(FRAME_CHIPS) == 0x5
    assert model.frame_mask(2 * FRAME_CHIPS) == 0x7
    assert refused(lambda: model.carrier_write(sample - RING_SPREAD, 0x1))
    assert refused(lambda: model.carrier_write(sample + CHIP_CYCLES - 1, 0x1))
    assert not refused(lambda: model.carrier_write(CHIP_CYCLES * FRAME_CHIPS - 1, 0x2))


def test_carrier_write_before_start():
    model = Model(1, outputs=False)
    model.post(RingWrite(-RING_SPREAD - 1, ADDRESS_CARRIER, 0x9))
    run(model)
    assert model.frame_masks[0] == 0x9
    model = Model(1, outputs=False)
    model.post(RingWrite(-RING_SPREAD, ADDRESS_CARRIER, 0x9))
    assert refused(lambda: run(model))


def test_carrier_stop_after_sample():
    sample = CHIP_CYCLES * (FRAME_CHIPS - MASK_LEAD)
    model = run(Model(1, outputs=False))
    model.carrier_write(CHIP_CYCLES * 1000 + 5, 0x3)
    assert model.resumes == [1001]
    assert not refused(lambda: model.carrier_write(sample + 1000, 0x0))
    assert not model.stopped and model.register(ADDRESS_STATUS, sample + 1000) & 1 << 11
    assert not model.register(ADDRESS_STATUS, sample - 1000) & 1 << 11

    # the sampled mask carries the block into the frame start, and the next sample stops it there
    run(model, FRAME_CHIPS + 1)
    assert model.frame_masks[FRAME_CHIPS] == 0x3 and model.stops == [0]
    run(model, 2 * FRAME_CHIPS + 1)
    assert model.frame_masks[2 * FRAME_CHIPS] == 0 and model.stops == [0, 2 * FRAME_CHIPS]

    # a stop at the frame start depends on which side of it the write lands
    model = run(Model(1, outputs=False))
    model.carrier_write(CHIP_CYCLES * 1000 + 5, 0x3)
    model.carrier_write(CHIP_CYCLES * 2000 + 5, 0x0)
    model.carrier_write(sample + 1000, 0x1)
    assert refused(lambda: model.carrier_write(CHIP_CYCLES * FRAME_CHIPS - RING_SPREAD, 0x0))
    assert not refused(lambda: model.carrier_write(CHIP_CYCLES * FRAME_CHIPS - RING_SPREAD, 0x2))


def test_resume_settling():
    import scheduler
    model = Model(4000, outputs=False)
    model.resumes = [1000]
    settle = scheduler.Scheduler(model).run()
    first = Refill(0, 5, CHIP_CYCLES * 1000 + 5, 1024, 256, (None, None))
    settle.finish(first, CHIP_CYCLES * 1030)
    inside = Refill(0, 6, CHIP_CYCLES * 1800 + 6, 2023, 256, (None, None))
    settle.finish(inside, CHIP_CYCLES * 2023 + 10)
    outside = Refill(0, 7, CHIP_CYCLES * 1800 + 7, 2024, 256, (None, None))
    settle.finish(outside, CHIP_CYCLES * 2024 + 10)
    assert settle.settling[1000] == [2, CHIP_CYCLES * 2023 + 10] and settle.late == 1
    assert settle.settled()
    settle.finish(inside, CHIP_CYCLES * 2024 + 10)
    assert settle.settling[1000][0] == 3 and not settle.settled()


def test_port_pacing():
    import scheduler
    model = Model(400, outputs=False)
    flood = (CHIP_CYCLES * 100, CHIP_CYCLES * 300)
    paced = scheduler.Scheduler(model, flood=flood).run()
    # the last word offered inside the flood stays on the port until it is taken
    taken = [cycle for cycle, _ in paced.port_taken]
    assert taken == list(range(flood[0], flood[1] + 1, scheduler.PORT_SPACING))
    assert paced.input_wait == scheduler.PORT_DELAY + scheduler.ACCESS_WRITE

    # release 1.3's port takes a word whenever the access unit frees a buffer entry
    unpaced = scheduler.Scheduler(model, flood=flood, pacing=0).run()
    assert unpaced.flood_words == (flood[1] - flood[0]) // scheduler.ACCESS_CYCLES and unpaced.flood_gap == 4


def test_port_offer_held():
    # A word that falls due while a flood word waits on the port goes after
    # it, and words due in the clearing sweep wait for ready to rise.
    import scheduler
    model = Model(200, outputs=False)
    start = CHIP_CYCLES * 100
    model.words = [Word(start + 3, 5, 0, accepted=True), Word(start + 4, 6, 0, accepted=True)]
    run = scheduler.Scheduler(model, flood=(start, start + 10)).run()
    assert [cycle - start for cycle, _ in run.port_taken] == [0, 8, 16, 24]
    assert run.offer_wait == scheduler.PORT_SPACING - 1

    model.words = [Word(0, 5, 0, accepted=True), Word(1, 6, 0, accepted=True)]
    sweep = scheduler.Scheduler(model, sweep=True).run()
    first = scheduler.SWEEP_CYCLES + scheduler.READY_DELAY
    assert [cycle for cycle, _ in sweep.port_taken] == [first, first + scheduler.PORT_SPACING]


def test_fill_after_reset():
    import scheduler
    case = scheduler.queue_fill()
    run = scheduler.Scheduler(case.model, sweep=True).run()
    taken = [cycle for cycle, _ in run.port_taken]
    first = scheduler.SWEEP_CYCLES + scheduler.READY_DELAY
    assert taken == list(range(first, first + 4 * 288 * scheduler.PORT_SPACING, scheduler.PORT_SPACING))
    assert run.words_written == taken[-1] + scheduler.PORT_DELAY + scheduler.ACCESS_WRITE


def test_paced_partner_burst():
    # The SF 8 burst with running partners that release 1.3 misses with the
    # port at full rate keeps its flip once taken words are 8 cycles apart.
    import scheduler
    load = scheduler.partners(8).model
    paced = scheduler.Scheduler(load, flood=scheduler.PARTNER_FLOOD).run()
    assert paced.late == 0 and paced.least_spacing() == scheduler.PORT_SPACING
    unpaced = scheduler.Scheduler(load, flood=scheduler.PARTNER_FLOOD, pacing=0).run()
    assert unpaced.late == 5 and round(unpaced.worst[0], 2) == -1.13
    fast = scheduler.Scheduler(load, flood=scheduler.PARTNER_FLOOD, pacing=4).run()
    assert fast.late > 0


def test_spaced_sender_case():
    # A sender 7 cycles apart loses the SF 8 flip on a port paced at 7 or 6
    # cycles, and the paced port takes its words 8 apart.
    import make_cases
    import scheduler
    case = make_cases.build("sf8_partners_spaced7", outputs=False)
    paced = scheduler.Scheduler(case.model, spacing=case.spacing).run()
    assert paced.late == 0 and paced.least_spacing() == scheduler.PORT_SPACING
    for pacing in (7, 6):
        fast = scheduler.Scheduler(case.model, spacing=case.spacing, pacing=pacing).run()
        assert fast.late == 2 and round(fast.worst[0], 2) == -0.13 and fast.least_spacing() == 7


def test_grants_behind_longer_refill():
    import make_cases
    import scheduler
    load = make_cases.sf4_pairs(False, LANES, 4, True).run().model
    run = scheduler.Scheduler(load, flood=scheduler.FLOOD).run()
    assert run.behind_grants > 0 and 0 < run.behind_bursts <= 2


def test_ring_access_edges():
    # In the bench's run of sf4_packed_full the ring read that starts in case
    # cycle 15,271 reaches the access unit in cycle 15,319 and starts there
    # (run ring-timing). The next access waits for the master's two fetches.
    import make_cases
    import scheduler
    phase = make_cases.ring_phase(42350)
    node = scheduler.RingNode([RingRead(15271, ADDRESS_PENDING + 1), RingRead(15272, ADDRESS_PENDING + 3)],
                              TIME_SLOTS * LANES, phase)
    assert node.waiting == (15319, False, False)
    node.served(15319)
    assert abs(node.waiting[0] - 15319 - 3 * scheduler.PACKET_PS / scheduler.CORE_PS) < 1

    # a register access takes the node's time but never the access unit's
    node = scheduler.RingNode([RingRead(15271, ADDRESS_STATUS)], TIME_SLOTS * LANES, phase)
    assert node.waiting is None and node.accepted == 1


def test_ring_stream_busy():
    # The stream of case sf4_partners_ring: the node answers 317 of its 619
    # packets busy, as in the bench (run ring-timing).
    import make_cases
    import scheduler
    case = make_cases.build("sf4_partners_ring", outputs=False)
    run = scheduler.Scheduler(case.model, spacing=case.spacing).run()
    assert sum(1 for event in case.model.ring_events if getattr(event, "streamed", False)) == 619
    assert run.node.refused == 317 and run.late == 0


def test_cut_read_after_write():
    # The read after a cut waits in the core until the cut write has left
    # the access unit, and reaches the unit 8 cycles after that write starts.
    import scheduler
    write = RingWrite(1000, ADDRESS_PENDING + 3, 5, cut=2)
    events = [write, RingRead(1250, ADDRESS_PENDING + 3, after=write)]
    node = scheduler.RingNode(events, TIME_SLOTS * LANES, 0)
    arrival = node.waiting[0]
    node.served(arrival + 200)
    assert node.waiting == (arrival + 208, False, False)
    node = scheduler.RingNode(events, TIME_SLOTS * LANES, 0)
    node.served(arrival)
    assert arrival + 8 < node.waiting[0] < arrival + 100


def test_stop_and_resume():
    model = Model(3200, outputs=False, strict=False)
    base = -40000
    model.post(RingWrite(base, ADDRESS_PENDING, ParameterSet(16 + 3, 100, 0, 0, 0, 1, 1).low_word()))
    model.post(RingWrite(base + 300, ADDRESS_PENDING + 1, 1))
    model.post(Word(base + 900, 0, 0x1111))
    model.post(Word(CHIP_CYCLES * 100, 0, 0x2222))
    model.post(RingWrite(CHIP_CYCLES * 600 + 5, ADDRESS_CARRIER, 0x1))
    model.post(RingWrite(CHIP_CYCLES * 3000 + 5, ADDRESS_CARRIER, 0x0))
    run(model, 600)
    assert model.stopped and not model.refills and model.slots[0].written == 2
    assert not model.register(ADDRESS_STATUS, CHIP_CYCLES * 600) & 1 << 11
    run(model)
    assert model.stops == [0, 3001] and model.first_read == 601 and model.resumes == [601]
    first = [refill for refill in model.refills if refill.raise_time < CHIP_CYCLES * 602]
    assert len(first) == TIME_SLOTS * model.pairs and {refill.flip for refill in first} == {768}
    assert [take[:2] for take in model.takes] == [(0, 2816)]
    assert model.slots[0].read == 0
    assert max(refill.raise_time for refill in model.refills) < CHIP_CYCLES * 3001


def test_sizes():
    import scheduler
    sizes = ((LANES, 6, 288, 3, 0x43530C21), (16, 8, 384, 3, 0x43531021), (18, 9, 432, 4, 0x43531221),
             (20, 10, 480, 4, 0x43531421))
    for lanes, pairs, slots, queues, identifier in sizes:
        model = Model(1, lanes, outputs=False)
        assert (model.pairs, model.slot_count, model.queue_srams) == (pairs, slots, queues)
        assert len(scheduler.Scheduler(model).queues) == queues
        assert model.register(ADDRESS_ID, 0) == identifier
        model.post(RingWrite(-40000, ADDRESS_PENDING + 2 * slots + 1, 1, RING_FAILED))
        model.post(Word(-39000, slots, 0x1))
        model.post(RingRead(-38000, ADDRESS_ACTIVE + 2 * slots - 1))
        run(model)
        assert model.status & 4 and [event.value for event in model.ring_events if isinstance(event, RingRead)] == [0]
    for lanes in (10, 13, 22):
        assert refused(lambda: Model(1, lanes))


def test_pointer_rules():
    model = Model(16, strict=False)
    slot = model.slots[0]
    for read, start, sttd, expected in ((21, 1, 0, 32), (21, 0, 1, 22), (21, 1, 1, 32), (32, 1, 0, 32), (22, 0, 1, 22)):
        slot.read = read
        slot.pending = ParameterSet(4, 1, 0, 0, sttd, start, 0)
        slot.armed = True
        slot.arm_time = -100000
        model.take(0, slot, 0, 2560)
        assert slot.read == expected and not slot.armed


def independent_streams(model, words):
    symbols = {}
    for word in words:
        if word.accepted and word.slot < model.slot_count:
            for index in range(16):
                symbols[(word.slot, 16 * word.absolute + index)] = word.data >> (4 * index) & 0xF
    periods = {}
    for slot, consumed in enumerate(model.consumed):
        for index, (start, _) in consumed.items():
            periods.setdefault((slot, start), []).append(symbols[(slot, index)])
    takes = {}
    for slot, chip, _, parameters in model.takes:
        takes.setdefault(slot, []).append((chip, parameters))
    trees = np.zeros((16, model.chips), np.int64)
    for slot, history in takes.items():
        for index, (first, parameters) in enumerate(history):
            last = history[index + 1][0] if index + 1 < len(history) else model.chips
            if parameters.node < 4:
                continue
            sf = 1 << (parameters.node.bit_length() - 1)
            period = sf * (2 if parameters.sttd else 1)
            for chip in range(first, min(last, model.chips)):
                position = (chip - 256 * parameters.offset) % period
                pair = periods.get((slot, chip - position))
                if pair is None:
                    continue
                spread = ovsf_code(sf, parameters.node - sf)[position % sf] * parameters.gain
                levels = [symbol_levels(parameters.qam, symbol) for symbol in pair]
                if parameters.sttd:
                    (i0, q0), (i1, q1) = levels
                    values = (i0, q0, -i1, q1) if position < sf else (i1, q1, i0, -q0)
                else:
                    values = levels[0] + (0, 0)
                for offset, value in enumerate(values):
                    trees[4 * parameters.carrier + offset, chip] += spread * value
    streams = np.zeros((8, 2, model.chips), np.int64)
    for chip in range(model.chips):
        frame = chip - chip % 38400
        for carrier in range(4):
            if not model.frame_masks[frame] >> carrier & 1:
                continue
            code_i, code_q = codes(model.frame_codes[frame][carrier])
            for antenna in (0, 1):
                a_i, a_q = trees[4 * carrier + 2 * antenna:4 * carrier + 2 * antenna + 2, chip]
                s_i, s_q = code_i[chip - frame], code_q[chip - frame]
                streams[2 * carrier + antenna, 0, chip] = (a_i * s_i - a_q * s_q + 64) >> 7
                streams[2 * carrier + antenna, 1, chip] = (a_i * s_q + a_q * s_i + 64) >> 7
    return streams


_references = {}


def codes(number):
    if number not in _references:
        _references[number] = reference_code(number, 38400)
    return _references[number]


def test_case_outputs():
    import make_cases
    for name in ("sttd_sf512", "resume"):
        case = make_cases.build(name)
        assert (independent_streams(case.model, case.model.words) == case.model.chip_streams()).all()


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
