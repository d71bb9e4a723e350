# ===========================================================================
# test_ports.py  Elaborated ports against the interface tables
# ===========================================================================

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
INTERFACE = ROOT / "doc" / "interface.rst"
RTL_DIR = Path(os.environ.get("PORTS_RTL_DIR", ROOT / "rtl")).resolve()
SIM_DIR = ROOT / "sim"

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
PORT_HEADER = ["Port", "Dir", "Width", "Description"]
TITLE_UNDERLINE = re.compile(r"^([=\-~^])\1+\s*$")
TABLE_BORDER = re.compile(r"^=+( +=+)+\s*$")
PORT_NAME = re.compile(r"^[a-z_][a-z0-9_]*$")


class InterfaceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Interface document
# ---------------------------------------------------------------------------

def section_titles(lines):
    titles = []
    for index in range(len(lines) - 1):
        text = lines[index].strip()
        underline = TITLE_UNDERLINE.match(lines[index + 1])
        if text and not text.startswith("..") and underline and len(lines[index + 1].rstrip()) >= len(text):
            titles.append((index, text, underline.group(1)))
    return titles


def section_lines(lines, number):
    titles = section_titles(lines)
    level = [(index, text) for index, text, mark in titles if mark == "="]
    for position, (index, text) in enumerate(level):
        if text.split()[0] == str(number):
            end = level[position + 1][0] if position + 1 < len(level) else len(lines)
            return index, end
    raise InterfaceError(f"section {number} not found in {INTERFACE.name}")


def column_spans(border):
    return [match.span() for match in re.finditer(r"=+", border)]


def split_row(line, spans):
    # Text must stay inside its column, except in the last one, which a
    # simple table lets run past its border.
    cells = []
    for position, (start, end) in enumerate(spans):
        stop = spans[position + 1][0] if position + 1 < len(spans) else None
        cell = line[start:stop]
        if stop is not None and cell[end - start:].strip():
            return None
        cells.append(cell.strip())
    return cells


def port_tables(lines, first, last):
    tables = []
    index = first
    while index < last:
        if not TABLE_BORDER.match(lines[index]):
            index += 1
            continue
        border = lines[index].rstrip()
        spans = column_spans(border)
        rows = []
        index += 1
        while index < last and lines[index].rstrip() != border:
            rows.append((index + 1, lines[index].rstrip()))
            index += 1
        if index >= last:
            raise InterfaceError(f"line {rows[0][0] if rows else index}: table is not closed")
        if len(rows) != 1:
            raise InterfaceError(f"line {index + 1}: table header must be one line")
        header = split_row(rows[0][1], spans)
        index += 1
        body = []
        while index < last and lines[index].rstrip() != border:
            body.append((index + 1, lines[index].rstrip()))
            index += 1
        if index >= last:
            raise InterfaceError(f"line {body[0][0] if body else index}: table is not closed")
        index += 1
        if header is None or header[0] != "Port":
            continue
        if header != PORT_HEADER:
            raise InterfaceError(f"line {rows[0][0]}: port table header is {header}, expected {PORT_HEADER}")
        tables.append((rows[0][0], spans, body))
    return tables


def parse_port_row(number, line, spans):
    cells = split_row(line, spans)
    if cells is None or len(cells) != 4:
        raise InterfaceError(f"line {number}: text crosses a column boundary: {line!r}")
    name, direction, width, description = cells
    if not PORT_NAME.match(name):
        raise InterfaceError(f"line {number}: bad port name {name!r}")
    if direction not in ("in", "out", "inout"):
        raise InterfaceError(f"line {number}: bad direction {direction!r} for {name}")
    if not width.isdigit() or int(width) < 1:
        raise InterfaceError(f"line {number}: bad width {width!r} for {name}")
    if not description:
        raise InterfaceError(f"line {number}: no description for {name}")
    return name, direction, int(width)


def documented_ports(text, number):
    lines = text.splitlines()
    first, last = section_lines(lines, number)

    # Every subsection must hold a port table
    subsections = [index for index, text, mark in section_titles(lines)
                   if mark == "-" and first < index < last]
    starts = [first] + subsections
    ends = subsections + [last]

    ports = {}
    for start, end in zip(starts, ends):
        tables = port_tables(lines, start, end)
        if not tables and (start != first or not subsections):
            raise InterfaceError(f"line {start + 1}: {lines[start].strip()!r} has no port table")
        for header_line, spans, body in tables:
            if not body:
                raise InterfaceError(f"line {header_line}: port table has no rows")
            for row_number, line in body:
                name, direction, width = parse_port_row(row_number, line, spans)
                if name in ports:
                    raise InterfaceError(f"line {row_number}: port {name} is listed twice")
                ports[name] = (direction, width)
    return ports


# ---------------------------------------------------------------------------
# Elaborated RTL
# ---------------------------------------------------------------------------

def rtl_folder(folder):
    # Packages go first in each folder, as the lint target orders them.
    sources = sorted((RTL_DIR / folder).glob("*.sv"))
    if not sources:
        pytest.fail(f"no SystemVerilog sources in {RTL_DIR / folder}")
    packages = [path for path in sources if path.name.endswith("_pkg.sv")]
    return packages + [path for path in sources if path not in packages]


