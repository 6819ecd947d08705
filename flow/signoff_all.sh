#!/usr/bin/env bash
# Whole sign-off of both levels, at the released grade or at the grade named in GRADE

set -uo pipefail
threads=${1:-8}
jobs=${2:-10}
make_command=${MAKE:-make}
grade=${GRADE:-}
suffix=${grade:+-$grade}
block=ldc$suffix
array=ldc_array$suffix
# Each grade's runs, steps and summary stand under its own names
out=build/signoff
steps=$out/steps$suffix
summary=$out/summary$suffix.txt
grade_make=(GRADE="$grade")
grade_vars=()
[ -n "$grade" ] && grade_vars=(-D "grade=$suffix")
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

# Name a row of signoff/pending that keeps an own check of this grade open: NAME/CHECK, as ldc/compare_views
pending_row() {
    awk -v row="$1" '$1 == row { found = 1 } END { exit !found }' signoff/pending
}

# Run one of the project's own checks, with its pending row if it has one
own_check() {
    local name=$1
    shift
    local row=$block/${name//-/_} log=$steps/$name.log begin verdict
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

# Run the sign-off command on one level: configuration, then the name of the design at this grade
level() {
    local config=$1 name=$2 log=$steps/signoff_$2.log begin verdict
    begin=$(date +%s)
    say "$name: signoff run signoff/$config.toml ${grade_vars[*]} -j $jobs --record, log in $log"
    signoff run "signoff/$config.toml" "${grade_vars[@]}" -j "$jobs" --record --out "$out/$name" > "$log" 2>&1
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
say "$block and $array: threads $threads for the layout and own checks, $jobs for each sign-off run"
begin=$(date +%s)
say "layout: started, log in $steps/layout.log"
if ! $make_command "${grade_make[@]}" THREADS="$threads" final views array > "$steps/layout.log" 2>&1; then
    record layout FAIL $(($(date +%s) - begin))
    tail -n 20 "$steps/layout.log"
    exit 1
fi
record layout PASS $(($(date +%s) - begin))

# The block's sign-off, with the own checks beside it
own_checks() {
    own_check check-floorplan $make_command "${grade_make[@]}" THREADS=4 check-floorplan
    own_check check-clock $make_command "${grade_make[@]}" THREADS=4 CLOCK_STAGE=final check-clock
    own_check check-slvt $make_command "${grade_make[@]}" THREADS=4 check-slvt
    own_check check-scan $make_command "${grade_make[@]}" THREADS=4 check-scan
    own_check check-spares $make_command "${grade_make[@]}" THREADS=4 check-spares
    own_check check-base-digest $make_command "${grade_make[@]}" THREADS=4 check-base-digest
    own_check compare-views $make_command "${grade_make[@]}" THREADS=4 compare-views
    own_check array-flat $make_command "${grade_make[@]}" THREADS=4 array-flat
    own_check check-array-rtl $make_command "${grade_make[@]}" THREADS=4 check-array-rtl
    own_check reset-xcheck $make_command "${grade_make[@]}" THREADS=4 ci-sim
    [ $failed -eq 0 ]
}
own_checks &
own_pid=$!
level ldc "$block"

# The array, once the block has passed at its own level
level ldc_array "$array"
wait $own_pid || failed=1

# The metal-only changes on this grade's base: their layout, then their whole sign-off from the patched copy
for netlist in eco/*/netlist.tcl; do
    [ -f "$netlist" ] || continue
    change=$(basename "$(dirname "$netlist")")
    begin=$(date +%s)
    say "$block-$change: layout, log in $steps/eco-$change.log"
    if ! $make_command "${grade_make[@]}" ECO="$change" THREADS="$threads" eco-synth eco-layout eco-final > "$steps/eco-$change.log" 2>&1; then
        record "eco-$change" FAIL $(($(date +%s) - begin))
        failed=1
        continue
    fi
    record "eco-$change" PASS $(($(date +%s) - begin))
    begin=$(date +%s)
    log=$steps/signoff_$block-$change.log
    say "$block-$change: make eco-signoff ECO=$change, log in $log"
    $make_command "${grade_make[@]}" ECO="$change" SIGNOFF_JOBS="$jobs" eco-signoff > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        verdict="FAIL (no verdict, exit $status)"
        failed=1
    elif [ $status -ne 0 ]; then
        failed=1
    fi
    record "$block-$change" "$verdict" $(($(date +%s) - begin))
done

# Summary
echo
echo "Sign-off summary of $block and $array ($(($(date +%s) - started)) s, $threads threads, -j $jobs)"
cat "$summary"
if [ $failed -ne 0 ]; then
    say "FAIL: a step failed, or a pending row no longer matches what failed"
    exit 1
fi
say "every step passed or is open on a row of signoff/pending"
