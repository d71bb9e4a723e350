#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ===========================================================================

import argparse
import re
import sys

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 3.0
CHAIN_LIMIT = 990
PAIR_GAP_UM = 10.0
HALO_REACH_UM = 2.0
EDGE_TOLERANCE_UM = 1.0

LEVELS = {
    "partition": {
        "design": "izoard_partition",
        "top_layer": 5,
        "supply_layer": 5,
        "chains": list(range(0, 10)),
    },
    "top": {
        "design": "izoard",
        "top_layer": 7,
        "supply_layer": 9,
        "chains": list(range(80, 100)),
    },
}

TOP_PORT_EDGES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"spill_", "east"),
    (r"(clk_core|scan_clk|rst_n|scan_mode|scan_en|scan_in|scan_out)(\[|$)", "south"),
]


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not macros:
        raise InputError("no MACRO in the LEF files")
    return macros


def def_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    statement = []
    words = iter(text.split())
    for word in words:
        if word == "END" and not statement:
            yield ["END", next(words, "")]
        elif word == ";":
            yield statement
            statement = []
        elif word.endswith(";"):
            statement.append(word[:-1])
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise InputError(f"{path}: unterminated statement {' '.join(statement[:6])}")


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return values


def read_def(path):
    design = {"name": None, "units": None, "die": None, "rows": [], "components": {},
              "pins": {}, "blockages": [], "wire_layers": set(), "supply_layers": set()}
    section = None
    ended = set()
    for words in def_statements(path):
        if not words:
            continue
        head = words[0]
        if section:
            if words == ["END", section]:
                ended.add(section)
                section = None
            else:
                read_section_item(design, section, words)
            continue
        if head == "DESIGN":
            design["name"] = words[1]
        elif head == "UNITS":
            design["units"] = float(words[3])
        elif head == "DIEAREA":
            corners = [(float(x), float(y)) for x, y in points(words)]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            design["rows"].append(words)
        elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = head
        elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
            ended.add("DESIGN")
    if section:
        raise InputError(f"{path}: section {section} has no END")
    for key, label in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise InputError(f"{path}: no {label}")
    for required in ("COMPONENTS", "PINS", "DESIGN"):
        if required not in ended:
            raise InputError(f"{path}: no {required} section")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW")
    return design


