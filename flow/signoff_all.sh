#!/usr/bin/env bash
# Whole sign-off of both levels, at the released grade or at the grade named in GRADE: the base layout, and each
# metal-only change of eco/ made on it. With DERIVATIVE, the derivative's block and array alone, judged through
# their own configurations, with no change of eco/.
#
# PARTS names what is judged: "base changes" (the default) judges the base and every change side by side;
# "changes" still builds the base and checks it against its committed digest and spare table, but judges only the
# changes, for a release of a change whose base was signed off at an earlier release with the same digest.

set -uo pipefail
threads=${1:-8}
jobs=${2:-10}
parts=${PARTS:-base changes}
make_command=${MAKE:-make}
grade=${GRADE:-}
derivative=${DERIVATIVE:-}
suffix=${grade:+-$grade}${derivative:+-$derivative}
block=ldc$suffix
array=ldc_array$suffix
block_config=signoff/ldc.toml
array_config=signoff/ldc_array.toml
# Each grade's runs, steps and summary stand under its own names
out=build/signoff
steps=$out/steps$suffix
summary=$out/summary$suffix.txt
grade_make=(GRADE="$grade")
grade_vars=()
[ -n "$grade" ] && grade_vars=(-D "grade=$suffix")
if [ -n "$derivative" ]; then
    [ -n "$grade" ] && { echo "signoff: the derivative $derivative takes no grade"; exit 1; }
    grade_make=(DERIVATIVE="$derivative")
    block_config=signoff/$block.toml
    array_config=signoff/$array.toml
    parts=base
fi
mkdir -p "$steps"
: > "$summary"
started=$(date +%s)

say() {
    printf '[%s] signoff: %s\n' "$(date +%H:%M:%S)" "$*"
}

judged() {
    [[ " $parts " == *" $1 "* ]]
}

# Report a step's outcome and add it to the summary
record() {
    local name=$1 verdict=$2 seconds=$3
    printf '%-28s %-72s %6d s\n' "$name" "$verdict" "$seconds" >> "$summary"
    say "$name: $verdict ($seconds s)"
}

# Name a row of signoff/pending that keeps an own check of a design open: NAME/CHECK, as ldc/compare_views
pending_row() {
    awk -v row="$1" '$1 == row { found = 1 } END { exit !found }' signoff/pending
}

