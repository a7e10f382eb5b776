#!/bin/sh
# The scan flush must reject a netlist with one scan input of chain 2 tied off
# and one flip-flop of chain 4 on reg_clk: chain 2 as broken in the trace,
# chain 4 as unknown at scan_out in the simulation, the other four passing.
# Usage: tests/cases/scan_bad/run.sh SCRATCH_DIR [ODB]
set -u
scratch=$1
odb=${2:-build/flow/results/ihp-sg13g2/pianette/base/6_final.odb}
here=$(dirname "$0")
python=${PYTHON:-python3}
mkdir -p "$scratch"

if ! $python scripts/scan_flush.py "$odb" --work "$scratch" --trace-only --list "$scratch/chains.txt" \
    > "$scratch/trace.log" 2>&1; then
  cat "$scratch/trace.log"
  echo "scan_bad: the good netlist does not trace, so the bad one cannot be made"
  exit 2
fi
$python "$here/break_chain.py" "$scratch/pianette.v" "$scratch/chains.txt" "$scratch/pianette_bad.v" || exit 2

$python scripts/scan_flush.py --netlist "$scratch/pianette_bad.v" --work "$scratch/bad" > "$scratch/scan_bad.log" 2>&1
status=$?
cat "$scratch/scan_bad.log"
ok=1
[ "$status" -ne 0 ] || { echo "scan_bad: the check passed the broken netlist"; ok=0; }
grep -q '^chain 2: FAIL broken' "$scratch/scan_bad.log" || { echo "scan_bad: chain 2 not failed as broken"; ok=0; }
grep -q '^chain 4: FAIL unknown' "$scratch/scan_bad.log" || { echo "scan_bad: chain 4 not failed as unknown"; ok=0; }
for chain in 0 1 3 5; do
  grep -q "^chain $chain: PASS" "$scratch/scan_bad.log" || { echo "scan_bad: chain $chain did not pass"; ok=0; }
done
grep -q '^SCAN FLUSH FAIL$' "$scratch/scan_bad.log" || { echo "scan_bad: no SCAN FLUSH FAIL line"; ok=0; }
if [ "$ok" -ne 1 ]; then
  exit 1
fi
echo "scan_bad: rejected as expected"
