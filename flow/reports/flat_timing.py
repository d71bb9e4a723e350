#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py  Setup and hold of the flat hierarchy in every mode
# ===========================================================================

import argparse
import sys
from pathlib import Path

import sta_session
from layout_files import InputError


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions")
    sta_session.add_arguments(parser)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"),
                        help="a mode and the top's constraints for it; give every mode")
    parser.add_argument("--corner", nargs="+", action="append", metavar=("NAME", "LIB"),
                        help="a corner and its Liberty files; give every corner")
    args = parser.parse_args()

    failed = False
    try:
        corners = sta_session.corner_libraries(args.corner)
        if not args.mode:
            raise InputError("no mode given")
        for mode, sdc in args.mode:
            for corner, libs in corners.items():
                name = f"{mode}_{corner}"
                variables = sta_session.flat_environment(args, libs, sdc)
                variables["SIGNOFF_MODE"] = mode
                variables["REPORT_PATHS"] = str(Path(args.work) / name)
                results = sta_session.run(args, "flat_timing.tcl", variables, f"flat_timing_{name}")
                for side in ("setup", "hold"):
                    wns = sta_session.number(results, f"{side}_wns_ps", name)
                    tns = sta_session.number(results, f"{side}_tns_ps", name)
                    passed = wns >= 0.0
                    failed |= not passed
                    print(f"{'PASS' if passed else 'FAIL'}  flat_timing {mode} {corner} {side}: "
                          f"worst slack {wns:.1f} ps, total negative {tns:.1f} ps")
                    print(f"FIGURE flat_{side}_slack_{mode}_{corner}_ps {wns:.1f}")
                if mode == "shift":
                    wns = sta_session.number(results, "scan_enable_wns_ps", name)
                    passed = wns >= 0.0
                    failed |= not passed
                    print(f"{'PASS' if passed else 'FAIL'}  flat_timing {mode} {corner} scan enable fall: "
                          f"worst slack {wns:.1f} ps against 2.5 ns from the port")
                    print(f"FIGURE flat_scan_enable_slack_{corner}_ps {wns:.1f}")
    except InputError as error:
        print(f"FAIL  flat_timing: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
