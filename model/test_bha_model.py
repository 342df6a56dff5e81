import pytest

from bha_model import (BLOCK_SAMPLES, NOMINAL_BEAM_RATE, Lemur, RingNode,
                       beam_samples, boundary_edge, decode_entry, delay_window, expected_samples,
                       handshake, nominal_offers, plan_entry, schedule, stamp, TOD_PERIOD_NS)


# stimulus

def stream(model, beam, first_sequence, blocks, first_edge, slot_every=None, samples=None):
    if samples is None:
        samples = beam_samples(beam, first_sequence, blocks * BLOCK_SAMPLES, slot_every=slot_every)
    transfers = handshake(nominal_offers(first_edge, len(samples)))
    model.add_beam(beam, schedule(samples, transfers))
    return transfers


def lead(transfers, first_sequence, position, boundary):
    first_position = first_sequence * BLOCK_SAMPLES
    return sum(1 for index, edge in enumerate(transfers)
               if edge <= boundary and first_position + index >= position)


def fixed_sequence_model(sequence, **config):
    """A model whose second boundary has S = sequence, from blocks_per_slot alone."""
    assert sequence % 2 == 0
    model = Lemur(**config)
    model.configure(frame_length=1, reference_beam=15, blocks_per_slot=sequence // 2)
    return model


def single_dwell(length, wanted_lead, guard=8, lane=0, first_sequence=190, sequence=200, blocks=20,
                 samples=None):
    model = fixed_sequence_model(sequence)
    model.ring.offsets[0] = lane
    model.core_config = model.ring.config()
    model.load_plan(0, [plan_entry([0, None, None, None], length, guard)])
    transfers = stream(model, 0, first_sequence, blocks, 10, samples=samples)
    position = sequence * BLOCK_SAMPLES + lane
    index = position - first_sequence * BLOCK_SAMPLES + wanted_lead - 1
    boundary = transfers[index]
    model.add_boundary(50, 0)
    model.add_boundary(boundary, 0)
    model.run(boundary + length + guard + 200)
    return model, model.dwells[0][0], lead(transfers, first_sequence, position, boundary)


def check_dwell(dwell, beam=None):
    beam = dwell.beam if beam is None else beam
    assert dwell.samples == expected_samples(beam, dwell.position, dwell.length, dwell.guard)


# beam handshake

def test_held_valid_gives_one_sample_every_two_cycles():
    transfers = handshake([100] * 50)
    assert transfers[0] <= 103
    assert all(later - earlier == 2 for earlier, later in zip(transfers, transfers[1:]))


def test_nominal_source_keeps_its_rate():
    transfers = handshake(nominal_offers(0, 2000))
    rate = (len(transfers) - 1) / (transfers[-1] - transfers[0])
    assert rate == pytest.approx(NOMINAL_BEAM_RATE, rel=0.01)


# dwell content and latency

def test_dwell_plays_data_then_guard():
    model, dwell, buffered = single_dwell(64, 60, guard=16)
    check_dwell(dwell)
    assert dwell.latency == 6
    assert dwell.gaps == 0
    assert dwell.finished

    trace = [entry for entry in model.trace(0) if entry[0] >= dwell.boundary]
    starts = [edge for edge, valid, value, start in trace if start]
    assert starts == [dwell.first_edge]
    assert all(value == 0 and start == 0 for edge, valid, value, start in trace if not valid)


@pytest.mark.parametrize("lane", [1, 2, 3])
@pytest.mark.parametrize("length", [62, 63, 3])
def test_lanes_and_partial_words(lane, length):
    model, dwell, buffered = single_dwell(length, 60, lane=lane)
    check_dwell(dwell)
    single_word = lane + length <= 4
    assert dwell.latency == (5 if single_word else 6)


def test_sequence_numbers_wrap():
    model = Lemur()
    model.configure(frame_length=1, reference_beam=2, blocks_per_slot=1, offsets=[0] * 16)
    model.ring.offsets[0] = 32
    model.core_config = model.ring.config()
    model.load_plan(0, [plan_entry([0, None, None, None], 128, 4)])
    reference = stream(model, 2, 0xFFF0, 24, 400, slot_every=1)
    stream(model, 0, 0xFFF0, 24, 10)
    start_of_last = reference[(0xFFFF - 0xFFF0) * BLOCK_SAMPLES]
    model.add_boundary(100, 0)
    model.add_boundary(start_of_last + 10, 0)
    model.run(start_of_last + 600)
    dwell = model.dwells[0][0]
    assert dwell.position // BLOCK_SAMPLES == 0xFFFF
    check_dwell(dwell)
    assert dwell.samples[31] == stamp(0, 0xFFFF * 64 + 63)
    assert dwell.samples[32] == stamp(0, 0)


# delay window

@pytest.mark.parametrize("length", [16, 128])
def test_window_edges_play_whole(length):
    low, high = delay_window(length)
    for wanted in (low, high):
        model, dwell, buffered = single_dwell(length, wanted)
        assert buffered == wanted
        check_dwell(dwell)
        assert dwell.gaps == 0


def test_lead_below_window_gaps_but_keeps_order():
    model, dwell, buffered = single_dwell(128, 20)
    check_dwell(dwell)
    assert dwell.gaps > 0
    assert model.ports[0].retries > 0


def test_lead_past_buffer_loses_first_words():
    model, dwell, buffered = single_dwell(64, 540)
    lost = dwell.data.index(next(value for value in dwell.data if value))
    assert 0 < lost < 64 and lost % 4 == 0
    assert dwell.data[lost:] == [stamp(0, dwell.position + number) for number in range(lost, 64)]


def test_word_of_block_eight_back_stays_until_overwritten():
    model, dwell, buffered = single_dwell(16, 496, lane=32)
    check_dwell(dwell)


def test_cut_block_is_not_kept_eight_later():
    samples = beam_samples(0, 190, 20 * BLOCK_SAMPLES)
    short = (200 - 190) * BLOCK_SAMPLES
    samples = samples[:short + 40] + samples[short + BLOCK_SAMPLES:]
    model, dwell, buffered = single_dwell(16, 496 - 24, lane=32, samples=samples)
    assert dwell.data == [0] * 16
    assert model.beams[0].cut_count == 1


# slot sequence number

def reference_run(delays):
    model = Lemur()
    model.configure(frame_length=1, reference_beam=0, blocks_per_slot=2)
    model.load_plan(0, [plan_entry([0, None, None, None], 16, 4)])
    transfers = stream(model, 0, 100, 14, 10, slot_every=2)
    model.add_boundary(5, 0)
    starts = [transfers[(block - 100) * BLOCK_SAMPLES] for block in range(102, 112, 2)]
    for start, delay in zip(starts, delays):
        model.add_boundary(start + delay, 0)
    model.run(starts[-1] + 300)
    return model, [entry["sequence"] for entry in model.boundary_log[1:]]


def test_reference_on_time_sets_s():
    model, sequences = reference_run([6] * 5)
    assert sequences == [102, 104, 106, 108, 110]
    assert model.late_reference == 1


def test_reference_just_late_advances_s():
    model, sequences = reference_run([6, 6, 5, 5, 6])
    assert sequences == [102, 104, 106, 108, 110]
    assert model.late_reference == 3


# beam input errors and resynchronization

def test_jump_marks_blocks_missing_and_counts():
    samples = beam_samples(0, 190, 20 * BLOCK_SAMPLES)
    skip = (199 - 190) * BLOCK_SAMPLES
    samples = samples[:skip] + samples[skip + 2 * BLOCK_SAMPLES:]
    model, dwell, buffered = single_dwell(128, 90, samples=samples)
    assert model.beams[0].missing_count == 2
    first = 200 * BLOCK_SAMPLES
    assert dwell.data[:64] == [0] * 64
    assert dwell.data[64:] == [stamp(0, first + 64 + number) for number in range(64)]


def test_slot_start_in_mid_block_cuts_block():
    samples = beam_samples(0, 190, 20 * BLOCK_SAMPLES)
    place = (200 - 190) * BLOCK_SAMPLES + 20
    iq, sequence, start = samples[place]
    samples[place] = (iq, sequence, True)
    model, dwell, buffered = single_dwell(64, 200, samples=samples)
    assert model.beams[0].cut_count == 1
    assert dwell.data == [0] * 64


def test_repeat_is_dropped_and_counted():
    samples = beam_samples(0, 190, 20 * BLOCK_SAMPLES)
    block = (195 - 190) * BLOCK_SAMPLES
    samples = samples[:block + BLOCK_SAMPLES] + samples[block:]
    model, dwell, buffered = single_dwell(64, 200, samples=samples[:20 * BLOCK_SAMPLES])
    assert model.beams[0].cut_count == 1
    check_dwell(dwell)


def test_cut_while_playing_plays_a_prefix():
    samples = beam_samples(0, 190, 20 * BLOCK_SAMPLES)
    short = (201 - 190) * BLOCK_SAMPLES
    samples = samples[:short + 48] + samples[short + BLOCK_SAMPLES:]
    model, dwell, buffered = single_dwell(128, 60, samples=samples)
    data = dwell.data
    assert data[:64] == [stamp(0, 200 * 64 + number) for number in range(64)]
    tail = data[64:]
    played = next((number for number, value in enumerate(tail) if value == 0), len(tail))
    assert played % 4 == 0
    assert played < 48
    assert tail[played:] == [0] * (64 - played)
    assert tail[:played] == [stamp(0, 201 * 64 + number) for number in range(played)]


def test_backward_step_costs_one_block():
    model = Lemur()
    model.configure(frame_length=1, reference_beam=0, blocks_per_slot=1)
    model.load_plan(0, [plan_entry([0, None, None, None], 64, 4)])
    samples = beam_samples(0, 500, 6 * BLOCK_SAMPLES, slot_every=1) + \
        beam_samples(0, 300, 6 * BLOCK_SAMPLES, slot_every=1)
    transfers = stream(model, 0, 0, 0, 10, samples=samples)
    model.add_boundary(5, 0)
    start_302 = transfers[8 * BLOCK_SAMPLES]
    model.add_boundary(start_302 + 100, 0)
    model.run(start_302 + 400)
    assert model.beams[0].cut_count == 1
    dwell = model.dwells[0][0]
    assert dwell.position // BLOCK_SAMPLES == 302
    check_dwell(dwell)


def test_beam_returning_long_after_a_stop_is_taken_at_once():
    step = 4000
    returned = 9 * step - 2
    before_stop = (returned - 40000) % 65536
    model = Lemur()
    model.configure(frame_length=1, reference_beam=15, blocks_per_slot=step)
    model.load_plan(0, [plan_entry([0, None, None, None], 64, 4)])
    before = beam_samples(0, before_stop, 4 * BLOCK_SAMPLES)
    after = beam_samples(0, returned, 4 * BLOCK_SAMPLES)
    first = handshake(nominal_offers(10, len(before)))
    second = handshake(nominal_offers(first[-1] + 3000, len(after)))
    model.add_beam(0, schedule(before, first))
    model.add_beam(0, schedule(after, second))
    for number in range(8):
        model.add_boundary(20 + 10 * number, 0)
    boundary = second[2 * BLOCK_SAMPLES + 100]
    model.add_boundary(boundary, 0)
    model.run(boundary + 300)

    dwell = model.dwells[0][-1]
    assert dwell.position // BLOCK_SAMPLES == returned + 2
    check_dwell(dwell)
    assert model.beams[0].cut_count == 0


def test_stalled_beam_reads_missing():
    results = []
    for pause in (900, 1100):
        model = fixed_sequence_model(200)
        model.load_plan(0, [plan_entry([0, None, None, None], 64, 4)])
        transfers = stream(model, 0, 190, 16, 10)
        model.add_boundary(50, 0)
        model.add_boundary(transfers[-1] + pause, 0)
        model.run(transfers[-1] + pause + 200)
        dwell = model.dwells[0][0]
        assert dwell.finished
        results.append(dwell.data)
    assert results[0] == expected_samples(0, 200 * BLOCK_SAMPLES, 64, 0)
    assert results[1] == [0] * 64


def test_stall_flag_follows_traffic():
    model = Lemur()
    model.configure()
    transfers = stream(model, 3, 10, 2, 10)
    model.run(transfers[-1] + 1023)
    assert not model.beams[3].stalled
    model.run(transfers[-1] + 1030, first_edge=transfers[-1] + 1024)
    assert model.beams[3].stalled


# hop boundary and slots

def test_boundary_is_fourth_core_edge_after_request():
    t1 = 3 * TOD_PERIOD_NS
    edge = boundary_edge(t1)
    assert 2.82 < edge * 1000 / 1062.5 - t1 <= 4.71


def frame_model(frame_length=4, slot_cycles=300, frames=3, first_edge=400):
    model = Lemur()
    model.configure(frame_length=frame_length, reference_beam=0, blocks_per_slot=1)
    stream(model, 0, 100, 50, 10, slot_every=1)
    stream(model, 2, 100, 50, 10, slot_every=1)
    model.load_plan(0, [plan_entry([0, None, None, None], 16, 4)] * frame_length)
    model.load_plan(1, [plan_entry([2, None, None, None], 16, 4)] * frame_length)
    model.add_boundary(first_edge - slot_cycles, frame_length - 1)
    model.add_frames(first_edge, slot_cycles, frame_length, frames * frame_length)
    return model


def test_swap_armed_early_plays_next_frame():
    model = frame_model()
    last_slot = 400 + 3 * 300
    model.ring_write(last_slot - 200, 0x002, 1)
    model.ring_write(last_slot - 150, 0x800, 0x1234)
    model.run(400 + 12 * 300)
    beams = [dwell.beam for dwell in model.dwells[0]]
    assert beams[:4] == [0] * 4
    assert beams[4:] == [2] * (len(beams) - 4)
    assert model.ring.read(0x003) & 1 == 1
    assert model.ring.read(0x003) >> 16 == 2
    refused = [entry for entry in model.ring_log if entry[2] == 0x800]
    assert refused[0][4] == 1
    assert model.ring.read(0x007) == 1
    assert model.ring.read(0x002) == 0


def test_swap_armed_after_last_fetch_waits_a_frame():
    model = frame_model()
    last_slot = 400 + 3 * 300
    model.ring_write(last_slot + 2, 0x002, 1)
    model.run(400 + 12 * 300)
    beams = [dwell.beam for dwell in model.dwells[0]]
    assert beams[:8] == [0] * 8
    assert beams[8:] == [2] * (len(beams) - 8)


def test_slot_mismatch_idles_and_resynchronizes():
    model = Lemur()
    model.configure(frame_length=4, reference_beam=0, blocks_per_slot=1)
    stream(model, 0, 100, 30, 10, slot_every=1)
    model.load_plan(0, [plan_entry([0, None, None, None], 16 + slot, 4) for slot in range(4)])
    for number, slot in enumerate([3, 0, 1, 3, 0, 1]):
        model.add_boundary(400 + number * 300, slot)
    model.run(400 + 7 * 300)
    lengths = [dwell.length for dwell in model.dwells[0]]
    assert lengths == [16, 17, 16, 17]
    assert model.tod_errors == 1
    assert [entry["idle"] for entry in model.boundary_log] == [True, False, False, True, False, False]


def test_dwell_longer_than_slot_is_cut():
    model = Lemur()
    model.configure(frame_length=1, reference_beam=0, blocks_per_slot=1)
    stream(model, 0, 100, 30, 10, slot_every=1)
    model.load_plan(0, [plan_entry([0, None, None, None], 150, 40)])
    boundaries = [1000, 1150, 1300]
    model.add_boundary(900, 0)
    for edge in boundaries:
        model.add_boundary(edge, 0)
    model.run(1700)
    first, second, third = model.dwells[0]
    assert not first.finished
    assert first.edges[-1] <= 1150
    quiet = [valid for edge, valid, value, start in model.trace(0) if 1151 <= edge <= 1155]
    assert quiet == [0] * 5
    assert second.first_edge > 1150
    played = second.samples
    assert played == expected_samples(0, second.position, second.length, second.guard)[:len(played)]


# bank conflict

def conflict_model(beams):
    model = Lemur()
    model.configure(frame_length=1, reference_beam=4, blocks_per_slot=1)
    reference = stream(model, 4, 100, 30, 600, slot_every=1)
    for beam in sorted({beam for beam in beams if beam is not None}):
        stream(model, beam, 100, 30, 400)
    model.load_plan(0, [plan_entry(beams, 48, 4)])
    model.add_boundary(100, 0)
    starts = [reference[block * BLOCK_SAMPLES] + 10 for block in range(3, 20, 3)]
    for start in starts:
        model.add_boundary(start, 0)
    model.run(starts[-1] + 300)
    return model


def test_three_ports_on_one_bank_play_full_rate():
    model = conflict_model([0, 1, 0, None])
    for port in range(3):
        for dwell in model.dwells[port]:
            check_dwell(dwell)
            assert dwell.gaps == 0
            assert dwell.latency <= 2 * 3 + 6


def test_four_ports_on_one_bank_gap_but_play_correct_data():
    model = conflict_model([0, 1, 0, 1])
    gaps = 0
    for port in range(4):
        for dwell in model.dwells[port]:
            check_dwell(dwell)
            gaps += dwell.gaps
    assert gaps > 0


def test_workload_full_rate_and_latency():
    model = Lemur()
    model.configure(frame_length=4, reference_beam=0, blocks_per_slot=3)
    reference = None
    for beam in range(16):
        transfers = stream(model, beam, 100, 60, 200 - 13 * beam, slot_every=3 if beam == 0 else None)
        reference = transfers if beam == 0 else reference
    plan = [plan_entry([slot % 16, (slot + 4) % 16 + 2 * (slot % 2), (slot + 9) % 16, (slot + 14) % 16], 64, 8)
            for slot in range(4)]
    model.load_plan(0, plan)
    model.add_boundary(150, 3)
    starts = [reference[3 * frame * BLOCK_SAMPLES] + 100 for frame in range(1, 19)]
    for number, start in enumerate(starts):
        model.add_boundary(start, number % 4)
    model.run(starts[-1] + 300)
    rates = []
    for port in range(4):
        assert len(model.dwells[port]) == len(starts)
        for dwell in model.dwells[port]:
            check_dwell(dwell)
            assert dwell.gaps == 0
            rates.append(dwell.length / (dwell.edges[dwell.length - 1] - dwell.edges[0] + 1))
    assert min(rates) == 1.0
    assert 6 <= model.hop_latency() <= 8
    assert model.late_reference == 1


# resets

def test_core_reset_alone_restarts_the_core():
    model = frame_model(frames=4)
    model.ring_write(400 + 3 * 300 - 200, 0x002, 1)
    model.reset_core(400 + 7 * 300 + 50, 400 + 7 * 300 + 70)
    model.run(400 + 16 * 300)
    after = [dwell for dwell in model.dwells[0] if dwell.boundary > 400 + 7 * 300 + 70]
    assert after[0].boundary == 400 + 9 * 300
    for dwell in after:
        check_dwell(dwell)
    assert model.active_copy == 0
    assert {dwell.beam for dwell in after} == {0}
    trace = [valid for edge, valid, value, start in model.trace(0)
             if 400 + 7 * 300 + 53 <= edge <= 400 + 7 * 300 + 72]
    assert trace == [0] * len(trace)


def test_ring_reset_alone_locks_the_shadow_until_status():
    model = frame_model()
    model.ring_write(400 + 3 * 300 - 200, 0x002, 1)
    reset_edge = 400 + 7 * 300
    model.reset_ring(reset_edge)
    model.ring_write(reset_edge + 2, 0x800 + 2 * 5, 0xAAAA)
    model.ring_write(reset_edge + 300, 0x800 + 2 * 5, 0x5555)
    before = list(model.plan[1])
    model.run(reset_edge + 400)
    results = [entry[4] for entry in model.ring_log if entry[1] == "write" and entry[2] == 0x80A]
    assert results == [1, 0]
    assert model.active_copy == 1
    assert model.plan[1] == before
    assert model.plan[0][5] & 0xFFFFFFFF == 0x5555
    assert model.ring.read(0x007) == 1


# register ring

def test_ring_passes_and_answers_flits():
    node = RingNode()
    node.receive_status({"active_copy": 0, "swap_done": False, "swap_frame": 0, "frame_count": 7,
                         "slot": 2, "tod_errors": 0, "late_reference": 0, "stalled": 0,
                         "beam_errors": [0] * 16})
    assert node.flit(1, 1, 3, 0x000, 0) == (1, 1, 2, 0x000, 0)
    assert node.flit(1, 3, 5, 0x001, 9) == (1, 3, 5, 0x001, 9)
    assert node.flit(0, 0, 0, 0x001, 9)[0] == 0
    assert node.flit(1, 1, 0, 0x000, 0) == (1, 3, 0, 0x000, 0x4C420001)
    assert node.flit(1, 0, 0, 0x001, 0x00304A05) == (1, 2, 0, 0x001, 0)
    assert node.flit(1, 1, 0, 0x001, 0)[4] == 0x00304A05 & 0x00FFFF7F
    assert node.flit(1, 0, 0, 0x000, 1)[4] == 1
    assert node.flit(1, 0, 0, 0x123, 1)[4] == 1
    assert node.flit(1, 1, 0, 0x123, 0)[4] == 0
    assert node.flit(1, 1, 0, 0x004, 0)[4] == (2 << 16) | 7
    assert node.flit(1, 0, 0, 0x013, 0xFFFF)[4] == 0
    assert node.read(0x013) == 0x1FF


def test_arm_write_rules():
    node = RingNode()
    assert node.write(0x002, 1) == 1
    node.receive_status({"active_copy": 0, "swap_done": False, "swap_frame": 0, "frame_count": 0,
                         "slot": 0, "tod_errors": 0, "late_reference": 0, "stalled": 0,
                         "beam_errors": [0] * 16})
    assert node.write(0x002, 0) == 0
    assert node.read(0x002) == 0
    assert node.write(0x002, 1) == 0
    assert node.write(0x002, 1) == 1
    assert node.write(0x002, 0) == 1
    assert node.write(0x801, 5) == 1
    assert node.refused_writes == 1


def test_plan_entry_layout():
    value = plan_entry([2, None, None, None], 64, 16)
    assert value == 0x0000_0100_0400_0012
    beams, enables, length, guard = decode_entry(value)
    assert (beams[0], enables, length, guard) == (2, [1, 0, 0, 0], 64, 16)
