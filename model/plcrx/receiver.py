# ============================================================================
# receiver.py : reference model of the receive lane
# ============================================================================

from dataclasses import dataclass, field

from . import coding
from . import ofdm
from .registers import REPS_COUNT

PREAMBLE, HEADER, PAYLOAD, UNUSED = 0, 1, 2, 3
KIND_HEADER, KIND_PAYLOAD = 0, 1
RESULT_OK, RESULT_CORRECTED, RESULT_FAILED, RESULT_ABORTED = 0, 1, 2, 3
BLOCK_LIMIT = 2048

DISCARD, S_PREAMBLE, S_HEADER, WAIT_HEADER, S_PAYLOAD, IDLE = range(6)


@dataclass
class Sample:
    kind: int
    chan: int
    first: int
    last: int
    i: int
    q: int


@dataclass
class Symbol:
    chan: int
    kind: int
    resync: int
    i: list
    q: list


@dataclass
class HeaderResult:
    ok: bool
    oversize: bool
    mod: int = 0
    diff: int = 0
    reps: int = 1
    rs: int = 0
    tonemap: int = 0
    symbols: int = 0
    length: int = 0
    tag: int = 0


def parse_header(data):
    b0, symbols, length, tag, crc_high, crc_low = data
    mod = b0 & 3
    diff = (b0 >> 2) & 1
    reps = 4 if (b0 >> 3) & 1 else 1
    rs = (b0 >> 4) & 3
    tonemap = (b0 >> 6) & 3
    crc_ok = coding.crc16(data[:4]) == ((crc_high << 8) | crc_low)
    ok = crc_ok and mod != 3 and rs != 3 and symbols != 0 and length != 0
    oversize = False
    if ok:
        parity = coding.RS_PARITY[rs]
        oversize = reps * coding.coded_length(length + parity) > BLOCK_LIMIT
    return HeaderResult(ok, oversize, mod, diff, reps, rs, tonemap, symbols, length, tag)


@dataclass
class Block:
    chan: int
    kind: int
    symbols: int
    reps: int
    rs: int
    length: int
    mod: int
    reference: str
    tonemap: int
    per_symbol: int
    values: list = field(default_factory=list)
    done: int = 0
    overflow: bool = False


@dataclass
class Delivered:
    chan: int
    kind: int
    result: int
    data: list
    corrected: int = 0
    reason: str = ""
    combined: list = None
    header: HeaderResult = None
    values: list = None

    @property
    def status(self):
        return (self.result << 2) | self.kind


@dataclass
class Counters:
    sym_dropped: int = 0
    sym_discarded: int = 0
    samples_blanked: int = 0
    blocks_ok: int = 0
    blocks_corrected: int = 0
    blocks_failed: int = 0
    blocks_aborted: int = 0
    bytes_corrected: int = 0

    def as_dict(self):
        return {name: min(0xFFFF, value) for name, value in self.__dict__.items()}


class ChannelState:
    def __init__(self):
        self.state = DISCARD
        self.block = None
        self.estimate = ofdm.Estimate()
        self.header = None
        self.resync = 0
        self.noise_level = 0
        self.noise_count = 0
        self.stats = ofdm.DemapStats()


