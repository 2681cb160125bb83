import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with one output port made an internal wire.")
    parser.add_argument("--port", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header_end = text.find(");")
    if header_end < 0:
        sys.exit(f"FAIL {args.netlist}: no module header")
    header, count = re.subn(rf",\s*{re.escape(args.port)}(?=[,\s]|$)", "", text[:header_end])
    body, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(args.port)};", r"\1wire\2 " + args.port + ";",
                             text[header_end:], count=1, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"FAIL {args.netlist}: port {args.port} found {count} times in the header and declared {declared} times")
    with open(args.out, "w") as handle:
        handle.write(header + body)
    print(f"drop port: {args.port} is a wire in {args.out}")


if __name__ == "__main__":
    main()
