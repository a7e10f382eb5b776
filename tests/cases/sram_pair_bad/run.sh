#!/bin/sh
# The SRAM pair DRC must reject two back-to-back macros that abut, since the
# Metal2 line ends of the two macros then stand 0.05 um apart.
# Usage: tests/cases/sram_pair_bad/run.sh SCRATCH_DIR
set -u
scratch=$1
mkdir -p "$scratch"
"${PYTHON_EXE:-python3}" scripts/sram_pair_drc.py --gap 0.0 --out "$scratch" > "$scratch/sram_pair_bad.log" 2>&1
status=$?
grep '^SRAM pair:' "$scratch/sram_pair_bad.log"
if [ "$status" -ne 1 ] || ! grep -q '^SRAM pair: verdict FAIL.* adds [0-9]* violations' "$scratch/sram_pair_bad.log"; then
  echo "sram_pair_bad: the check did not reject the abutting pair (status $status)"
  exit 1
fi
echo "sram_pair_bad: rejected as expected"
