#!/usr/bin/env bash
# Checks of every landing; each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -n 15 build/ci/$name.log
    fi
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
step model python3 -m pytest -q model/test_model.py
step cases python3 model/make_cases.py --check
step signoff-function signoff run signoff/maule_trg.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step fourstate tests/fourstate/run.sh
step fourstate-refuses refuses "FOURSTATE FAIL" tests/fourstate/run.sh +skip_reset

# flow through global placement, and the checks on its database
step place make ci-place
step targets env BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb TARGET_GLOBAL=1 openroad -no_init -exit scripts/check_targets.tcl
step targets-refuse-orientation refuses "bank 7 is R0" env BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb TARGET_GLOBAL=1 TARGET_BREAK=orientation \
    openroad -no_init -exit scripts/check_targets.tcl
step targets-refuse-chain refuses "chain 5 does not reach" env BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb TARGET_GLOBAL=1 TARGET_BREAK=chain \
    openroad -no_init -exit scripts/check_targets.tcl

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
