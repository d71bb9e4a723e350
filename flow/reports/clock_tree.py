#!/usr/bin/env python3
# ===========================================================================
# clock_tree.py  Clock skew and insertion delay through the hierarchy
# ===========================================================================

import argparse
import sys

import sta_session
from layout_files import InputError


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay from clk_core to every register")
    sta_session.add_arguments(parser)
    parser.add_argument("--sdc", required=True, help="functional constraints of the top")
    parser.add_argument("--corner", nargs="+", action="append", metavar=("NAME", "LIB"),
                        help="a corner and its Liberty files; give every corner to check")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--max-insertion", type=float, default=600.0, help="ps")
    args = parser.parse_args()

    failed = False
    try:
        corners = sta_session.corner_libraries(args.corner)
        for corner, libs in corners.items():
            variables = sta_session.flat_environment(args, libs, args.sdc)
            results = sta_session.run(args, "clock_tree.tcl", variables, f"clock_tree_{corner}")
            registers = int(sta_session.number(results, "registers", corner))
            unclocked = int(sta_session.number(results, "unclocked", corner))
            insertion = sta_session.number(results, "insertion_ps", corner)
            levels = [line.split() for line in results.get("level", [])]
            if registers == 0 or len(levels) != 9 or any(len(level) != 5 for level in levels):
                raise InputError(f"{corner}: expected the top and eight partitions, found {len(levels)} levels")
            earliest = min(float(level[1]) for level in levels)
            latest = max(float(level[2]) for level in levels)
            skew = latest - earliest

            for level in levels:
                print(f"INFO  {corner} {level[0]:<14} arrival {float(level[1]):7.1f} to {float(level[2]):7.1f} ps")
            checks = [
                ("clocked registers", unclocked == 0, f"{registers} clocked, {unclocked} without a clock arrival"),
                ("skew", skew <= args.max_skew, f"{skew:.1f} ps ({earliest:.1f} to {latest:.1f}), limit {args.max_skew:.0f}"),
                ("insertion", insertion <= args.max_insertion, f"{insertion:.1f} ps, limit {args.max_insertion:.0f}"),
            ]
            for label, passed, detail in checks:
                failed |= not passed
                print(f"{'PASS' if passed else 'FAIL'}  clock_tree {corner} {label}: {detail}")
            print(f"FIGURE clock_skew_{corner}_ps {skew:.1f}")
            print(f"FIGURE clock_insertion_{corner}_ps {insertion:.1f}")
    except InputError as error:
        print(f"FAIL  clock_tree: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
