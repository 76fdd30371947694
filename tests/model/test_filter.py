import numpy as np

import rssi_model as model


def literal_filter(taps, samples, frame):
    # v_b(m) from the lane's sample sequence, with samples before the first taken as zero
    out = []
    for b in range(128):
        total = [0, 0]
        for t in range(8):
            n = 128 * (frame - t) + b
            if n >= 0:
                total[0] += taps[128 * t + b] * samples[n][0]
                total[1] += taps[128 * t + b] * samples[n][1]
        out.append((model.sat16(total[0] >> 15), model.sat16(total[1] >> 15)))
    return out


def tone(frequency, amplitude, length):
    n = np.arange(length)
    return np.stack([np.round(amplitude * np.cos(2 * np.pi * frequency * n)),
                     np.round(amplitude * np.sin(2 * np.pi * frequency * n))], axis=-1).astype(np.int64)


def test_lane_history_matches_the_formula():
    rng = np.random.default_rng(5)
    taps = list(rng.integers(-32768, 32768, 1024))
    samples = rng.integers(-32768, 32768, (128 * 11, 2))
    lane = model.Lane(taps)
    frames = []
    for i, q in samples:
        result = lane.push(int(i), int(q))
        if result is not None:
            frames.append(result)
    assert len(frames) == 11
    for frame in (0, 3, 7, 10):
        expected = model.transform(literal_filter(taps, samples, frame))
        assert frames[frame] == expected


def test_random_taps_saturate_and_sat16_is_applied():
    taps = [32767] * 1024
    samples = [(32767, -32768)] * 1024
    v = model.polyphase(taps, np.array(samples).reshape(8, 128, 2), 7)
    assert v[:, 0].max() == 32767 and v[:, 1].min() == -32768


def test_prototype_is_deterministic_and_scaled():
    taps = model.design_prototype()
    assert taps == model.design_prototype()
    assert 32700 <= max(taps) <= 32767
    assert min(taps) >= -32768
    words = model.coefficient_words(taps)
    assert len(words) == 512
    assert words[3 * 64 + 5] == (taps[384 + 11] & 0xFFFF) << 16 | (taps[384 + 10] & 0xFFFF)


def test_full_scale_tone_in_a_bin_does_not_saturate():
    taps = np.asarray(model.prototype(), dtype=np.int64).reshape(8, 128)
    for offset in np.linspace(-0.5, 0.5, 41):
        x = tone((37 + offset) / 128, 32767, 1024).reshape(8, 128, 2)[::-1]
        unsaturated = np.stack([(taps * x[..., 0]).sum(axis=0) >> 15, (taps * x[..., 1]).sum(axis=0) >> 15])
        assert unsaturated.max() <= 32767 and unsaturated.min() >= -32768, offset


def test_prototype_separates_bins():
    lane = model.Lane()
    x = tone(40.25 / 128, 16000, 128 * 9)
    for i, q in x:
        result = lane.push(int(i), int(q))
    power = {}
    for pair, values in enumerate(result):
        for bin_number, value in zip(model.pair_bins(pair), values):
            power[bin_number] = value
    assert power[40] > 16000 ** 2 / 1024 * 0.9
    assert power[41] < power[40] * 1e-3
    assert max(power[b] for b in range(128) if b not in (39, 40, 41)) < power[40] * 1e-6


def test_block_order_is_what_separates_bins():
    # the same window without the block reversal leaks a quarter-bin tone into far bins
    taps = np.asarray(model.prototype()).reshape(8, 128)[::-1].reshape(-1)
    lane = model.Lane(list(taps))
    x = tone(40.25 / 128, 16000, 128 * 9)
    for i, q in x:
        result = lane.push(int(i), int(q))
    far = max(value for pair, values in enumerate(result) for bin_number, value in zip(model.pair_bins(pair), values)
              if abs(bin_number - 40) > 2)
    assert far > 16000 ** 2 / 1024 * 1e-6
