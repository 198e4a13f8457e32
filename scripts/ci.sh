#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step, log it, and count the result
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    tail -n 3 "build/ci/$name.log"
    echo "ci: step $name passed"
    passed=$((passed + 1))
  else
    tail -n 40 "build/ci/$name.log"
    echo "ci: step $name FAILED (log build/ci/$name.log)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# Sign-off checks that need only the sources
step signoff-rtl signoff run signoff/agave_rce.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-rtl

# Four-state reset check, and its failure without a reset
step reset-xcheck scripts/reset_xcheck.sh
step reset-xcheck-selftest scripts/reset_xcheck.sh selftest

# Flow through global placement with its setup checks in every mode
step flow-place make ci-place NUM_CORES="${NUM_CORES:-8}"

# Constraints and taps on the placed database
step signoff-early signoff run signoff/agave_rce.toml --early build/flow/results/asap7/agave_rce/base/3_3_place_gp.odb --out build/ci/signoff-early

# The committed feed points against the ones built from the floorplan, and
# the comparison's failure on a moved point
step feed-points make check-feed-points NUM_CORES="${NUM_CORES:-8}"
step feed-points-selftest make check-feed-points-selftest

# Floorplan check on a bad settings file
step floorplan-selftest make check-floorplan-rejects NUM_CORES="${NUM_CORES:-8}"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