def read_section_item(design, section, words):
    if words[0] != "-":
        raise InputError(f"unexpected statement in {section}: {' '.join(words[:6])}")
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        item = {"master": master, "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                item["location"] = (float(words[index + 2]), float(words[index + 3]))
                item["orient"] = words[index + 5]
            elif word == "HALO":
                values = [value for value in words[index + 1:index + 6] if value != "SOFT"][:4]
                item["halo"] = tuple(float(value) for value in values)
        design["components"][name.replace("\\", "")] = item
    elif section == "PINS":
        name = words[1]
        item = {"location": None, "layers": set(), "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                item["layers"].add(words[index + 1])
            elif word == "USE":
                item["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                item["location"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name.replace("\\", "")] = item
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words:
            start = words.index("RECT")
            (x1, y1), (x2, y2) = points(words[start:])[:2]
            design["blockages"].append((min(float(x1), float(x2)), min(float(y1), float(y2)),
                                        max(float(x1), float(x2)), max(float(y1), float(y2))))
    elif section in ("NETS", "SPECIALNETS"):
        target = design["wire_layers"] if section == "NETS" else design["supply_layers"]
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and words[index + 1] != "(":
                target.add(words[index + 1])


def read_chains(path):
    chains = []
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) != 4 or words[0] != "chain":
            raise InputError(f"{path}: expected a chain line, found '{lines[index]}'")
        number, length = int(words[1]), int(words[2])
        members = lines[index + 1:index + 1 + length]
        if len(members) != length or any(member.startswith("chain ") for member in members):
            raise InputError(f"{path}: chain {number} lists fewer than {length} flops")
        chains.append((number, members))
        index += 1 + length
    if not chains:
        raise InputError(f"{path}: no chain")
    return chains


def read_layer_settings(paths):
    low = high = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+\{?(\w+)-(\w+)", text):
            low, high = match.group(1), match.group(2)
        for match in re.finditer(r"\bMIN_ROUTING_LAYER\)?\s*(?:[:?+]?=\s*|\s+)(\w+)", text):
            low = match.group(1)
        for match in re.finditer(r"\bMAX_ROUTING_LAYER\)?\s*(?:[:?+]?=\s*|\s+)(\w+)", text):
            high = match.group(1)
    if low is None or high is None:
        raise InputError("no signal routing layers in " + ", ".join(paths))
    return low, high


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def component_box(item, size, units):
    width, height = size
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = item["location"][0] / units, item["location"][1] / units
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(rows, units, sites):
    boxes = []
    for words in rows:
        site, x, y, orient = words[2], float(words[3]), float(words[4]), words[5]
        count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = float(words[at + 1]), float(words[at + 2])
        if site not in sites or sites[site] is None:
            raise InputError(f"site {site} has no size in the LEF files")
        width, height = sites[site]
        x, y = x / units, y / units
        boxes.append((x, y,
                      x + max(count_x - 1, 0) * step_x / units + width,
                      y + max(count_y - 1, 0) * step_y / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "SITE":
                    name = words[1]
                    sites[name] = None
                elif name and words and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                    name = None
    return sites


def nearest_edge(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def check(args):
    level = LEVELS[args.level]
    cells = read_lef(args.lef)
    sites = read_sites(args.lef)
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    low_layer, high_layer = read_layer_settings(args.settings)
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    report = Report()

    report.result("design", design["name"] == level["design"],
                  f"{design['name']} read as level {args.level}")

    unknown = sorted({item["master"] for item in design["components"].values()} - set(cells))
    if unknown:
        raise InputError(f"cells without LEF: {', '.join(unknown[:5])}")

    # Utilization
    core = core_box(design["rows"], units, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for item in design["components"].values():
        cell = cells[item["master"]]
        if cell["class"].startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP")):
            continue
        used += cell["size"][0] * cell["size"][1]
    utilization = 100.0 * used / core_area
    if args.level == "partition":
        report.result("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                      f"{utilization:.1f}% of a {core_area:.0f} um2 core, target "
                      f"{UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")
    else:
        print(f"INFO  {'utilization':<22} {utilization:.1f}% of a {core_area:.0f} um2 core, no target at this level")

    # Macros
    macros = {name: item for name, item in design["components"].items()
              if cells[item["master"]]["class"].startswith("BLOCK")}
    report.result("macros placed", bool(macros) and all(item["location"] for item in macros.values()),
                  f"{len(macros)} macros, {sum(1 for item in macros.values() if not item['location'])} unplaced")
    macros = {name: item for name, item in macros.items() if item["location"]}
    boxes = {name: component_box(item, cells[item["master"]]["size"], units) for name, item in macros.items()}

    if args.level == "partition":
        banks = {name: item for name, item in macros.items() if item["master"] == "fakeram_256x128"}
        wrong = [f"{name} {item['orient']}" for name, item in macros.items() if item["orient"] not in ("N", "FN")]
        report.result("macro orientation", not wrong,
                      "every macro N or FN" if not wrong else "rotated: " + ", ".join(wrong))
        unpaired = []
        for name, item in banks.items():
            if item["orient"] != "N":
                continue
            box = boxes[name]
            partner = [other for other, other_item in banks.items()
                       if other_item["orient"] == "FN"
                       and 0.0 <= boxes[other][0] - box[2] <= PAIR_GAP_UM
                       and abs(boxes[other][1] - box[1]) <= EDGE_TOLERANCE_UM]
            if len(partner) != 1:
                unpaired.append(name)
        west = sum(1 for item in banks.values() if item["orient"] == "N")
        east = sum(1 for item in banks.values() if item["orient"] == "FN")
        report.result("bank pairs", bool(banks) and not unpaired and west == east,
                      f"{west} N and {east} FN banks" + (f", unpaired: {', '.join(unpaired)}" if unpaired else ""))
    else:
        partitions = sorted(((boxes[name][1], name, item["orient"]) for name, item in macros.items()
                             if item["master"] == "izoard_partition"))
        half = len(partitions) // 2
        wrong = [f"{name} {orient}" for _, name, orient in partitions[:half] if orient != "FS"]
        wrong += [f"{name} {orient}" for _, name, orient in partitions[half:] if orient != "N"]
        report.result("partition orientation", len(partitions) == 8 and not wrong,
                      f"{len(partitions)} partitions, lower row FS and upper row N"
                      + (f", wrong: {', '.join(wrong)}" if wrong else ""))

    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.result("macros in core", not outside, "all inside" if not outside else "outside: " + ", ".join(outside))
    names = sorted(boxes)
    overlaps = [f"{first}/{second}" for index, first in enumerate(names) for second in names[index + 1:]
                if overlap(boxes[first], boxes[second])]
    report.result("macro overlap", not overlaps, "none" if not overlaps else ", ".join(overlaps[:5]))

    bare = []
    for name, box in boxes.items():
        if macros[name]["halo"] and any(value > 0 for value in macros[name]["halo"]):
            continue
        reach = (box[0] - HALO_REACH_UM, box[1] - HALO_REACH_UM, box[2] + HALO_REACH_UM, box[3] + HALO_REACH_UM)
        blockages = [tuple(value / units for value in blockage) for blockage in design["blockages"]]
        if not any(overlap(reach, blockage) for blockage in blockages):
            bare.append(name)
    report.result("macro keep-outs", not bare,
                  "halo or placement blockage at every macro" if not bare else "none at: " + ", ".join(bare))

    # Pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["location"] is None]
    report.result("pins placed", bool(signal_pins) and not unplaced,
                  f"{len(signal_pins)} pins" + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    misplaced = []
    for name, pin in signal_pins.items():
        if pin["location"] is None:
            continue
        edge, distance = nearest_edge((pin["location"][0] / units, pin["location"][1] / units), die)
        if args.level == "partition":
            wanted = "south"
        else:
            wanted = next((side for pattern, side in TOP_PORT_EDGES if re.match(pattern, name)), None)
        if wanted is None or edge != wanted or distance > EDGE_TOLERANCE_UM:
            misplaced.append(f"{name} {edge}")
    report.result("pin edges", not misplaced,
                  ("every pin on the spine edge (south)" if args.level == "partition" else
                   "ingress west, egress east, clock and scan south")
                  if not misplaced else f"{len(misplaced)} off their edge, such as {', '.join(misplaced[:5])}")

    # Routing layers
    low, high = layer_number(low_layer), layer_number(high_layer)
    report.result("routing setting", low is not None and high is not None and low >= 1 and high <= level["top_layer"],
                  f"signal layers {low_layer}-{high_layer}, limit M1-M{level['top_layer']}")
    used_layers = set(design["wire_layers"])
    for pin in signal_pins.values():
        used_layers |= pin["layers"]
    high_used = [layer for layer in used_layers if (layer_number(layer) or 0) > level["top_layer"]]
    report.result("signal layers", not high_used,
                  f"pins and wires on {', '.join(sorted(used_layers)) or 'no layer'}"
                  + (f", above M{level['top_layer']}: {', '.join(sorted(high_used))}" if high_used else ""))
    high_supply = [layer for layer in design["supply_layers"] if (layer_number(layer) or 0) > level["supply_layer"]]
    report.result("supply layers", not high_supply,
                  f"supply on {', '.join(sorted(design['supply_layers'])) or 'no layer'}, limit M{level['supply_layer']}")

    # Scan chains
    numbers = sorted(number for number, _ in chains)
    report.result("chain count", numbers == level["chains"],
                  f"{len(chains)} chains, {numbers[0]} to {numbers[-1]}, expected "
                  f"{level['chains'][0]} to {level['chains'][-1]}")
    lengths = [len(members) for _, members in chains]
    report.result("chain length", max(lengths) <= CHAIN_LIMIT and min(lengths) > 0,
                  f"{min(lengths)} to {max(lengths)} flops, limit {CHAIN_LIMIT}")
    flops = [member for _, members in chains for member in members]
    missing = [member for member in flops if member not in design["components"]]
    repeated = len(flops) - len(set(flops))
    report.result("chain members", not missing and not repeated,
                  f"{len(flops)} flops in the layout" if not missing and not repeated else
                  f"{len(missing)} not in the layout, {repeated} repeated, such as {', '.join(missing[:3])}")

    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {'input':<22} {error}")
        return 2
    print(f"{'floorplan check passed' if failures == 0 else f'floorplan check: {failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
