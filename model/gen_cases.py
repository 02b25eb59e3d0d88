#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the top-level test cases from the model
# ============================================================================

import argparse
import math
import os
import sys

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plcrx import coding, ofdm, receiver, registers, transmitter, vectors  # noqa: E402
from plcrx.receiver import HEADER, PAYLOAD  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")


# ----------------------------------------------------------------------------
# Bands, tone maps and scaling
# ----------------------------------------------------------------------------

def carriers(first, last, skip=()):
    value = 0
    for j in range(first, last + 1):
        if j not in skip:
            value |= 1 << j
    return value


G3_BAND = {"fft512": 0, "freq_diff": 0, "first_bin": 33, "fft_shift": 0x01F}
PRIME_BAND = {"fft512": 1, "freq_diff": 1, "first_bin": 86, "fft_shift": 0x03F}

TONEMAPS = [
    carriers(0, 71),                          # FCC band, 72 carriers
    carriers(0, 96),                          # PRIME, 97 carriers
    carriers(0, 71, skip=range(20, 32)),      # FCC band with a notch, 60 carriers
    carriers(8, 63),                          # 56 carriers
]

AMPLITUDE = 250
NOISE = 20.0
HEADER_SOFT_VALUES = 108

# soft values are aimed at this median magnitude before the limit of 7
SOFT_TARGET = 12.0
# phase decisions closer than this to a sector edge are rejected
PHASE_MARGIN_DEG = 3.0
# weights are aimed at this value for a carrier of median gain
WEIGHT_TARGET = 12.0
ERASURE_LIMIT = 0.02
SATURATION_RANGE = (0.2, 0.95)
ESTIMATE_LIMIT = 1800
# steps after which the survivors of all states must agree on a bit
MERGE_DEPTH = 40


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    soft_target = SOFT_TARGET
    erasure_limit = ERASURE_LIMIT
    saturation_range = SATURATION_RANGE

    def __init__(self, name, seed, tonemaps=TONEMAPS):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.lane = registers.LaneConfig()
        self.lane.tonemaps = list(tonemaps)
        self.tx = {}
        self.preambles = {}
        self.queues = {chan: [] for chan in range(4)}
        self.outcomes = {chan: [] for chan in range(4)}
        self.uses_time_diff = set()
        self.next_tag = 1
        self.hard_errors = []
        self.order = None
        self.delivery = None

    def channel(self, chan, band, hdr_mod, hdr_diff, hdr_reps, hdr_tonemap=0, preambles=2,
                notch=None, noise=NOISE):
        config = self.lane.channels[chan]
        for key, value in band.items():
            setattr(config, key, value)
        config.hdr_mod = hdr_mod
        config.hdr_diff = hdr_diff
        config.hdr_reps = registers.REPS_CODE[hdr_reps]
        config.hdr_tonemap = hdr_tonemap
        per_symbol = ofdm.values_per_symbol(self.lane.tonemaps[hdr_tonemap], hdr_mod,
                                            hdr_diff and config.freq_diff)
        config.hdr_symbols = -(-hdr_reps * HEADER_SOFT_VALUES // per_symbol)

        # estimate and weight scaling
        nominal = config.size * AMPLITUDE / (1 << bin(config.fft_shift).count("1"))
        gain = transmitter.smooth_gain(self.seed * 16 + chan, notch=notch)
        peak = preambles * nominal * float(np.max(np.abs(gain)))
        config.est_shift = max(0, math.ceil(math.log2(peak / ESTIMATE_LIMIT)))
        typical = 1.2 * preambles * nominal * float(np.median(np.abs(gain))) / (1 << config.est_shift)
        config.weight_shift = max(0, int(math.floor(math.log2(typical / WEIGHT_TARGET))))
        self.tx[chan] = transmitter.ChannelTx(chan, config, self.lane.tonemaps, gain, AMPLITUDE,
                                              noise, self.seed * 16 + 8 + chan)
        self.preambles[chan] = preambles
        if hdr_diff and not config.freq_diff:
            self.uses_time_diff.add(chan)

    def frame(self, chan, mod, diff, reps, rs, tonemap, length, expect=("ok", "ok"), **options):
        frame = transmitter.Frame(chan, mod, diff, reps, rs, tonemap, length,
                                  preambles=self.preambles[chan], tag=self.next_tag,
                                  expect=expect, **options)
        self.next_tag += 1
        if diff and not self.lane.channels[chan].freq_diff:
            self.uses_time_diff.add(chan)
        symbols, blocks, info = self.tx[chan].frame(frame, self.rng)
        if info["needed"] > 2048 and expect[1] != "aborted":
            raise ValueError("%s: frame needs %d soft values" % (self.name, info["needed"]))
        for block in blocks:
            if block.expect is not None:
                self.outcomes[chan].append(block)
        return [("symbol", symbol, None) for symbol in symbols]

    def send(self, chan, *args, **kwargs):
        self.queues[chan] += self.frame(chan, *args, **kwargs)

    def add(self, chan, items):
        self.queues[chan] += items

    def wait(self, chan, turns):
        self.queues[chan] += [None] * turns

    def garbage(self, chan, kind, malform, other=None):
        return ("symbol", self.tx[chan].garbage(kind, malform), (malform, other))

    def schedule(self, *groups):
        """Channel of every symbol in stream order, in place of the round robin."""
        self.order = [int(chan) for group in groups for chan in group]

    def deliver(self, tokens):
        """Blocks in the order of the byte stream, such as "0H 3P" (channel, kind)."""
        self.delivery = tokens.split()

    # ------------------------------------------------------------------------
    # Sample stream, symbol by symbol over the channels
    # ------------------------------------------------------------------------

    @staticmethod
    def item_samples(item):
        _, symbol, malform = item
        if malform is None:
            return transmitter.symbol_samples(symbol)
        return transmitter.symbol_samples(symbol, malform[0], malform[1])

    def samples(self):
        queues = {chan: list(items) for chan, items in self.queues.items()}
        if self.order is not None:
            return self.scheduled_samples(queues)
        stream = []
        while any(queues.values()):
            for chan in range(4):
                if not queues[chan]:
                    continue
                item = queues[chan].pop(0)
                if item is None:
                    continue
                stream += self.item_samples(item)
        return stream

    def scheduled_samples(self, queues):
        stream = []
        for chan in self.order:
            if not queues[chan] or queues[chan][0] is None:
                raise ValueError("%s: schedule asks for a symbol that channel %d does not have" %
                                 (self.name, chan))
            stream += self.item_samples(queues[chan].pop(0))
        left = [chan for chan in range(4) if queues[chan]]
        if left:
            raise ValueError("%s: symbols of channels %s are not scheduled" % (self.name, left))
        return stream

    # ------------------------------------------------------------------------
    # Receiver runs and checks
    # ------------------------------------------------------------------------

    def build(self):
        samples = self.samples()

        # first run measures the metrics, the second uses the chosen soft_shift
        for config in self.lane.channels:
            config.soft_shift = 0
        model = receiver.Receiver(self.lane)
        model.run(samples)
        for chan in self.tx:
            products = [p for p in model.channels[chan].stats.products if p]
            if products:
                median = float(np.median(products))
                shift = int(round(math.log2(median / self.soft_target)))
                self.lane.channels[chan].soft_shift = max(0, min(31, shift))
        model = receiver.Receiver(self.lane)
        delivered, counters = model.run(samples)
        self.check(model, delivered)
        writes = self.lane.writes(sorted(self.tx))
        expected = receiver.expected_stream(delivered)
        return writes, samples, expected, counters.as_dict(), model

    def check(self, model, delivered):
        problems = []
        for chan, tx in self.tx.items():
            if tx.clipped:
                problems.append("channel %d: %d samples clipped" % (chan, tx.clipped))
        if model.fft_report.saturated:
            problems.append("FFT saturated %d times" % model.fft_report.saturated)
        for chan in self.tx:
            estimate = model.channels[chan].estimate
            if max(max(map(abs, estimate.h_i)), max(map(abs, estimate.h_q))) >= 2047:
                problems.append("channel %d: estimate saturated" % chan)
            stats = model.channels[chan].stats
            if chan in self.uses_time_diff and stats.phase_margin < PHASE_MARGIN_DEG:
                problems.append("channel %d: phase margin %.2f deg" % (chan, stats.phase_margin))

        # soft values of every channel neither mostly erased nor all at the limit
        for chan in self.tx:
            soft = soft_summary([item for item in delivered if item.chan == chan])
            if soft and (soft["erasures"] > self.erasure_limit or not
                         self.saturation_range[0] <= soft["saturated"] <= self.saturation_range[1]):
                problems.append("channel %d: soft values badly scaled %s" % (chan, soft))

        # a decode that a tie or one step of a soft value decides is not a safe expectation
        for item in delivered:
            if not item.combined:
                continue
            block_bytes = (len(item.combined) // 2 - 6) // 8
            decoded, _ = coding.viterbi_decode(item.combined, block_bytes)
            weaker = [v - 1 if v > 0 else v + 1 if v < 0 else 0 for v in item.combined]
            stronger = [min(7, v + 1) if v > 0 else max(-7, v - 1) if v < 0 else 0
                        for v in item.combined]
            variants = [coding.viterbi_decode(item.combined, block_bytes, prefer_upper=True)[0],
                        coding.viterbi_decode(weaker, block_bytes)[0],
                        coding.viterbi_decode(stronger, block_bytes)[0]]
            if any(variant != decoded for variant in variants):
                problems.append("channel %d: decode depends on ties or soft value steps" % item.chan)
            unmerged = coding.unmerged_steps(item.combined, block_bytes, MERGE_DEPTH)
            if unmerged:
                problems.append("channel %d: %d steps not merged after %d steps" %
                                (item.chan, len(unmerged), MERGE_DEPTH))

            # hard decisions of the combined values against the code of the decode
            coded = coding.conv_encode(decoded)
            wrong = sum(1 for value, bit in zip(item.combined, coded) if value and (value > 0) != bit)
            erased = item.combined[:len(coded)].count(0)
            self.hard_errors.append((item.chan, item.kind, wrong, erased, len(coded)))

        # delivered blocks against the intended outcome of every frame
        codes = {"ok": 0, "corrected": 1, "failed": 2, "aborted": 3}
        for chan in range(4):
            got = [item for item in delivered if item.chan == chan]
            want = self.outcomes[chan]
            if len(got) != len(want):
                problems.append("channel %d: %d blocks delivered, %d intended" %
                                (chan, len(got), len(want)))
                continue
            for item, block in zip(got, want):
                data = [0] if block.expect == "aborted" else block.delivered
                if item.kind != block.kind or item.result != codes[block.expect] or item.data != data:
                    problems.append("channel %d tag %d kind %d: result %d, intended %s" %
                                    (chan, block.tag, block.kind, item.result, block.expect))
                elif block.expect == "corrected" and item.corrected != block.corrected:
                    problems.append("channel %d tag %d: %d bytes corrected, %d injected" %
                                    (chan, block.tag, item.corrected, block.corrected))
        if problems:
            raise RuntimeError("%s:\n  %s" % (self.name, "\n  ".join(problems)))



def soft_summary(delivered):
    """Magnitudes of the demapper's soft values in the delivered blocks."""
    values = []
    for item in delivered:
        if item.values:
            values += [abs(v) for v in item.values]
    if not values:
        return {}
    values = np.array(values)
    return {"erasures": float(np.mean(values == 0)), "saturated": float(np.mean(values == 7)),
            "median": float(np.median(values))}


def symbol_cycles(model, samples):
    """Rough clk cycles of the transforms of a run, without the decoder's tail."""
    total = 0
    for symbol in model.input_stage(samples):
        size = model.lane.channels[symbol.chan].size
        total += 1300 if size == 256 else 2850
    return total


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

BPSK, QPSK, PSK8 = 0, 1, 2
RS_NONE, RS_239, RS_247 = 0, 1, 2


def case_workload():
    case = Case("workload", 1)
    for chan in range(4):
        notch = (40, 3.0, 0.7) if chan == 2 else None
        case.channel(chan, G3_BAND, QPSK, 0, 4, preambles=4, notch=notch)
    for chan in range(4):
        errors = 2 if chan == 3 else 0
        expect = ("ok", "corrected" if errors else "ok")
        case.send(chan, PSK8, 0, 1, RS_239, 0, 100, expect=expect, rs_errors=errors)
    return case


def case_g3_modes():
    case = Case("g3_modes", 2)
    case.channel(0, G3_BAND, QPSK, 0, 4)
    case.channel(1, G3_BAND, PSK8, 1, 6)
    case.channel(2, G3_BAND, PSK8, 0, 6)
    case.channel(3, G3_BAND, PSK8, 1, 4, hdr_tonemap=3)
    case.send(0, BPSK, 0, 1, RS_247, 0, 10, expect=("ok", "corrected"), rs_errors=3)
    case.send(0, PSK8, 1, 1, RS_239, 0, 40, expect=("ok", "failed"), rs_errors=9)
    case.send(1, QPSK, 0, 4, RS_NONE, 0, 8)
    case.send(1, BPSK, 1, 1, RS_NONE, 2, 16)
    case.send(2, PSK8, 0, 1, RS_239, 0, 40, expect=("ok", "corrected"), rs_errors=8)
    case.send(2, QPSK, 1, 1, RS_247, 3, 30, expect=("ok", "failed"), rs_errors=5)
    case.send(3, PSK8, 1, 4, RS_NONE, 0, 5)
    case.send(3, PSK8, 0, 1, RS_239, 0, 20, expect=("ok", "corrected"), rs_errors=2)
    return case


def case_prime_mixed():
    case = Case("prime_mixed", 3)
    case.channel(0, G3_BAND, QPSK, 0, 4)
    case.channel(1, PRIME_BAND, BPSK, 1, 1, hdr_tonemap=1)
    case.channel(2, G3_BAND, BPSK, 0, 1)
    case.channel(3, PRIME_BAND, QPSK, 1, 1, hdr_tonemap=1)
    case.send(0, PSK8, 0, 1, RS_239, 0, 30)
    case.send(1, PSK8, 1, 1, RS_NONE, 1, 60)
    case.send(1, BPSK, 0, 1, RS_NONE, 1, 8)
    case.send(2, QPSK, 1, 1, RS_247, 2, 24, expect=("ok", "corrected"), rs_errors=1)
    case.send(3, QPSK, 1, 1, RS_NONE, 1, 40)
    case.send(3, BPSK, 1, 4, RS_NONE, 1, 2)
    return case


def case_malformed():
    case = Case("malformed", 4)
    for chan in range(4):
        case.channel(chan, G3_BAND, PSK8, 0, 4)

    # channel 0: mis-tagged channel in a payload, short header symbol
    frame = case.frame(0, PSK8, 0, 1, RS_NONE, 0, 20, expect=("ok", "aborted"))
    frame[5] = case.garbage(0, PAYLOAD, "chan", other=3)
    case.add(0, frame)
    case.add(0, [case.garbage(0, PAYLOAD, "outside")])
    frame = case.frame(0, PSK8, 0, 1, RS_NONE, 0, 20, expect=("aborted", None))
    frame[3] = case.garbage(0, HEADER, "short")
    case.add(0, frame)
    case.send(0, QPSK, 0, 1, RS_239, 0, 12)

    # channel 1: long payload symbol, restarted header symbol
    frame = case.frame(1, PSK8, 0, 1, RS_NONE, 0, 20, expect=("ok", "aborted"))
    frame[5] = case.garbage(1, PAYLOAD, "long")
    case.add(1, frame)
    frame = case.frame(1, PSK8, 0, 1, RS_NONE, 0, 20, expect=(None, None))
    frame[2] = case.garbage(1, HEADER, "restart")
    case.add(1, frame)
    case.send(1, BPSK, 0, 1, RS_NONE, 0, 6)

    # channel 2: wrong kind in the first payload symbol, header symbol without fe_last
    frame = case.frame(2, PSK8, 0, 1, RS_NONE, 0, 20, expect=("ok", None))
    frame[4] = case.garbage(2, PAYLOAD, "kind")
    case.add(2, frame)
    frame = case.frame(2, PSK8, 0, 1, RS_NONE, 0, 20, expect=("aborted", None))
    frame[3] = case.garbage(2, HEADER, "no_last")
    case.add(2, frame)
    case.add(2, [case.garbage(2, HEADER, "unused")])
    case.send(2, QPSK, 0, 1, RS_247, 0, 16)

    # channel 3 starts after the symbols tagged with it: lost header symbol, then good
    case.wait(3, 9)
    frame = case.frame(3, PSK8, 0, 1, RS_NONE, 0, 20, expect=("aborted", None),
                       lost_header_symbol=1)
    case.add(3, frame)
    case.send(3, PSK8, 0, 1, RS_239, 0, 30)
    return case


def case_oversize():
    tonemaps = TONEMAPS[:3] + [carriers(0, 127)]
    case = Case("oversize", 5, tonemaps)
    for chan in range(4):
        case.channel(chan, G3_BAND, PSK8, 0, 4)

    # announced payload over 2,048 soft values
    case.send(0, PSK8, 0, 1, RS_239, 0, 200, expect=("ok", "aborted"), symbols=3)
    case.send(0, PSK8, 0, 1, RS_NONE, 0, 24)

    # payload symbols that overflow the block (384 values a symbol)
    case.send(1, PSK8, 0, 1, RS_NONE, 3, 10, expect=("ok", "aborted"), symbols=7)
    case.send(1, QPSK, 0, 1, RS_247, 0, 20)

    # too few symbols for the block
    case.send(2, QPSK, 0, 1, RS_NONE, 0, 20, expect=("ok", "aborted"), symbols=1)
    case.send(2, PSK8, 0, 4, RS_NONE, 0, 6)

    case.wait(3, 6)
    case.send(3, PSK8, 0, 1, RS_239, 0, 40)
    return case


def case_diff_switch():
    tonemaps = [carriers(0, 71), carriers(36, 107), carriers(0, 71, skip=range(20, 32)),
                carriers(8, 63)]
    case = Case("diff_switch", 6, tonemaps)
    case.channel(0, G3_BAND, QPSK, 1, 4)
    case.channel(1, G3_BAND, QPSK, 0, 4)
    case.channel(2, G3_BAND, PSK8, 1, 6)
    case.channel(3, G3_BAND, BPSK, 0, 1)

    # time-differential header, coherent payload
    case.send(0, PSK8, 0, 1, RS_239, 0, 30)
    case.send(0, QPSK, 0, 1, RS_NONE, 2, 20)

    # coherent header, time-differential payload
    case.send(1, PSK8, 1, 1, RS_NONE, 3, 24)
    case.send(1, BPSK, 1, 1, RS_247, 1, 10)

    # both differential, payload partly on carriers the header left unused
    case.send(2, QPSK, 1, 1, RS_NONE, 1, 30)
    case.send(2, BPSK, 0, 4, RS_NONE, 0, 3)

    case.send(3, PSK8, 1, 1, RS_239, 1, 20)
    case.send(3, QPSK, 0, 1, RS_247, 3, 12)
    return case


def case_bad_header():
    case = Case("bad_header", 7)
    for chan in range(4):
        case.channel(chan, G3_BAND, PSK8, 0, 4)

    # wrong CRC: header failed, payload symbols dropped
    case.send(0, QPSK, 0, 1, RS_NONE, 0, 30, expect=("failed", None), bad_crc=True)
    case.send(0, QPSK, 0, 1, RS_NONE, 0, 30)

    # invalid fields under a correct CRC
    for chan, (index, value) in ((1, (0, 0x03)), (2, (2, 0x00))):
        fields = [PSK8 | (RS_NONE << 4), 2, 20, 0x40 + chan]
        fields[index] = value
        raw = fields + [coding.crc16(fields) >> 8, coding.crc16(fields) & 0xFF]
        case.send(chan, PSK8, 0, 1, RS_NONE, 0, 20, expect=("failed", None), header_bytes=raw)
        case.send(chan, PSK8, 0, 1, RS_247, 0, 20)

    case.wait(3, 4)
    case.send(3, BPSK, 0, 1, RS_NONE, 0, 8)
    return case


def case_low_margin(seed=26):
    case = Case("low_margin", seed)
    case.soft_target = 8.0
    case.erasure_limit = 0.25
    case.saturation_range = (0.2, 0.8)

    # noise per component in the samples, against 20 in the other cases
    case.channel(0, G3_BAND, QPSK, 0, 4, preambles=4, noise=700.0)
    case.channel(1, G3_BAND, QPSK, 0, 6, preambles=4, noise=650.0)
    case.channel(2, PRIME_BAND, BPSK, 1, 1, hdr_tonemap=1, preambles=2, noise=1200.0)
    case.channel(3, G3_BAND, PSK8, 1, 4, preambles=2, noise=250.0)

    # constant payloads put every 8PSK carrier on one point, or walk the
    # trellis through the same few states in every byte
    case.send(0, PSK8, 0, 1, RS_239, 0, 40, payload=[0xFF] * 40)
    case.send(1, PSK8, 0, 1, RS_247, 0, 40, payload=[0xD5] * 40)
    case.send(1, BPSK, 0, 4, RS_NONE, 0, 6, noise=2500.0)
    case.send(2, QPSK, 1, 1, RS_NONE, 1, 40)

    # an oversize announcement leaves an aborted record just behind its header
    case.send(3, PSK8, 1, 1, RS_239, 0, 200, expect=("ok", "aborted"), symbols=1)
    case.send(3, PSK8, 1, 1, RS_247, 0, 30, expect=("ok", "corrected"), rs_errors=2)
    return case


def case_queue_order():
    case = Case("queue_order", 8)
    for chan in range(4):
        case.channel(chan, G3_BAND, QPSK, 0, 1)

    # first frames: two long payloads (9 symbols each) and two short ones
    case.send(0, PSK8, 0, 1, RS_NONE, 0, 120)
    case.send(1, QPSK, 0, 1, RS_NONE, 0, 8)
    case.send(2, PSK8, 0, 1, RS_NONE, 0, 12)
    case.send(3, PSK8, 0, 1, RS_NONE, 0, 120)

    # second frames, one symbol a block
    case.send(0, QPSK, 0, 1, RS_NONE, 0, 8)
    case.send(1, BPSK, 0, 1, RS_NONE, 0, 3)
    case.send(2, PSK8, 0, 1, RS_NONE, 0, 10)

    # Symbols in stream order, one channel digit each. A long block of 966
    # trellis steps (about 7,700 cycles) outlasts the three symbols behind it
    # (about 1,300 cycles each), so their blocks wait together. Fillers keep
    # every payload but the last behind its channel's decoded header.
    case.schedule(
        "0123" "0123",              # preambles
        "012",                      # headers 0 to 2, each decoded at once
        "000000000",                # long payload 0 taken by the decoder
        "123",                      # waiting [1P 2P 3H]
        "0011",                     # preambles of the second frames
        "30323232" "33333",         # long payload 3 among header 0, preambles and header 2
        "210",                      # waiting [2P 1H 0P]
        "1")                        # payload 1 behind its header

    # header first, then the payloads in order of completion
    case.deliver("0H 1H 2H 0P"
                 " 3H 1P 2P"
                 " 0H 2H 3P"
                 " 1H 2P 0P"
                 " 1P")
    return case


CASES = {
    "workload": case_workload,
    "g3_modes": case_g3_modes,
    "prime_mixed": case_prime_mixed,
    "malformed": case_malformed,
    "oversize": case_oversize,
    "diff_switch": case_diff_switch,
    "bad_header": case_bad_header,
    "low_margin": case_low_margin,
    "queue_order": case_queue_order,
}


def delivery_words(case, delivered):
    """First byte of every block, in the case's delivery order."""
    kinds = {"H": receiver.KIND_HEADER, "P": receiver.KIND_PAYLOAD}
    pending = {chan: [item for item in delivered if item.chan == chan] for chan in range(4)}
    words = []
    for token in case.delivery:
        chan, kind = int(token[0]), kinds[token[1]]
        if not pending[chan] or pending[chan][0].kind != kind:
            raise RuntimeError("%s: delivery %s does not match the next block of channel %d" %
                               (case.name, token, chan))
        words.append(receiver.expected_stream([pending[chan].pop(0)])[0])
    left = [chan for chan in range(4) if pending[chan]]
    if left:
        raise RuntimeError("%s: blocks of channels %s missing from the delivery" % (case.name, left))
    return words


def write_order(folder, words):
    with open(os.path.join(folder, "order.hex"), "w") as handle:
        for word in words:
            handle.write("%04X\n" % word)
        handle.write(vectors.END_EXPECTED + "\n")


def read_order(folder):
    with open(os.path.join(folder, "order.hex")) as handle:
        lines = handle.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != vectors.END_EXPECTED:
        raise ValueError("order.hex: no end line")
    words = []
    for number, line in enumerate(lines[:-1], 1):
        if len(line) != 4 or any(c not in "0123456789ABCDEF" for c in line):
            raise ValueError("order.hex line %d: %r" % (number, line))
        words.append(int(line, 16))
    return words


def generate(name, out_dir):
    case = CASES[name]()
    writes, samples, expected, counters, model = case.build()
    vectors.write_case(os.path.join(out_dir, name), writes, samples, expected, counters)
    if case.delivery is not None:
        write_order(os.path.join(out_dir, name), delivery_words(case, model.delivered))
    soft = soft_summary(model.delivered)
    summary = {
        "samples": len(samples),
        "bytes": len(expected),
        "writes": len(writes),
        "blocks": len(model.delivered),
        "cycles": symbol_cycles(receiver.Receiver(case.lane), samples),
        "soft": soft,
        "hard": [sum(entry[k] for entry in case.hard_errors) for k in (2, 3, 4)],
        "counters": counters,
        "shifts": {chan: (case.lane.channels[chan].est_shift, case.lane.channels[chan].weight_shift,
                          case.lane.channels[chan].soft_shift) for chan in sorted(case.tx)},
    }
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders")
    args = parser.parse_args()
    for name in args.cases:
        summary = generate(name, args.out)
        soft = summary["soft"]
        print("%-12s samples %6d  bytes %5d  writes %3d  blocks %3d  cycles ~%d" %
              (name, summary["samples"], summary["bytes"], summary["writes"], summary["blocks"],
               summary["cycles"]))
        print("%-12s soft |v| median %.1f  erasures %.3f  at 7 %.2f  shifts %s" %
              ("", soft.get("median", 0), soft.get("erasures", 0), soft.get("saturated", 0),
               summary["shifts"]))
        print("%-12s combined values %d, wrong sign %d, zero %d" %
              ("", summary["hard"][2], summary["hard"][0], summary["hard"][1]))
        print("%-12s counters %s" % ("", summary["counters"]))


if __name__ == "__main__":
    main()
