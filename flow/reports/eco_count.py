#!/usr/bin/env python3
# ===========================================================================
# eco_count.py  Cells an ECO added, removed, resized and moved
# ===========================================================================

"""Compares the components of an ECO layout with its base layout. Taps,
end caps and fill are left out, since the fill of a patched row is placed
again. Cells added and moved together must stay within the limit."""

import argparse
import sys

from layout_files import InputError, open_text, read_lef

SKIPPED_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP")


def read_components(path):
    """{instance: (master, placement)} of a DEF, the placement as text."""
    components = {}
    statement = []
    inside = ended = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement += words
            if ";" not in words:
                continue
            if len(statement) < 3 or statement[0] != "-":
                raise InputError(f"{path}: can't read component {' '.join(statement)}")
            name, master = statement[1], statement[2]
            place = ""
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in statement:
                    at = statement.index(keyword)
                    place = " ".join(statement[at + 1:at + 6])
            components[name] = (master, place)
            statement = []
    if not ended:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if not components:
        raise InputError(f"{path}: no components")
    return components


def counted(components, masters, path):
    missing = sorted({master for master, _ in components.values() if master not in masters})
    if missing:
        raise InputError(f"{path}: masters missing from the LEF files: {', '.join(missing[:5])}")
    return {name: entry for name, entry in components.items()
            if not masters[entry[0]][0].startswith(SKIPPED_CLASSES)}


def main():
    parser = argparse.ArgumentParser(description="Cells an ECO added, removed, resized and moved")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limit", type=int, required=True, help="most cells added and moved together")
    parser.add_argument("--list", help="file for the names of the changed cells")
    args = parser.parse_args()

    try:
        masters, _ = read_lef(args.lef)
        base = counted(read_components(args.base), masters, args.base)
        eco = counted(read_components(args.eco), masters, args.eco)
    except InputError as error:
        print(f"FAIL  eco count: {error}")
        return 1

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1] != eco[name][1])

    if args.list:
        with open(args.list, "w") as handle:
            for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    handle.write(f"{label} {name}\n")

    changed = len(added) + len(moved)
    detail = (f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
              f"of {len(base)} base cells")
    if changed > args.limit:
        print(f"FAIL  eco count: {changed} cells added or moved, limit {args.limit}; {detail}")
        return 1
    print(f"PASS  eco count: {changed} cells added or moved, limit {args.limit}; {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
