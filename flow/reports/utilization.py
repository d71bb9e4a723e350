#!/usr/bin/env python3
# ===========================================================================
# utilization.py  Cell and macro area over core area of a DEF
# ===========================================================================

import argparse
import sys

from layout_files import InputError, core_box, read_def, read_lef

# Taps, fill and end caps are not counted, as at the floorplan check
SKIPPED_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP")


def utilization(path, masters, sites):
    design = read_def(path)
    core = core_box(design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    missing = set()
    for master in design["components"].values():
        if master not in masters or masters[master][1] is None:
            missing.add(master)
            continue
        cls, (width, height) = masters[master]
        if cls.startswith(SKIPPED_CLASSES):
            continue
        if cls.startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    if missing:
        raise InputError(f"{path}: masters without a LEF size: {', '.join(sorted(missing)[:5])}")
    return core, core_area, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser(description="Utilization at floorplan and at the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--final", help="DEF of the final layout, which must keep the floorplan's core")
    parser.add_argument("--target", type=float, default=52.0, help="utilization at floorplan in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the target in percent")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        results = {"floorplan": utilization(args.floorplan, masters, sites)}
        if args.final:
            results["final"] = utilization(args.final, masters, sites)
    except InputError as error:
        print(f"FAIL  utilization: {error}")
        return 1

    failed = False
    for stage, (core, core_area, cell_area, macro_area) in results.items():
        share = 100.0 * (cell_area + macro_area) / core_area
        detail = (f"{share:.1f}% of a {core_area:.0f} um2 core "
                  f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)")
        if stage == "floorplan":
            passed = abs(share - args.target) <= args.tolerance
            detail += f", target {args.target:.0f} +/- {args.tolerance:.0f}%"
        else:
            # Cells are added by the clock tree and repair, but the core is frozen
            passed = all(abs(a - b) < 0.01 for a, b in zip(core, results["floorplan"][0]))
            detail += ", same core as the floorplan" if passed else ", core differs from the floorplan"
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  utilization {stage}: {detail}")
        print(f"FIGURE utilization_{stage}_pct {share:.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
