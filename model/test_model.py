import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import mdet_model as model
import reference

LSB = 1 << model.TERM_FRACTION
ROUNDING = np.sqrt(2) / 2
GEN_CASES = Path(gen_cases.__file__)


# Integer helpers

def test_rnd_rounds_half_up():
    assert model.rnd(1, 1) == 1
    assert model.rnd(-1, 1) == 0
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(0x1FFF, 14) == 0
    assert model.rnd(0x2000, 14) == 1
    assert model.rnd(-0x2000, 14) == 0
    assert model.rnd(-0x2001, 14) == -1
    values = model.int_array([0x5FFF, 0x6000, -0x6000, -0x6001])
    assert list(model.rnd(values, 14)) == [1, 2, -1, -2]


def test_sat_edges():
    assert model.sat(32767, 16) == 32767
    assert model.sat(32768, 16) == 32767
    assert model.sat(-32768, 16) == -32768
    assert model.sat(-32769, 16) == -32768
    assert list(model.sat(model.int_array([524287, 524288, -524288, -524289]), 20)) == \
        [524287, 524287, -524288, -524288]


def test_word_packing():
    assert model.pack_word(-1, -32768) == 0x8000FFFF
    assert model.unpack_word(0x8000FFFF) == (-1, -32768)
    assert model.unpack_word(0x7FFF0001) == (1, 32767)

    real = model.int_array([1, -2, 3, -4, 5, -6, 7, -32768])
    imag = model.int_array([32767, 0, -1, 2, -3, 4, -5, 6])
    bits = model.pack_vector(real, imag)
    assert bits & 0xFFFF == 1 and bits >> 16 & 0xFFFF == 32767
    assert bits >> 224 == model.pack_word(-32768, 6)
    unpacked = model.unpack_vector(bits)
    assert (unpacked[0] == real).all() and (unpacked[1] == imag).all()


def test_beat_layout():
    rng = np.random.default_rng(1)
    real = rng.integers(-32768, 32768, (8, 8))
    imag = rng.integers(-32768, 32768, (8, 8))
    beats = model.beats_from_matrix(real, imag)
    assert len(beats) == model.BEATS
    assert beats[3] == model.pack_vector(real[1, 4:], imag[1, 4:])
    assert beats[3] >> 96 == model.pack_word(real[1, 7], imag[1, 7])
    back = model.matrix_from_beats(beats)
    assert (back[0] == real).all() and (back[1] == imag).all()


def test_reciprocal_limits():
    diagonal = model.int_array([16384, 4097, 4096, 1, 0, -5, 32767])
    assert list(model.reciprocal(diagonal, 28, model.DINV_MAX)) == [16384, 65520, 65536, model.DINV_MAX, model.DINV_MAX, model.DINV_MAX, 8192]
    assert list(model.reciprocal(diagonal, 27, model.INV_MU_MAX)) == [8192, 32760, 32768, 65535, 65535, 65535, 4096]


# SINR field

def test_sinr_field_round_trip():
    fields = np.arange(1 << 12)
    exponent, mantissa = fields >> 8, fields & 0xFF
    quotient = (256 + mantissa) << exponent
    assert (model.sinr_field(quotient) == fields).all()
    assert np.allclose(model.sinr_value(fields), quotient / (1 << model.QUOTIENT_FRACTION), rtol=0, atol=0)


def test_sinr_field_truncates_and_is_monotonic():
    rng = np.random.default_rng(2)
    quotient = np.sort(rng.integers(256, 1 << 24, 20000))
    fields = model.sinr_field(quotient)
    decoded = model.sinr_value(fields) * (1 << model.QUOTIENT_FRACTION)
    assert (np.diff(fields) >= 0).all()
    assert (decoded <= quotient).all() and (quotient < decoded * (1 + 2.0**-8)).all()


def test_sinr_field_limits():
    assert list(model.sinr_field([0, 1, 255, 256, 257])) == [0, 0, 0, 0, 1]
    assert list(model.sinr_field([(1 << 24) - 1, 1 << 24, model.QUOTIENT_MAX])) == [0xFFF] * 3
    assert model.sinr_value(0) == 0.0625
    assert model.sinr_value(0xFFF) == 4088.0


# Bit-true arithmetic against the float series

