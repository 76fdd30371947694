import math

import numpy as np
import pytest

import rssi_model as model

LTE = 0
NR = 1


def tone_stream(tone_bin, amplitude, length, sync=True):
    n = np.arange(length)
    i = np.round(amplitude * np.cos(2 * np.pi * tone_bin * n / 128)).astype(int)
    q = np.round(amplitude * np.sin(2 * np.pi * tone_bin * n / 128)).astype(int)
    samples = list(zip(i.tolist(), q.tolist()))
    return [model.SYNC] + samples if sync else samples


def run(contexts, frames, open_windows=4, enables=0x1, amplitude=8000, **options):
    mapper = model.Mapper(open_windows=open_windows, **options)
    mapper.enable_lanes(enables)
    for word in contexts:
        mapper.write_context(word)
    length = 128 * frames
    streams = [tone_stream(10 + 20 * lane, amplitude, length) for lane in range(4)]
    records = mapper.run(streams)
    return mapper, records


def frames_in(start, length):
    # frames whose centre 128 m - 384 lies in [start, start + length)
    first = math.ceil((start + 384) / 128)
    last = math.ceil((start + length + 384) / 128) - 1
    return first, last


def test_symbol_lengths_fill_a_slot():
    assert sum(model.SYMBOLS[LTE]) == model.SLOT == 11520
    assert sum(model.SYMBOLS[NR]) == model.SLOT
    assert model.SYMBOLS[LTE][:2] == [1656, 1644]
    assert model.SYMBOLS[NR][:2] == [834, 822]


def test_window_centres_hand_case_lte():
    # symbol 1 of a 15 kHz cell at offset 0 spans samples 1656 to 3299; c_m = 128 m - 384 lies in it for
    # m = 16 (1664) to m = 28 (3200), so 13 frames, decided done at frame 29
    assert frames_in(1656, 1644) == (16, 28)
    _, records = run([model.context_word(0, 0, LTE, 0b10, 0, 1)], 40)
    assert [(r.index, r.windows, r.frames, r.frame) for r in records] == [(0, 1, 13, 29)]


def test_window_centres_hand_case_nr():
    # symbol 3 of a 30 kHz cell at offset 2000 spans 2000 + 834 + 2 * 822 = 4478 to 5299, centres 4480
    # (m = 38) to 5248 (m = 44); symbol 13 spans 12698 to 13519, centres 12800 (m = 103) to 13440 (m = 108);
    # symbol 13 of the slot before, 1178 to 1999 after the timebase wraps, gives frames 13 to 18
    assert frames_in(4478, 822) == (38, 44)
    assert frames_in(2000 + 11520 - 822, 822) == (103, 108)
    assert frames_in(2000 - 822, 822) == (13, 18)
    _, records = run([model.context_word(0, 2000, NR, 1 << 3 | 1 << 13, 0, 1)], 125)
    assert [(r.windows, r.frames, r.frame) for r in records] == [(1, 6, 19), (1, 7, 45), (1, 6, 109)]


def test_centre_follows_the_timebase_and_offset():
    context = model.Context.decode(model.context_word(5, 100, LTE, 0b1, 1, 1))
    assert context.symbol_at(99) is None
    assert context.symbol_at(100)[:2] == (100, 0)
    assert context.symbol_at(100 + 1655)[:2] == (100, 0)
    assert context.symbol_at(100 + 1656) is None
    assert context.symbol_at(100 + 2 * 11520) == (100 + 2 * 11520, 0, False)
    assert context.symbol_at(100 + 11520) is None
    assert context.symbol_at(model.CYCLE - 11520 * 2 + 100 + 5) == (model.CYCLE - 11520 * 2 + 100, 0, False)


def test_context_word_round_trip():
    word = model.context_word(0x2B, 0xABCDE, 1, 0x2AAA, 39, 31, 1, -1024)
    context = model.Context.decode(word)
    assert (context.index, context.offset, context.numerology, context.mask) == (0x2B, 0xABCDE, 1, 0x2AAA)
    assert (context.period, context.count, context.enable, context.rsrp) == (39, 31, 1, -1024)
    assert context.encode() == word


