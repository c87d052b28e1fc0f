from dataclasses import dataclass, field

BINS = 1024
SAMPLES_PER_BIN = 10
WINDOW_SAMPLES = BINS * SAMPLES_PER_BIN
POINTS = 32
LAGS = 16
CENTRE_LAG = 8
PULSES_PER_SWEEP = 64
MINIMUM_PULSE_PERIOD = 12288

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

REGISTERS = {
    "ID": 0x00,
    "CONTROL": 0x01,
    "STATUS": 0x02,
    "PULSE_PERIOD": 0x03,
    "WINDOW_DELAY": 0x04,
    "OFFSET": 0x05,
    "FILTER": 0x06,
    "ERRORS": 0x07,
    "BIST_RESULT": 0x08,
    "SWEEP": 0x09,
    "CORR_CYCLES": 0x0A,
    "ESTIMATE_LATENCY": 0x0B,
    "WINDOW_SAMPLE": 0x0C,
    "CLIP_COUNT": 0x0D,
}

COMMAND_WRITE = 0x01
COMMAND_READ = 0x02
COMMAND_REFERENCE_LOAD = 0x03
COMMAND_BIST_START = 0x04
ERROR_BUSY = 0x01
SYNC_BYTE = 0xA5
BURST_FRAME = 0x01
BURST_READ = 0x02
BURST_ERROR = 0x03


# WORD HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat12(value):
    return saturate(value, 12)


def sat32(value):
    return saturate(value, 32)


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


# FRONT END

def adc_word(i, q):
    return (unsigned(q, 12) << 12) | unsigned(i, 12)


def split_adc_word(word):
    return wrap(word, 12), wrap(word >> 12, 12)


def remove_offset(sample, offset):
    return sat12(sample - offset)


def bin_sums(value, offset_i, offset_q):
    # An int stands for ten equal samples, which is how the test cases drive each bin.
    if isinstance(value, int):
        i, q = split_adc_word(value)
        sum_i = SAMPLES_PER_BIN * remove_offset(i, offset_i)
        sum_q = SAMPLES_PER_BIN * remove_offset(q, offset_q)
        return sum_i, sum_q

    words = list(value)
    if len(words) != SAMPLES_PER_BIN:
        raise ValueError(f"a bin has {SAMPLES_PER_BIN} samples, got {len(words)}")
    sum_i = 0
    sum_q = 0
    for word in words:
        i, q = split_adc_word(word)
        sum_i += remove_offset(i, offset_i)
        sum_q += remove_offset(q, offset_q)
    return wrap(sum_i, 16), wrap(sum_q, 16)


def cordic_phase(sum_i, sum_q):
    if sum_i < 0:
        x, y, z = -sum_i, -sum_q, 0x8000
    else:
        x, y, z = sum_i, sum_q, 0

    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = unsigned(z, 16)

    return z


def bin_power(sum_i, sum_q):
    return sum_i * sum_i + sum_q * sum_q


def compress_power(power):
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    if exponent >= 3:
        mantissa = (power >> (exponent - 3)) & 7
    else:
        mantissa = (power << (3 - exponent)) & 7
    return 8 * exponent + mantissa


def front_end(words, offset_i, offset_q):
    sum_i, sum_q = bin_sums(words, offset_i, offset_q)
    return cordic_phase(sum_i, sum_q), compress_power(bin_power(sum_i, sum_q))


# CLIPPED SAMPLES

CLIP_CODES = (-2048, 2047)
NO_CLIPPED_SAMPLE = 0x3FFF
CLIPPED_WINDOWS_LIMIT = 255
RESETS = ("rst_n", "reset_core", "reset_adc", "reset_rx")


def is_clipped(word):
    i, q = split_adc_word(word)
    return i in CLIP_CODES or q in CLIP_CODES


def window_words(bins):
    # A bin given as an int stands for ten equal samples, as in bin_sums
    words = []
    for value in bins:
        words += [value] * SAMPLES_PER_BIN if isinstance(value, int) else list(value)
    return words


def clip_count(words):
    if len(words) != WINDOW_SAMPLES:
        raise ValueError(f"a window has {WINDOW_SAMPLES} samples, got {len(words)}")
    indices = [index for index, word in enumerate(words) if is_clipped(word)]
    first = indices[0] if indices else NO_CLIPPED_SAMPLE
    return (first << 16) | len(indices)


def clipped_samples(register):
    return register & 0x3FFF


def first_clipped(register):
    return (register >> 16) & 0x3FFF


def window_after_reset(reset, stream, cut, lost=0, room=None):
    """Samples that complete the window under way when reset acts at window sample cut, or None when
    the window is abandoned. stream holds the words at the pins from sample 0 on. reset_adc loses
    lost samples and the window ends that much later, unless the next window opens first, which is
    when room samples lie between this window's last sample and the next window's first."""
    if reset not in RESETS:
        raise ValueError(f"unknown reset {reset}")
    if reset in ("rst_n", "reset_core"):
        return None
    if reset == "reset_rx":
        return list(stream[:WINDOW_SAMPLES])
    if room is not None and lost == room + 1:
        raise ValueError("the window's last sample would also be the next window's first")
    if room is not None and lost > room + 1:
        return None
    words = list(stream[:cut]) + list(stream[cut + lost : WINDOW_SAMPLES + lost])
    if len(words) != WINDOW_SAMPLES:
        raise ValueError("the stream ends before the window")
    return words


