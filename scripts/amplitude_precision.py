"""Amplitudes of the fit engine's solve against least-squares values at the same delays.

Generates the figures of the specification's "Fit engine", step 4. For the reference table
of the specification (model.reftable), random sets of three delays inside the recommended
table range 161 to 863 and random amplitudes of up to a given size, it forms the integer
taps y = sum a r(d) / 4096, rounded, and compares the bit-exact model's factor and solve
(model.fit) with a floating-point least-squares solve of the same taps at the same delays.
Sets in which the pivot floor drops a path are left out. The error of a set is its largest
amplitude error over I and Q of the three paths, relative to its largest least-squares
amplitude. Run from the repository root: python3 scripts/amplitude_precision.py
"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from model import fit, reftable  # noqa: E402

SEPARATIONS = ((26, 52), (52, 128), (128, 1024))


def trial(rng, table, amplitude, pivot_floor):
    while True:
        delays = sorted(rng.sample(range(161, 864), 3))
        separation = min(delays[1] - delays[0], delays[2] - delays[1])
        if separation >= fit.SEPARATION:
            break
    rng.shuffle(delays)
    amps = np.array([[rng.randint(-amplitude, amplitude) for _ in range(3)] for _ in range(2)])
    refs = np.array([fit.reference(table, d) for d in delays], dtype=float)
    y_i = [int(round(v)) for v in (amps[0] @ refs) / 4096]
    y_q = [int(round(v)) for v in (amps[1] @ refs) / 4096]
    pivots, factor = fit.factorize(fit.gram(table, delays), pivot_floor)
    if 0 in pivots:
        return separation, None
    a_i, a_q = fit.solve(table, delays, y_i, y_q, pivots, factor)
    basis = refs.T / 4096
    ls = np.concatenate([np.linalg.lstsq(basis, np.array(y, dtype=float), rcond=None)[0] for y in (y_i, y_q)])
    error = np.max(np.abs(np.array(a_i + a_q) - ls)) / np.max(np.abs(ls))
    return separation, error


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=10000, help="delay sets per amplitude size")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pivot-floor", type=int, default=16)
    args = parser.parse_args()

    table = reftable.build_table()
    print(f"amplitude error relative to the largest least-squares amplitude, seed {args.seed}, "
          f"{args.trials} delay sets per size, pivot floor {args.pivot_floor}")
    print("amplitudes up to  separation (entries)  sets  median    99th pct  worst")
    for amplitude in (2000, 8000, 16000):
        rng = random.Random(args.seed)
        groups = {bounds: [] for bounds in SEPARATIONS}
        dropped = 0
        for _ in range(args.trials):
            separation, error = trial(rng, table, amplitude, args.pivot_floor)
            if error is None:
                dropped += 1
                continue
            for low, high in SEPARATIONS:
                if low <= separation < high:
                    groups[(low, high)].append(error)
        for (low, high), errors in groups.items():
            errors = np.array(errors)
            if errors.size == 0:
                sys.exit(f"no delay set with a separation of {low} to {high - 1} entries")
            print(f"{amplitude:>17}  {low:>4} to {high - 1:<4}          {errors.size:>5}  "
                  f"{100 * np.median(errors):6.2f}%  {100 * np.percentile(errors, 99):7.2f}%  "
                  f"{100 * errors.max():7.2f}%")
        print(f"{amplitude:>17}  sets with a path dropped by the pivot floor: {dropped}")
    constant = [[32767] * fit.TAPS, 0]
    diagonal = fit.gram([constant], [0, 0, 0])[0][0]
    print(f"a table of nine values of 32,767: Gram diagonal {diagonal}, saturated at {(1 << 23) - 1}: "
          f"{'yes' if diagonal == (1 << 23) - 1 else 'no'}")
    peak = max(sum(v * v for v in fit.reference(table, d)) for d in range(len(table)))
    print(f"reference table: largest sum of nine squared values {peak:,} (2^33 = {1 << 33:,})")


if __name__ == "__main__":
    main()
