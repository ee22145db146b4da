"""Bit-true model of the Manul-DET partition and of the top's dealing rules."""

from dataclasses import dataclass

import numpy as np

# Carrier and array sizes
LAYERS = 8
BEATS = 16
SUBCARRIERS = 3276
GROUP_SUBCARRIERS = 72
GROUPS = 46
INSTANCES = 8
SLOT_COUNTS = 4

# Number formats
GRAM_FRACTION = 14
TERM_FRACTION = 13
LAMBDA_FRACTION = 23
LAMBDA_BITS = 24
ONE = 1 << TERM_FRACTION
DINV_BITS = 24
DINV_MAX = (1 << DINV_BITS) - 1
INV_MU_MAX = 65535
QUOTIENT_FRACTION = 12
QUOTIENT_MAX = (1 << 25) - 1
MANTISSA_BITS = 8
EXPONENT_MAX = 15
SINR_SATURATED = 0xFFF

# Error flags, as in the partition's errors register
NON_POSITIVE_DIAGONAL = 1 << 0
GAIN_OUT_OF_RANGE = 1 << 1


# Integer helpers

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def to_signed(value, bits):
    value = value & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def int_array(values):
    return np.asarray(values, dtype=np.int64)


# Complex words: real half in bits 15:0, imaginary half in bits 31:16

