#!/usr/bin/env bash
# CI steps, each with its own log under build/ci; a step fails on a non-zero exit.
set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
# The top's mutant check is the longest step. It gets a job for every core, since the
# other steps end in its first half and leave their cores to it.
cores=$(nproc)
top_jobs=${CI_TOP_JOBS:-$((cores > 8 ? cores : 8))}
lane_jobs=${CI_LANE_JOBS:-4}

passed=0
failed=0
failed_steps=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL  $name  $((SECONDS - start)) s  (log: $logs/$name.log)"
        grep -E '^unit suite .* failed|: 0 passed, [1-9]' "$logs/$name.log" | head -10
        tail -15 "$logs/$name.log"
    fi
}

# Function checks of both levels; the lane is tested through the top bench
signoff_function() {
    signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "$2" --out "build/signoff/ci_$1"
}

# Unit tests of each unit and of the reference model
unit_tests() {
    local status=0
    for suite in ref merge control memory top; do
        bash "tests/unit/$suite/run.sh" || { echo "unit suite $suite failed"; status=1; }
    done
    return $status
}

# Every step side by side; their reports print in order
step signoff_larvikite_sre signoff_function larvikite_sre "$top_jobs" > "$logs/step_top.txt" &
top=$!
step signoff_sre_lane signoff_function sre_lane "$lane_jobs" > "$logs/step_lane.txt" &
lane=$!
step flow make ci-flow > "$logs/step_flow.txt" &
flow=$!
step unit_tests unit_tests > "$logs/step_unit.txt" &
unit=$!
wait $top $lane $flow $unit

for name in top lane flow unit; do
    cat "$logs/step_$name.txt"
    # The first line is the step's verdict; a failed step's log tail may hold PASS lines too
    head -1 "$logs/step_$name.txt" | grep -q '^PASS' && passed=$((passed + 1)) || {
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
    }
done

for name in larvikite_sre sre_lane; do
    grep -h '^SIGNOFF' "$logs/signoff_$name.log" || true
done
[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
