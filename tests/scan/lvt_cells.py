#!/usr/bin/env python3
"""Write LVT and SLVT cell models as wrappers around the kit's RVT models."""

import argparse
import pathlib
import re

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def cells(text):
    for match in MODULE.finditer(text):
        body = text[match.end():text.find("endmodule", match.end())]
        directions = {}
        for kind, names in DIRECTION.findall(body):
            for name in names.split(","):
                directions[name.strip()] = kind
        ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
        yield match.group(1), [(directions[port], port) for port in ports]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, type=pathlib.Path, help="folder of the RVT models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    written = {}
    for path in sorted(args.models.glob("asap7sc7p5t_*_RVT_*.v")):
        for base, ports in cells(path.read_text()):
            written.setdefault(base, ports)

    # the platform has Verilog for RVT only, and an LVT or SLVT cell has the same function and pins
    lines = ["`timescale 1ns/10ps", ""]
    for base, ports in sorted(written.items()):
        header = ", ".join(f"{kind} {port}" for kind, port in ports)
        links = ", ".join(f".{port}({port})" for _, port in ports)
        for vt in ("L", "SL"):
            lines += [
                f"module {base}_ASAP7_75t_{vt} ({header});",
                f"  {base}_ASAP7_75t_R rvt ({links});",
                "endmodule",
                "",
            ]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"lvt and slvt models {len(written)} each")


if __name__ == "__main__":
    main()