def draw_groups(seed, snr_db, draws):
    rng = np.random.default_rng(seed)
    snr = 10 ** (snr_db / 10)
    channels = (rng.standard_normal((draws, 64, 8)) + 1j * rng.standard_normal((draws, 64, 8))) * np.sqrt(snr / 2)
    lam = model.lambda_register(reference.carrier_scale(channels, snr))
    scale = lam / (1 << model.LAMBDA_FRACTION)
    gram_real, gram_imag = model.quantize_gram(reference.gram(channels, scale))
    gram = (gram_real + 1j * gram_imag) / (1 << model.GRAM_FRACTION)

    symbols = (rng.integers(0, 2, (16, draws, 8)) * 2 - 1 + 1j * (rng.integers(0, 2, (16, draws, 8)) * 2 - 1)) / np.sqrt(2)
    noise = (rng.standard_normal((16, draws, 64)) + 1j * rng.standard_normal((16, draws, 64))) / np.sqrt(2)
    received = np.einsum("dak,rdk->rda", channels, symbols) + noise
    y_real, y_imag = model.quantize_vector(scale * np.einsum("dak,rda->rdk", np.conj(channels), received))
    return lam, gram_real, gram_imag, gram, y_real, y_imag


def series_bound(gram, dinv):
    """Largest |xhat - W v| in LSB when nothing saturates.

    Every rounding of a complex value is off by at most ROUNDING, a term's
    error grows by at most rho = max_j dinv(j) sum_k |E(j,k)| per product, and
    the product's own rounding is scaled by dinv before the term is rounded.
    """
    off_diagonal = np.abs(gram) * (1 - np.eye(8))
    rho = (dinv[..., :, None] * off_diagonal).sum(axis=-1).max(axis=-1)
    largest = dinv.max(axis=-1)
    error = ROUNDING
    total = error
    for _ in range(3):
        error = rho * error + largest * ROUNDING + ROUNDING
        total = total + error
    return total


SNR_CASES = (-10, 0, 10, 20)


@pytest.fixture(scope="module", params=SNR_CASES)
def case(request):
    lam, gram_real, gram_imag, gram, y_real, y_imag = draw_groups(100 + request.param, request.param, 64)
    side = model.side_values(gram_real, gram_imag, lam)
    dinv = side.dinv / (1 << 14)
    series = reference.series_filter(gram, dinv=dinv)
    return dict(lam=lam, gram_real=gram_real, gram_imag=gram_imag, gram=gram, y_real=y_real,
                y_imag=y_imag, side=side, dinv=dinv, series=series, bound=series_bound(gram, dinv))


def test_no_saturation_in_cases(case):
    y = (case["y_real"] + 1j * case["y_imag"]) / LSB
    for terms in range(1, 5):
        partial = np.einsum("djk,rdk->rdj", reference.series_filter(case["gram"], terms, case["dinv"]), y)
        assert np.abs(partial).max() < 3.5
    assert case["side"].flags.max() == 0


def test_xhat_within_bound(case):
    xhat_real, xhat_imag = model.series(case["gram_real"], case["gram_imag"], case["side"].dinv,
                                        case["y_real"], case["y_imag"])
    floating = np.einsum("djk,rdk->rdj", case["series"], case["y_real"] + 1j * case["y_imag"])
    error = np.abs(xhat_real + 1j * xhat_imag - floating)
    assert (error <= case["bound"][None, :, None]).all()
    assert case["bound"].max() < 64


def test_xhat_unbiased(case):
    xhat_real, xhat_imag = model.series(case["gram_real"], case["gram_imag"], case["side"].dinv,
                                        case["y_real"], case["y_imag"])
    floating = np.einsum("djk,rdk->rdj", case["series"], case["y_real"] + 1j * case["y_imag"])
    error = xhat_real + 1j * xhat_imag - floating
    assert abs(error.real.mean()) < 0.1 and abs(error.imag.mean()) < 0.1


