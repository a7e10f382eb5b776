#!/bin/sh
# The route stage's resume must refuse a build whose earlier stages hold no
# stamp: here an empty work folder, where the resume would otherwise stamp a
# route it never checked.
# Usage (project root): tests/cases/resume_bad/run.sh SCRATCH_DIR CONFIG DESIGN_JSON SDC_TCL THREADS
set -u
scratch=$1
rm -rf "$scratch"
mkdir -p "$scratch/results"
${PYTHON:-python3} scripts/stage_stamp.py --root . --work "$scratch" --results "$scratch/results" \
  --config "$2" --design "$3" --sdc-tcl "$4" --threads "$5" resume -- true > "$scratch/resume.log" 2>&1
status=$?
cat "$scratch/resume.log"
if [ "$status" -ne 1 ] || ! grep -q "refused, stage synth is not up to date (no stamp)" "$scratch/resume.log"; then
  echo "resume_bad: the resume did not refuse an unstamped build (status $status)"
  exit 1
fi
if [ -e "$scratch/results/stamps/route.sha256" ]; then
  echo "resume_bad: the resume wrote a route stamp"
  exit 1
fi
echo "resume_bad: refused as expected"
