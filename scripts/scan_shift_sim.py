#!/usr/bin/env python3
"""Writes the scan shift pattern and judges the scan_out words of the simulated netlist."""

import argparse
import pathlib
import random
import sys


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        if not line.strip():
            continue
        index, clock, length, first, last = line.split()
        chains.append({"index": int(index), "clock": clock, "length": int(length), "first": first, "last": last})
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


def write_pattern(args):
    chains = read_chains(args.chains)
    longest = max(chain["length"] for chain in chains)
    bits = longest + args.extra
    cycles = bits + longest
    draw = random.Random(args.seed)

    words = [draw.getrandbits(len(chains)) for _ in range(cycles)]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as stream:
        stream.write(f"// bits {bits} seed {args.seed}\n")
        for word in words:
            stream.write(f"{word:04x}\n")

    print(f"pattern {bits} bits a chain, {cycles} cycles, seed {args.seed}, longest chain {longest}")
    if args.cycles_file:
        pathlib.Path(args.cycles_file).write_text(f"{cycles}\n")


def read_pattern(path):
    lines = pathlib.Path(path).read_text().splitlines()
    bits = int(lines[0].split()[2])
    return bits, [int(line, 16) for line in lines[1:]]


def bit_of(word, chain, width):
    # scan_out words are printed most significant bit first, and may hold x or z
    return word[width - 1 - chain]


def find_delay(streams, outputs, bits, least=64):
    # the scan_in stream, delay and inversion that explain the observed bits, over at least `least` of them
    for delay in range(len(outputs) - least + 1):
        span = min(bits, len(outputs) - delay)
        for source, inputs in enumerate(streams):
            for inverted in (0, 1):
                if all(outputs[delay + position] == str(inputs[position] ^ inverted) for position in range(span)):
                    return source, delay, inverted, span
    return None


def check(args):
    chains = read_chains(args.chains)
    bits, words = read_pattern(args.pattern)
    observed = [line.strip() for line in pathlib.Path(args.observed).read_text().splitlines() if line.strip()]
    width = len(chains)

    if len(observed) != len(words) + 1 or any(len(word) != width for word in observed):
        print(f"scan_out record has {len(observed)} words, {len(words) + 1} of {width} bits expected")
        print(f"0 passed, {len(chains)} failed")
        return 1

    streams = [[(word >> index) & 1 for word in words] for index in range(width)]
    passed = 0
    for chain in chains:
        index, length = chain["index"], chain["length"]
        inverted = length % 2
        inputs = streams[index]
        outputs = [bit_of(word, index, width) for word in observed]
        label = f"chain {index:2d} {chain['clock']:6s} length {length:4d}"

        mismatch = None
        for position in range(bits):
            expected = str(inputs[position] ^ inverted)
            got = outputs[position + length]
            if got != expected:
                mismatch = (position, expected, got)
                break

        if mismatch is None:
            print(f"{label}  ok")
            passed += 1
            continue

        position, expected, got = mismatch
        found = find_delay(streams, outputs, bits)
        if found is None:
            seen = "no scan_in pattern seen at any delay"
        else:
            source, delay, flipped, span = found
            seen = f"scan_in[{source}] seen after {delay} cycles{', inverted' if flipped else ''}"
            if span < bits:
                seen += f" (first {span} bits)"
        print(f"{label}  first mismatch at bit {position} (cycle {position + length}): "
              f"expected {expected}, got {got}; {seen}")

    failed = len(chains) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    pattern = steps.add_parser("pattern", help="random scan_in words for all chains at once")
    pattern.add_argument("--chains", required=True)
    pattern.add_argument("--out", required=True)
    pattern.add_argument("--seed", type=int, default=1)
    pattern.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    pattern.add_argument("--cycles-file", help="write the number of shift cycles here")

    judge = steps.add_parser("check", help="compare the scan_out words with the pattern")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--pattern", required=True)
    judge.add_argument("--observed", required=True)

    args = parser.parse_args()
    if args.step == "pattern":
        if args.extra < 20:
            sys.exit("--extra must be 20 or more")
        write_pattern(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
