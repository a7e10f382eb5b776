#!/bin/sh
# The grid check must reject a copy of the routed base database with one
# Metal5 VDD strap narrowed by 0.1 um, and pass the unaltered database.
# Usage: tests/cases/eco_grid_bad/run.sh BASE_ODB SCRATCH_DIR
set -u
base=$1
scratch=$2
here=$(dirname "$0")
mkdir -p "$scratch"
openroad -python -no_init -exit "$here/alter.py" "$base" "$scratch/grid_bad.odb" || exit 2

openroad -python -no_init -exit eco/grid_check.py "$base" "$base" > "$scratch/grid_same.log" 2>&1
if [ $? -ne 0 ]; then
  grep '^Grid' "$scratch/grid_same.log"
  echo "eco_grid_bad: the check rejected the unaltered database"
  exit 1
fi

openroad -python -no_init -exit eco/grid_check.py "$base" "$scratch/grid_bad.odb" > "$scratch/grid_bad.log" 2>&1
status=$?
grep '^Grid: FAIL' "$scratch/grid_bad.log"
if [ "$status" -ne 1 ] || ! grep -q '^Grid: FAIL VDD on Metal5' "$scratch/grid_bad.log"; then
  echo "eco_grid_bad: the check did not reject the narrowed strap (status $status)"
  exit 1
fi
echo "eco_grid_bad: rejected as expected"
