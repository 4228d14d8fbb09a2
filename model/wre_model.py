# ============================================================================
# wre_model.py       Bit-exact reference model of the sample path
# ============================================================================

from dataclasses import dataclass

# ============================================================================
# Sizes and formats
# ============================================================================

SAMPLES        = 2048
WAVE_WORDS     = 1024
BANK_WORDS     = 512
DEEP_SAMPLES   = 4096
CAL_ENTRIES    = 512
COEF_ENTRIES   = 256
SAMPLE_BITS    = 14
COEF_BITS      = 12
COEF_FRAC_BITS = 10
SAMPLE_MAX     = (1 << (SAMPLE_BITS - 1)) - 1
SAMPLE_MIN     = -(1 << (SAMPLE_BITS - 1))
LENGTH_MIN     = 2
LENGTH_MAX     = 0xFFFF
TRIGGER_LATENCY = 9


def coef_width(taps):
    if not 3 <= taps <= 5:
        raise ValueError(f"taps per phase must be 3 to 5, got {taps}")
    return 64 if taps == 5 else 48


def marker_delay(taps):
    return (taps - 1) // 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Waveform sample: bits 13:0 value, bit 14 marker 0, bit 15 marker 1
def pack_sample(value, marker0=0, marker1=0):
    if not SAMPLE_MIN <= value <= SAMPLE_MAX:
        raise ValueError(f"sample {value} outside 14 bits")
    return (marker1 << 15) | (marker0 << 14) | (value & 0x3FFF)


def sample_value(raw):
    return signed(raw, SAMPLE_BITS)


def sample_markers(raw):
    return (raw >> 14) & 0x3


# Waveform word W holds samples 2W (bits 15:0) and 2W+1 (bits 31:16)
def pack_wave_word(even_raw, odd_raw):
    return ((odd_raw & 0xFFFF) << 16) | (even_raw & 0xFFFF)


