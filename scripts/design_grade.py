#!/usr/bin/env python3
"""Writes the design description of a speed grade: design.json with the core clock's period and target changed."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True)
    parser.add_argument('--clock', required=True, help='port of the clock whose period changes')
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    clocks = [clock for clock in design['clocks'] if clock['port'] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f'{args.design}: {len(clocks)} clocks on port {args.clock}')
    clocks[0]['period_ns'] = args.period_ns
    clocks[0]['target_ns'] = args.period_ns
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + '\n')


if __name__ == '__main__':
    main()
