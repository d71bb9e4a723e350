#!/usr/bin/env python3
# ===========================================================================
# slvt_share.py  Share of SLVT cells in a netlist or DEF
# ===========================================================================

import argparse
import re
import sys

from layout_files import InputError, read_def, read_netlist_masters

# ASAP7 names the threshold voltage in the last word of a cell name
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="SLVT cells against the Vt mix limit")
    parser.add_argument("design", help="structural netlist (.v) or DEF")
    parser.add_argument("--max", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith((".def", ".def.gz")):
            masters = list(read_def(args.design)["components"].values())
        else:
            masters = read_netlist_masters(args.design)
    except InputError as error:
        print(f"FAIL  slvt_share: {error}")
        return 1

    # Taps and fill carry no logic and are left out
    counts = {"L": 0, "R": 0, "SL": 0}
    for master in masters:
        match = VT_SUFFIX.search(master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL  slvt_share: no standard cell with a Vt suffix in {args.design}")
        return 1

    share = 100.0 * counts["SL"] / cells
    passed = share <= args.max
    print(f"{'PASS' if passed else 'FAIL'}  slvt_share {share:.2f}% of {cells} cells "
          f"(SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}), limit {args.max:.0f}%")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
