#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# lock, design, bench, coverage and mutants
step function signoff run signoff/tsc.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# synthesis to global placement with its checks, then signoff --early on that database and the floorplan
# rules, on the placed design and on a copy with one macro flipped, which must fail
step place make place-check THREADS="$THREADS"

# four-state reset simulation, and the same bench on a copy whose eq_valid has no reset
step reset-x make reset-x reset-x-fault

# the bench's registers run in four-state simulation, and on a copy of deskew with undriven bits
step bench-x make bench-x bench-x-fault BENCH_X_TESTS=registers

# scan flush through every chain of the placed netlist, and on a copy with two chains crossed
step scan-flush make scan-flush scan-flush-fault CHECK_ODB=build/flow/global_place.odb

# SLVT share and utilization, and on a copy pushed over the SLVT limit
step cells make cell-report cell-report-fault CHECK_ODB=build/flow/global_place.odb

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
