#!/bin/sh
# The clock report must fail on a database before the tree, with a SPEF that
# is missing, on a copy of the database after the tree whose SRAMs are
# clocked behind the registers, and at the typical corner on a copy whose
# clock buffers all have the weakest drive.
# Usage: tests/cases/clock_bad/run.sh RESULTS_DIR SCRATCH_DIR
set -u
results=$1
scratch=$2
here=$(dirname "$0")
mkdir -p "$scratch"
failures=0

# expect_failure NAME ODB PATTERN [SPEF], at CORNER (slow unless set)
expect_failure() {
  CLOCK_ODB=$2 CLOCK_CORNER=${CORNER:-slow} CLOCK_SPEF=${4:-} openroad -threads 4 -no_init -exit scripts/clock_report.tcl \
    > "$scratch/$1.log" 2>&1
  status=$?
  grep '^Clock: verdict' "$scratch/$1.log"
  if [ "$status" -eq 0 ] || ! grep -q "^Clock: verdict FAIL.*$3" "$scratch/$1.log"; then
    echo "clock_bad: $1 was not rejected for '$3' (status $status)"
    failures=$((failures + 1))
  else
    echo "clock_bad: $1 rejected as expected"
  fi
}

expect_failure placed "$results/3_place.odb" "no clock tree"
expect_failure no_spef "$results/4_cts.odb" "cannot find" "$scratch/missing.spef"

LATE_IN=$results/4_cts.odb LATE_OUT=$scratch/sram_late.odb \
  openroad -threads 4 -no_init -exit "$here/sram_late.tcl" > "$scratch/sram_late_build.log" 2>&1 || exit 2
grep '^sram_late:' "$scratch/sram_late_build.log"
expect_failure sram_late "$scratch/sram_late.odb" "behind the mean"

SLOW_IN=$results/4_cts.odb SLOW_OUT=$scratch/slow_edges.odb \
  openroad -threads 4 -no_init -exit "$here/slow_edges.tcl" > "$scratch/slow_edges_build.log" 2>&1 || exit 2
grep '^slow_edges:' "$scratch/slow_edges_build.log"
CORNER=typ expect_failure slow_edges "$scratch/slow_edges.odb" "slew at the typical corner"

[ "$failures" -eq 0 ]