def wave_words(samples):
    return [pack_wave_word(samples[2 * w], samples[2 * w + 1]) for w in range(len(samples) // 2)]


def wave_samples(words):
    samples = []
    for word in words:
        samples.append(word & 0xFFFF)
        samples.append((word >> 16) & 0xFFFF)
    return samples


def wave_bank(word_index):
    """Macro and row that hold waveform word W (even words in bank 0)."""
    return word_index & 1, word_index >> 1


# Calibration word: bits 7:0 phase, bit 8 slot, bits 15:9 stored and unused
def pack_cal(slot, phase, spare=0):
    return ((spare & 0x7F) << 9) | ((slot & 1) << 8) | (phase & 0xFF)


def cal_fields(word):
    return (word >> 8) & 1, word & 0xFF


# Coefficient entry: tap t in bits 12t+11:12t, signed, 10 fractional bits
def pack_coef(taps_list, spare=0):
    entry = 0
    for index, tap in enumerate(taps_list):
        if not -2048 <= tap <= 2047:
            raise ValueError(f"tap {tap} outside 12 bits")
        entry |= (tap & 0xFFF) << (COEF_BITS * index)
    return entry | (spare << (COEF_BITS * len(taps_list)))


def coef_taps(entry, taps):
    return [signed(entry >> (COEF_BITS * t), COEF_BITS) for t in range(taps)]


def coef_stored(entry, taps):
    """The part of a 64-bit image entry that the coefficient macro keeps."""
    return entry & ((1 << coef_width(taps)) - 1)


# ============================================================================
# Registers
# ============================================================================

def length_stored(written):
    value = written & 0xFFFF
    return LENGTH_MIN if value < LENGTH_MIN else value


def start_stored(written, depth=SAMPLES):
    return written & (depth - 1)


def idle_stored(written):
    return written & 0x3FFF


# ============================================================================
# Sample arithmetic
# ============================================================================

def sat14(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def round_shift(acc):
    return (acc + (1 << (COEF_FRAC_BITS - 1))) >> COEF_FRAC_BITS


@dataclass(frozen=True)
class DacCycle:
    sample0: int
    sample1: int
    marker:  int
    valid:   int = 1

    def word(self):
        """Bench word: bits 13:0 sample0, 27:14 sample1, 31:28 markers."""
        return ((self.marker & 0xF) << 28) | ((self.sample1 & 0x3FFF) << 14) | (self.sample0 & 0x3FFF)


def burst(samples, cal_word, coef_entry, start, length, idle, taps):
    """DAC cycles of one burst.

    samples: 2048 raw 16-bit waveform samples, or 4096 on the deep-memory
    derivative; cal_word: the calibration entry of the trigger's code;
    coef_entry: the coefficient entry of its phase; start, length, idle: the
    shadow configuration (stored values).
    """
    depth = len(samples)
    if depth not in (SAMPLES, DEEP_SAMPLES):
        raise ValueError(f"{depth} waveform samples, expected {SAMPLES} or {DEEP_SAMPLES}")
    slot, phase = cal_fields(cal_word)
    coefs = coef_taps(coef_entry, taps)
    idle_value = signed(idle, SAMPLE_BITS)
    delay = marker_delay(taps)

    def value_at(position):
        if position < slot:
            return idle_value
        return sample_value(samples[(start + position - slot) % depth])

    def markers_at(position):
        if position - delay < slot:
            return 0
        return sample_markers(samples[(start + position - delay - slot) % depth])

    def output(position):
        acc = sum(coefs[t] * value_at(position - t) for t in range(taps))
        return sat14(round_shift(acc))

    cycles = []
    for k in range(length):
        even = 2 * k
        odd = 2 * k + 1
        cycles.append(DacCycle(output(even), output(odd), (markers_at(odd) << 2) | markers_at(even)))
    return cycles


def idle_cycle(idle):
    return DacCycle(signed(idle, SAMPLE_BITS), signed(idle, SAMPLE_BITS), 0, 0)


# ============================================================================
# Channel memories as seen from the bus
# ============================================================================

class ChannelMemory:
    """Waveform, calibration and coefficient contents of one channel.

    Coefficient entries are written as a low word that is held aside and
    a high word that writes the whole entry, as the bus does it.
    """

    def __init__(self, taps, depth=SAMPLES):
        self.taps = taps
        self.wave = [0] * (depth // 2)
        self.cal = [0] * CAL_ENTRIES
        self.coef = [0] * COEF_ENTRIES
        self.held_low = None

    def samples(self):
        return wave_samples(self.wave)

    def write_cal(self, entry, data):
        self.cal[entry] = data & 0xFFFF

    def write_coef_low(self, entry, data):
        self.held_low = (entry, data & 0xFFFFFFFF)
        return True

    def write_coef_high(self, entry, data):
        """Returns False for the ERROR response (no matching low word)."""
        if self.held_low is None or self.held_low[0] != entry:
            return False
        high_bits = coef_width(self.taps) - 32
        value = ((data & ((1 << high_bits) - 1)) << 32) | self.held_low[1]
        self.coef[entry] = value
        self.held_low = None
        return True

    def stop(self):
        self.held_low = None

    def read_coef_low(self, entry):
        return self.coef[entry] & 0xFFFFFFFF

    def read_coef_high(self, entry):
        return (self.coef[entry] >> 32) & ((1 << (coef_width(self.taps) - 32)) - 1)

    def play(self, code, start, length, idle):
        return burst(self.samples(), self.cal[code], self.coef[cal_fields(self.cal[code])[1]],
                     start, length, idle, self.taps)


# ============================================================================
# Bus address map
# ============================================================================

ID_VALUE = 0x57524501

GLOBAL_REGS = {0x00: "ID", 0x04: "BUILD", 0x08: "STATUS", 0x0C: "SETTLE_A", 0x10: "SETTLE_B"}
CHANNEL_REGS = {0x00: "CTRL", 0x04: "START", 0x08: "LENGTH", 0x0C: "IDLE"}
CHANNEL_BASE = {"a": 0x0000, "b": 0x4000}
DEEP_WAVE_BASE = {"a": 0x8000, "b": 0xC000}


def decode(address, size=2, depth=SAMPLES):
    """Target of a transfer: ('error', reason) or (kind, channel, index).

    kind is global, register, wave, cal, coef_low or coef_high; channel is
    None for the global page. With depth 4096 the deep-memory derivative's
    waveform windows at 0x8000 and 0xC000 are mapped as well.
    """
    address &= 0xFFFF
    if size != 2:
        return ("error", "size")
    if address & 3:
        return ("error", "alignment")
    if depth == DEEP_SAMPLES and address >= 0x8000:
        for channel, base in DEEP_WAVE_BASE.items():
            if base <= address < base + 0x2000:
                return ("wave", channel, (address - base) >> 2)
        return ("error", "unmapped")
    if address < 0x0100:
        if address in GLOBAL_REGS:
            return ("global", None, address)
        return ("error", "unmapped")
    for channel, base in CHANNEL_BASE.items():
        offset = address - base
        if 0x0100 <= offset < 0x0200:
            if offset - 0x0100 in CHANNEL_REGS:
                return ("register", channel, offset - 0x0100)
            return ("error", "unmapped")
        if 0x1000 <= offset < 0x2000:
            return ("wave", channel, (offset - 0x1000) >> 2)
        if 0x2000 <= offset < 0x2800:
            return ("cal", channel, (offset - 0x2000) >> 2)
        if 0x3000 <= offset < 0x3800:
            index = (offset - 0x3000) >> 3
            return ("coef_high" if offset & 4 else "coef_low", channel, index)
    return ("error", "unmapped")


def wave_address(channel, word):
    return CHANNEL_BASE[channel] + 0x1000 + 4 * word


def deep_wave_address(channel, word):
    return DEEP_WAVE_BASE[channel] + 4 * word


def cal_address(channel, entry):
    return CHANNEL_BASE[channel] + 0x2000 + 4 * entry


def coef_address(channel, entry, high):
    return CHANNEL_BASE[channel] + 0x3000 + 8 * entry + (4 if high else 0)


def register_address(channel, offset):
    return CHANNEL_BASE[channel] + 0x0100 + offset
