#!/usr/bin/env python3
"""Liberty views against the block's timing"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
CORNERS = ("SS", "TT", "FF")


def measure(side, corner, args):
    out = Path(args.work) / f"{side}_{corner}.tsv"
    log = out.with_suffix(".log")
    environment = dict(os.environ, COMPARE_SIDE=side, COMPARE_CORNER=corner, COMPARE_HANDOFF=args.handoff,
                       COMPARE_VIEW=str(Path(args.views) / f"{args.name}_{corner.lower()}.lib"), COMPARE_OUT=str(out))
    command = ["sta", "-no_splash", "-exit", "-threads", "1", "flow/compare_views.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError(f"{side} at {corner}: the timer failed, see {log}")
    # A netlist and parasitics of different layouts still time, with warnings alone.
    unmatched = [line for line in log.read_text().splitlines() if line.startswith(("Warning 1648", "Warning 1650", "Warning 1651"))]
    if unmatched:
        raise RuntimeError(f"{side} at {corner}: {len(unmatched)} parasitics do not match the netlist, see {log}")
    times = {}
    for line in out.read_text().splitlines():
        port, check, edge, clock, value = line.split("\t")
        times[(port, check, edge, clock)] = float(value)
    print(f"compare: {side} at {corner}, {len(times)} port times", flush=True)
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="views")
    parser.add_argument("--name", default="ldc", help="file name of the views: ldc, or ldc-GRADE for a grade")
    parser.add_argument("--handoff", default="build/ldc/handoff")
    parser.add_argument("--work", default="build/ldc/handoff/compare")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")

    # Time the block and each view at every corner, one timer session each
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {(side, corner): pool.submit(measure, side, corner, args) for corner in corners for side in ("block", "view")}
        try:
            times = {key: job.result() for key, job in jobs.items()}
        except RuntimeError as error:
            print(f"compare: FAIL {error}")
            return 1

    # Pair every port time of the block with the view's
    print(f"\n{'port':<18} {'time':<6} {'edge':<5} {'clock':<5} {'corner':<6} {'block':>9} {'view':>9} {'diff':>7}")
    misses = 0
    worst = {}
    for corner in corners:
        block, view = times[("block", corner)], times[("view", corner)]
        for key in sorted(set(block) | set(view)):
            port, check, edge, clock = key
            have, want = view.get(key), block.get(key)
            if have is None or want is None:
                status = "no arc in the view" if have is None else "no path in the block"
                print(f"{port:<18} {check:<6} {edge:<5} {clock:<5} {corner:<6} {want if want is not None else '-':>9} "
                      f"{have if have is not None else '-':>9}    MISS ({status})")
                misses += 1
                continue
            difference = have - want
            if abs(difference) > abs(worst.get(corner, (0.0,))[0]):
                worst[corner] = (difference, key)
            if abs(difference) > TOLERANCE_PS:
                print(f"{port:<18} {check:<6} {edge:<5} {clock:<5} {corner:<6} {want:>9.2f} {have:>9.2f} {difference:>7.2f} MISS")
                misses += 1

    # Summarize the worst difference at each corner
    print(f"\n{'corner':<6} {'times':>6} {'worst diff':>10}  at")
    for corner in corners:
        difference, key = worst.get(corner, (0.0, ("-",) * 4))
        count = len(set(times[("block", corner)]) | set(times[("view", corner)]))
        print(f"{corner:<6} {count:>6} {difference:>10.2f}  {' '.join(key)}")
    if misses:
        print(f"compare: FAIL, {misses} port times differ by more than {TOLERANCE_PS:g} ps or have no partner")
        return 1
    print(f"compare: PASS, every port time of the views is within {TOLERANCE_PS:g} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
