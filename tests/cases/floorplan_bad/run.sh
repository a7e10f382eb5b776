#!/bin/sh
# The floorplan check must reject a placed database with grid bank 0 turned
# from MX to R0, so that its pins face away from its channel.
# Usage: tests/cases/floorplan_bad/run.sh RESULTS_DIR SCRATCH_DIR [PLACED_ODB]
set -u
results=$1
scratch=$2
here=$(dirname "$0")
mkdir -p "$scratch"
placed=${3:-$results/3_place.odb}
openroad -python -no_init -exit "$here/alter.py" "$placed" "$scratch/3_place_bad.odb" || exit 2
openroad -python -no_init -exit scripts/check_floorplan.py --results "$results" \
  --odb "$scratch/3_place_bad.odb" > "$scratch/check_floorplan_bad.log" 2>&1
status=$?
grep '^FAIL' "$scratch/check_floorplan_bad.log"
if [ "$status" -ne 1 ]; then
  echo "floorplan_bad: the check did not reject the altered database (status $status)"
  exit 1
fi
echo "floorplan_bad: rejected as expected"
