#!/usr/bin/env python3
# Tracker accuracy test
import sys

import numpy as np

import fhc_model as model
from reciprocal_table import FRACTION_BITS
from tracking_float import FloatTracker

UPDATES = 3000
REPORT_EVERY = 250
SETTLE = 500
SOURCE_POWERS_DB = [0.0, -1.0, -2.0, -3.0, -4.0, -5.0, -6.0, -7.0]
NOISE_DB = -25.0
SIGNAL_RMS = 0.04
DRIFT = 2e-5
SEED = 11

# Rounding adds about 2^-16 to each of the 256 basis entries an update, and the
# tracker remembers about 1 / (1 - beta) = 50 updates, so the fixed-point
# subspace error should exceed the float one by about sqrt(256 x 50) x 2^-16,
# or 0.002. Fail at five times that on average after settling.
EXCESS_LIMIT = 0.01

# The float tracker's own error wanders up to about 0.08 on this channel, and a
# lost subspace reads up to sqrt(8). Fail when the two trackers' subspaces are
# ever further apart than 0.2.
APART_LIMIT = 0.2


def check_reciprocal():
    fraction = np.arange(1 << FRACTION_BITS, dtype=np.int64)
    divisors = (1 << 23) + (fraction << 6)
    errors = []
    for d, t in zip(divisors, fraction):
        shift, value = model.reciprocal(int(d))
        assert shift == 23
        errors.append(abs(value - 65536.0 / (1.0 + t / float(1 << FRACTION_BITS))))
    largest = max(errors)
    print(f"reciprocal: largest error {largest:.3f} LSB over {len(errors)} inputs "
          f"({largest / 65536.0:.2e} of 1), mean {np.mean(errors):.3f} LSB")
    return largest < 49.5


def steering(angles):
    antennas = np.arange(model.ANTENNAS)[:, None]
    return np.exp(1j * np.pi * antennas * np.sin(angles)[None, :])


def distance(basis, subspace):
    projection = basis @ np.linalg.pinv(basis)
    return np.linalg.norm(subspace - projection @ subspace)


def quantize(x):
    real = np.clip(np.round(x.real * 32768.0), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(x.imag * 32768.0), -32768, 32767).astype(np.int64)
    return real, imag


def main():
    print("checking the reciprocal over every 17-bit fraction")
    if not check_reciprocal():
        print("FAIL: reciprocal error above 49 LSB")
        return 1

    rng = np.random.default_rng(SEED)
    angles = np.deg2rad(np.linspace(-55.0, 50.0, model.BEAMS)) + rng.normal(0.0, 0.02, model.BEAMS)
    rates = DRIFT * rng.choice([-1.0, 1.0], model.BEAMS) * rng.uniform(0.5, 1.0, model.BEAMS)
    amplitudes = SIGNAL_RMS * 10.0 ** (np.array(SOURCE_POWERS_DB) / 20.0)
    noise = SIGNAL_RMS * 10.0 ** (NOISE_DB / 20.0)
    print(f"channel: {model.ANTENNAS} antennas, {model.BEAMS} sources drifting up to "
          f"{np.rad2deg(DRIFT):.4f} degrees an update, noise {NOISE_DB:.0f} dB, {UPDATES} updates")

    # start both trackers alike
    basis = model.default_basis()
    triangle = model.identity_triangle()
    p_large = False
    reference = FloatTracker(model.BETA_RESET / 65536.0, model.BASIS_UNIT / 32768.0)

    fixed_distances = []
    float_distances = []
    apart = []
    differences = []
    saturated = 0
    for n in range(UPDATES):
        # draw a snapshot of the moving channel
        steer = steering(angles + rates * n)
        sources = amplitudes * (rng.normal(size=model.BEAMS) + 1j * rng.normal(size=model.BEAMS)) / np.sqrt(2.0)
        x = steer @ sources + noise * (rng.normal(size=model.ANTENNAS) + 1j * rng.normal(size=model.ANTENNAS)) / np.sqrt(2.0)
        x_re, x_im = quantize(x)
        saturated += int(np.sum(np.abs(x_re) >= 32767) + np.sum(np.abs(x_im) >= 32767))

        # update the fixed-point tracker
        beta = model.UNIT_BETA if p_large else model.BETA_RESET
        beta_inv = model.UNIT_BETA if p_large else model.BETA_INV_RESET
        result = model.track(basis, triangle, (x_re, x_im), beta, beta_inv)
        basis = result["basis"]
        triangle = result["triangle"]
        p_large = result["p_large"]

        # update the float tracker on the same samples
        reference.update((x_re + 1j * x_im) / 32768.0)

        # compare both with the true subspace
        fixed = (basis[0] + 1j * basis[1]) / 32768.0
        subspace, _ = np.linalg.qr(steer)
        fixed_distances.append(distance(fixed, subspace))
        float_distances.append(distance(reference.basis, subspace))
        apart.append(distance(fixed, np.linalg.qr(reference.basis)[0]))
        differences.append(np.abs(fixed - reference.basis))

        if (n + 1) % REPORT_EVERY == 0:
            print(f"update {n + 1:5d}: subspace error fixed {fixed_distances[-1]:.4f}, float {float_distances[-1]:.4f}, "
                  f"fixed against float {apart[-1]:.4f}, largest basis difference {differences[-1].max():.2e}")

    settled = slice(SETTLE, UPDATES)
    fixed_mean = float(np.mean(fixed_distances[settled]))
    float_mean = float(np.mean(float_distances[settled]))
    excess = fixed_mean - float_mean
    apart_largest = float(np.max(apart))
    all_differences = np.array(differences[SETTLE:])
    print(f"input samples saturated: {saturated}")
    print(f"after update {SETTLE}: mean subspace error fixed {fixed_mean:.4f}, float {float_mean:.4f}, excess {excess:+.4f} (limit {EXCESS_LIMIT})")
    print(f"fixed against float subspace: mean {np.mean(apart):.4f}, largest {apart_largest:.4f} (limit {APART_LIMIT})")
    print(f"basis difference fixed against float: mean {all_differences.mean():.2e}, largest {all_differences.max():.2e}")
    if excess > EXCESS_LIMIT or apart_largest > APART_LIMIT:
        print("FAIL: fixed-point tracker diverges from the float tracker")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
