#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py  Sign-off feed points from the power stage's bump list
# ===========================================================================

# bump_sources.py BUMPS TOML rewrites the sources.NET lists of TOML's [power]
# table from BUMPS, whose lines are 'NET LAYER X Y'.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bump_sources.py BUMPS TOML")
bumps_path, toml_path = sys.argv[1:]

points = {}
with open(bumps_path) as bumps:
    for number, line in enumerate(bumps, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"FAIL bump_sources.py: {bumps_path}:{number} is not 'NET LAYER X Y'")
        net, layer, x, y = fields
        points.setdefault(net, []).append(f'["{layer}", {float(x):.3f}, {float(y):.3f}]')
if not points:
    sys.exit(f"FAIL bump_sources.py: {bumps_path} lists no point")

text = open(toml_path).read()
for net, entries in points.items():
    rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
    block = f"sources.{net} = [\n" + ",\n".join("  " + row for row in rows) + ",\n]"
    text, count = re.subn(rf"^sources\.{net} = \[\n.*?^\]", lambda match: block, text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"FAIL bump_sources.py: {toml_path} has {count} lists sources.{net}")
    print(f"bump_sources.py: {len(entries)} feed points on {net}")
open(toml_path, "w").write(text)
