"""Sanity tests of the Ouray-MER reference model (pytest)."""

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import ouray_mer_model as model  # noqa: E402

N = model.FFT_SIZE
TWIDDLES = [model.unpack_complex(word) for word in model.twiddle_words()]
FULL_SCALE_TWIDDLES = [model.unpack_complex(word) for word in model.twiddle_words(32768)]


def random_symbol(seed, rms):
    rng = np.random.default_rng(seed)
    values = np.round(rng.normal(0, rms, size=(2, N))).astype(int)
    return list(zip(values[0].tolist(), values[1].tolist()))


def as_complex(pairs):
    return np.array([real + 1j * imag for real, imag in pairs])


@pytest.fixture(scope="module")
def clean():
    case = gen_cases.clean_case()
    return case, gen_cases.play(case, 16)


# FFT passes against numpy

@pytest.mark.parametrize("schedule", [0x155, 0x111, 0x1FF])
def test_forward_from_rx_matches_numpy(schedule):
    samples = random_symbol(1, 3000 / 2 ** ((9 - model.schedule_halvings(schedule)) / 2))
    store = [(0, 0)] * N
    saturations = model.Datapath(16, TWIDDLES).forward("FWD1", store, schedule, source=samples)
    expected = np.fft.fft(as_complex(samples)) / 2 ** model.schedule_halvings(schedule)
    error = np.abs(as_complex(store) - expected)
    assert saturations == 0
    assert np.sqrt(np.mean(error ** 2)) < 3
    assert error.max() < 12


def test_forward_from_store_matches_numpy():
    samples = random_symbol(2, 400)
    store = [samples[model.BITREV[a]] for a in range(N)]
    model.Datapath(16, TWIDDLES).forward("FWD2", store, 0x111)
    error = np.abs(as_complex(store) - np.fft.fft(as_complex(samples)) / 8)
    assert np.sqrt(np.mean(error ** 2)) < 3
    assert error.max() < 12


@pytest.mark.parametrize("twiddles", [TWIDDLES, FULL_SCALE_TWIDDLES], ids=["32767", "32768"])
@pytest.mark.parametrize("schedule", [0x055, 0x11D])
def test_inverse_matches_numpy(schedule, twiddles):
    spectrum = random_symbol(3, 2000)
    store = list(spectrum)
    saturations = model.Datapath(16, twiddles).inverse("INV", store, schedule)
    expected = N * np.fft.ifft(as_complex(spectrum)) / 2 ** model.schedule_halvings(schedule)
    error = np.abs(as_complex([store[model.BITREV[n]] for n in range(N)]) - expected)
    assert saturations == 0
    assert np.sqrt(np.mean(error ** 2)) < 3

    # Round-half-up on the all-sum path adds a positive bias that the later
    # stages grow, so the first few outputs sit further off.
    assert error[8:].max() < 8
    assert error.max() < 24


@pytest.mark.parametrize("schedule", [0x055, 0x11D])
def test_round_half_even_removes_the_bias(schedule):
    spectrum = random_symbol(3, 2000)
    store = list(spectrum)
    model.Datapath(16, TWIDDLES, round_half_even=True).inverse("INV", store, schedule)
    expected = N * np.fft.ifft(as_complex(spectrum)) / 2 ** model.schedule_halvings(schedule)
    error = as_complex([store[model.BITREV[n]] for n in range(N)]) - expected
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 3
    assert np.abs(error).max() < 8
    assert abs(error.mean()) < 0.1


@pytest.mark.parametrize("value, shift, up, even", [
    (3 << 14, 15, 2, 2),
    (5 << 14, 15, 3, 2),
    (-(5 << 14), 15, -2, -2),
    (-(3 << 14), 15, -1, -2),
    ((5 << 14) + 1, 15, 3, 3),
    (7 << 15, 16, 4, 4),
])
def test_round_shift_ties(value, shift, up, even):
    assert model.round_shift(value, shift, False) == up
    assert model.round_shift(value, shift, True) == even


# twiddle table at full scale

