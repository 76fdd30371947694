import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import rssi_model as model  # noqa: E402
from run_bench import run  # noqa: E402

FRAME = 128
BEATS = 65
FRAME_CYCLES = 652
SAMPLE_SHIFT = 4


def xorshift(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# the bench draws each lane's samples from its own xorshift state; epoch e starts from these seeds
def seeds(epoch):
    return [(0x1234567 * (epoch + 1) + 0x9E3779B9 * (lane + 1)) & 0xFFFFFFFF or 1 for lane in range(4)]


def lane_samples(seed, count, shift=SAMPLE_SHIFT):
    values = []
    x = seed
    for _ in range(count):
        x = xorshift(x)
        values.append((signed16(x >> 16) >> shift, signed16(x & 0xFFFF) >> shift))
    return values


def context(carrier, cell, mask, count, numerology=1, offset=0, period=0, enable=1):
    index = 16 * carrier + cell
    return model.context_word(index, offset, numerology, mask, period, count, enable, rsrp_of(index))


def rsrp_of(index):
    return -900 + 29 * index


def symbols(*numbers):
    mask = 0
    for number in numbers:
        mask |= 1 << number
    return mask


def run_epoch(contexts, epoch, frames):
    """Records of one epoch: contexts written and every lane enabled before the first sample,
    which is sample zero."""
    mapper = model.Mapper(coefficients=model.prototype())
    for word in contexts:
        mapper.write_context(word, at=0)
    streams = []
    for seed in seeds(epoch):
        streams.append([model.SYNC] + lane_samples(seed, frames * FRAME))
    records = mapper.run(streams)
    return records, mapper


def coefficient_file(path):
    words = model.coefficient_words(model.prototype())
    path.write_text("".join(f"{word:08x}\n" for word in words))


def beat_file(path, records):
    lines = []
    for record in records:
        beats = record.beats()
        for number, beat in enumerate(beats):
            lines.append(f"{int(number == len(beats) - 1):01x}{beat:016x}")
    path.write_text("\n".join(lines) + "\n" if lines else "")


def frame_file(path, records):
    path.write_text("".join(f"{record.frame:08x}\n" for record in records))


def simulate(command, plusargs, log, timeout):
    output, code, seconds = run(command[0], command[1:] + plusargs, log, timeout)
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return lines, code, seconds


def check_sources(paths):
    for path in paths:
        if not (ROOT / path).is_file() and not Path(path).is_file():
            raise SystemExit(f"no source {path}")

