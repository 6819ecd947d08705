#!/usr/bin/env python3
# SLVT share of a netlist

import re
import sys

# Read the arguments
if len(sys.argv) not in (2, 3):
    sys.exit("usage: check_slvt.py NETLIST [LIMIT]")
netlist = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.25

# Count the standard cells by flavour, leaving out fill, decap and tap cells
instance = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R))\s+\S+\s*\(")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
counts = {"L": 0, "SL": 0, "R": 0}
with open(netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match and not physical.match(match.group(1)):
            counts[match.group(2)] += 1

# Judge the share
total = sum(counts.values())
if total == 0:
    sys.exit(f"check_slvt: no standard cell found in {netlist}")
share = counts["SL"] / total
print(f"check_slvt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, "
      f"SLVT share {share:.3f} (limit {limit:.3f})")
if share > limit:
    print("check_slvt: FAIL")
    sys.exit(1)
print("check_slvt: pass")
