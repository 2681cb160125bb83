#!/usr/bin/env python3
"""Judge the control outputs recorded by the four-state reset simulation."""

import argparse
import pathlib
import sys

OUTPUTS = ("pred_valid", "mode_ready", "fill_ready", "recon_ready", "scan_out")


def read_samples(path):
    samples = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            continue
        values = dict(field.split("=", 1) for field in fields[3:])
        samples.append((int(fields[0]), fields[1], fields[2], values))
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", required=True, help="output values recorded at each falling clock edge")
    parser.add_argument("--time-unit", type=float, default=1000.0, help="recorded ticks a nanosecond")
    args = parser.parse_args()

    samples = read_samples(args.samples)
    in_reset = [sample for sample in samples if sample[1] == "reset"]
    after = [sample for sample in samples if sample[1] == "run"]
    if not in_reset or not after or any(name not in sample[3] for sample in samples for name in OUTPUTS):
        print(f"{args.samples}: incomplete record ({len(in_reset)} samples in reset, {len(after)} after it)")
        print(f"0 passed, {len(OUTPUTS)} failed")
        return 1

    first_run = after[0][0] / args.time_unit
    print(f"{len(in_reset)} samples in reset, {len(after)} from {first_run:.1f} ns after the release")

    passed = 0
    for name in OUTPUTS:
        problems = []

        # every control output is low while either reset is held
        low = next((sample for sample in in_reset if set(sample[3][name]) != {"0"}), None)
        if low:
            problems.append(f"{low[3][name]} in reset at {low[0] / args.time_unit:.3f} ns ({low[2]} sample)")

        unknown = next((sample for sample in after if set(sample[3][name]) - {"0", "1"}), None)
        if unknown:
            problems.append(f"{unknown[3][name]} after reset at {unknown[0] / args.time_unit:.3f} ns "
                            f"({unknown[2]} sample)")

        if problems:
            print(f"{name:12s} {'; '.join(problems)}")
        else:
            final = after[-1][3][name]
            print(f"{name:12s} ok, 0 in reset, {final} at the end")
            passed += 1

    failed = len(OUTPUTS) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