def test_slot_skips_with_more_aligned_windows_than_slots():
    # six cells of carrier 0 share one timing: cells 0 to 3 take the four slots, 4 and 5 skip every window
    contexts = [model.context_word(cell, 3000, LTE, 0b10001, 0, 2) for cell in range(6)]
    mapper, records = run(contexts, 190)
    assert mapper.slot_skips == [8, 0, 0, 0]
    assert mapper.read_skips == [0, 0, 0, 0]
    assert sorted({r.index for r in records}) == [0, 1, 2, 3]
    assert [r.index for r in records[:4]] == [0, 1, 2, 3]
    assert len({tuple(r.beats()[1:]) for r in records[:4]}) == 1


@pytest.mark.parametrize("open_windows, skipped", [(2, 16), (6, 0)])
def test_slot_count_follows_the_parameter(open_windows, skipped):
    contexts = [model.context_word(cell, 3000, LTE, 0b10001, 0, 2) for cell in range(6)]
    mapper, _ = run(contexts, 190, open_windows=open_windows)
    assert mapper.slot_skips[0] == skipped


def test_adjacent_symbols_extend_the_measurement():
    # four-port CRS at symbols 0, 1 and 4 with a count of 1: symbols 0 and 1 close as one measurement
    mapper, records = run([model.context_word(0, 0, LTE, 0b10011, 0, 1)], 280)
    assert [r.windows for r in records[:4]] == [2, 1, 2, 1]
    assert mapper.read_skips[0] == 0

    # SSB case B, symbols 4 to 11 of a 30 kHz slot, count 3: all eight windows close together
    mapper, records = run([model.context_word(0, 0, NR, 0xFF << 4, 0, 3)], 280)
    assert [r.windows for r in records[:2]] == [8, 8]
    assert all(48 <= r.frames <= 56 for r in records[:2])


def test_adjacency_does_not_cross_the_slot_boundary():
    # symbol 13 and the next slot's symbol 0: the completion at the end of symbol 13 meets the next
    # window in the same decision, so that window is skipped for the readout
    mapper, records = run([model.context_word(0, 0, NR, 1 << 13 | 1, 0, 1)], 380)
    assert mapper.read_skips[0] == 4
    assert mapper.slot_skips[0] == 0
    # symbol 0 of slot 0 (frames 3 to 9) is cut to frames 7 to 9 by the history refill
    assert [r.frame for r in records] == [10, 93, 183, 273, 363]
    assert records[0].frames == 3


def test_clear_frames_skips_windows_that_follow_a_completion():
    contexts = [model.context_word(0, 0, LTE, 0b10001, 0, 1)]
    base, _ = run(contexts, 200)
    # symbol 4 follows the end of symbol 0 by 3 symbols (about 38 frames)
    mapper, _ = run(contexts, 200, clear_frames=40)
    assert base.read_skips[0] == 0
    assert mapper.read_skips[0] > 0


def test_context_rewrite_discards_the_measurement():
    mapper = model.Mapper()
    mapper.enable_lanes(0x1)
    mapper.write_context(model.context_word(0, 0, LTE, 0b10001, 0, 3))
    # after the first two windows (frames 7 to 16 and 52 to 64), in the gap before symbol 0 of slot 1
    mapper.write_context(model.context_word(0, 0, LTE, 0b10001, 0, 2, rsrp=-80), at=2 * 64 * 70)
    records = mapper.run([tone_stream(10, 8000, 128 * 300)])
    assert records[0].frame > 70
    assert records[0].windows == 2
    assert records[0].rsrp == -80
    assert records[0].beats()[0] >> 32 == (32 * -80) & 0xFFFF


