#!/usr/bin/env python3
"""Usage: python3 model/compare_double.py (fixed-point alpha against the double-precision guided filter)"""

import sys
import time

import numpy as np

import make_cases
import mar_model

LIMIT_LSB = 1
A_RAIL = (-32768, 32767)


def compare_frame(frame, threshold, epsilon):
    result = mar_model.refine_frame(frame, threshold, epsilon)
    exact = mar_model.guided_filter_double(frame, epsilon)
    rounded = mar_model.round_alpha(exact)
    band = result.band
    if not band.any():
        return dict(error=0, raw=0.0, band=0, a=0, b=0, rails=0)
    error = np.abs(result.alpha - rounded)[band]
    raw = np.abs(result.alpha - np.clip(exact, 0, 255))[band]
    rails = int(np.isin(result.a, A_RAIL).sum() + np.isin(result.b, A_RAIL).sum())
    return dict(error=int(error.max()), raw=float(raw.max()), band=int(band.sum()),
                a=int(np.abs(result.a).max()), b=int(np.abs(result.b).max()), rails=rails)


def main():
    failed = []
    print("%-10s %5s %6s %9s %9s %7s %7s %5s" % ("case", "frame", "band", "max LSB", "max raw",
                                                 "max|a|", "max|b'|", "sat"))
    for case in make_cases.build_cases():
        start = time.time()
        for index, frame in enumerate(case.frames()):
            row = compare_frame(frame, case.threshold, case.epsilon)
            print("%-10s %5d %6d %9d %9.3f %7d %7d %5d" % (
                case.name, index, row["band"], row["error"], row["raw"], row["a"], row["b"], row["rails"]))
            if row["error"] > LIMIT_LSB and case.natural:
                failed.append("%s frame %d" % (case.name, index))
        print("%-10s %.2f s" % ("", time.time() - start))

    for name in failed:
        print("FAIL: %s exceeds %d LSB" % (name, LIMIT_LSB))
    if failed:
        return 1
    print("PASS: every natural case within %d LSB" % LIMIT_LSB)
    return 0


if __name__ == "__main__":
    sys.exit(main())
