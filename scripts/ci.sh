#!/usr/bin/env bash
# ============================================================================
# ci.sh                    Landing checks, one line a step
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants, coverage
# ----------------------------------------------------------------------------

step function signoff run signoff/ohp.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/function
step xcheck bash scripts/xcheck_reset.sh
step dwell make dwell-check
step dwell-bad make dwell-check-bad
step faults make bench-faults
step faults-bad make bench-faults-bad

# ----------------------------------------------------------------------------
# Flow through placement, early sign-off, floorplan targets
# ----------------------------------------------------------------------------

step place make ci-place
step early signoff run signoff/ohp.toml --early build/ohp/3_place.odb --out build/signoff-ci/early
step floorplan python3 scripts/check_floorplan.py build/ohp/3_place.odb

# Chain 0 with two banks re-entered must fail the bank item
floorplan_bad() {
    ln -sf ../ohp/2_1_floorplan.odb build/ci/2_1_floorplan.odb
    DAMAGE_IN=build/ohp/3_place.odb DAMAGE_OUT=build/ci/3_place_bank.odb \
        openroad -no_init -exit tests/cases/damage_bank.tcl || return 1
    ! python3 scripts/check_floorplan.py build/ci/3_place_bank.odb 2>&1 | tee build/ci/check_floorplan_bad.rpt || return 1
    grep '^FAIL  scan banks' build/ci/check_floorplan_bad.rpt
}
step floorplan-bad floorplan_bad

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

step docs python3 scripts/check_docs.py doc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
