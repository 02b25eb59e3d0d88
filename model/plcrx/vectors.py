# ============================================================================
# vectors.py : readers and writers of the case files
# ============================================================================

import os

from .receiver import Sample
from .registers import COUNTERS

END_CONFIG = "FFFFFFFFFFFF"
END_SAMPLES = "FFFFFFFFFF"
END_EXPECTED = "FFFF"

LIMIT_SAMPLES = 65536
LIMIT_BYTES = 8192
LIMIT_WRITES = 256


def sample_word(sample):
    return ((sample.kind & 3) << 38) | ((sample.chan & 3) << 36) | ((sample.first & 1) << 35) | \
        ((sample.last & 1) << 34) | ((sample.i & 0xFFFF) << 16) | (sample.q & 0xFFFF)


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def parse_sample(word):
    return Sample((word >> 38) & 3, (word >> 36) & 3, (word >> 35) & 1, (word >> 34) & 1,
                  _signed16((word >> 16) & 0xFFFF), _signed16(word & 0xFFFF))


def _write(path, lines, end):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        handle.write(end + "\n")


def _read(path, end):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.upper() == end:
                break
            words.append(int(line, 16))
    return words


def write_case(folder, writes, samples, expected, counters=None):
    if len(samples) > LIMIT_SAMPLES or len(expected) > LIMIT_BYTES or len(writes) > LIMIT_WRITES:
        raise ValueError("case %s is over the size limits" % folder)
    os.makedirs(folder, exist_ok=True)
    _write(os.path.join(folder, "config.hex"),
           ["%04X%08X" % (address, data) for address, data in writes], END_CONFIG)
    _write(os.path.join(folder, "samples.hex"),
           ["%010X" % sample_word(sample) for sample in samples], END_SAMPLES)
    _write(os.path.join(folder, "expected.hex"), ["%04X" % word for word in expected], END_EXPECTED)
    if counters is not None:
        _write(os.path.join(folder, "counters.hex"),
               ["%04X%08X" % (COUNTERS[name], counters[name]) for name in COUNTERS], END_CONFIG)


def read_case(folder):
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in _read(os.path.join(folder, "config.hex"), END_CONFIG)]
    samples = [parse_sample(word) for word in _read(os.path.join(folder, "samples.hex"), END_SAMPLES)]
    expected = _read(os.path.join(folder, "expected.hex"), END_EXPECTED)
    counters = None
    path = os.path.join(folder, "counters.hex")
    if os.path.exists(path):
        counters = {word >> 32: word & 0xFFFFFFFF for word in _read(path, END_CONFIG)}
    return writes, samples, expected, counters
