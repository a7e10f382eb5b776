#!/bin/sh
# The touched-instance count must reject a copy of the routed base database
# with one standard cell in fifteen moved (6.7%, over the 5% budget), and
# pass the unaltered database with nothing touched.
# Usage: tests/cases/eco_budget_bad/run.sh BASE_ODB SCRATCH_DIR
set -u
base=$1
scratch=$2
here=$(dirname "$0")
mkdir -p "$scratch"
openroad -python -no_init -exit "$here/alter.py" "$base" "$scratch/budget_bad.odb" || exit 2

openroad -python -no_init -exit eco/touched.py "$base" "$base" > "$scratch/budget_same.log" 2>&1
if [ $? -ne 0 ] || ! grep -q '^Touched: total 0,' "$scratch/budget_same.log"; then
  grep '^Touched' "$scratch/budget_same.log"
  echo "eco_budget_bad: the count did not pass the unaltered database with nothing touched"
  exit 1
fi

openroad -python -no_init -exit eco/touched.py "$base" "$scratch/budget_bad.odb" > "$scratch/budget_bad.log" 2>&1
status=$?
grep '^Touched' "$scratch/budget_bad.log"
if [ "$status" -ne 1 ] || ! grep -q '^Touched: FAIL .* exceed the budget' "$scratch/budget_bad.log"; then
  echo "eco_budget_bad: the count did not reject the moved cells (status $status)"
  exit 1
fi
echo "eco_budget_bad: rejected as expected"
