#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py  Netlist copy without the named output ports
# ===========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(([^;]*)\);", text, re.M)
    if header is None:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_ports: module {args.top} has no end")

    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {args.top} has no port {', '.join(missing)}")

    # The port becomes a wire, so the cells that drive it stay connected
    body = text[header.end():body_end]
    for name in args.port:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;"
        body, count = re.subn(pattern, r"\1wire\2" + name + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")

    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