def test_full_scale_table_holds_minus_one():
    assert FULL_SCALE_TWIDDLES[0] == (32767, 0)
    assert FULL_SCALE_TWIDDLES[128] == (0, -32768)
    assert all(-32768 <= part <= 32767 for pair in FULL_SCALE_TWIDDLES for part in pair)
    assert [pair for pair in FULL_SCALE_TWIDDLES if -32768 in pair] == [(0, -32768)]


def test_inverse_conjugates_minus_one_exactly():
    # One value at 128 meets w(128) alone in stage 1, whose DIF product is then
    # d conj(w(128)) = d (0, +1.0), exact at every stage below it.
    store = [(0, 0)] * N
    store[128] = (4096, 0)
    model.Datapath(16, FULL_SCALE_TWIDDLES).inverse("INV", store, 0x1FF)
    expected = 4096 / 512 * np.exp(2j * np.pi * 128 * np.arange(N) / N)
    assert np.array_equal(as_complex([store[model.BITREV[n]] for n in range(N)]), np.round(expected))


def test_inverse_with_minus_one_wrapped_is_far_off():
    # conj(w(128)) taken as (0, -1.0), as a 16-bit negation of -32768 gives
    wrapped = list(FULL_SCALE_TWIDDLES)
    wrapped[128] = (0, 32767)
    spectrum = random_symbol(3, 2000)
    store = list(spectrum)
    model.Datapath(16, wrapped).inverse("INV", store, 0x055)
    expected = N * np.fft.ifft(as_complex(spectrum)) / 2 ** model.schedule_halvings(0x055)
    error = np.abs(as_complex([store[model.BITREV[n]] for n in range(N)]) - expected)
    assert np.sqrt(np.mean(error ** 2)) > 100


# input reduction

@pytest.mark.parametrize("value, kept", [
    (2, 0), (6, 2), (-2, 0), (-6, -2), (3, 1), (1, 0), (5, 1), (-1, 0), (-3, -1),
    (32767, 8191), (32765, 8191), (32762, 8190), (-32768, -8192), (-32767, -8192),
])
def test_reduce_sample_rounds_half_to_even(value, kept):
    assert model.reduce_sample(value, 14) == kept


def test_reduce_sample_other_widths():
    assert [model.reduce_sample(value, 15) for value in (1, 3, -1, -3, 32767, -32768)] == [0, 2, 0, -2, 16383, -16384]
    values = range(-32768, 32768, 7)
    assert [model.reduce_sample(value, 16) for value in values] == list(values)


def test_reduce_sample_adds_no_mean():
    rng = np.random.default_rng(6)
    values = rng.integers(-30000, 30000, size=20000)
    kept = np.array([model.reduce_sample(int(value), 14) for value in values])
    assert abs(np.mean(4 * kept - values)) < 0.05
    assert abs(np.mean(4 * (values >> 2) - values) + 1.5) < 0.05


def test_inverse_counts_a_clipped_difference():
    store = [(0, 0)] * N
    store[0] = (30000, 0)
    store[256] = (-30000, 0)
    assert model.Datapath(16, TWIDDLES).inverse("INV", store, 0x1FF) == 1


# decisions

def test_clean_decisions_equal_transmitted_points(clean):
    case, block = clean
    assert len(block.reports) == len(case.points)
    for report, points in zip(block.reports, case.points):
        words = [word for word, _ in report[1026:1538]]
        real = np.array([model.signed(word, 8) for word in words])
        imag = np.array([model.signed(word >> 8, 8) for word in words])
        assert np.array_equal(real + 1j * imag, points)
        assert [word >> 24 for word in words] == case.classes.tolist()


# separator