def unpack_word(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_word(real, imag):
    return (int(real) & 0xFFFF) | (int(imag) & 0xFFFF) << 16


def unpack_vector(bits, count=LAYERS):
    words = [unpack_word(bits >> (32 * i)) for i in range(count)]
    return int_array([w[0] for w in words]), int_array([w[1] for w in words])


def pack_vector(real, imag):
    return sum(pack_word(r, i) << (32 * n) for n, (r, i) in enumerate(zip(real, imag)))


def matrix_from_beats(beats):
    real = np.zeros((LAYERS, LAYERS), dtype=np.int64)
    imag = np.zeros((LAYERS, LAYERS), dtype=np.int64)
    for beat, data in enumerate(beats):
        row, half = divmod(beat, 2)
        columns = slice(4 * half, 4 * half + 4)
        real[row, columns], imag[row, columns] = unpack_vector(data, 4)
    return real, imag


def beats_from_matrix(real, imag):
    beats = []
    for beat in range(BEATS):
        row, half = divmod(beat, 2)
        columns = slice(4 * half, 4 * half + 4)
        beats.append(pack_vector(real[row, columns], imag[row, columns]))
    return beats


def pack_sinr(fields):
    return sum(int(f) << (12 * j) for j, f in enumerate(fields))


def unpack_sinr(bits):
    return int_array([(bits >> (12 * j)) & 0xFFF for j in range(LAYERS)])


# Arithmetic

def reciprocal(value, numerator_shift, maximum):
    positive = value > 0
    quotient = (1 << numerator_shift) // np.where(positive, value, 1)
    return np.where(positive, np.minimum(quotient, maximum), maximum)


def bit_length(value):
    value = int_array(value)
    length = np.zeros_like(value)
    while (value >> length).any():
        length = length + ((value >> length) > 0)
    return length


def matvec(matrix, vector):
    return np.einsum("...jk,...k->...j", matrix, vector)


def series(gram_real, gram_imag, dinv, v_real, v_imag):
    """Four-term series xhat = W v. Arrays broadcast over leading axes."""
    off_diagonal = 1 - np.eye(LAYERS, dtype=np.int64)
    e_real = gram_real * off_diagonal
    e_imag = gram_imag * off_diagonal

    t_real = sat(rnd(dinv * v_real, 14), 16)
    t_imag = sat(rnd(dinv * v_imag, 14), 16)
    xhat_real, xhat_imag = t_real, t_imag

    for _ in range(3):
        s_real = matvec(e_real, t_real) - matvec(e_imag, t_imag)
        s_imag = matvec(e_real, t_imag) + matvec(e_imag, t_real)
        q_real = sat(rnd(s_real, 14), 20)
        q_imag = sat(rnd(s_imag, 14), 20)
        t_real = sat(rnd(-(dinv * q_real), 14), 16)
        t_imag = sat(rnd(-(dinv * q_imag), 14), 16)
        xhat_real = xhat_real + t_real
        xhat_imag = xhat_imag + t_imag

    return xhat_real, xhat_imag


def sinr_field(quotient):
    """12-bit float field from qs, the SINR with 12 fraction bits."""
    quotient = int_array(quotient)
    leading = np.frexp(np.maximum(quotient, 1).astype(np.float64))[1] - 1
    exponent = leading - MANTISSA_BITS
    mantissa = (quotient >> np.maximum(exponent, 0)) & 0xFF
    field = np.where(exponent > EXPONENT_MAX, SINR_SATURATED, exponent << MANTISSA_BITS | mantissa)
    return np.where((quotient == 0) | (exponent < 0), 0, field)


def sinr_value(field):
    field = int_array(field)
    exponent = field >> MANTISSA_BITS
    mantissa = field & 0xFF
    return (1 + mantissa / 256) * 2.0 ** (exponent - 4)


@dataclass
class SideValues:
    dinv: np.ndarray
    inv_mu: np.ndarray
    sinr: np.ndarray
    mu: np.ndarray
    interference: np.ndarray
    noise: np.ndarray
    flags: np.ndarray


def side_values(gram_real, gram_imag, lam):
    """Side words of a group (or a stack of groups) from its stored matrix."""
    gram_real = int_array(gram_real)
    gram_imag = int_array(gram_imag)
    batch = gram_real.shape[:-2]
    diagonal = np.diagonal(gram_real, axis1=-2, axis2=-1)

    dinv = reciprocal(diagonal, 28, DINV_MAX)
    flags = np.where((diagonal <= 0).any(axis=-1), NON_POSITIVE_DIAGONAL, 0)

    # Unit vectors shrink by 2^-shift so that W e(k) stays inside Q2.13 for
    # small diagonals; v gets the factor back.
    largest = dinv.max(axis=-1)
    shift = np.maximum(0, bit_length(largest) - 15)

    mu = np.zeros(batch + (LAYERS,), dtype=np.int64)
    interference = np.zeros_like(mu)
    noise = np.zeros_like(mu)
    for k in range(LAYERS):
        a_real = rnd(gram_real[..., k, :], 1)
        a_imag = rnd(-gram_imag[..., k, :], 1)
        a_imag[..., k] = 0
        e_real = np.zeros_like(a_real)
        e_real[..., k] = ONE >> shift
        e_imag = np.zeros_like(a_real)

        u_real, u_imag = series(gram_real, gram_imag, dinv, a_real, a_imag)
        w_real, w_imag = series(gram_real, gram_imag, dinv, e_real, e_imag)
        v_shift = (LAMBDA_FRACTION - shift)[..., None]
        v_real = sat(rnd(lam * w_real, v_shift), 16)
        v_imag = sat(rnd(lam * w_imag, v_shift), 16)
        b_real = sat(u_real - v_real, 16)
        b_imag = sat(u_imag - v_imag, 16)

        mu[..., k] = b_real[..., k]
        power = b_real * b_real + b_imag * b_imag
        power[..., k] = 0
        interference += power
        noise += b_real * v_real + b_imag * v_imag

    inv_mu = reciprocal(mu, 27, INV_MU_MAX)
    gain_bad = ((mu <= 0) | (mu >= ONE)).any(axis=-1)
    flags = flags | np.where(gain_bad, GAIN_OUT_OF_RANGE, 0)

    denominator = interference + np.maximum(noise, 0)
    denominator = np.where(denominator == 0, 1, denominator)
    power = np.where(mu > 0, mu * mu, 0)
    quotient = np.minimum((power << QUOTIENT_FRACTION) // denominator, QUOTIENT_MAX)

    return SideValues(dinv, inv_mu, sinr_field(quotient), mu, interference, noise, flags)


def detect(side, gram_real, gram_imag, y_real, y_imag):
    """Output x of one RE (or a stack of REs) of the group described by side."""
    xhat_real, xhat_imag = series(gram_real, gram_imag, side.dinv, y_real, y_imag)
    x_real = sat(rnd(xhat_real * side.inv_mu, 14), 16)
    x_imag = sat(rnd(xhat_imag * side.inv_mu, 14), 16)
    return x_real, x_imag


def detect_word(side, beats, re_data):
    """det_data and det_sinr of one RE from its group's beats and re_data."""
    gram_real, gram_imag = matrix_from_beats(beats)
    y_real, y_imag = unpack_vector(re_data)
    x_real, x_imag = detect(side, gram_real, gram_imag, y_real, y_imag)
    return pack_vector(x_real, x_imag), pack_sinr(side.sinr)


def group_side_values(beats, lam):
    return side_values(*matrix_from_beats(beats), lam)


# Estimator and front end: quantized inputs

def quantize(value, fraction, bits=16):
    return sat(np.round(np.asarray(value) * (1 << fraction)).astype(np.int64), bits)


def lambda_register(scale):
    return int(min(round(scale * (1 << LAMBDA_FRACTION)), (1 << LAMBDA_BITS) - 1))


def quantize_gram(gram):
    """Q1.14 matrix from the upper triangle, mirrored so that it is Hermitian after rounding."""
    upper = np.triu(np.ones((LAYERS, LAYERS), dtype=bool), 1)
    real = quantize(np.real(gram), GRAM_FRACTION)
    imag = quantize(np.imag(gram), GRAM_FRACTION)
    real = np.where(upper, real, np.swapaxes(real, -1, -2))
    imag = np.where(upper, imag, -np.swapaxes(imag, -1, -2))
    diagonal = np.eye(LAYERS, dtype=bool)
    real = np.where(diagonal, quantize(np.real(gram), GRAM_FRACTION), real)
    imag = np.where(diagonal, 0, imag)
    return real, imag


def quantize_vector(vector):
    return quantize(np.real(vector), TERM_FRACTION), quantize(np.imag(vector), TERM_FRACTION)


# Top: dealing of groups

def group_of(sc):
    return sc // GROUP_SUBCARRIERS


def instance_of(group):
    return group % INSTANCES


def local_group_of(group):
    return group // INSTANCES


# Top: RE at the head of the ingress

PASS = "pass"
WAIT = "wait"
DROP = "drop"


def slot_ahead(gram_slot, re_slot):
    return (gram_slot - re_slot) % SLOT_COUNTS in (1, 2)


def re_verdict(sc, re_slot, gram_slot, matrix_passed):
    """gram_slot is None while no Gram beat has been seen since reset."""
    if sc >= SUBCARRIERS:
        return DROP
    if matrix_passed:
        return PASS
    if gram_slot is not None and slot_ahead(gram_slot, re_slot):
        return DROP
    return WAIT


# Matrix in full: beats 0 to 15 of one group and slot count in order

BEAT_TAKEN = "beat"
MATRIX_DONE = "matrix"
ORDER_BROKEN = "order"
ORDER_BROKEN_RESTART = "restart"


class BeatOrder:
    def __init__(self):
        self.expected = None

    def take(self, group, beat, slot):
        """A beat 0 always starts a matrix; any other beat out of order is dropped."""
        broken_off = self.expected is not None and self.expected != (group, slot, beat)
        if beat == 0:
            self.expected = (group, slot, 1)
            return ORDER_BROKEN_RESTART if broken_off else BEAT_TAKEN
        if self.expected != (group, slot, beat):
            self.expected = None
            return ORDER_BROKEN
        if beat == BEATS - 1:
            self.expected = None
            return MATRIX_DONE
        self.expected = (group, slot, beat + 1)
        return BEAT_TAKEN
