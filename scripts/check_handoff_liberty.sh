#!/usr/bin/env bash
# Hand-off timing model check, both sides
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 MODEL MODE CORNER [VIEWS] [OUT]" >&2
  exit 2
fi
model=$1
mode=$2
corner=$3
views=${4:-build/handoff}
out=${5:-build/checks/handoff/$(basename "$model" .lib)}
mkdir -p "$out"

# Time the block, then the model, each in a session of its own
for side in block model; do
  log="$out/$side.log"
  status=0
  CHECK_SIDE=$side CHECK_MODEL="$model" CHECK_MODE="$mode" CHECK_CORNER="$corner" CHECK_VIEWS="$views" \
    CHECK_OUT="$out" CHECK_PLATFORM=build/platform/asap7 \
    sta -no_splash -exit -threads 2 scripts/check_handoff_liberty.tcl > "$log" 2>&1 || status=$?
  grep '^check_handoff_liberty:' "$log" || true
  if [ "$status" -ne 0 ]; then
    grep -q '^check_handoff_liberty: FAIL' "$log" || echo "check_handoff_liberty: FAIL the $side side stopped, see $log"
    exit 1
  fi
done
