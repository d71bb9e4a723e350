#!/usr/bin/env python3
# ===========================================================================
# design_json.py  Stepping B design lists from the base lists
# ===========================================================================

# design_json.py TREE BASE.json... writes TREE/BASE.json for each base list,
# with every source and bench path under rtl/, tb/ and tests/ moved into
# TREE, where the stepping B copies stand. Specification, model, flow
# settings and constraints are those of the base revision.

import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "tests/")
PATH_LISTS = ("files", "inc", "data", "verilog")


def moved(path, tree):
    if isinstance(path, str) and path.startswith(COPIED):
        return f"{tree}/{path}"
    return path


def rewrite(section, tree):
    for key in PATH_LISTS:
        if isinstance(section.get(key), list):
            section[key] = [moved(path, tree) for path in section[key]]


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: design_json.py TREE BASE.json...")
    tree = argv[0].rstrip("/")
    for name in argv[1:]:
        design = json.loads(pathlib.Path(name).read_text())
        rewrite(design, tree)
        if isinstance(design.get("bench"), dict):
            rewrite(design["bench"], tree)
        missing = [path for path in design.get("files", []) + design.get("bench", {}).get("files", [])
                   if not pathlib.Path(path).is_file()]
        if missing:
            sys.exit(f"FAIL design_json.py: {name} names files the tree lacks: {', '.join(missing[:4])}")
        target = pathlib.Path(tree) / name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = json.dumps(design, indent=2) + "\n"
        if target.is_file() and target.read_text() == text:
            print(f"design_json.py: {target} unchanged")
            continue
        target.write_text(text)
        print(f"design_json.py: {target}")


if __name__ == "__main__":
    main(sys.argv[1:])