# Run one of the project's own checks on a design, with its pending row if it has one; fail if it fails
own_check() {
    local design=$1 name=$2
    shift 2
    local row=$design/${name//-/_} log=$steps/$design-$name.log begin verdict status=0
    begin=$(date +%s)
    say "$design $name: started, log in $log"
    if "$@" > "$log" 2>&1; then
        if pending_row "$row"; then
            verdict="FAIL (passes, but signoff/pending still lists $row)"
            status=1
        else
            verdict=PASS
        fi
    elif pending_row "$row"; then
        verdict="OPEN (signoff/pending: $row)"
    else
        verdict=FAIL
        status=1
    fi
    record "$design $name" "$verdict" $(($(date +%s) - begin))
    return $status
}

# Run a command that ends in the sign-off command's verdict, and judge it from its log
judge() {
    local name=$1 log=$2 begin verdict status
    shift 2
    begin=$(date +%s)
    say "$name: $*, log in $log"
    "$@" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        verdict="FAIL (no verdict, exit $status)"
        status=1
    fi
    record "$name" "$verdict" $(($(date +%s) - begin))
    return $status
}

# Run a build step, and stop the whole run if it fails
build_step() {
    local name=$1 log=$2 begin
    shift 2
    begin=$(date +%s)
    say "$name: started, log in $log"
    if ! "$@" > "$log" 2>&1; then
        record "$name" FAIL $(($(date +%s) - begin))
        tail -n 20 "$log"
        exit 1
    fi
    record "$name" PASS $(($(date +%s) - begin))
}

changes=()
if judged changes; then
    for netlist in eco/*/netlist.tcl; do
        [ -f "$netlist" ] && changes+=("$(basename "$(dirname "$netlist")")")
    done
fi
say "$block: judging '$parts'; changes: ${changes[*]:-none}; threads $threads for the layout and own checks, -j $jobs for each sign-off run"

# The base layout, with its views and array where the base is judged
if judged base; then
    build_step layout "$steps/layout.log" $make_command "${grade_make[@]}" THREADS="$threads" final views array
else
    build_step layout "$steps/layout.log" $make_command "${grade_make[@]}" THREADS="$threads" final
fi

# Each change: the patched copy's synthesis, the change routed on the base, its views and its array
for change in "${changes[@]}"; do
    change_make=("${grade_make[@]}" ECO="$change" CHANGE="$change" THREADS="$threads")
    build_step "layout $block-$change" "$steps/layout-$change.log" \
        bash -c "$make_command ${grade_make[*]} ECO=$change THREADS=$threads eco-synth eco-layout && \
                 $make_command ${change_make[*]} final views array"
done

# The base: its own checks beside the sign-off of the block and then of the array
base_part() {
    local failed=0
    local m=("${grade_make[@]}" THREADS=4)
    (
        status=0
        own_check "$block" check-floorplan $make_command "${m[@]}" check-floorplan || status=1
        own_check "$block" check-spares $make_command "${m[@]}" check-spares || status=1
        own_check "$block" check-base-digest $make_command "${m[@]}" check-base-digest || status=1
        if judged base; then
            own_check "$block" check-clock $make_command "${m[@]}" CLOCK_STAGE=final check-clock || status=1
            own_check "$block" check-slvt $make_command "${m[@]}" check-slvt || status=1
            own_check "$block" check-scan $make_command "${m[@]}" check-scan || status=1
            own_check "$block" compare-views $make_command "${m[@]}" compare-views || status=1
            own_check "$block" array-flat $make_command "${m[@]}" array-flat || status=1
            own_check "$block" check-array-rtl $make_command "${m[@]}" check-array-rtl || status=1
            own_check "$block" reset-xcheck $make_command "${m[@]}" ci-sim || status=1
            if [ -n "$derivative" ]; then
                own_check "$block" check-power-sources $make_command "${m[@]}" check-power-sources || status=1
            fi
        fi
        exit $status
    ) &
    local own=$!
    if judged base; then
        judge "$block" "$steps/signoff_$block.log" \
            signoff run "$block_config" "${grade_vars[@]}" -j "$jobs" --record --out "$out/$block" || failed=1
        judge "$array" "$steps/signoff_$array.log" \
            signoff run "$array_config" "${grade_vars[@]}" -j "$jobs" --record --out "$out/$array" || failed=1
    fi
    wait $own || failed=1
    return $failed
}

# A change: its own checks beside the sign-off of the changed block, from the patched copy, and then of its array
change_part() {
    local change=$1 failed=0
    local name=$block-$change
    local m=("${grade_make[@]}" ECO="$change" CHANGE="$change" THREADS=4)
    (
        status=0
        own_check "$name" check-clock $make_command "${m[@]}" CLOCK_STAGE=final check-clock || status=1
        own_check "$name" check-slvt $make_command "${m[@]}" check-slvt || status=1
        own_check "$name" check-scan $make_command "${m[@]}" check-scan || status=1
        own_check "$name" check-spares $make_command "${m[@]}" check-spares || status=1
        own_check "$name" check-base-digest $make_command "${m[@]}" check-base-digest || status=1
        own_check "$name" compare-views $make_command "${m[@]}" compare-views || status=1
        own_check "$name" array-flat $make_command "${m[@]}" array-flat || status=1
        own_check "$name" check-array-rtl $make_command "${m[@]}" check-array-rtl || status=1
        own_check "$name" reset-xcheck $make_command "${m[@]}" eco-sim || status=1
        exit $status
    ) &
    local own=$!
    judge "$name" "$steps/signoff_$name.log" \
        $make_command "${grade_make[@]}" ECO="$change" SIGNOFF_JOBS="$jobs" eco-signoff || failed=1
    judge "ldc_array$suffix-$change" "$steps/signoff_ldc_array$suffix-$change.log" \
        $make_command "${grade_make[@]}" ECO="$change" SIGNOFF_JOBS="$jobs" eco-array-signoff || failed=1
    wait $own || failed=1
    return $failed
}

pids=()
base_part &
pids+=($!)
for change in "${changes[@]}"; do
    change_part "$change" &
    pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

# Summary
echo
echo "Sign-off summary of $block ('$parts'; $(($(date +%s) - started)) s, $threads threads, -j $jobs)"
cat "$summary"
if [ $failed -ne 0 ]; then
    say "FAIL: a step failed, or a pending row no longer matches what failed"
    exit 1
fi
say "every step passed or is open on a row of signoff/pending"