def test_results_and_beats():
    _, records = run([model.context_word(2, 0, LTE, 0b10, 0, 2, rsrp=-600)], 200)
    record = records[0]
    assert record.windows == 2
    beats = record.beats()
    assert len(beats) == 65
    assert beats[0] == 2 | 2 << 8 | record.frames << 16 | ((32 * -600) & 0xFFFF) << 32
    level = record.rssi[10]
    mean_power = record.accumulators[10] / record.frames
    assert abs(level - 2560 * math.log10(mean_power)) < 8
    assert abs(level / 256 - 10 * math.log10(8000 ** 2 / 1024)) < 0.05
    assert beats[1 + 5] & 0xFFFF == level
    assert (beats[1 + 5] >> 16) & 0xFFFF == model.sat16(32 * -600 - level) & 0xFFFF
    assert beats[1 + 30] & 0xFFFF == 0x8000 and (beats[1 + 30] >> 16) & 0xFFFF == 0x7FFF
    assert record.accumulators[20] == 0


def test_carriers_and_lanes():
    contexts = [model.context_word(16 * carrier + 7, 0, LTE, 0b1, 0, 1) for carrier in range(4)]
    _, records = run(contexts, 100, enables=0xF)
    first = records[:4]
    assert [r.index for r in first] == [7, 23, 39, 55]
    for carrier, record in enumerate(first):
        strongest = max(range(128), key=lambda b: record.accumulators[b])
        assert strongest == 10 + 20 * carrier
    _, records = run(contexts, 100, enables=0x5)
    assert [r.index for r in records[:2]] == [7, 39]


