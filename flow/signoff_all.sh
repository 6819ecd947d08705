#!/usr/bin/env bash
# Whole sign-off of both levels

set -uo pipefail
threads=${1:-8}
jobs=${2:-10}
make_command=${MAKE:-make}
out=build/signoff
steps=$out/steps
summary=$out/summary.txt
mkdir -p "$steps"
: > "$summary"
failed=0
started=$(date +%s)

say() {
    printf '[%s] signoff: %s\n' "$(date +%H:%M:%S)" "$*"
}

# Report a step's outcome and add it to the summary
record() {
    local name=$1 verdict=$2 seconds=$3
    printf '%-16s %-72s %6d s\n' "$name" "$verdict" "$seconds" >> "$summary"
    say "$name: $verdict ($seconds s)"
}

# Name a row of signoff/pending that keeps an own check open
pending_row() {
    awk -v row="$1" '$1 == row { found = 1 } END { exit !found }' signoff/pending
}

# Run one of the project's own checks, with its pending row if it has one
own_check() {
    local name=$1
    shift
    local row=${name//-/_} log=$steps/$name.log begin verdict
    begin=$(date +%s)
    say "$name: started, log in $log"
    if "$@" > "$log" 2>&1; then
        if pending_row "$row"; then
            verdict="FAIL (passes, but signoff/pending still lists $row)"
            failed=1
        else
            verdict=PASS
        fi
    elif pending_row "$row"; then
        verdict="OPEN (signoff/pending: $row)"
    else
        verdict=FAIL
        failed=1
    fi
    record "$name" "$verdict" $(($(date +%s) - begin))
}

# Run the sign-off command on one level
level() {
    local name=$1 log=$steps/signoff_$1.log begin verdict
    begin=$(date +%s)
    say "$name: signoff run signoff/$name.toml -j $jobs --record, log in $log"
    signoff run "signoff/$name.toml" -j "$jobs" --record --out "$out/$name" > "$log" 2>&1
    local status=$?
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        verdict="FAIL (no verdict, exit $status)"
        failed=1
    elif [ $status -ne 0 ]; then
        failed=1
    fi
    record "$name" "$verdict" $(($(date +%s) - begin))
}

# Layout of the block, its views and the array
say "threads $threads for the layout and own checks, $jobs for each sign-off run"
begin=$(date +%s)
say "layout: started, log in $steps/layout.log"
if ! $make_command THREADS="$threads" final views array > "$steps/layout.log" 2>&1; then
    record layout FAIL $(($(date +%s) - begin))
    tail -n 20 "$steps/layout.log"
    exit 1
fi
record layout PASS $(($(date +%s) - begin))

# The block's sign-off, with the own checks beside it
own_checks() {
    own_check check-floorplan $make_command THREADS=4 check-floorplan
    own_check check-clock $make_command THREADS=4 CLOCK_STAGE=final check-clock
    own_check check-slvt $make_command THREADS=4 check-slvt
    own_check check-scan $make_command THREADS=4 check-scan
    own_check compare-views $make_command THREADS=4 compare-views
    own_check array-flat $make_command THREADS=4 array-flat
    own_check check-array-rtl $make_command THREADS=4 check-array-rtl
    own_check reset-xcheck $make_command THREADS=4 ci-sim
    [ $failed -eq 0 ]
}
own_checks &
own_pid=$!
level ldc

# The array, once the block has passed at its own level
level ldc_array
wait $own_pid || failed=1

# Summary
echo
echo "Sign-off summary ($(($(date +%s) - started)) s, $threads threads, -j $jobs)"
cat "$summary"
if [ $failed -ne 0 ]; then
    say "FAIL: a step failed, or a pending row no longer matches what failed"
    exit 1
fi
say "every step passed or is open on a row of signoff/pending"
