#!/usr/bin/env bash
# Compare the committed feed points with the ones built again from the floorplan
# Usage: compare_feed_points.sh COMMITTED REBUILT
set -u
committed=${1:?committed feed points}
rebuilt=${2:?rebuilt feed points}
for file in "$committed" "$rebuilt"; do
  if [ ! -s "$file" ]; then
    echo "check-feed-points: FAIL $file is missing or empty"
    exit 1
  fi
done
count=$(grep -c '^sources\.' "$rebuilt")
if [ "$count" -ne 2 ]; then
  echo "check-feed-points: FAIL $rebuilt holds $count supply lists, not 2"
  exit 1
fi
if ! diff -u "$committed" "$rebuilt"; then
  echo "check-feed-points: FAIL $committed differs from the points built from the floorplan ($rebuilt)"
  exit 1
fi
echo "check-feed-points: PASS $committed equals the points built from the floorplan"
