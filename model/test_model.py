# ============================================================================
# test_model.py : tests of the reference model and the cases
# ============================================================================

import os
import subprocess
import sys

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from plcrx import coding, ofdm, receiver, registers, transmitter, vectors  # noqa: E402
from plcrx.receiver import PREAMBLE, HEADER, PAYLOAD, Sample  # noqa: E402


# ----------------------------------------------------------------------------
# Coding
# ----------------------------------------------------------------------------

def test_crc_check_value():
    assert coding.crc16(b"123456789") == 0x29B1


@pytest.mark.parametrize("parity", [16, 8])
def test_rs_generator_roots(parity):
    generator = coding.rs_generator(parity)
    constant_first = list(reversed(generator))
    for i in range(1, parity + 1):
        assert coding.poly_eval(constant_first, coding.gf_pow(i)) == 0


@pytest.mark.parametrize("parity", [16, 8])
def test_rs_corrects_up_to_t(parity):
    rng = np.random.default_rng(parity)
    for _ in range(40):
        length = int(rng.integers(1, 120))
        message = [int(b) for b in rng.integers(0, 256, length)]
        codeword = coding.rs_encode(message, parity)
        assert coding.rs_decode(codeword, parity).status == "ok"
        errors = int(rng.integers(1, parity // 2 + 1))
        received = list(codeword)
        for position in rng.choice(len(codeword), errors, replace=False):
            received[position] ^= int(rng.integers(1, 256))
        result = coding.rs_decode(received, parity)
        assert result.status == "corrected"
        assert result.codeword == codeword
        assert result.corrected == errors


@pytest.mark.parametrize("parity", [16, 8])
def test_rs_reports_failure_beyond_t(parity):
    rng = np.random.default_rng(100 + parity)
    failed = 0
    for _ in range(40):
        message = [int(b) for b in rng.integers(0, 256, 60)]
        codeword = coding.rs_encode(message, parity)
        received = list(codeword)
        for position in rng.choice(len(codeword), parity // 2 + 2, replace=False):
            received[position] ^= int(rng.integers(1, 256))
        result = coding.rs_decode(received, parity)
        assert result.codeword != codeword
        failed += result.status == "failed"
    assert failed >= 38


def test_viterbi_clean_and_with_errors():
    rng = np.random.default_rng(7)
    data = [int(b) for b in rng.integers(0, 256, 50)]
    coded = coding.conv_encode(data)
    assert len(coded) == coding.coded_length(50)
    soft = [5 if bit else -5 for bit in coded]
    assert coding.viterbi_decode(soft, 50)[0] == data
    for position in range(10, len(soft), 40):
        soft[position] = -soft[position]
    assert coding.viterbi_decode(soft, 50)[0] == data


def test_survivors_merge():
    rng = np.random.default_rng(8)
    data = [int(b) for b in rng.integers(0, 256, 30)]
    coded = coding.conv_encode(data)
    clean = [6 if bit else -6 for bit in coded]
    assert coding.unmerged_steps(clean, 30, 40) == []

    # a long run of values without information keeps the survivors apart
    blurred = list(clean)
    blurred[100:300] = [int(v) for v in rng.integers(-7, 8, 200)]
    unmerged = coding.unmerged_steps(blurred, 30, 40)
    assert unmerged and min(unmerged) >= 10 and max(unmerged) < 150


def test_interleaver_inverse():
    rng = np.random.default_rng(3)
    for reps, symbols, per_symbol, block_bytes in [(1, 9, 216, 100), (4, 3, 144, 6), (6, 5, 144, 6)]:
        coded = coding.conv_encode([int(b) for b in rng.integers(0, 256, block_bytes)])
        table = coding.interleave(coded, reps, symbols, per_symbol)
        values = [7 if bit else -7 for row in table for bit in row]
        combined = coding.deinterleave_combine(values, reps, symbols, per_symbol, len(coded))
        assert [1 if v > 0 else 0 for v in combined] == coded


# ----------------------------------------------------------------------------
# OFDM arithmetic
# ----------------------------------------------------------------------------

def test_preamble_sequence():
    signs = ofdm.PREAMBLE_SIGNS
    assert len(signs) == 128
    assert signs[:127].count(-1) == 64
    assert signs[127] == signs[0]


def test_gray_labels():
    labels = {2: ["0", "1"], 4: ["00", "01", "11", "10"],
              8: ["000", "001", "011", "010", "110", "111", "101", "100"]}
    for mod, points in ((0, 2), (1, 4), (2, 8)):
        for p, label in enumerate(labels[points]):
            bits = [int(c) for c in label]
            assert ofdm.bits_to_delta(bits, mod) == p * 8 // points


def test_twiddles():
    real, imag = ofdm.twiddles(256)
    assert real[0] == 32767 and imag[0] == 0
    assert real[64] == 0 and imag[64] == -32767


def _fft_butterflies(real, imag, shifts):
    size = len(real)
    stages = size.bit_length() - 1
    w_re, w_im = ofdm.twiddles(size)
    data = [[int(a), int(b)] for a, b in zip(real, imag)]
    for stage in range(stages):
        shift = (shifts >> stage) & 1
        span = size >> (stage + 1)
        for base in range(0, size, 2 * span):
            for i in range(span):
                a, b = data[base + i], data[base + i + span]
                wr, wi = int(w_re[i << stage]), int(w_im[i << stage])
                dr, di = a[0] - b[0], a[1] - b[1]
                top = [ofdm.sat((a[0] + b[0]) >> shift, 16), ofdm.sat((a[1] + b[1]) >> shift, 16)]
                bottom = [ofdm.sat((dr * wr - di * wi) >> (15 + shift), 16),
                          ofdm.sat((dr * wi + di * wr) >> (15 + shift), 16)]
                data[base + i], data[base + i + span] = top, bottom
    return data


@pytest.mark.parametrize("size,shifts", [(256, 0x1F), (256, 0x00), (512, 0x3F)])
def test_fft_butterflies(size, shifts):
    rng = np.random.default_rng(size + shifts)
    limit = 3000 if shifts else 100
    real = rng.integers(-limit, limit, size)
    imag = rng.integers(-limit, limit, size)
    y_i, y_q = ofdm.fft_fixed(real, imag, shifts)
    memory = _fft_butterflies(real, imag, shifts)
    stages = size.bit_length() - 1
    for k in range(size):
        assert memory[ofdm.bit_reverse(k, stages)] == [y_i[k], y_q[k]]


@pytest.mark.parametrize("size,shifts,first_bin", [(256, 0x1F, 33), (512, 0x3F, 86)])
def test_fft_window_against_float(size, shifts, first_bin):
    # the floor bias gathers in the lowest bins, below every window used here
    rng = np.random.default_rng(size + shifts)
    real = rng.integers(-3000, 3000, size)
    imag = rng.integers(-3000, 3000, size)
    y_i, y_q = ofdm.fft_fixed(real, imag, shifts)
    reference = np.fft.fft(real + 1j * imag) / (1 << bin(shifts).count("1"))
    bins = ofdm.window_bins(first_bin, size)
    error = np.abs((y_i + 1j * y_q) - reference)[bins]
    assert np.max(error) < 8


def test_fft_saturates():
    report = ofdm.FftReport()
    full = [32767] * 256
    y_i, _ = ofdm.fft_fixed(full, [0] * 256, 0, report)
    assert y_i[0] == 32767 and report.saturated > 0


@pytest.mark.parametrize("mod", [0, 1, 2])
def test_metric_signs_every_point(mod):
    per_carrier = ofdm.BITS_PER_CARRIER[mod]
    for value in range(1 << per_carrier):
        bits = [(value >> (per_carrier - 1 - k)) & 1 for k in range(per_carrier)]
        theta = ofdm.bits_to_delta(bits, mod)
        z_re = int(round(10000 * np.cos(np.pi * theta / 4)))
        z_im = int(round(10000 * np.sin(np.pi * theta / 4)))
        for bit, metric in zip(bits, ofdm.metrics(z_re, z_im, mod)):
            assert (metric > 0) == (bit == 1)


def test_rotation_steps():
    assert ofdm.rotate(1000, 0, 2) == (0, -1000)
    assert ofdm.rotate(1000, 0, 4) == (-1000, 0)
    z_re, z_im = ofdm.rotate(0, 1000, 1)
    assert (z_re, z_im) == ((1000 * 23170) >> 15, (1000 * 23170) >> 15)


# ----------------------------------------------------------------------------
# Input stage
# ----------------------------------------------------------------------------

def _symbol(chan, kind, count, first=True, last=True):
    out = [Sample(kind, chan, 0, 0, n, -n) for n in range(count)]
    if first:
        out[0].first = 1
    if last:
        out[-1].last = 1
    return out


def _input(samples, sizes=(256, 256, 256, 256)):
    lane = registers.LaneConfig()
    for chan, size in enumerate(sizes):
        lane.channels[chan].fft512 = 1 if size == 512 else 0
    model = receiver.Receiver(lane)
    symbols = model.input_stage(samples)
    return model, symbols


def test_input_stage_rules():
    stream = _symbol(0, PREAMBLE, 256)
    stream += _symbol(1, HEADER, 200)                      # short
    stream += _symbol(1, HEADER, 256)
    stream += _symbol(2, HEADER, 256 + 20)                 # long
    stream += _symbol(3, 3, 256)                           # unused kind
    bad = _symbol(0, PAYLOAD, 256)
    bad[100].chan = 2                                      # channel changes
    stream += bad
    stream += _symbol(2, PAYLOAD, 300, first=False, last=False)  # outside, one run
    stream += _symbol(3, PAYLOAD, 256, last=False)         # no fe_last
    stream += _symbol(3, PAYLOAD, 256)
    stream += _symbol(0, PREAMBLE, 512, last=False)[:100]  # fe_first inside
    stream += _symbol(0, PREAMBLE, 256)
    model, symbols = _input(stream)
    assert model.counters.sym_dropped == 7
    assert [event[2] for event in model.events] == \
        ["length", "long", "tags", "tags", "outside", "long", "restart"]
    assert [(s.chan, s.kind, s.resync) for s in symbols] == \
        [(0, PREAMBLE, 0), (1, HEADER, 1), (3, PAYLOAD, 1), (0, PREAMBLE, 1)]


def test_input_stage_sizes():
    stream = _symbol(1, PREAMBLE, 512) + _symbol(0, PREAMBLE, 512) + _symbol(1, PREAMBLE, 256)
    model, symbols = _input(stream, sizes=(256, 512, 256, 256))
    assert [s.chan for s in symbols] == [1]
    assert model.counters.sym_dropped == 2


def test_blanking():
    lane = registers.LaneConfig()
    lane.channels[0].blank_threshold = 16
    model = receiver.Receiver(lane)
    stream = [Sample(0, 0, 1 if n == 0 else 0, 0, 1000, 0) for n in range(100)]
    stream[80].i = 30000
    stream += [Sample(0, 0, 0, 0, 1000, 0) for _ in range(155)] + [Sample(0, 0, 0, 1, 1000, 0)]
    symbols = model.input_stage(stream)
    assert model.counters.samples_blanked == 1
    assert symbols[0].i[80] == 0 and symbols[0].i[79] == 1000


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

def test_header_fields():
    frame = transmitter.Frame(0, mod=2, diff=1, reps=4, rs=2, tonemap=3, length=23, tag=9)
    data = transmitter.header_bytes(frame, 5)
    header = receiver.parse_header(data)
    assert header.ok and not header.oversize
    assert (header.mod, header.diff, header.reps, header.rs, header.tonemap) == (2, 1, 4, 2, 3)
    assert (header.symbols, header.length, header.tag) == (5, 23, 9)
    frame.length = 24
    assert receiver.parse_header(transmitter.header_bytes(frame, 5)).oversize
    frame.bad_crc = True
    assert not receiver.parse_header(transmitter.header_bytes(frame, 5)).ok


def test_largest_payloads():
    # the largest payload of each mode fits, one byte more is oversize
    for reps, rs, largest in [(1, 0, 127), (1, 1, 111), (1, 2, 119), (4, 0, 31), (4, 1, 15), (4, 2, 23)]:
        for length, oversize in ((largest, False), (largest + 1, True)):
            fields = [(rs << 4) | ((reps == 4) << 3), 1, length, 0]
            crc = coding.crc16(fields)
            header = receiver.parse_header(fields + [crc >> 8, crc & 0xFF])
            assert header.ok and header.oversize == oversize


# ----------------------------------------------------------------------------
# Round trips of every mode
# ----------------------------------------------------------------------------

MODES = [(mod, reference, reps, rs)
         for mod in (0, 1, 2)
         for reference in ("coherent", "time", "freq")
         for reps in (1, 4)
         for rs in (0, 1, 2)]


@pytest.mark.parametrize("mod,reference,reps,rs", MODES)
def test_round_trip(mod, reference, reps, rs):
    case = gen_cases.Case("round_trip", 11 + mod * 7 + reps + rs)
    band = gen_cases.PRIME_BAND if reference == "freq" else gen_cases.G3_BAND
    tonemap = 1 if reference == "freq" else 0
    case.channel(0, band, 1, 0, 4, hdr_tonemap=tonemap)
    length = {1: 40, 4: 8}[reps]
    errors = {0: 0, 1: 3, 2: 2}[rs]
    expect = ("ok", "corrected" if errors else "ok")
    case.send(0, mod, 0 if reference == "coherent" else 1, reps, rs, tonemap, length,
              expect=expect, rs_errors=errors)
    case.build()


# ----------------------------------------------------------------------------
# Sequencer limits
# ----------------------------------------------------------------------------

def test_block_of_exactly_2048_values():
    tonemaps = [gen_cases.carriers(0, 127)] * 4
    case = gen_cases.Case("full_block", 21, tonemaps)
    case.channel(0, gen_cases.G3_BAND, 2, 0, 4)
    # 8PSK on 128 carriers: 384 values a symbol, so 16 symbols of BPSK give 2048
    case.send(0, 0, 0, 1, 0, 0, 127, symbols=16)
    _, _, _, counters, model = case.build()
    assert counters["blocks_aborted"] == 0
    assert len(model.delivered[1].values) == 2048


def test_overflow_at_2049_values():
    tonemaps = [gen_cases.carriers(0, 127)] * 4
    case = gen_cases.Case("overflow", 22, tonemaps)
    case.channel(0, gen_cases.G3_BAND, 2, 0, 4)
    case.send(0, 0, 0, 1, 0, 0, 10, symbols=18, expect=("ok", "aborted"))
    _, _, _, counters, model = case.build()
    assert counters["blocks_aborted"] == 1
    assert counters["sym_discarded"] == 1
    assert model.delivered[1].reason == "overflow"


def test_frame_noise_is_restored():
    lane = registers.LaneConfig()
    lane.tonemaps = list(gen_cases.TONEMAPS)
    config = lane.channels[0]
    config.first_bin, config.fft_shift = 33, 0x1F
    config.hdr_mod, config.hdr_reps, config.hdr_symbols = 1, 1, 3
    tx = transmitter.ChannelTx(0, config, lane.tonemaps, np.ones(ofdm.WINDOW), 250, 20.0, 5)
    frame = transmitter.Frame(0, 0, 0, 1, 0, 0, 4, noise=0.0)
    symbols, _, _ = tx.frame(frame, np.random.default_rng(5))
    assert tx.noise == 20.0

    # without noise a preamble leaves the FFT at the nominal 2,000 on every carrier
    y_i, y_q = ofdm.fft_fixed(symbols[0].i, symbols[0].q, config.fft_shift)
    bins = ofdm.window_bins(config.first_bin, config.size)
    assert all(abs(y_i[k] - 2000 * sign) < 8 and abs(y_q[k]) < 8
               for k, sign in zip(bins, ofdm.PREAMBLE_SIGNS))


# ----------------------------------------------------------------------------
# Low-margin case
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def low_margin():
    case = gen_cases.case_low_margin()
    _, _, _, counters, model = case.build()
    return case, counters, model


def test_low_margin_decodes_through_errors(low_margin):
    case, counters, model = low_margin
    wrong = sum(entry[2] for entry in case.hard_errors)
    assert wrong >= 15
    assert sum(1 for entry in case.hard_errors if entry[2] and entry[1] == 1) >= 3
    assert counters["blocks_failed"] == 0 and counters["blocks_aborted"] == 1
    assert counters["bytes_corrected"] == 2


def test_low_margin_soft_values_spread(low_margin):
    _, _, model = low_margin
    magnitudes = np.abs(np.concatenate([item.values for item in model.delivered if item.values]))
    histogram = np.bincount(magnitudes, minlength=8)
    assert histogram[7] < 0.7 * len(magnitudes)
    assert all(count > 0.02 * len(magnitudes) for count in histogram[:7])


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_matches_model(name):
    folder = os.path.join(gen_cases.CASES_DIR, name)
    writes, samples, expected, counters = vectors.read_case(folder)
    assert len(samples) <= vectors.LIMIT_SAMPLES
    assert len(expected) <= vectors.LIMIT_BYTES
    assert len(writes) <= vectors.LIMIT_WRITES
    lane = registers.LaneConfig.from_writes(writes)
    model = receiver.Receiver(lane)
    delivered, got = model.run(samples)
    assert receiver.expected_stream(delivered) == expected
    got = got.as_dict()
    for field, address in registers.COUNTERS.items():
        assert counters[address] == got[field], field


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_is_current(name, tmp_path):
    gen_cases.generate(name, str(tmp_path))
    file_names = sorted(os.listdir(os.path.join(tmp_path, name)))
    assert file_names == sorted(os.listdir(os.path.join(gen_cases.CASES_DIR, name)))
    for file_name in file_names:
        with open(os.path.join(tmp_path, name, file_name)) as fresh, \
                open(os.path.join(gen_cases.CASES_DIR, name, file_name)) as stored:
            assert fresh.read() == stored.read(), file_name


def _order_problems(order, expected):
    firsts = [word for word in expected if (word >> 9) & 1]
    problems = []
    if sorted(order) != sorted(firsts):
        problems.append("%d blocks listed, not the %d first bytes of the expected file" %
                        (len(order), len(firsts)))
    for chan in range(4):
        if [word for word in order if word >> 14 == chan] != [word for word in firsts if word >> 14 == chan]:
            problems.append("channel %d out of its own order" % chan)
    return problems


ORDERED_CASES = sorted(name for name in gen_cases.CASES
                       if os.path.exists(os.path.join(gen_cases.CASES_DIR, name, "order.hex")))


@pytest.mark.parametrize("name", ORDERED_CASES)
def test_order_is_a_delivery_of_the_expected_blocks(name):
    folder = os.path.join(gen_cases.CASES_DIR, name)
    order = gen_cases.read_order(folder)
    _, _, expected, _ = vectors.read_case(folder)
    assert _order_problems(order, expected) == []

    # the check itself rejects a swap within a channel and a lost block
    swapped = list(order)
    first, second = [index for index, word in enumerate(order) if word >> 14 == order[0] >> 14][:2]
    swapped[first], swapped[second] = swapped[second], swapped[first]
    assert _order_problems(swapped, expected) == ["channel %d out of its own order" % (order[0] >> 14)]
    assert len(_order_problems(order[:-1], expected)) == 2


def test_queue_order_case_has_its_order():
    assert "queue_order" in ORDERED_CASES


def test_margins_case_is_current(tmp_path):
    # The margins case has its own generator beside its folder
    folder = os.path.join(gen_cases.CASES_DIR, "margins")
    script = os.path.join(folder, "make_case.py")
    result = subprocess.run([sys.executable, script, str(tmp_path)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    for file_name in ("config.hex", "samples.hex", "expected.hex", "counters.hex"):
        with open(os.path.join(tmp_path, file_name)) as fresh, open(os.path.join(folder, file_name)) as stored:
            assert fresh.read() == stored.read(), file_name
