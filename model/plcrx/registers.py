# ============================================================================
# registers.py : lane configuration and its register writes
# ============================================================================

from dataclasses import dataclass, field

ID_VALUE = 0x504C5258

COUNTERS = {
    "sym_dropped":      0x020,
    "sym_discarded":    0x024,
    "samples_blanked":  0x028,
    "blocks_ok":        0x02C,
    "blocks_corrected": 0x030,
    "blocks_failed":    0x034,
    "blocks_aborted":   0x038,
    "bytes_corrected":  0x03C,
}

REPS_CODE = {1: 0, 4: 1, 6: 2}
REPS_COUNT = {0: 1, 1: 4, 2: 6}


def channel_base(chan):
    return 0x100 + 0x20 * chan


def tonemap_address(index, word):
    return 0x200 + 0x10 * index + 4 * word


@dataclass
class ChannelConfig:
    fft512: int = 0
    freq_diff: int = 0
    first_bin: int = 0
    fft_shift: int = 0
    est_shift: int = 0
    weight_shift: int = 0
    soft_shift: int = 0
    blank_threshold: int = 0
    hdr_mod: int = 0
    hdr_diff: int = 0
    hdr_reps: int = 0
    hdr_tonemap: int = 0
    hdr_symbols: int = 0

    @property
    def size(self):
        return 512 if self.fft512 else 256

    def band_word(self):
        return (self.fft512 & 1) | ((self.freq_diff & 1) << 1) | \
            ((self.first_bin & 0x1FF) << 4) | ((self.fft_shift & 0x1FF) << 16)

    def header_word(self):
        return (self.hdr_mod & 3) | ((self.hdr_diff & 1) << 2) | ((self.hdr_reps & 3) << 4) | \
            ((self.hdr_tonemap & 3) << 8) | ((self.hdr_symbols & 0xFF) << 16)

    def estimate_word(self):
        return (self.est_shift & 7) | ((self.weight_shift & 0xF) << 8) | \
            ((self.soft_shift & 0x1F) << 16)


@dataclass
class LaneConfig:
    channels: list = field(default_factory=lambda: [ChannelConfig() for _ in range(4)])
    tonemaps: list = field(default_factory=lambda: [0, 0, 0, 0])

    def writes(self, active=(0, 1, 2, 3)):
        out = []
        for index, tonemap in enumerate(self.tonemaps):
            if tonemap:
                for word in range(4):
                    out.append((tonemap_address(index, word), (tonemap >> (32 * word)) & 0xFFFFFFFF))
        for chan in active:
            config = self.channels[chan]
            base = channel_base(chan)
            out.append((base + 0x00, config.band_word()))
            out.append((base + 0x04, config.header_word()))
            out.append((base + 0x08, config.estimate_word()))
            out.append((base + 0x0C, config.blank_threshold & 0xFF))
        return out

    @classmethod
    def from_writes(cls, writes):
        lane = cls()
        for address, data in writes:
            if 0x200 <= address < 0x240:
                index = (address - 0x200) // 0x10
                word = (address >> 2) & 3
                mask = 0xFFFFFFFF << (32 * word)
                lane.tonemaps[index] = (lane.tonemaps[index] & ~mask) | (data << (32 * word))
            elif 0x100 <= address < 0x180:
                config = lane.channels[(address - 0x100) // 0x20]
                offset = address & 0x1F
                if offset == 0x00:
                    config.fft512 = data & 1
                    config.freq_diff = (data >> 1) & 1
                    config.first_bin = (data >> 4) & 0x1FF
                    config.fft_shift = (data >> 16) & 0x1FF
                elif offset == 0x04:
                    config.hdr_mod = data & 3
                    config.hdr_diff = (data >> 2) & 1
                    config.hdr_reps = (data >> 4) & 3
                    config.hdr_tonemap = (data >> 8) & 3
                    config.hdr_symbols = (data >> 16) & 0xFF
                elif offset == 0x08:
                    config.est_shift = data & 7
                    config.weight_shift = (data >> 8) & 0xF
                    config.soft_shift = (data >> 16) & 0x1F
                elif offset == 0x0C:
                    config.blank_threshold = data & 0xFF
        return lane