def source_files(top):
    files = rtl_folder("common") + rtl_folder("partition")
    files += [SIM_DIR / "fakeram_256x128.v", SIM_DIR / "fakeram_256x64.v"]
    if top == "izoard":
        files += rtl_folder("top") + sorted((SIM_DIR / "cells").glob("*.v"))
    return files


def elaborate(top, folder):
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not on PATH")

    # Warnings are left to the lint target, so that a port mismatch is
    # still reported when the RTL also warns.
    output = folder / f"{top}.tree.json"
    command = [verilator, "--json-only", "--json-only-output", str(output),
               "--top-module", top, "-Mdir", str(folder), "-Wno-fatal",
               *map(str, source_files(top))]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    if result.returncode != 0:
        pytest.fail(f"verilator failed on {top}:\n{result.stdout}{result.stderr}")

    try:
        return json.loads(output.read_text())
    except (OSError, ValueError) as error:
        pytest.fail(f"cannot read verilator output for {top}: {error}")


def node_index(tree):
    index = {}
    pending = [tree]
    while pending:
        node = pending.pop()
        if isinstance(node, dict):
            if "addr" in node:
                index.setdefault(node["addr"], node)
            pending.extend(node.values())
        elif isinstance(node, list):
            pending.extend(node)
    return index


def port_width(name, dtype):
    if dtype is None or dtype.get("type") != "BASICDTYPE" or dtype.get("keyword") not in ("logic", "bit"):
        pytest.fail(f"cannot read the width of port {name}: {dtype}")
    if "range" not in dtype:
        return 1
    bounds = re.fullmatch(r"(-?\d+):(-?\d+)", dtype["range"])
    if bounds is None:
        pytest.fail(f"cannot read the range of port {name}: {dtype['range']!r}")
    return abs(int(bounds.group(1)) - int(bounds.group(2))) + 1


def rtl_ports(tree, top):
    modules = [module for module in tree.get("modulesp", [])
               if module.get("type") == "MODULE" and module.get("origName") == top]
    if len(modules) != 1:
        pytest.fail(f"verilator output holds {len(modules)} modules named {top}")
    index = node_index(tree)

    ports = {}
    for statement in modules[0].get("stmtsp", []):
        if statement.get("type") != "VAR" or statement.get("direction", "NONE") == "NONE":
            continue
        name = statement["name"]
        if statement["direction"] not in DIRECTIONS:
            pytest.fail(f"cannot read the direction of port {name}: {statement['direction']}")
        width = port_width(name, index.get(statement.get("dtypep")))
        ports[name] = (DIRECTIONS[statement["direction"]], width)
    if not ports:
        pytest.fail(f"no ports found on {top}")
    return ports


def mismatches(documented, elaborated):
    lines = []
    for name in sorted(documented.keys() | elaborated.keys()):
        if name not in elaborated:
            lines.append(f"{name}: documented {documented[name][0]} {documented[name][1]}, missing from the RTL")
        elif name not in documented:
            lines.append(f"{name}: RTL {elaborated[name][0]} {elaborated[name][1]}, not documented")
        elif documented[name] != elaborated[name]:
            lines.append(f"{name}: documented {documented[name][0]} {documented[name][1]}, "
                         f"RTL {elaborated[name][0]} {elaborated[name][1]}")
    return lines


# ---------------------------------------------------------------------------
# Port checks
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("top, section", [("izoard", 1), ("izoard_partition", 2)])
def test_ports_match_interface(top, section, tmp_path):
    try:
        documented = documented_ports(INTERFACE.read_text(), section)
    except InterfaceError as error:
        pytest.fail(f"{INTERFACE.name}: {error}")

    elaborated = rtl_ports(elaborate(top, tmp_path), top)

    problems = mismatches(documented, elaborated)
    assert not problems, f"{top} ports differ from {INTERFACE.name} section {section} " \
                         f"(RTL in {RTL_DIR}):\n  " + "\n  ".join(problems)


# ---------------------------------------------------------------------------
# Table reader on rows it must refuse
# ---------------------------------------------------------------------------

TABLE = """\
1 Top level ports
=================

1.1 Clock
---------

========  =====  ======  ============
Port      Dir    Width   Description
========  =====  ======  ============
{row}
========  =====  ======  ============

2 Partition ports
=================
"""


def test_good_row_is_read():
    row = "scan_in   in     100     Scan inputs"
    assert documented_ports(TABLE.format(row=row), 1) == {"scan_in": ("in", 100)}


@pytest.mark.parametrize("row", [
    "scan_in   in     1OO     Scan inputs",
    "scan_in   input  100     Scan inputs",
    "scan_in   in             Scan inputs",
    "scan_in[99:0]  in  100   Scan inputs",
    "          in     100     Scan inputs",
    "scan_in   in     100",
])
def test_bad_row_fails(row):
    with pytest.raises(InterfaceError):
        documented_ports(TABLE.format(row=row), 1)
