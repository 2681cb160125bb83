#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.dont_write_bytecode = True

import lockstep  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="release 4.1's sources renamed, and a wrapper of one unit with 5.0's scan_en port")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()
    work = args.work.resolve()

    paths = lockstep.write_copy(lockstep.renamed(lockstep.release_sources(lockstep.RELEASE), "r41_"), work / "r41")
    source = work / "r41" / f"r41_{args.unit}.sv"
    if not source.is_file():
        lockstep.fail(f"release {lockstep.RELEASE} has no {args.unit}")
    text = source.read_text()
    header = re.search(r"\bmodule\s+r41_" + args.unit + r"\s*\((.*?)\);", text, re.S)
    if not header:
        lockstep.fail(f"no ANSI header of module r41_{args.unit}")
    items = [re.sub(r"//[^\n]*", "", item).strip() for item in header.group(1).split(",")]
    names = [re.search(r"(\w+)\s*$", item).group(1) for item in items if item]
    if len(names) != len(items) or "scan_en" in names:
        lockstep.fail(f"cannot take the ports of r41_{args.unit}, or it already has scan_en")

    # 5.0 gave the unit a test enable for its gates, which the proof holds at 0
    lines = [f"module reference_{args.unit} (", "  input logic scan_en," + header.group(1).rstrip(), ");", "",
             f"  r41_{args.unit} u_unit ("]
    lines += [f"    .{name} ({name})" + ("," if index < len(names) - 1 else "") for index, name in enumerate(names)]
    lines += ["  );", "", "endmodule", ""]
    wrapper = work / f"reference_{args.unit}.sv"
    wrapper.write_text("\n".join(lines))

    # packages first, as the design's list has them
    ordered = sorted(paths, key=lambda path: 0 if re.search(r"^\s*package\s", path.read_text(), re.M) else 1)
    (work / "reference_sources.txt").write_text("\n".join(str(path) for path in ordered + [wrapper]) + "\n")


if __name__ == "__main__":
    main()
