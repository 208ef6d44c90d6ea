#!/bin/bash
set -euo pipefail

model=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-build/model}
threads=${THREADS:-4}
mkdir -p "$out"

# Each switch is a constant of the model, 0 by default, that this run sets to 1.
# A run with a BROKEN_ switch passes only when the verifier finds an error.
name=$model
source=$here/$model.m
broken=0
edits=()
for switch in "$@"; do
  grep -q "^  $switch: 0;" "$source" || { echo "FAIL $model: no switch $switch"; exit 1; }
  name=${name}_$switch
  edits+=(-e "s/^  $switch: 0;/  $switch: 1;/")
  if [[ $switch == BROKEN_* ]]; then
    broken=1
  fi
done
if [ $# -gt 0 ]; then
  sed "${edits[@]}" "$source" > "$out/$name.m"
  source=$out/$name.m
fi

rumur --deadlock-detection stuck --pack-state off --threads "$threads" --output "$out/$name.c" "$source"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# The verifier exits non-zero on an error; a time-out is a failure too.
start=$(date +%s)
set +e
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -E "states, .* rules fired" "$out/$name.log" || true
if [ $status -eq 124 ]; then
  echo "FAIL $name: time-out after 300 s"
  exit 1
fi

# BROKEN VARIANT
# Only a property failure counts. An undefined read or a range error is a fault of the model.
if [ $broken -eq 1 ]; then
  reason=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$out/$name.log")
  if [ $status -ne 0 ] && echo "$reason" | grep -qE "^(Assertion failed|invariant .* failed|deadlock|liveness property)"; then
    echo "PASS $name fails as it must ($seconds s): ${reason##*: }"
    exit 0
  fi
  echo "FAIL $name: expected a property failure, got '${reason:-no error}' (log $out/$name.log)"
  exit 1
fi

# CHECKED MODEL
grep -E "^\s+(cover|Invariant|Assertion|Deadlock|Liveness)|failed|error" "$out/$name.log" | grep -v "further liveness" | head -20 || true
if [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
  echo "FAIL $name ($seconds s, log $out/$name.log)"
  exit 1
fi
echo "PASS $name ($seconds s)"
