# ===========================================================================
# layout_files.py  LEF, DEF and netlist readers for the reports
# ===========================================================================

import gzip
import re


class InputError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Masters as {name: (class, width, height)} and sites as {name: (width, height)}."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                # A SITE line inside a MACRO only names the macro's site, and
                # property definitions use the word MACRO too
                if words[0] == "PROPERTYDEFINITIONS":
                    kind, name = "PROPERTY", "PROPERTYDEFINITIONS"
                elif words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = ["", None]
                    else:
                        sites[name] = None
                elif name and kind == "MACRO" and words[0] == "CLASS":
                    masters[name][0] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name][1] = size
                    else:
                        sites[name] = size
                elif name and words[0] == "END" and words[1:2] == [name]:
                    kind = name = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return {name: (cls, size) for name, (cls, size) in masters.items()}, sites


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    """Units, rows and {instance: master} of a DEF; fails on a missing section."""
    design = {"units": None, "rows": [], "components": {}}
    in_components = False
    ended = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    in_components = False
                    ended = True
                elif words[0] == "-":
                    if len(words) < 3:
                        raise InputError(f"{path}: component without a master: {line.strip()}")
                    design["components"][words[1]] = words[2]
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = float(words[3])
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS")
    if not ended:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if not design["components"]:
        raise InputError(f"{path}: no components")
    return design


def core_box(design, sites):
    """Bounding box of the rows in um, which is the core."""
    if not design["rows"]:
        raise InputError("no ROW in the DEF")
    units = design["units"]
    boxes = []
    for words in design["rows"]:
        site, x, y = words[2], float(words[3]) / units, float(words[4]) / units
        count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = float(words[at + 1]) / units, float(words[at + 2]) / units
        if sites.get(site) is None:
            raise InputError(f"site {site} has no size in the LEF files")
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# An instance statement begins with its master and instance name
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_netlist_masters(path):
    """Master of every instance in every module of a structural netlist."""
    instances = []
    modules = 0
    with open_text(path) as handle:
        for line in handle:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append(match.group(1))
    if modules == 0:
        raise InputError(f"{path}: no module")
    if not instances:
        raise InputError(f"{path}: no cell instance")
    return instances
