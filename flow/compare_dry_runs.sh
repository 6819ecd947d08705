#!/usr/bin/env bash
# Dry runs of the released targets at two commits
# Usage: flow/compare_dry_runs.sh OLD [NEW]. Each commit is unpacked into the same scratch folder, with no build
# folder, and make -n of each target set is compared line by line, so that only a change of the commands shows.

set -uo pipefail
old=$1
new=${2:-HEAD}
work=$(mktemp -d)
tree=$work/tree
target_sets=(
    "final views array handoff"
    "GRADE=1100 final views array handoff"
    "CHANGE=mask final views array handoff"
    "GRADE=1100 CHANGE=mask final views array handoff"
    "signoff"
    "GRADE=1100 signoff"
    "PARTS=changes signoff"
    "ci-released"
    "GRADE=1100 ci-grade"
)

dry_runs() {
    local rev=$1 out=$2
    rm -rf "$tree"
    mkdir -p "$tree" "$out"
    git archive "$rev" | tar -x -C "$tree"
    local index=0
    for set in "${target_sets[@]}"; do
        # Drop the clock times, durations and Makefile line numbers of the messages
        (cd "$tree" && make -n $set THREADS=8) 2>&1 | sed -E 's/^\[[0-9:]+\]/[time]/; s/\([0-9]+ s\)/(N s)/; s/(Makefile|\.mk):[0-9]+:/\1:N:/' \
            > "$out/$index.txt"
        echo "exit ${PIPESTATUS[0]}" >> "$out/$index.txt"
        index=$((index + 1))
    done
}

echo "compare_dry_runs: $old against $new in $work"
dry_runs "$old" "$work/old"
dry_runs "$new" "$work/new"
status=0
index=0
for set in "${target_sets[@]}"; do
    lines=$(wc -l < "$work/new/$index.txt")
    if diff -u "$work/old/$index.txt" "$work/new/$index.txt" > "$work/$index.diff"; then
        echo "compare_dry_runs: same   make -n $set ($lines lines)"
    else
        echo "compare_dry_runs: DIFFER make -n $set ($lines lines)"
        cat "$work/$index.diff"
        status=1
    fi
    index=$((index + 1))
done
rm -rf "$tree"
exit $status