@pytest.mark.parametrize("angle", [0.01, -0.03])
def test_separator_recovers_a_constant_rotation(angle):
    reference = random_symbol(4, 6000)
    rotated = as_complex(reference) * np.exp(1j * angle)
    rx = list(zip(np.round(rotated.real).astype(int).tolist(), np.round(rotated.imag).astype(int).tolist()))
    store = [reference[model.BITREV[a]] for a in range(N)]
    error = as_complex(rx) - as_complex(reference)

    saturations, thetas = model.Datapath(16, TWIDDLES).separate(rx, store, 4)
    assert saturations == 0
    assert len(thetas) == N
    assert max(abs(theta - np.sin(angle) * 32768) for theta in thetas) <= 2
    residue = as_complex(rx)
    assert np.sqrt(np.mean(np.abs(residue) ** 2)) < 0.05 * np.sqrt(np.mean(np.abs(error) ** 2))


# accumulator and intervals

def test_accumulator_first_symbol_and_saturation():
    block = model.OurayMer(16)
    spectrum = [123] * N
    store = [(30000, 30000)] * N
    assert block.accumulate(spectrum, store, True) == 0
    assert spectrum == [1800000000] * N
    assert block.accumulate(spectrum, store, False) == 0
    assert block.accumulate(spectrum, store, False) == N
    assert spectrum == [model.SPECTRUM_MAX] * N


def play_same_symbol(writes_between, symbols_per_report):
    case = gen_cases.Case("accumulate", "", 5)
    case.tables()
    case.registers([(model.SYMBOLS_PER_REPORT, symbols_per_report)])
    case.symbol(snr_db=45)
    samples = case.sample_beats[-N:]
    case.registers(writes_between)
    case.sample_beats += samples
    case.channel_beats += case.channel_beats[-N:]
    block = gen_cases.play(case, 16)
    return [[word for word, _ in report] for report in block.reports]


def test_acc_shift_is_taken_at_the_interval_start():
    separate = play_same_symbol([(model.ACC_SHIFT, 3)], 1)
    assert separate[1][2:1026] == [word >> 3 for word in separate[0][2:1026]]
    shared = play_same_symbol([(model.ACC_SHIFT, 3)], 2)
    assert len(shared) == 1
    assert shared[0][2:1026] == [2 * word for word in separate[0][2:1026]]


# report

def test_report_layout(clean):
    _, block = clean
    for sequence, report in enumerate(block.reports):
        assert len(report) == model.REPORT_WORDS == 1541
        assert [last for _, last in report] == [0] * 1540 + [1]
        words = [word for word, _ in report]
        assert words[0] == 0x4D450001
        assert words[1] == sequence
        assert all(word >> 16 & 0xFF == 0 for word in words[1026:1538])
        assert words[1539] >> 16 == 0
        assert words[1540] == 0b110
        assert all(0 <= word <= model.SPECTRUM_MAX for word in words)


# slicer overload

@pytest.mark.parametrize("width", [14, 16])
@pytest.mark.parametrize("reciprocal, kind, overloads", [
    ((2080, -2080), model.DATA, 0),
    ((2081, 0), model.DATA, 1),
    ((0, -2081), model.DATA, 1),
    ((-2112, 2047), model.DATA, 1),
    ((32767, 32767), model.PILOT, 0),
    ((-32768, 32767), model.EXCLUDED, 0),
])
def test_overload_limit(width, reciprocal, kind, overloads):
    # Y = 2^(W-2) and 1/H = R / 4096 give Z = R 2^(W-14), against 65 d = 2080 2^(W-14).
    datapath = model.Datapath(width, TWIDDLES)
    store = [(1 << (width - 2), 0)] * N
    estimate = [((16384, 0), reciprocal)] * N
    classes = [kind] + [model.EXCLUDED] * (N - 1)
    datapath.equalize(store, estimate, classes, 104)
    assert datapath.overloads == overloads


def test_overload_flag_is_sticky_until_its_report():
    case = gen_cases.overload_case()
    respin = gen_cases.play(case, 14)
    assert [report[-1][0] for report in respin.reports] == [0b111, 0b110]
    assert [log["overloads"] for log in respin.symbol_log] == [0, 1, 0, 0, 0, 0, 0, 0]
    case.options = {}
    base = gen_cases.play(case, 14)
    assert [report[-1][0] for report in base.reports] == [0b110, 0b110]
