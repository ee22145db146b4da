"""Floating-point MMSE reference: exact inverse and four-term series."""

import numpy as np

TERMS = 4


def hermitian(matrix):
    return np.conj(np.swapaxes(matrix, -1, -2))


def identity_like(matrix):
    return np.eye(matrix.shape[-1])


def gram(channel, scale):
    """A = c (H^H H + I), with the noise whitened to unit variance."""
    return scale * (hermitian(channel) @ channel + np.eye(channel.shape[-1]))


def exact_filter(gram_matrix):
    return np.linalg.inv(gram_matrix)


def series_filter(gram_matrix, terms=TERMS, dinv=None):
    """W = sum of (-Dinv E)^n Dinv. dinv defaults to the exact 1 / a(jj)."""
    diagonal = np.real(np.diagonal(gram_matrix, axis1=-2, axis2=-1))
    if dinv is None:
        dinv = 1 / diagonal
    off_diagonal = gram_matrix - diagonal[..., None] * identity_like(gram_matrix)
    step = -dinv[..., :, None] * off_diagonal

    term = dinv[..., :, None] * identity_like(gram_matrix)
    total = term
    for _ in range(terms - 1):
        term = step @ term
        total = total + term
    return total


def spectral_radius(gram_matrix):
    """Largest |eigenvalue| of D^-1 E. The series converges only below 1."""
    diagonal = np.real(np.diagonal(gram_matrix, axis1=-2, axis2=-1))
    step = (gram_matrix - diagonal[..., None] * identity_like(gram_matrix)) / diagonal[..., :, None]
    return np.abs(np.linalg.eigvals(step)).max(axis=-1)


def bias_matrix(filter_matrix, gram_matrix, lam):
    """B = W (A - lambda I), the response of the filter to the symbols."""
    return filter_matrix @ (gram_matrix - lam * identity_like(gram_matrix))


def gain(filter_matrix, gram_matrix, lam):
    return np.real(np.diagonal(bias_matrix(filter_matrix, gram_matrix, lam), axis1=-2, axis2=-1))


def unbiased_filter(filter_matrix, gram_matrix, lam):
    return filter_matrix / gain(filter_matrix, gram_matrix, lam)[..., :, None]


def true_sinr(filter_matrix, channel, scale):
    """Per-layer SINR of x = W y with y = c H^H (H s + n), unit symbol and noise power."""
    correlation = hermitian(channel) @ channel
    response = scale * filter_matrix @ correlation
    signal = np.abs(np.diagonal(response, axis1=-2, axis2=-1)) ** 2
    interference = np.sum(np.abs(response) ** 2, axis=-1) - signal
    noise_matrix = scale**2 * filter_matrix @ correlation @ hermitian(filter_matrix)
    noise = np.real(np.diagonal(noise_matrix, axis1=-2, axis2=-1))
    return signal / (interference + noise)


def gain_sinr(mu):
    """mu / (1 - mu), exact only for the exact inverse."""
    return mu / (1 - mu)


def estimated_sinr(filter_matrix, gram_matrix, lam):
    """mu^2 / (I + N) from A and lambda alone, as the detector forms it."""
    response = bias_matrix(filter_matrix, gram_matrix, lam)
    mu = np.real(np.diagonal(response, axis1=-2, axis2=-1))
    interference = np.sum(np.abs(response) ** 2, axis=-1) - np.abs(np.diagonal(response, axis1=-2, axis2=-1)) ** 2
    noise = lam * np.real(np.sum(response * np.conj(filter_matrix), axis=-1))
    return mu**2 / (interference + noise)


def received_covariance(gram_matrix, lam):
    """Covariance of y for unit symbol and noise power: (A - lambda I)^2 + lambda (A - lambda I)."""
    signal = gram_matrix - lam * identity_like(gram_matrix)
    return signal @ signal + lam * signal


def normalized_mse(filter_matrix, reference_matrix, gram_matrix, lam):
    """E|F y - G y|^2 / E|G y|^2 per layer, over symbols and noise."""
    covariance = received_covariance(gram_matrix, lam)
    difference = filter_matrix - reference_matrix
    error = np.real(np.diagonal(difference @ covariance @ hermitian(difference), axis1=-2, axis2=-1))
    power = np.real(np.diagonal(reference_matrix @ covariance @ hermitian(reference_matrix), axis1=-2, axis2=-1))
    return error / power


def detect_exact(gram_matrix, lam, y):
    """Unbiased exact MMSE estimate x = A^-1 y / mu."""
    filter_matrix = unbiased_filter(exact_filter(gram_matrix), gram_matrix, lam)
    return np.einsum("...jk,...k->...j", filter_matrix, y)


def carrier_scale(channels, snr, diagonal_limit=1.9):
    """c = 2 / (64 (1 + SNR)), lowered where needed so that every diagonal stays below 2."""
    antennas = channels.shape[-2]
    nominal = 2 / (antennas * (1 + snr))
    power = np.sum(np.abs(channels) ** 2, axis=-2) + 1
    return min(nominal, diagonal_limit / power.max())
