# ============================================================================
# transmitter.py : frames, channel and front-end samples
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

from . import coding
from . import ofdm
from .receiver import PREAMBLE, HEADER, PAYLOAD, Sample
from .registers import REPS_COUNT


@dataclass
class Frame:
    chan: int
    mod: int
    diff: int
    reps: int
    rs: int
    tonemap: int
    length: int
    preambles: int = 2
    tag: int = 0
    payload: list = None
    symbols: int = None            # announced payload symbols, minimal if None
    sent_symbols: int = None       # payload symbols sent, as announced if None
    rs_errors: int = 0
    bad_crc: bool = False
    header_bytes: list = None      # raw header, overrides the fields
    lost_header_symbol: int = None
    expect: tuple = ("ok", "ok")   # header and payload outcome, None if not delivered
    noise: float = None            # noise of this frame's symbols, the channel's if None


@dataclass
class TxSymbol:
    chan: int
    kind: int
    i: list
    q: list
    note: str = ""


@dataclass
class TxBlock:
    chan: int
    kind: int
    tag: int
    data: list
    delivered: list
    expect: str
    corrected: int = 0


def header_bytes(frame, symbols):
    parity_code = frame.rs
    b0 = (frame.mod & 3) | ((frame.diff & 1) << 2) | ((1 if frame.reps == 4 else 0) << 3) | \
        ((parity_code & 3) << 4) | ((frame.tonemap & 3) << 6)
    data = [b0, symbols & 0xFF, frame.length & 0xFF, frame.tag & 0xFF]
    crc = coding.crc16(data)
    if frame.bad_crc:
        crc ^= 0x0100
    return data + [crc >> 8, crc & 0xFF]


def smooth_gain(seed, depth=0.3, notch=None):
    """Mild complex gain per window carrier."""
    rng = np.random.default_rng(seed)
    j = np.arange(ofdm.WINDOW)
    magnitude = 1.0 + depth * np.cos(2 * np.pi * j / rng.uniform(30, 60) + rng.uniform(0, 2 * np.pi))
    if notch is not None:
        centre, width, floor = notch
        magnitude *= 1.0 - (1.0 - floor) * np.exp(-((j - centre) / width) ** 2)
    phase = rng.uniform(-np.pi, np.pi) + rng.uniform(-0.05, 0.05) * j
    return magnitude * np.exp(1j * phase)


