#!/usr/bin/env python3
"""Writes the design description of the patched copy: every source and bench file is read from the copy."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help='design description of the frozen release')
    parser.add_argument('--copy', required=True, help='folder that holds the patched sources')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    copy = pathlib.Path(args.copy)

    def moved(path):
        target = copy / path
        if not target.is_file():
            raise SystemExit(f'{target}: missing from the patched copy')
        return str(target)

    design['files'] = [moved(path) for path in design['files']]
    design['model'] = moved(design['model'])
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['spec'] = moved(design['spec'])
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + '\n')


if __name__ == '__main__':
    main()
