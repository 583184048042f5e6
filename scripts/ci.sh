#!/usr/bin/env bash
# Checks of every landing; each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
: > build/ci/results

# Each step appends its verdict to build/ci/results and prints it in one write, so that the two groups below
# can run side by side.
step() {
    local name=$1
    shift
    local started=$SECONDS
    local message
    if "$@" > build/ci/$name.log 2>&1; then
        message="PASS $name ($((SECONDS - started)) s)"
    else
        message="FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:
$(tail -n 15 build/ci/$name.log)"
    fi
    echo "$message"
    echo "${message%%$'\n'*}" >> build/ci/results
}

# a check that must fail on its bad input, and say why
refuses() {
    local reason=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "passed on a bad input"
        return 1
    fi
    echo "$output"
    grep -q -- "$reason" <<< "$output"
}

# function: model, cases, bench, mutants
function_checks() {
    step model python3 -m pytest -q model/test_model.py
    step cases python3 model/make_cases.py --check
    step signoff-function signoff run signoff/maule_trg.toml --only lock,design,bench,coverage,mutants --out build/ci/function
    step fourstate tests/fourstate/run.sh
    step fourstate-refuses refuses "FOURSTATE FAIL" tests/fourstate/run.sh +skip_reset
}

# flow through global placement, and the checks on its database
place_checks() {
    step place make ci-place
    step targets env BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb TARGET_GLOBAL=1 openroad -no_init -exit scripts/check_targets.tcl
    step targets-refuse-orientation refuses "bank 7 is R0" env BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb TARGET_GLOBAL=1 TARGET_BREAK=orientation \
        openroad -no_init -exit scripts/check_targets.tcl
    step targets-refuse-outline refuses "frozen outline" env BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb TARGET_GLOBAL=1 TARGET_BREAK=outline \
        openroad -no_init -exit scripts/check_targets.tcl
    step targets-refuse-chain refuses "chain 5 does not reach" env BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb TARGET_GLOBAL=1 TARGET_BREAK=chain \
        openroad -no_init -exit scripts/check_targets.tcl
}

# The simulations of the first group are single-threaded and the flow of the second takes the flow's threads,
# so the groups run side by side and CI takes about as long as the flow to global placement.
function_checks &
function_group=$!
place_checks
wait $function_group

passed=$(grep -c '^PASS' build/ci/results || true)
failed=$(grep -c '^FAIL' build/ci/results || true)
expected=10
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: $((passed + failed)) of $expected steps gave a verdict"
    exit 1
fi
failures=$(grep '^FAIL' build/ci/results | cut -d' ' -f2 | tr '\n' ' ')
echo "ci: ${failures:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
