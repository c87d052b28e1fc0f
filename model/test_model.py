import importlib.util
import math
import sys
from pathlib import Path

import pytest

import undercroft_model as model

REPOSITORY = Path(__file__).resolve().parents[1]
RADIAN = 65536 / (2 * math.pi)


def load_generator():
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("generate", REPOSITORY / "tests" / "cases" / "generate.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def generator():
    return load_generator()


@pytest.fixture(scope="module")
def ramp(generator):
    adc = generator.phase_ramp()
    return adc, model.run_sweep(adc, [[0] * model.POINTS] * model.BINS, generator.RAMP_SETTINGS)


# FRONT END

def test_offset_saturates():
    assert model.remove_offset(100, 3) == 97
    assert model.remove_offset(-2048, 3) == -2048
    assert model.remove_offset(2047, -5) == 2047
    assert model.remove_offset(-2048, -5) == -2043


def test_adc_word_layout():
    word = model.adc_word(-1, 0x123)
    assert word == 0x123FFF
    assert model.split_adc_word(word) == (-1, 0x123)


def test_bin_sums():
    word = model.adc_word(-2048, 2047)
    assert model.bin_sums(word, 3, -5) == (-20480, 20470)
    samples = [model.adc_word(i, -i) for i in range(10)]
    assert model.bin_sums(samples, 0, 0) == (45, -45)


def test_cordic_table_sum_for_zero_vector():
    assert model.cordic_phase(0, 0) == sum(model.CORDIC_ANGLES) == 18182


def test_cordic_unit_vector_keeps_floor_shift():
    # -1 >>> i stays -1, so y never reaches 0 and every step after the first subtracts
    assert model.cordic_phase(1, 0) == 63738


def test_cordic_negative_i_rotates_by_pi():
    assert model.wrap(model.cordic_phase(-1, 0) - model.cordic_phase(1, 0), 16) == -32768


@pytest.mark.parametrize("magnitude, tolerance", [(3000, 11), (10000, 5), (20000, 5)])
def test_cordic_accuracy(magnitude, tolerance):
    for degree in range(0, 360, 3):
        angle = math.radians(degree + 0.37)
        i = round(magnitude * math.cos(angle))
        q = round(magnitude * math.sin(angle))
        error = model.wrap(model.cordic_phase(i, q) - round(math.atan2(q, i) * RADIAN), 16)
        assert abs(error) <= tolerance, (degree, error)


@pytest.mark.parametrize(
    "power, byte",
    [(0, 0), (1, 0), (2, 8), (3, 12), (15, 31), (16, 32), (32, 40), (36, 41), (63, 47), (64, 48),
     (6400, 100), (33_640_000, 200), (838_860_800, 236)],
)
def test_power_compression(power, byte):
    assert model.compress_power(power) == byte


def test_front_end_power_byte():
    assert model.front_end(model.adc_word(11, -5), 3, -5) == (model.cordic_phase(80, 0), 100)


def test_small_power_samples(generator):
    for sums in [(0, 0), (6, 0), (-7, -3), (1, -6), (5, 6)]:
        words = generator.small_samples(sums)
        assert model.bin_sums(words, generator.OFFSET_I, generator.OFFSET_Q) == sums
        assert words.count(generator.SMALL_BASE_WORD) >= 10 - max(abs(sums[0]), abs(sums[1]))


def test_small_power_bins_cover_exponent_5(generator):
    codes = {generator.sums_byte(point) for sums in generator.small_power_sums() for point in sums}
    assert set(range(40, 48)) <= codes
    assert generator.sums_byte((6, 0), drop_bit_5=True) == model.compress_power(4)


# CLIPPED SAMPLES

def window_with(samples, base=0):
    words = [base] * model.WINDOW_SAMPLES
    for index, word in samples.items():
        words[index] = word
    return words


def test_clip_codes_are_taken_before_the_offset():
    clipped = [model.adc_word(-2048, 0), model.adc_word(2047, 0), model.adc_word(0, -2048), model.adc_word(0, 2047)]
    assert all(model.is_clipped(word) for word in clipped)
    near = [model.adc_word(-2047, 2046), model.adc_word(2046, -2047), model.adc_word(0, 0)]
    assert not any(model.is_clipped(word) for word in near)
    assert model.remove_offset(2047, 3) == 2044 and model.is_clipped(model.adc_word(2047, 0))
    assert model.remove_offset(-2046, 3) == -2048 and not model.is_clipped(model.adc_word(-2046, 0))


def test_clip_count_fields():
    words = window_with({0: model.adc_word(-2048, 5), 10239: model.adc_word(7, 2047)})
    assert model.clip_count(words) == 0x0000_0002
    words = window_with({77: model.adc_word(2047, -2048), 4000: model.adc_word(-2048, 0)})
    assert model.clip_count(words) == (77 << 16) | 2
    assert model.clip_count(window_with({10239: model.adc_word(0, -2048)})) == (10239 << 16) | 1
    assert model.clip_count(window_with({})) == 0x3FFF_0000
    assert model.clip_count([model.adc_word(2047, 2047)] * model.WINDOW_SAMPLES) == 10240
    with pytest.raises(ValueError):
        model.clip_count([0] * (model.WINDOW_SAMPLES - 1))


def test_window_words_expand_bins():
    bins = [model.adc_word(2047, 0)] + [0] * (model.BINS - 2) + [[0] * 9 + [model.adc_word(0, -2048)]]
    words = model.window_words(bins)
    assert len(words) == model.WINDOW_SAMPLES
    assert model.clip_count(words) == 11


def test_clipped_windows_count_and_saturate():
    clipped = window_with({5000: model.adc_word(0, 2047)})
    clean = window_with({})
    registers = model.ClipRegisters()
    assert (registers.clip_count, registers.errors_field()) == (0, 0)
    for _ in range(254):
        registers.window_end(clipped)
    registers.window_end(clean)
    assert registers.clipped_windows == 254
    assert registers.clip_count == 0x3FFF_0000
    registers.window_end(clipped)
    assert registers.errors_field() == 0xFF00_0000
    registers.window_end(clipped)
    assert registers.clipped_windows == 255
    assert registers.clip_count == (5000 << 16) | 1
    registers.errors_write()
    assert registers.clipped_windows == 0 and registers.clip_count == (5000 << 16) | 1


def test_errors_write_with_a_window_end_counts_the_window():
    registers = model.ClipRegisters(clipped_windows=9)
    registers.window_end(window_with({3: model.adc_word(-2048, 0)}), errors_write=True)
    assert registers.clipped_windows == 1
    registers.window_end(window_with({}), errors_write=True)
    assert registers.clipped_windows == 0


def test_resets_of_the_registers():
    for reset in ("reset_core", "reset_adc", "reset_rx"):
        registers = model.ClipRegisters(clip_count=0x0123_0456, clipped_windows=17)
        registers.reset(reset)
        assert (registers.clip_count, registers.clipped_windows) == (0x0123_0456, 17)
    registers.reset("rst_n")
    assert (registers.clip_count, registers.clipped_windows) == (0, 0)
    with pytest.raises(ValueError):
        registers.reset("run")


def test_window_under_a_reset():
    stream = [model.adc_word(n % 2000, 0) for n in range(model.WINDOW_SAMPLES + 100)]
    assert model.window_after_reset("rst_n", stream, 500) is None
    assert model.window_after_reset("reset_core", stream, 500) is None
    assert model.window_after_reset("reset_rx", stream, 500) == stream[: model.WINDOW_SAMPLES]
    words = model.window_after_reset("reset_adc", stream, 500, lost=20)
    assert words[499] == stream[499] and words[500] == stream[520]
    assert words[-1] == stream[model.WINDOW_SAMPLES + 19]
    assert model.window_after_reset("reset_adc", stream, 500, lost=20, room=40) == words
    assert model.window_after_reset("reset_adc", stream, 500, lost=20, room=1) is None
    with pytest.raises(ValueError):
        model.window_after_reset("reset_adc", stream, 500, lost=20, room=19)


# SPECTRUM WRITER

def test_spectrum_point_location():
    words = [0, 0, 0, 0]
    for point in range(model.POINTS):
        words = model.write_spectrum_point(words, point, point + 1)
    assert model.spectrum_location(19) == (2, 3)
    assert (words[2] >> 24) & 0xFF == 20
    assert model.spectrum_points(words) == list(range(1, 33))


def test_reference_words_round_trip():
    points = [(-1) ** n * (4 * n) for n in range(model.POINTS)]
    words = model.reference_words(points)
    assert words[0] & 0xFF == 0
    assert (words[0] >> 8) & 0xFF == 0xFC
    assert model.reference_points(words) == points


# CORRELATOR

def mean_bias_case():
    reference = [-5] * model.POINTS
    reference[16] = 60
    for point in range(28, 32):
        reference[point] = 20
    sweep = [100] * model.POINTS
    sweep[20] = 200
    return reference, sweep


def test_mean_bias_lands_at_lag_4():
    reference, sweep = mean_bias_case()
    assert abs(sum(reference)) <= 31
    values = model.centred_correlation(sweep, reference)
    assert model.peak_lag(values) == 4
    assert model.shift_estimate(sweep, reference) == -1024
    assert model.peak_lag(model.correlation(sweep, reference)) != 4


def test_mean_bias_through_the_chip():
    reference, sweep = mean_bias_case()
    words = {100: model.adc_word(11, -5), 200: model.adc_word(583, -5)}
    adc = [[model.adc_word(0, 0)] if pulse % 2 == 0 else [words[sweep[pulse // 2]]] for pulse in range(64)]
    run = model.run_sweep(adc, [reference], model.Settings(offset_i=3, offset_q=-5))
    assert model.spectrum_points(run.spectra[0][0]) == sweep
    assert run.estimates[0] == [-1024]


def test_workload_mean_bias_bin(generator):
    reference, sweep, expected = generator.crafted_bins()["mean bias"]
    assert (reference, sweep) == mean_bias_case()
    assert expected == model.shift_estimate(sweep, reference) == -1024
    assert generator.MEAN_BIAS_BIN == list(generator.crafted_bins()).index("mean bias")


def test_centred_correlation_is_mean_free_correlation():
    reference = [((7 * n) % 11) - 5 for n in range(model.POINTS)]
    sweep = [(13 * n * n) % 240 for n in range(model.POINTS)]
    mean = sum(sweep) / model.POINTS
    values = model.centred_correlation(sweep, reference)
    for lag in range(model.LAGS):
        overlap = [(n, n + lag - 8) for n in range(model.POINTS) if 0 <= n + lag - 8 < model.POINTS]
        direct = sum((sweep[n] - mean) * reference[m] for n, m in overlap)
        assert values[lag] == pytest.approx(32 * direct)


def test_peak_takes_smallest_lag_of_a_tie():
    assert model.peak_lag([1, 5, 3, 5, 0]) == 1


@pytest.mark.parametrize(
    "values, lag, fraction",
    [
        ([0, 10, 3], 1, 22),
        ([3, 10, 0], 1, -22),
        ([4, 10, 10], 1, 128),
        ([7, 7, 7], 1, 0),
    ],
)
def test_peak_fraction_truncates_toward_zero(values, lag, fraction):
    assert model.peak_fraction(values + [0] * 13, lag) == fraction


def test_fraction_is_zero_at_edge_lags():
    values = [9] + [0] * 14 + [1]
    assert model.peak_fraction(values, 0) == 0
    values = [1] + [0] * 14 + [9]
    assert model.peak_fraction(values, 15) == 0


def test_estimate_is_16_bit_signed():
    reference = [0] * model.POINTS
    reference[16] = 64
    reference[15] = -64
    sweep = [0] * model.POINTS
    sweep[24] = 200
    assert model.shift_estimate(sweep, reference) == -2048
    assert model.unsigned(-2048, 16) == 0xF800


# FUSION

def test_increment_wraps_beyond_pi():
    state = model.initial_state(phase=0)
    state, result, increment = model.fusion_step(state, 40000, 0, 0, 4)
    assert increment == 40000 - 65536
    assert state.phase == 40000


def test_filter_arithmetic():
    integrated = 1000 << 8
    assert model.filter_step(0, 1000, 0, 0, 4) == integrated - (integrated >> 4)
    assert model.filter_step(0, 0, -1, 1, 4) == -1
    assert model.filter_step(0, 0, 100, 0x0100, 0) == 100
    assert model.filter_step(2**31 - 100, 32767, 0, 0, 15) == 2**31 - 1 - ((2**31 - 1) >> 15)
    assert model.filter_step(-(2**31) + 100, -32768, 0, 0, 15) == -(2**31) - (-(2**31) >> 15)


def test_state_word_fields():
    state = model.BinState(phase=0xBEEF, filtered=-2, shift=-1024)
    word = model.pack_state(state)
    assert word == 0xFC00_FFFF_FFFE_BEEF
    assert model.unpack_state(word) == state


def test_common_movement_of_bins_99_and_100(ramp, generator):
    _, run = ramp
    for pulse in (2, 4):
        first = model.phase_difference(run.phases[pulse][99], run.phases[pulse - 2][99])
        second = model.phase_difference(run.phases[pulse][100], run.phases[pulse - 2][100])
        assert first / RADIAN == pytest.approx(3.10, abs=0.01)
        assert second / RADIAN == pytest.approx(3.20 - 2 * math.pi, abs=0.01)
        assert (second - first) / RADIAN == pytest.approx(-6.18, abs=0.01)
        assert model.phase_difference(second, first) / RADIAN == pytest.approx(0.10, abs=0.01)
    assert generator.RAMP_COMMON_BINS == (99, 100)


def test_steady_slope_keeps_results_steady(ramp, generator):
    adc, run = ramp
    assert len(adc) == 5 and all(word == 0 for word in adc[1] + adc[3])
    passing = [b for b in range(model.BINS) if 2 * abs(generator.ramp_increment(b)) > 2 * math.pi]
    assert len(passing) > model.BINS // 2
    assert run.results[0] == [0] * model.BINS
    expected = (1043 << 8) - ((1043 << 8) >> 4)
    for b in range(1, model.BINS):
        assert run.results[2][b] == pytest.approx(expected, abs=30 << 8)
        assert run.results[4][b] == pytest.approx(run.results[2][b] * 31 / 16, abs=60 << 8)


# CHIP

def small_run(gains):
    adc = []
    for pulse in range(67):
        phase_word = model.adc_word(1000, 300 * pulse % 2000 - 1000)
        scan_word = model.adc_word(100 if pulse == 41 else 10, 0)
        adc.append([phase_word if pulse % 2 == 0 else scan_word] * 2)
    reference = [0] * model.POINTS
    reference[16] = 64
    reference[17] = -64
    return model.run_sweep(adc, [reference, reference], model.Settings(shift_gain=gains))


def test_first_phase_pulse_initializes():
    run = small_run(((0, 0),))
    assert run.results[0] == [0, 0]
    assert sorted(run.results) == list(range(0, 67, 2))


def test_estimates_reach_fusion_two_pulses_after_the_sweep():
    with pytest.raises(ValueError):
        small_run(((0, 0x0100),))


def test_estimates_apply_from_pulse_66():
    plain = small_run(((0, 0),))
    shifted = small_run(((0, 0), (65, 0x0100)))
    estimate = plain.estimates[0][0]
    assert estimate != 0
    assert plain.results[64] == shifted.results[64]
    difference = shifted.results[66][0] - plain.results[66][0]
    assert difference == estimate >> 4


# FRAMER AND PACKETS

def test_crc_check_values():
    assert model.crc16(b"123456789") == 0x29B1
    assert model.crc8(b"123456789") == 0xF4


def test_frame_layout():
    results = [b * 0x01010101 - 2**31 for b in range(model.BINS)]
    frame = model.frame_bytes(0x1234, results)
    assert len(frame) == 4 + 4 * model.BINS + 2
    assert frame[:8] == [0xA5, 0x01, 0x12, 0x34, 0x80, 0x00, 0x00, 0x00]
    assert model.crc16(frame) == 0


def test_responses():
    read = model.read_response_bytes(0x00, 0x55444153)
    assert read[:7] == [0xA5, 0x02, 0x00, 0x55, 0x44, 0x41, 0x53]
    assert len(read) == 9 and model.crc16(read) == 0
    error = model.error_response_bytes(model.COMMAND_BIST_START)
    assert error[:4] == [0xA5, 0x03, 0x04, 0x01]
    assert len(error) == 6 and model.crc16(error) == 0


def test_packets():
    write = model.register_write_packet(model.REGISTERS["FILTER"], model.filter_register(4, 0x0100))
    assert write[:6] == [0x01, 0x06, 0x01, 0x00, 0x00, 0x04]
    points = list(range(-16, 16))
    load = model.reference_load_packet(0x2A5, points)
    assert load[:4] == [0x03, 0x02, 0xA5, 0xF0]
    packets = [write, model.register_read_packet(0x02), load, model.bist_start_packet()]
    assert [len(packet) for packet in packets] == [7, 3, 36, 2]
    assert all(model.crc8(packet) == 0 for packet in packets)
    assert model.packet_nibbles([0xA5, 0x3C]) == [0x5, 0xA, 0xC, 0x3]


def test_register_encodings():
    assert model.offset_register(3, -5) == 0x0FFB0003
    assert model.filter_register(4, 0x0100) == 0x01000004
    assert model.filter_register(4, 0) == 0x00000004