def test_history_refill_after_reset_and_after_a_drop():
    mapper = model.Mapper()
    mapper.enable_lanes(0x1)
    stream = tone_stream(10, 8000, 128 * 40)
    stream.insert(1 + 128 * 20 + 5, model.Drop(3))
    mapper.run([stream])
    assert mapper.overruns == [3, 0, 0, 0]
    assert mapper.steps == 2560
    assert mapper.timebase == 2 * 2559 + 3
    # the drop before sample 2565 is counted with the step that pops sample 2557, while the buffer is full,
    # but sample 2564 was taken before it, so the refill restarts with the step after the one that pops it
    assert mapper.fresh_steps == 2560 - (2564 // 2 + 1)


def test_refill_restarts_after_the_samples_buffered_before_a_drop():
    # eight samples are buffered when the drop comes, so the four steps that pop them do not count
    mapper = model.Mapper()
    mapper.enable_lanes(0x1)
    stream = tone_stream(10, 8000, 128 * 20)
    stream.insert(1 + 128 * 11 + 8, model.Drop(5))
    mapper.run([stream])
    assert mapper.overruns == [5, 0, 0, 0]
    assert mapper.fresh_steps == 2 * 64 * 10 - (128 * 11 + 8) // 2


def test_a_drop_between_a_step_and_its_pop_counts_with_the_next_step():
    # sample 1416 is the first after the drop; with no pop pending the step that pops sample 1408
    # (step 704) counts it, and with the pop of that step pending the step after it does
    # (step 705); lane 1's 1410 samples stop the run after step 704
    for lead, timebase, fresh in ((8, 2 * 704 + 1, 0), (6, 2 * 704, 705)):
        mapper = model.Mapper()
        mapper.enable_lanes(0x3)
        stream = tone_stream(10, 8000, 1420)
        stream.insert(1 + 1416, model.Drop(1, lead=lead))
        mapper.run([stream, tone_stream(10, 8000, 1410), [], []])
        assert mapper.steps == 705
        assert mapper.timebase == timebase
        assert mapper.fresh_steps == fresh


def test_the_largest_drop_of_the_enabled_lanes_advances_the_timebase():
    mapper = model.Mapper()
    streams = [tone_stream(10, 8000, 128 * 10) for _ in range(4)]
    streams[0].insert(300, model.Drop(2))
    streams[2].insert(300, model.Drop(6))
    mapper.run(streams)
    assert mapper.overruns == [2, 0, 6, 0]
    assert mapper.timebase == (2 * (mapper.steps - 1) + 6) % model.CYCLE


def test_sync_loads_the_timebase():
    mapper = model.Mapper()
    mapper.enable_lanes(0x6)
    streams = [[], tone_stream(3, 100, 1000, sync=False), tone_stream(3, 100, 1000, sync=False), []]
    streams[1].insert(500, model.SYNC)
    streams[2].insert(10, model.SYNC)
    mapper.run(streams)
    assert mapper.timebase == 2 * (mapper.steps - 1) - 500

    # sample zero in the second half of a step
    mapper = model.Mapper()
    mapper.enable_lanes(0x6)
    streams[1].remove(model.SYNC)
    streams[1].insert(501, model.SYNC)
    mapper.run(streams)
    assert mapper.timebase == 2 * (mapper.steps - 1) - 501


def test_frames_register_counts_every_frame():
    mapper, _ = run([], 23)
    assert mapper.frames_processed == 23


def test_accumulator_bound_for_the_longest_measurement():
    # the count is at most 31 and adjacency extends it only to the end of the slot: 37 windows of at most
    # 13 frames (15 kHz) or 44 windows of at most 7 frames (30 kHz)
    longest_lte = (31 + 6) * math.ceil(1656 / 128)
    longest_nr = (31 + 13) * math.ceil(834 / 128)
    largest_power = model.bin_power(-32768, -32768)
    assert max(longest_lte, longest_nr) == 481
    assert 481 * largest_power < 2 ** 32
    assert 2048 * largest_power >= 2 ** 32

    mapper = model.Mapper()
    mapper.enable_lanes(0x1)
    mapper.write_context(model.context_word(0, 0, LTE, 0x7F, 0, 31))
    lane = model.Lane()
    stream = tone_stream(10, 32767, 128 * 560)
    records = mapper.run([stream])
    full = [r for r in records if r.windows >= 31]
    assert full and all(r.windows <= 37 and r.frames <= 481 for r in full)
    for sample in stream[1:128 * 20 + 1]:
        powers = lane.push(*sample)
    per_frame = powers[model.PAIR_BINS.index((10, 11))][0]
    assert per_frame > 2 ** 20 - 2 ** 12
    assert full[0].accumulators[10] == full[0].frames * per_frame


def test_enable_change_waits_for_the_history_refill():
    # symbol 1 of slot 0 covers frames 16 to 28; lane 1 joins with the step of sample 2560 (frame 20), so frames
    # 20 to 26 belong to no window and frame 27, the first whose 512 steps all follow the change, opens a new one
    mapper = model.Mapper()
    mapper.enable_lanes(0x1)
    mapper.enable_lanes(0x3, at=2 * 64 * 20)
    mapper.write_context(model.context_word(0, 0, LTE, 0b10, 0, 1))
    streams = [tone_stream(10, 8000, 128 * 40), tone_stream(30, 8000, 128 * 20, sync=False)]
    records = mapper.run(streams + [[], []])
    assert [(r.frames, r.frame) for r in records] == [(4, 20), (2, 29)]


def test_mask_bits_above_the_slot_are_ignored_for_15_khz():
    plain, plain_records = run([model.context_word(0, 0, LTE, 0b1000000, 0, 1)], 280)
    extended, extended_records = run([model.context_word(0, 0, LTE, 0xFF80 & 0x3FFF | 0b1000000, 0, 1)], 280)
    assert [(r.windows, r.frames, r.frame) for r in plain_records] == \
        [(r.windows, r.frames, r.frame) for r in extended_records]
    assert len(plain_records) == 3


def test_no_window_before_sample_zero():
    contexts = [model.context_word(0, 0, LTE, 0b10, 0, 1)]
    mapper = model.Mapper()
    mapper.enable_lanes(0x1)
    for word in contexts:
        mapper.write_context(word)
    streams = [tone_stream(10 + 20 * lane, 8000, 128 * 40, sync=False) for lane in range(4)]
    assert mapper.run(streams) == []
    assert not mapper.timebase_valid
    _, records = run(contexts, 40)
    assert len(records) == 1