class Receiver:
    def __init__(self, lane):
        self.lane = lane
        self.channels = [ChannelState() for _ in range(4)]
        self.counters = Counters()
        self.delivered = []
        self.fft_report = ofdm.FftReport()
        self.events = []

    # ------------------------------------------------------------------------
    # Input stage
    # ------------------------------------------------------------------------

    def _blank(self, chan, i_value, q_value):
        channel = self.channels[chan]
        threshold = self.lane.channels[chan].blank_threshold
        magnitude = ofdm.mag12(i_value, q_value)
        if threshold and channel.noise_count == 63 and \
                magnitude > (channel.noise_level * threshold) >> 3:
            self.counters.samples_blanked += 1
            return 0, 0
        channel.noise_level += (min(magnitude, 65535) - channel.noise_level) >> 6
        channel.noise_count = min(63, channel.noise_count + 1)
        return i_value, q_value

    def _drop(self, chan, reason):
        self.counters.sym_dropped += 1
        self.channels[chan].resync = 1
        self.events.append(("dropped", chan, reason))

    def input_stage(self, samples):
        symbols = []
        current = None
        tail = False
        orphan = False
        for sample in samples:
            if sample.first:
                if current is not None:
                    self._drop(current["chan"], "restart")
                tail = False
                orphan = False
                size = self.lane.channels[sample.chan].size
                current = {"chan": sample.chan, "kind": sample.kind, "size": size,
                           "bad": sample.kind == UNUSED, "i": [], "q": []}
            elif current is None:
                if tail:
                    tail = not sample.last
                    continue
                if not orphan:
                    orphan = True
                    self._drop(sample.chan, "outside")
                continue
            if sample.chan != current["chan"] or sample.kind != current["kind"]:
                current["bad"] = True
            i_value, q_value = self._blank(current["chan"], sample.i, sample.q)
            current["i"].append(i_value)
            current["q"].append(q_value)
            count = len(current["i"])
            if sample.last:
                if count != current["size"] or current["bad"]:
                    reason = "length" if count != current["size"] else "tags"
                    self._drop(current["chan"], reason)
                else:
                    channel = self.channels[current["chan"]]
                    symbols.append(Symbol(current["chan"], current["kind"], channel.resync,
                                          current["i"], current["q"]))
                    channel.resync = 0
                current = None
            elif count == current["size"]:
                self._drop(current["chan"], "long")
                current = None
                tail = True
        if current is not None:
            self._drop(current["chan"], "unfinished")
        return symbols

    # ------------------------------------------------------------------------
    # Decoder and byte output
    # ------------------------------------------------------------------------

    def _deliver(self, item):
        self.delivered.append(item)
        if item.result == RESULT_OK:
            self.counters.blocks_ok += 1
        elif item.result == RESULT_CORRECTED:
            self.counters.blocks_corrected += 1
            self.counters.bytes_corrected += item.corrected
        elif item.result == RESULT_FAILED:
            self.counters.blocks_failed += 1
        else:
            self.counters.blocks_aborted += 1

    def _abort(self, chan, kind, reason):
        self._deliver(Delivered(chan, kind, RESULT_ABORTED, [0], reason=reason))

    def _decode(self, block):
        parity = coding.RS_PARITY[block.rs] if block.kind == KIND_PAYLOAD else 0
        block_bytes = block.length + parity
        coded = coding.coded_length(block_bytes)
        needed = block.reps * coded
        if len(block.values) < needed or not block.values:
            self._abort(block.chan, block.kind, "short")
            return None
        combined = coding.deinterleave_combine(block.values, block.reps, block.symbols,
                                               block.per_symbol, coded)
        data, _ = coding.viterbi_decode(combined, block_bytes)
        if block.kind == KIND_HEADER:
            header = parse_header(data)
            result = RESULT_OK if header.ok else RESULT_FAILED
            self._deliver(Delivered(block.chan, KIND_HEADER, result, data, combined=combined,
                                    header=header, values=block.values))
            return header
        if parity == 0:
            self._deliver(Delivered(block.chan, KIND_PAYLOAD, RESULT_OK, data, combined=combined,
                                    values=block.values))
            return None
        decoded = coding.rs_decode(data, parity)
        if decoded.status == "ok":
            item = Delivered(block.chan, KIND_PAYLOAD, RESULT_OK, data[:block.length])
        elif decoded.status == "corrected":
            item = Delivered(block.chan, KIND_PAYLOAD, RESULT_CORRECTED,
                             decoded.codeword[:block.length], corrected=decoded.corrected)
        else:
            item = Delivered(block.chan, KIND_PAYLOAD, RESULT_FAILED, data[:block.length])
        item.combined = combined
        item.values = block.values
        self._deliver(item)
        return None

    # ------------------------------------------------------------------------
    # Frame sequencer
    # ------------------------------------------------------------------------

    def _reference(self, chan, diff):
        if not diff:
            return "coherent"
        return "freq" if self.lane.channels[chan].freq_diff else "time"

    def _open(self, chan, kind, symbols, reps, rs, length, mod, diff, tonemap_index):
        reference = self._reference(chan, diff)
        tonemap = self.lane.tonemaps[tonemap_index]
        per_symbol = ofdm.values_per_symbol(tonemap, mod, reference == "freq")
        block = Block(chan, kind, symbols, reps, rs, length, mod, reference, tonemap, per_symbol)
        self.channels[chan].block = block
        return block

    def _abort_open(self, chan):
        channel = self.channels[chan]
        if channel.block is not None:
            if not channel.block.overflow:
                self._abort(chan, channel.block.kind, "interrupted")
            channel.block = None

    def _discard(self, symbol, reason):
        self.counters.sym_discarded += 1
        self.events.append(("discarded", symbol.chan, reason))

    def _transform(self, symbol):
        config = self.lane.channels[symbol.chan]
        y_i, y_q = ofdm.fft_fixed(symbol.i, symbol.q, config.fft_shift, self.fft_report)
        bins = ofdm.window_bins(config.first_bin, config.size)
        return [int(y_i[k]) for k in bins], [int(y_q[k]) for k in bins]

    def _data_symbol(self, symbol, block):
        config = self.lane.channels[symbol.chan]
        channel = self.channels[symbol.chan]
        y_i, y_q = self._transform(symbol)
        values = ofdm.demap_symbol(y_i, y_q, channel.estimate, block.tonemap, block.mod,
                                   block.reference, config.soft_shift, channel.stats,
                                   track_phase=not config.freq_diff)
        if block.overflow:
            return
        for value in values:
            if len(block.values) == BLOCK_LIMIT:
                block.overflow = True
                self._abort(symbol.chan, block.kind, "overflow")
                channel.state = DISCARD
                break
            block.values.append(value)
        if block.overflow:
            return
        block.done += 1
        if block.done == block.symbols:
            channel.block = None
            header = self._decode(block)
            if block.kind == KIND_HEADER:
                channel.header = header
                channel.state = WAIT_HEADER
            else:
                channel.state = IDLE

    def sequence(self, symbol):
        chan = symbol.chan
        channel = self.channels[chan]
        config = self.lane.channels[chan]
        if symbol.resync:
            self._abort_open(chan)
            channel.state = DISCARD

        if symbol.kind == PREAMBLE:
            self._abort_open(chan)
            first = channel.state != S_PREAMBLE
            channel.state = S_PREAMBLE
            y_i, y_q = self._transform(symbol)
            channel.estimate.preamble(y_i, y_q, first, config.est_shift, config.weight_shift)
            return

        if symbol.kind == HEADER:
            if channel.state == S_PREAMBLE:
                if config.hdr_symbols == 0 or config.hdr_mod == 3 or config.hdr_reps == 3:
                    self._discard(symbol, "header settings")
                    channel.state = DISCARD
                    return
                block = self._open(chan, KIND_HEADER, config.hdr_symbols,
                                   REPS_COUNT[config.hdr_reps], 0, 6, config.hdr_mod,
                                   config.hdr_diff, config.hdr_tonemap)
                channel.state = S_HEADER
                self._data_symbol(symbol, block)
                return
            if channel.state == S_HEADER:
                self._data_symbol(symbol, channel.block)
                return
            self._discard(symbol, "header out of frame")
            self._abort_open(chan)
            channel.state = DISCARD
            return

        if channel.state == WAIT_HEADER:
            header = channel.header
            channel.header = None
            if header is None or not header.ok:
                self._discard(symbol, "header failed")
                channel.state = DISCARD
                return
            if header.oversize:
                self._abort(chan, KIND_PAYLOAD, "oversize")
                self._discard(symbol, "oversize")
                channel.state = DISCARD
                return
            block = self._open(chan, KIND_PAYLOAD, header.symbols, header.reps, header.rs,
                               header.length, header.mod, header.diff, header.tonemap)
            channel.state = S_PAYLOAD
            self._data_symbol(symbol, block)
            return
        if channel.state == S_PAYLOAD:
            self._data_symbol(symbol, channel.block)
            return
        self._discard(symbol, "payload out of frame")
        self._abort_open(chan)
        channel.state = DISCARD

    def run(self, samples):
        for symbol in self.input_stage(samples):
            self.sequence(symbol)
        return self.delivered, self.counters


def expected_stream(delivered):
    """Byte words of expected.hex in delivery order."""
    words = []
    for item in delivered:
        count = len(item.data)
        for index, byte in enumerate(item.data):
            first = 1 if index == 0 else 0
            last = 1 if index == count - 1 else 0
            words.append((item.chan << 14) | (item.status << 10) | (first << 9) |
                         (last << 8) | (byte & 0xFF))
    return words
