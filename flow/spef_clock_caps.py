"""Compare the clock nets' total capacitance in two SPEF files of the same block, such as a base layout and a
metal-only change on it: the sum over the nets that both hold, and the nets that gained the most.

Clock nets are those named clk, pclk, clknet* or clkbuf* (the tree builder's names), spare flops' nets aside.
    python3 flow/spef_clock_caps.py BASE.spef CHANGED.spef
"""

import argparse
import re
import sys


def clock_caps(path):
    """Total capacitance of each clock net in a SPEF, in the file's capacitance unit"""
    names, caps, unit = {}, {}, None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_clock_caps: cannot read {line.strip()} in {path}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if "spare_" in name:
                    continue
                if name in ("clk", "pclk") or name.startswith(("clknet", "clkbuf")):
                    caps[name] = float(fields[2])
    if not caps:
        sys.exit(f"spef_clock_caps: no clock net in {path}")
    return caps, unit


def main():
    parser = argparse.ArgumentParser(description="compare the clock nets' capacitance of two SPEF files")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    base, unit = clock_caps(args.base)
    changed, other_unit = clock_caps(args.changed)
    if unit != other_unit:
        sys.exit(f"spef_clock_caps: the files' capacitance units differ ({unit}, {other_unit})")
    common = sorted(set(base) & set(changed))
    only = len(set(base) ^ set(changed))
    print(f"spef_clock_caps: {len(common)} clock nets in both files, {only} in one only; unit {unit}")
    print(f"spef_clock_caps: total {sum(base[n] for n in common):.4f} in {args.base}, "
          f"{sum(changed[n] for n in common):.4f} in {args.changed}")
    for gain, name in sorted(((changed[n] - base[n], n) for n in common), reverse=True)[:args.top]:
        print(f"  {name}: {base[name]:.5f} to {changed[name]:.5f} ({gain:+.5f})")


if __name__ == "__main__":
    main()