def correction_in_float(case):
    """B, v and their bounds in LSB from the float series and the model's a(k) vectors."""
    gram_real, gram_imag = case["gram_real"], case["gram_imag"]
    columns = model.rnd(np.swapaxes(gram_real, -1, -2), 1) + 1j * model.rnd(-np.swapaxes(gram_imag, -1, -2), 1)
    columns = np.where(np.eye(8, dtype=bool), model.rnd(gram_real, 1), columns)
    lam = case["lam"] / (1 << model.LAMBDA_FRACTION)
    v = lam * case["series"] * LSB
    response = case["series"] @ columns - v
    shift = np.maximum(0, model.bit_length(case["side"].dinv.max(axis=-1)) - 15)
    bound_v = lam * 2.0**shift * case["bound"] + ROUNDING
    bound_b = case["bound"] + bound_v
    return response, v, bound_b[:, None, None], bound_v[:, None, None]


def test_gain_interference_noise_within_bound(case):
    side = case["side"]
    response, v, bound_b, bound_v = correction_in_float(case)
    mu = np.real(np.diagonal(response, axis1=-2, axis2=-1))
    assert (np.abs(side.mu - mu) <= bound_b[:, :, 0]).all()

    off_diagonal = 1 - np.eye(8)
    magnitude = np.abs(response)
    interference = np.sum(magnitude**2 * off_diagonal, axis=-1)
    interference_bound = np.sum((2 * magnitude * bound_b + bound_b**2) * off_diagonal, axis=-1)
    assert (np.abs(side.interference - interference) <= interference_bound).all()

    noise = np.real(np.sum(response * np.conj(v), axis=-1))
    noise_bound = np.sum(magnitude * bound_v + np.abs(v) * bound_b + bound_b * bound_v, axis=-1)
    assert (np.abs(side.noise - noise) <= noise_bound).all()


def test_sinr_field_within_bound(case):
    side = case["side"]
    response, v, bound_b, bound_v = correction_in_float(case)
    magnitude = np.abs(response)
    off_diagonal = 1 - np.eye(8)
    mu = np.real(np.diagonal(response, axis1=-2, axis2=-1))
    power_bound = 2 * np.abs(mu) * bound_b[:, :, 0] + bound_b[:, :, 0] ** 2
    denominator = np.sum(magnitude**2 * off_diagonal, axis=-1) + np.real(np.sum(response * np.conj(v), axis=-1))
    denominator_bound = np.sum((2 * magnitude * bound_b + bound_b**2) * off_diagonal, axis=-1) + \
        np.sum(magnitude * bound_v + np.abs(v) * bound_b + bound_b * bound_v, axis=-1)
    high = (mu**2 + power_bound) / (denominator - denominator_bound)
    low = (mu**2 - power_bound) / (denominator + denominator_bound)

    decoded = model.sinr_value(side.sinr)
    inside = (side.sinr > 0) & (side.sinr < model.SINR_SATURATED)
    assert inside.mean() > 0.9
    assert (decoded[inside] <= high[inside]).all()
    assert (low[inside] < decoded[inside] * (1 + 2.0**-8) + 2.0**-12).all()


def test_output_within_bound(case):
    side = case["side"]
    x_real, x_imag = model.detect(side, case["gram_real"], case["gram_imag"], case["y_real"], case["y_imag"])
    gain = side.inv_mu / (1 << 14)
    floating = np.einsum("djk,rdk->rdj", case["series"], case["y_real"] + 1j * case["y_imag"]) * gain
    bound = case["bound"][:, None] * gain + ROUNDING
    assert (np.abs(x_real + 1j * x_imag - floating) <= bound).all()


def test_inverse_gain(case):
    mu, inv_mu = case["side"].mu, case["side"].inv_mu
    assert ((mu > 0) & (mu < model.ONE)).all()
    product = mu * inv_mu
    unclamped = inv_mu < model.INV_MU_MAX
    assert (product[unclamped] <= 1 << 27).all()
    assert ((1 << 27) - product[unclamped] < mu[unclamped]).all()


def test_bit_true_tracks_exact_mmse():
    lam, gram_real, gram_imag, gram, y_real, y_imag = draw_groups(7, 10, 32)
    side = model.side_values(gram_real, gram_imag, lam)
    x_real, x_imag = model.detect(side, gram_real, gram_imag, y_real, y_imag)
    exact = reference.detect_exact(gram[None], lam / (1 << model.LAMBDA_FRACTION), (y_real + 1j * y_imag) / LSB)
    difference = (x_real + 1j * x_imag) / LSB - exact
    assert np.mean(np.abs(difference) ** 2) / np.mean(np.abs(exact) ** 2) < 10 ** (-20 / 10)