class ChannelTx:
    def __init__(self, chan, config, tonemaps, gain, amplitude, noise, seed):
        self.chan = chan
        self.config = config
        self.tonemaps = tonemaps
        self.gain = np.asarray(gain)
        self.amplitude = amplitude
        self.noise = noise
        self.rng = np.random.default_rng(seed)
        self.theta = [0] * ofdm.WINDOW
        self.clipped = 0

    # ------------------------------------------------------------------------
    # Symbols
    # ------------------------------------------------------------------------

    def _samples(self, window_values):
        size = self.config.size
        spectrum = np.zeros(size, dtype=complex)
        for j, value in enumerate(window_values):
            spectrum[(self.config.first_bin + j) % size] = value * self.gain[j]
        signal = np.fft.ifft(spectrum) * size
        if self.noise:
            signal = signal + self.noise * (self.rng.standard_normal(size) +
                                            1j * self.rng.standard_normal(size))
        i_part = np.rint(signal.real).astype(np.int64)
        q_part = np.rint(signal.imag).astype(np.int64)
        self.clipped += int(np.count_nonzero(np.abs(i_part) > 32767) +
                            np.count_nonzero(np.abs(q_part) > 32767))
        i_part = np.clip(i_part, -32768, 32767)
        q_part = np.clip(q_part, -32768, 32767)
        return [int(v) for v in i_part], [int(v) for v in q_part]

    def preamble(self):
        values = [self.amplitude * sign for sign in ofdm.PREAMBLE_SIGNS]
        self.theta = [0] * ofdm.WINDOW
        i_part, q_part = self._samples(values)
        return TxSymbol(self.chan, PREAMBLE, i_part, q_part, "preamble")

    def data(self, kind, bits, mod, reference, tonemap):
        used = ofdm.used_carriers(tonemap)
        per_carrier = ofdm.BITS_PER_CARRIER[mod]
        values = [0j] * ofdm.WINDOW
        thetas = {}
        previous = None
        ordinal = 0
        for j in used:
            if reference == "freq" and previous is None:
                theta = 0
            else:
                chunk = bits[ordinal * per_carrier:(ordinal + 1) * per_carrier]
                ordinal += 1
                delta = ofdm.bits_to_delta(chunk, mod)
                if reference == "coherent":
                    theta = delta
                elif reference == "time":
                    theta = (self.theta[j] + delta) % 8
                else:
                    theta = (previous + delta) % 8
            previous = theta
            thetas[j] = theta
            values[j] = self.amplitude * np.exp(1j * math.pi * theta / 4)
        for j, theta in thetas.items():
            self.theta[j] = theta
        i_part, q_part = self._samples(values)
        return TxSymbol(self.chan, kind, i_part, q_part)

    def garbage(self, kind, note):
        tonemap = self.tonemaps[0] or (1 << ofdm.WINDOW) - 1
        saved = list(self.theta)
        per = ofdm.values_per_symbol(tonemap, 1, False)
        bits = [int(b) for b in self.rng.integers(0, 2, per)]
        symbol = self.data(kind, bits, 1, "coherent", tonemap)
        self.theta = saved
        symbol.note = note
        return symbol

    # ------------------------------------------------------------------------
    # Blocks and frames
    # ------------------------------------------------------------------------

    def reference(self, diff):
        if not diff:
            return "coherent"
        return "freq" if self.config.freq_diff else "time"

    def block(self, kind, data, mod, diff, reps, tonemap_index, symbols):
        reference = self.reference(diff)
        tonemap = self.tonemaps[tonemap_index]
        per_symbol = ofdm.values_per_symbol(tonemap, mod, reference == "freq")
        coded = coding.conv_encode(data)
        table = coding.interleave(coded, reps, symbols, per_symbol)
        return [self.data(kind, table[r], mod, reference, tonemap) for r in range(symbols)]

    def frame(self, frame, rng):
        if frame.noise is None:
            return self._frame(frame, rng)
        channel_noise = self.noise
        self.noise = frame.noise
        try:
            return self._frame(frame, rng)
        finally:
            self.noise = channel_noise

    def _frame(self, frame, rng):
        config = self.config
        symbols = [self.preamble() for _ in range(frame.preambles)]

        # payload codeword
        parity = coding.RS_PARITY.get(frame.rs, 0)
        if frame.payload is None:
            frame.payload = [int(b) for b in rng.integers(0, 256, frame.length)]
        message = list(frame.payload)
        codeword = coding.rs_encode(message, parity)
        sent = list(codeword)
        error_positions = []
        if frame.rs_errors:
            error_positions = sorted(rng.choice(frame.length, frame.rs_errors, replace=False))
            for position in error_positions:
                sent[position] ^= int(rng.integers(1, 256))
        tonemap = self.tonemaps[frame.tonemap]
        per_symbol = ofdm.values_per_symbol(tonemap, frame.mod,
                                            self.reference(frame.diff) == "freq")
        needed = frame.reps * coding.coded_length(len(sent))
        announced = frame.symbols
        if announced is None:
            announced = -(-needed // per_symbol)
        sent_symbols = announced if frame.sent_symbols is None else frame.sent_symbols

        # header block
        header = frame.header_bytes or header_bytes(frame, announced)
        header_reps = REPS_COUNT[config.hdr_reps]
        header_symbols = self.block(HEADER, header, config.hdr_mod, config.hdr_diff,
                                    header_reps, config.hdr_tonemap, config.hdr_symbols)
        payload_symbols = self.block(PAYLOAD, sent, frame.mod, frame.diff, frame.reps,
                                     frame.tonemap, sent_symbols)
        if frame.lost_header_symbol is not None:
            del header_symbols[frame.lost_header_symbol]
        symbols += header_symbols + payload_symbols

        blocks = [TxBlock(self.chan, 0, frame.tag, header, header, frame.expect[0])]
        if frame.expect[1] == "failed":
            delivered = sent[:frame.length]
        else:
            delivered = message
        blocks.append(TxBlock(self.chan, 1, frame.tag, message, delivered, frame.expect[1],
                              corrected=len(error_positions)))
        return symbols, blocks, {"needed": needed, "per_symbol": per_symbol,
                                 "announced": announced, "errors": error_positions}


# ----------------------------------------------------------------------------
# Sample stream
# ----------------------------------------------------------------------------

def symbol_samples(symbol, malform=None, other_chan=None):
    """Front-end samples of one symbol, optionally malformed."""
    count = len(symbol.i)
    i_part, q_part = list(symbol.i), list(symbol.q)
    kinds = [symbol.kind] * count
    chans = [symbol.chan] * count
    first = [0] * count
    last = [0] * count
    if malform == "short":
        count -= 37
    elif malform == "long":
        i_part += i_part[:23]
        q_part += q_part[:23]
        kinds += [symbol.kind] * 23
        chans += [symbol.chan] * 23
        count += 23
    elif malform == "restart":
        count -= 100
    first, last = [0] * count, [0] * count
    first[0] = 1
    if malform not in ("no_last", "restart"):
        last[count - 1] = 1
    if malform == "chan":
        for n in range(count // 2, count // 2 + 16):
            chans[n] = other_chan
    elif malform == "kind":
        for n in range(count // 3, count // 3 + 8):
            kinds[n] = PAYLOAD if symbol.kind != PAYLOAD else HEADER
    elif malform == "unused":
        kinds = [3] * len(kinds)
    elif malform == "outside":
        first[0] = 0
        count = 40
    return [Sample(kinds[n], chans[n], first[n], last[n], i_part[n], q_part[n])
            for n in range(count)]
