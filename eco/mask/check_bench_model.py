#!/usr/bin/env python3
"""Check that the mask bench's SRAM model is the released SRAM model with the read count added and nothing else.

The patched copy's bench runs tb/models/fakeram7_256x256_reads.sv, while sign-off reads the unchanged
tb/models/fakeram7_256x256.sv as the macro's function. Comments and blank lines aside, every line of the released
model must stand in the bench's copy in the same order, and each line that the copy adds must be one of the
count's own lines.

Usage: check_bench_model.py PATCHED_COPY
"""

import difflib
import sys
from pathlib import Path

RELEASED = "tb/models/fakeram7_256x256.sv"
BENCH_COPY = "tb/models/fakeram7_256x256_reads.sv"

# The lines that the count adds: the block that counts a read at each rising edge into its package, which
# stands in a file of its own
COUNT_LINES = {
    "always @(posedge clk) begin",
    "if (ce_in === 1'b1 && we_in === 1'b0) fakeram7_256x256_reads::count++;",
    "end",
}


def code_lines(path):
    """Lines of code, stripped, without comments and blank lines."""
    lines = []
    for raw in path.read_text().splitlines():
        line = raw.split("//", 1)[0].strip()
        if line:
            lines.append(line)
    return lines


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    root = Path(sys.argv[1])
    released_path = root / RELEASED
    copy_path = root / BENCH_COPY
    for path in (released_path, copy_path):
        if not path.is_file():
            print(f"check_bench_model: {path} is missing")
            return 1
    released = code_lines(released_path)
    copy = code_lines(copy_path)
    faults = []
    for tag, i1, i2, j1, j2 in difflib.SequenceMatcher(a=released, b=copy, autojunk=False).get_opcodes():
        if tag in ("delete", "replace"):
            for line in released[i1:i2]:
                faults.append(f"the bench's copy lacks or changes: {line}")
        if tag in ("insert", "replace"):
            for line in copy[j1:j2]:
                if tag == "replace" or line not in COUNT_LINES:
                    faults.append(f"the bench's copy adds: {line}")
    if faults:
        for fault in faults:
            print(f"check_bench_model: {fault}")
        print(f"check_bench_model: {BENCH_COPY} is not {RELEASED} with the read count alone")
        return 1
    print(f"check_bench_model: {BENCH_COPY} is {RELEASED} ({len(released)} lines of code) with "
          f"{len(copy) - len(released)} lines of the read count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