# Error flags

def test_flags():
    lam, gram_real, gram_imag, _, _, _ = draw_groups(3, 10, 1)
    assert model.side_values(gram_real[0], gram_imag[0], lam).flags == 0

    for value in (0, -1):
        broken = gram_real[0].copy()
        broken[2, 2] = value
        side = model.side_values(broken, gram_imag[0], lam)
        assert side.flags & model.NON_POSITIVE_DIAGONAL
        assert side.dinv[2] == model.DINV_MAX

    correlated = model.quantize_gram(0.5 * (np.eye(8) + np.ones((8, 8))))
    side = model.side_values(*correlated, lam)
    assert side.flags == model.GAIN_OUT_OF_RANGE
    assert (side.mu <= 0).all() and (side.inv_mu == model.INV_MU_MAX).all() and (side.sinr == 0).all()


# Top rules

def test_dealing():
    assert [model.group_of(sc) for sc in (0, 71, 72, 143, 3239, 3240, 3275)] == [0, 0, 1, 1, 44, 45, 45]
    assert (model.instance_of(45), model.local_group_of(45)) == (5, 5)
    assert (model.instance_of(8), model.local_group_of(8)) == (0, 1)
    places = {(model.instance_of(g), model.local_group_of(g)) for g in range(model.GROUPS)}
    assert len(places) == model.GROUPS
    loads = [sum(model.instance_of(g) == i for g in range(model.GROUPS)) for i in range(model.INSTANCES)]
    assert loads == [6, 6, 6, 6, 6, 6, 5, 5]


def test_drop_rule():
    assert model.re_verdict(3276, 0, 0, True) == model.DROP
    assert model.re_verdict(4095, 0, None, False) == model.DROP
    assert model.re_verdict(3275, 0, 0, True) == model.PASS
    assert model.re_verdict(5, 0, None, False) == model.WAIT
    assert model.re_verdict(5, 0, 0, False) == model.WAIT
    assert model.re_verdict(5, 1, 2, False) == model.DROP
    assert model.re_verdict(5, 1, 3, False) == model.DROP
    assert model.re_verdict(5, 1, 0, False) == model.WAIT
    assert model.re_verdict(5, 3, 0, False) == model.DROP
    assert model.re_verdict(5, 3, 1, False) == model.DROP
    assert model.re_verdict(5, 3, 2, False) == model.WAIT
    assert model.re_verdict(5, 3, 1, True) == model.PASS


def feed(order, beats):
    return [order.take(group, beat, slot) for group, beat, slot in beats]


class BeatOrderCase:
    def __init__(self):
        self.order = model.BeatOrder()

    def run(self, beats):
        return feed(self.order, beats)


def test_matrix_in_full():
    order = BeatOrderCase()
    assert order.run([(3, b, 1) for b in range(16)]) == ["beat"] * 15 + ["matrix"]
    assert order.run([(4, b, 1) for b in range(16)] + [(5, 0, 2)]) == ["beat"] * 15 + ["matrix", "beat"]


def test_matrix_order_broken():
    order = BeatOrderCase()
    assert order.run([(3, 0, 1), (3, 1, 1), (3, 3, 1), (3, 4, 1)]) == ["beat", "beat", "order", "order"]
    assert order.run([(3, b, 1) for b in range(16)])[-1] == "matrix"
    assert order.run([(3, 0, 1), (4, 1, 1)]) == ["beat", "order"]
    assert order.run([(3, 0, 1), (3, 1, 2)]) == ["beat", "order"]
    assert order.run([(3, 0, 1), (3, 1, 1), (3, 0, 1), (3, 1, 1)]) == ["beat", "beat", "restart", "beat"]
    order = BeatOrderCase()
    assert order.run([(3, b, 1) for b in range(2, 16)] + [(5, 0, 2)]) == ["order"] * 14 + ["beat"]
    assert order.run([(6, 0, 0)]) == ["restart"]


# Generated vectors

def read_mem(name):
    lines = (gen_cases.CASES / name).read_text().splitlines()
    assert lines[0] == "// " + gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]], [len(line) for line in lines[1:]]


def field(value, low, width):
    return value >> low & ((1 << width) - 1)


