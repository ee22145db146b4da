#!/usr/bin/env python3
"""Error floor of the four-term series against exact MMSE, float and bit-true."""

import argparse
import time

import numpy as np

import mdet_model as model
import reference

ANTENNAS = 64
SNR_DB = (-10, 0, 10, 20)
CORRELATION = 0.7


def db(value):
    return 10 * np.log10(value)


def rayleigh(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)


def receive_correlation_root(rho):
    """Square root of R(i, k) = rho^|i - k| over the receive antennas."""
    index = np.arange(ANTENNAS)
    correlation = rho ** np.abs(index[:, None] - index[None, :])
    values, vectors = np.linalg.eigh(correlation)
    return vectors @ np.diag(np.sqrt(values)) @ vectors.T


def qpsk(rng, shape):
    return ((rng.integers(0, 2, shape) * 2 - 1) + 1j * (rng.integers(0, 2, shape) * 2 - 1)) / np.sqrt(2)


def evaluate(rng, channel_kind, snr_db, rho, draws, resource_elements):
    snr = 10 ** (snr_db / 10)
    channels = rayleigh(rng, (draws, ANTENNAS, model.LAYERS)) * np.sqrt(snr)
    if channel_kind == "correlated":
        channels = receive_correlation_root(rho) @ channels

    # float filters
    lam = model.lambda_register(reference.carrier_scale(channels, snr))
    scale = lam / (1 << model.LAMBDA_FRACTION)
    gram = reference.gram(channels, scale)
    exact = reference.exact_filter(gram)
    series = reference.series_filter(gram)
    mu = reference.gain(series, gram, scale)
    in_range = (mu > 0) & (mu < 1)

    row = {
        "exact": db(reference.true_sinr(exact, channels, scale)).mean(),
        "series": db(reference.true_sinr(series, channels, scale)).mean(),
        "nmse": db(reference.normalized_mse(
            reference.unbiased_filter(series, gram, scale),
            reference.unbiased_filter(exact, gram, scale), gram, scale).mean()),
        "gain_sinr": db(reference.gain_sinr(mu[in_range])).mean(),
        "gain_outside": 100 * np.mean(~in_range),
        "diverging": 100 * np.mean(reference.spectral_radius(gram) >= 1),
        "estimated": db(reference.estimated_sinr(series, gram, scale)).mean(),
    }

    # bit-true detector on the same draws, RE axis first
    gram_real, gram_imag = model.quantize_gram(gram)
    side = model.side_values(gram_real, gram_imag, lam)
    symbols = qpsk(rng, (resource_elements, draws, model.LAYERS))
    noise = rayleigh(rng, (resource_elements, draws, ANTENNAS))
    received = np.einsum("dak,rdk->rda", channels, symbols) + noise
    y = scale * np.einsum("dak,rda->rdk", np.conj(channels), received)

    y_real, y_imag = model.quantize_vector(y)
    x_real, x_imag = model.detect(side, gram_real, gram_imag, y_real, y_imag)
    bit_true = (x_real + 1j * x_imag) / model.ONE
    floating = np.einsum("djk,rdk->rdj", reference.unbiased_filter(series, gram, scale), y)

    error_bit_true = np.mean(np.abs(bit_true - symbols) ** 2, axis=0)
    error_floating = np.mean(np.abs(floating - symbols) ** 2, axis=0)
    row["field"] = db(model.sinr_value(side.sinr)).mean()
    row["loss"] = round(db(error_bit_true / error_floating).mean(), 2) + 0.0
    row["dinv_clamped"] = 100 * np.mean(side.dinv == model.DINV_MAX)
    row["scale"] = scale
    return row


COLUMNS = (
    ("Channel", "%s", "channel"),
    ("SNR dB", "%d", "snr"),
    ("c", "%.3e", "scale"),
    ("Exact", "%.1f", "exact"),
    ("Series", "%.1f", "series"),
    ("NMSE dB", "%.1f", "nmse"),
    ("mu/(1-mu)", "%.1f", "gain_sinr"),
    ("mu^2/(I+N)", "%.1f", "estimated"),
    ("Field", "%.1f", "field"),
    ("Loss dB", "%.2f", "loss"),
    ("Diverging %", "%.1f", "diverging"),
    ("mu out %", "%.1f", "gain_outside"),
    ("dinv max %", "%.1f", "dinv_clamped"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--draws", type=int, default=400)
    parser.add_argument("--resource-elements", type=int, default=64)
    parser.add_argument("--correlation", type=float, default=CORRELATION)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    start = time.monotonic()
    rows = []
    for channel_kind in ("iid", "correlated"):
        for snr_db in SNR_DB:
            row = evaluate(rng, channel_kind, snr_db, args.correlation, args.draws, args.resource_elements)
            row.update(channel=channel_kind, snr=snr_db)
            rows.append(row)

    cells = [[title for title, _, _ in COLUMNS]]
    cells += [[form % row[key] for _, form, key in COLUMNS] for row in rows]
    widths = [max(len(line[i]) for line in cells) for i in range(len(COLUMNS))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(c.ljust(w) for c, w in zip(cells[0], widths)))
    print(rule)
    for line in cells[1:]:
        print("  ".join(c.rjust(w) if i else c.ljust(w) for i, (c, w) in enumerate(zip(line, widths))))
    print(rule)
    print()
    print("%d draws of %d REs, seed %d, rho %.2f, %.0f s" % (
        args.draws, args.resource_elements, args.seed, args.correlation, time.monotonic() - start))


if __name__ == "__main__":
    main()