@dataclass
class ClipRegisters:
    clip_count: int = 0
    clipped_windows: int = 0

    def window_end(self, words, errors_write=False):
        # A write to ERRORS that takes effect in the cycle in which a window ends clears first.
        if errors_write:
            self.errors_write()
        self.clip_count = clip_count(words)
        if clipped_samples(self.clip_count):
            self.clipped_windows = min(CLIPPED_WINDOWS_LIMIT, self.clipped_windows + 1)

    def errors_write(self):
        self.clipped_windows = 0

    def reset(self, reset):
        if reset not in RESETS:
            raise ValueError(f"unknown reset {reset}")
        if reset == "rst_n":
            self.clip_count = 0
            self.clipped_windows = 0

    def errors_field(self):
        return self.clipped_windows << 24


# SPECTRUM WRITER

def spectrum_location(point):
    return point // 8, point % 8


def write_spectrum_point(words, point, power_byte):
    macro, byte = spectrum_location(point)
    words = list(words)
    mask = 0xFF << (8 * byte)
    words[macro] = (words[macro] & ~mask) | (unsigned(power_byte, 8) << (8 * byte))
    return words


def spectrum_points(words):
    return [(words[point // 8] >> (8 * (point % 8))) & 0xFF for point in range(POINTS)]


def reference_words(points):
    if len(points) != POINTS:
        raise ValueError(f"a reference has {POINTS} points, got {len(points)}")
    words = [0, 0, 0, 0]
    for point, value in enumerate(points):
        if not -128 <= value <= 127:
            raise ValueError(f"reference point {point} = {value} is not a signed byte")
        words = write_spectrum_point(words, point, value)
    return words


def reference_points(words):
    return [wrap(value, 8) for value in spectrum_points(words)]


# CORRELATOR

def reference_at(reference, index):
    if 0 <= index < POINTS:
        return reference[index]
    return 0


def correlation(spectrum, reference):
    return [
        sum(spectrum[n] * reference_at(reference, n + lag - CENTRE_LAG) for n in range(POINTS))
        for lag in range(LAGS)
    ]


def spectrum_sum(spectrum):
    return sum(spectrum)


def reference_sums(reference):
    return [
        sum(reference_at(reference, n + lag - CENTRE_LAG) for n in range(POINTS))
        for lag in range(LAGS)
    ]


def centred_correlation(spectrum, reference):
    total = spectrum_sum(spectrum)
    return [
        POINTS * value - total * overlap
        for value, overlap in zip(correlation(spectrum, reference), reference_sums(reference))
    ]


def peak_lag(values):
    best = 0
    for lag in range(1, len(values)):
        if values[lag] > values[best]:
            best = lag
    return best


def peak_fraction(values, lag):
    if lag == 0 or lag == LAGS - 1:
        return 0
    before, peak, after = values[lag - 1], values[lag], values[lag + 1]
    denominator = before - 2 * peak + after
    if denominator == 0:
        return 0
    return truncating_divide(128 * (before - after), denominator)


def shift_estimate(spectrum, reference):
    values = centred_correlation(spectrum, reference)
    lag = peak_lag(values)
    return wrap(256 * (lag - CENTRE_LAG) + peak_fraction(values, lag), 16)


# FUSION

@dataclass
class BinState:
    phase: int = 0
    filtered: int = 0
    shift: int = 0


def pack_state(state):
    return (
        (unsigned(state.shift, 16) << 48)
        | (unsigned(state.filtered, 32) << 16)
        | unsigned(state.phase, 16)
    )


def unpack_state(word):
    return BinState(
        phase=unsigned(word, 16),
        filtered=wrap(word >> 16, 32),
        shift=wrap(word >> 48, 16),
    )


def phase_difference(phase, previous):
    return wrap(phase - previous, 16)


def filter_step(filtered, difference, shift, shift_gain, alpha_shift):
    integrated = sat32(filtered + (difference << 8))
    scaled_shift = (shift * shift_gain) >> 8
    return sat32(integrated - (integrated >> alpha_shift) + (scaled_shift >> alpha_shift))


def fusion_step(state, phase, increment_previous_bin, shift_gain, alpha_shift):
    increment = phase_difference(phase, state.phase)
    difference = phase_difference(increment, increment_previous_bin)
    result = filter_step(state.filtered, difference, state.shift, shift_gain, alpha_shift)
    return BinState(phase=phase, filtered=result, shift=state.shift), result, increment


def initial_state(phase):
    return BinState(phase=phase, filtered=0, shift=0)


# FRAMER AND PACKETS

def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            if value & 0x8000:
                value = ((value << 1) ^ 0x1021) & 0xFFFF
            else:
                value = (value << 1) & 0xFFFF
    return value


def crc8(data, value=0x00):
    for byte in data:
        value ^= byte
        for _ in range(8):
            if value & 0x80:
                value = ((value << 1) ^ 0x07) & 0xFF
            else:
                value = (value << 1) & 0xFF
    return value


def word_bytes(value):
    return list(unsigned(value, 32).to_bytes(4, "big"))


def with_crc16(data):
    return list(data) + list(crc16(data).to_bytes(2, "big"))


def frame_bytes(frame_number, results):
    if len(results) != BINS:
        raise ValueError(f"a frame holds {BINS} results, got {len(results)}")
    data = [SYNC_BYTE, BURST_FRAME, (frame_number >> 8) & 0xFF, frame_number & 0xFF]
    for result in results:
        data += word_bytes(result)
    return with_crc16(data)


def read_response_bytes(address, value):
    return with_crc16([SYNC_BYTE, BURST_READ, address & 0xFF] + word_bytes(value))


def error_response_bytes(command, error=ERROR_BUSY):
    return with_crc16([SYNC_BYTE, BURST_ERROR, command & 0xFF, error & 0xFF])


def with_crc8(data):
    return list(data) + [crc8(data)]


def register_write_packet(address, value):
    return with_crc8([COMMAND_WRITE, address & 0xFF] + word_bytes(value))


def register_read_packet(address):
    return with_crc8([COMMAND_READ, address & 0xFF])


def reference_load_packet(bin_index, points):
    if not 0 <= bin_index < BINS:
        raise ValueError(f"bin {bin_index} is out of range")
    data = [COMMAND_REFERENCE_LOAD, (bin_index >> 8) & 0x03, bin_index & 0xFF]
    data += [unsigned(value, 8) for value in reference_points(reference_words(points))]
    return with_crc8(data)


def bist_start_packet():
    return with_crc8([COMMAND_BIST_START])


def packet_nibbles(packet):
    nibbles = []
    for byte in packet:
        nibbles += [byte & 0xF, byte >> 4]
    return nibbles


def offset_register(offset_i, offset_q):
    return (unsigned(offset_q, 12) << 16) | unsigned(offset_i, 12)


def filter_register(alpha_shift, shift_gain):
    return (unsigned(shift_gain, 16) << 16) | (alpha_shift & 0xF)


# CHIP

@dataclass(frozen=True)
class Settings:
    pulse_period: int = MINIMUM_PULSE_PERIOD
    window_delay: int = 64
    offset_i: int = 0
    offset_q: int = 0
    alpha_shift: int = 4
    shift_gain: tuple = ((0, 0x0100),)  # (first pulse, gain), in pulse order

    def gain_at(self, pulse):
        gain = 0
        for first_pulse, value in self.shift_gain:
            if pulse >= first_pulse:
                gain = value
        return gain


@dataclass
class Run:
    results: dict = field(default_factory=dict)
    phases: dict = field(default_factory=dict)
    spectra: dict = field(default_factory=dict)
    estimates: dict = field(default_factory=dict)


def run_sweep(adc, references, settings):
    bins = len(references)
    states = [BinState() for _ in range(bins)]
    run = Run()
    pending = None

    for pulse, words in enumerate(adc):
        if len(words) != bins:
            raise ValueError(f"pulse {pulse} has {len(words)} bins, expected {bins}")
        sweep, index = divmod(pulse, PULSES_PER_SWEEP)
        bin_values = [front_end(value, settings.offset_i, settings.offset_q) for value in words]

        if index % 2 == 1:
            step = index // 2
            spectra = run.spectra.setdefault(sweep, [[0, 0, 0, 0] for _ in range(bins)])
            for b, (_, power_byte) in enumerate(bin_values):
                spectra[b] = write_spectrum_point(spectra[b], step, power_byte)
            if step == POINTS - 1:
                estimates = [
                    shift_estimate(spectrum_points(spectra[b]), references[b]) for b in range(bins)
                ]
                run.estimates[sweep] = estimates
                pending = estimates
            continue

        phases = [phase for phase, _ in bin_values]
        run.phases[pulse] = phases
        gain = settings.gain_at(pulse)

        # Estimates of the sweep just ended land in this pulse at times that depend on the
        # correlator, so a result that would depend on them is refused.
        landing = pending is not None and index == 0
        if landing and gain != 0:
            for b in range(bins):
                if pending[b] != states[b].shift:
                    raise ValueError(f"pulse {pulse} uses shift estimates still landing (bin {b})")

        if pulse == 0:
            states = [initial_state(phase) for phase in phases]
            run.results[pulse] = [0] * bins
        else:
            results = []
            increment_previous_bin = 0
            for b, phase in enumerate(phases):
                states[b], result, increment_previous_bin = fusion_step(
                    states[b], phase, increment_previous_bin, gain, settings.alpha_shift
                )
                results.append(result)
            run.results[pulse] = results

        if landing:
            for b in range(bins):
                states[b].shift = pending[b]
            pending = None

    return run