def test_vector_files_against_model():
    (lam,), lam_digits = read_mem("lambda.mem")
    grams, gram_digits = read_mem("gram.mem")
    res, re_digits = read_mem("re.mem")
    dets, det_digits = read_mem("det.mem")
    assert set(lam_digits) == {6} and set(gram_digits) == {35} and set(re_digits) == {72} and set(det_digits) == {96}
    assert (len(grams), len(res), len(dets)) == (2944, 3552, 3552)

    sides, matrices = {}, {}
    for index in range(0, len(grams), 16):
        beats = grams[index:index + 16]
        slot, group = field(beats[0], 138, 2), field(beats[0], 132, 6)
        assert index // 16 == slot * model.GROUPS + group
        assert [field(b, 128, 4) for b in beats] == list(range(16))
        assert all(field(b, 132, 8) == field(beats[0], 132, 8) for b in beats)
        data = [field(b, 0, 128) for b in beats]
        real, imag = model.matrix_from_beats(data)
        assert (real == real.T).all() and (imag == -imag.T).all()
        assert (np.diagonal(real) > 0).all() and (np.diagonal(real) < 32768).all()
        matrices[slot, group] = data
        sides[slot, group] = model.group_side_values(data, lam)

    expected_tags = [(0, 0, sc) for sc in range(model.SUBCARRIERS)]
    expected_tags += [(slot, 1, 72 * g + offset) for slot in (1, 2, 3) for g in range(model.GROUPS) for offset in (5, 30)]
    for re_word, det_word, tag in zip(res, dets, expected_tags):
        slot, sym, sc = field(re_word, 272, 2), field(re_word, 268, 4), field(re_word, 256, 12)
        assert (slot, sym, sc) == tag and re_word >> 274 == 0
        key = (slot, model.group_of(sc))
        det_data, det_sinr = model.detect_word(sides[key], matrices[key], field(re_word, 0, 256))
        assert det_word == det_data | det_sinr << 256 | sc << 352 | sym << 364 | slot << 368


def test_error_files_against_model():
    (lam,), _ = read_mem("lambda.mem")
    grams, _ = read_mem("error_gram.mem")
    res, _ = read_mem("error_re.mem")
    dets, _ = read_mem("error_det.mem")
    assert (len(grams), len(res), len(dets)) == (32, 4, 4)

    flags = []
    for group in (0, 1):
        beats = grams[16 * group:16 * group + 16]
        assert {(field(b, 138, 2), field(b, 132, 6)) for b in beats} == {(0, group)}
        data = [field(b, 0, 128) for b in beats]
        side = model.group_side_values(data, lam)
        flags.append(int(side.flags))
        for re_word, det_word in zip(res[2 * group:2 * group + 2], dets[2 * group:2 * group + 2]):
            assert model.group_of(field(re_word, 256, 12)) == group and field(re_word, 268, 4) == 2
            det_data, det_sinr = model.detect_word(side, data, field(re_word, 0, 256))
            assert field(det_word, 0, 352) == det_data | det_sinr << 256
            assert det_word >> 352 == re_word >> 256
    assert flags[0] & model.NON_POSITIVE_DIAGONAL
    assert flags[1] == model.GAIN_OUT_OF_RANGE


def run_generator(*arguments):
    return subprocess.run([sys.executable, str(GEN_CASES), *arguments], capture_output=True, text=True, timeout=120)


def test_committed_vectors_are_current():
    result = run_generator("--check")
    assert result.returncode == 0, result.stderr


def test_check_names_a_changed_file(tmp_path):
    assert run_generator("--out", str(tmp_path)).returncode == 0
    assert run_generator("--check", "--out", str(tmp_path)).returncode == 0

    det = tmp_path / "det.mem"
    lines = det.read_text().splitlines(keepends=True)
    lines[100] = ("0" if lines[100][0] != "0" else "1") + lines[100][1:]
    det.write_text("".join(lines))
    (tmp_path / "error_re.mem").unlink()

    result = run_generator("--check", "--out", str(tmp_path))
    assert result.returncode == 1
    assert "det.mem" in result.stderr and "error_re.mem" in result.stderr
    assert "re.mem differs" not in result.stderr.replace("error_re.mem differs", "")
