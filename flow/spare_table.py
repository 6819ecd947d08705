#!/usr/bin/env python3
"""Spare table

Reads the spare cells of a placed layout (DEF) and writes one row per spare instance and one per cluster.
Fails when a cluster's cells differ from the plan in flow/settings.tcl, so a spare that optimization removed,
resized or renamed stops the build.
"""

import argparse
import collections
import csv
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_c(\d+)_([A-Za-z0-9]+?)(?:_(clk|pclk))?_(\d+)$")


def read_settings():
    """Return the spare plan from flow/settings.tcl."""
    script = ("source flow/settings.tcl; puts [list $spare_flavour $spare_flop $spare_flops $spare_gates $spare_tie "
              "$spare_register_clusters $spare_register_flops $spare_buffer_clusters $spare_buffer_gates]")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    words = subprocess.run(["tclsh"], input=f"foreach w {{{output.strip()}}} {{puts $w}}", capture_output=True,
                           text=True, check=True).stdout.splitlines()
    flavour, flop, flops, gates, tie, register_clusters, register_flops, buffer_clusters, buffer_gates = words
    gates = gates.split()
    register_flops = register_flops.split()
    buffer_gates = buffer_gates.split()
    return {
        "flavour": flavour,
        "flop": flop,
        "flops": int(flops),
        "gates": {gates[i]: int(gates[i + 1]) for i in range(0, len(gates), 2)},
        "tie": tie,
        "register_clusters": int(register_clusters),
        "register_flops": {register_flops[i]: int(register_flops[i + 1]) for i in range(0, len(register_flops), 2)},
        "buffer_clusters": int(buffer_clusters),
        "buffer_gates": {buffer_gates[i]: int(buffer_gates[i + 1]) for i in range(0, len(buffer_gates), 2)},
    }


def read_def(path):
    """Return the DEF's units and its spare components as (name, master, x, y)."""
    units = None
    spares = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "spare_" in line:
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, _ = match.groups()
                    spares.append((name, master, int(x), int(y)))
    if units is None:
        sys.exit(f"spare_table: no UNITS line in {path}")
    return units, spares


def main():
    parser = argparse.ArgumentParser(description="write the spare table of a layout")
    parser.add_argument("def_file")
    parser.add_argument("--instances", required=True, help="CSV with one row per spare")
    parser.add_argument("--clusters", required=True, help="CSV with one row per cluster")
    args = parser.parse_args()

    plan = read_settings()
    units, spares = read_def(args.def_file)
    if not spares:
        sys.exit(f"spare_table: no spare cell in {args.def_file}")

    # Group by cluster, and check each cell against the plan
    clusters = collections.defaultdict(list)
    errors = []
    for name, master, x, y in spares:
        match = SPARE.match(name)
        if not match:
            errors.append(f"{name}: name does not follow spare_cNN_KIND[_CLOCK]_N")
            continue
        cluster, kind, clock, _ = match.groups()
        if master != kind + plan["flavour"]:
            errors.append(f"{name}: cell {master}, planned {kind}{plan['flavour']}")
        clusters[int(cluster)].append((name, kind, clock or "", x / units, y / units))

    # Check each cluster's content: generic, or beside the register file
    register_clusters = 0
    buffer_clusters = 0
    for cluster, cells in sorted(clusters.items()):
        counts = collections.Counter((kind, clock) for _, kind, clock, _, _ in cells if kind != plan["tie"])
        flops = {clock: counts[(plan["flop"], clock)] for clock in ("clk", "pclk")}
        if flops["pclk"]:
            register_clusters += 1
            expected_flops = {clock: plan["register_flops"].get(clock, 0) for clock in ("clk", "pclk")}
        else:
            expected_flops = {"clk": plan["flops"], "pclk": 0}
        if flops != expected_flops:
            errors.append(f"cluster {cluster}: flops {flops}, planned {expected_flops}")
        # A cluster beside the register file may carry the extra buffers
        extra = plan["buffer_gates"] if plan["buffer_gates"] and all(
            counts[(kind, "")] == plan["gates"].get(kind, 0) + count for kind, count in plan["buffer_gates"].items()) else {}
        if extra:
            buffer_clusters += 1
        for kind in set(plan["gates"]) | set(extra):
            count = plan["gates"].get(kind, 0) + extra.get(kind, 0)
            if counts[(kind, "")] != count:
                errors.append(f"cluster {cluster}: {counts[(kind, '')]} {kind}, planned {count}")
        if not any(kind == plan["tie"] for _, kind, _, _, _ in cells):
            errors.append(f"cluster {cluster}: no tie cell")
    if register_clusters != plan["register_clusters"]:
        errors.append(f"{register_clusters} clusters hold pclk flops, planned {plan['register_clusters']}")
    if buffer_clusters != plan["buffer_clusters"]:
        errors.append(f"{buffer_clusters} clusters carry the extra buffers, planned {plan['buffer_clusters']}")
    if errors:
        for error in errors:
            print(f"spare_table: {error}")
        sys.exit(f"spare_table: {len(errors)} differences from the plan in {args.def_file}")

    # Write one row per spare
    header = f"# Generated by flow/spare_table.py from {args.def_file}; do not edit.\n"
    with open(args.instances, "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(["cluster", "instance", "cell", "clock", "x_um", "y_um"])
        for cluster, cells in sorted(clusters.items()):
            for name, kind, clock, x, y in sorted(cells):
                writer.writerow([cluster, name, kind + plan["flavour"], clock, f"{x:.3f}", f"{y:.3f}"])

    # Write one row per cluster: its centre, its clocks and its cells by kind
    kinds = [plan["flop"]] + list(plan["gates"]) + [plan["tie"]]
    totals = collections.Counter()
    with open(args.clusters, "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(["cluster", "x_um", "y_um", "clk_flops", "pclk_flops"] + kinds[1:])
        for cluster, cells in sorted(clusters.items()):
            x = sum(cell[3] for cell in cells) / len(cells)
            y = sum(cell[4] for cell in cells) / len(cells)
            counts = collections.Counter(cell[1] for cell in cells)
            clocks = collections.Counter(cell[2] for cell in cells if cell[1] == plan["flop"])
            writer.writerow([cluster, f"{x:.1f}", f"{y:.1f}", clocks["clk"], clocks["pclk"]]
                            + [counts[kind] for kind in kinds[1:]])
            totals.update(counts)
            totals.update({"clk flops": clocks["clk"], "pclk flops": clocks["pclk"]})
    summary = ", ".join(f"{totals[kind]} {kind}" for kind in ["clk flops", "pclk flops"] + kinds[1:])
    print(f"spare_table: {len(spares)} spare cells in {len(clusters)} clusters: {summary}")


if __name__ == "__main__":
    main()
