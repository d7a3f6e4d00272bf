#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
threads=${THREADS:-2}
time_limit=${TIME_LIMIT:-300}
name=${1:?usage: run.sh NAME}

# RUN TABLE
row=$(awk -F'\t' -v name="$name" '$1 == name' "$here/runs.tsv")
if [ -z "$row" ]; then
  echo "$name: FAIL, not listed in runs.tsv" >&2
  exit 1
fi
IFS=$'\t' read -r -a field <<< "$row"
source=${field[1]}
expect=${field[2]}

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$build"

# MODEL SOURCE
# Each edit must change the file, so that a stale pattern can never turn a
# mutant back into the unmodified model.
model=$build/$name.m
cp "$here/$source" "$model"
for script in "${field[@]:3}"; do
  sed -e "$script" "$model" > "$model.next"
  if cmp -s "$model" "$model.next"; then
    echo "$name: FAIL, edit matched nothing: $script" >&2
    exit 1
  fi
  mv "$model.next" "$model"
done

# VERIFIER
# A mutant runs on one thread, so that the search order, and with it the
# first error reported, is the same every time.
if [ "$expect" != pass ]; then
  threads=1
fi
rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$model"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

log=$build/$name.log
start=$(date +%s)
status=0
timeout "$time_limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$log" | cut -d' ' -f1 || true)
found=$(grep -a -v 'error trace' "$log" | grep -a -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|^[[:space:]]*deadlock$|read of undefined value|[Ee]rror:' | sed 's/^[[:space:]]*//' || true)
summary="${states:-?} states, $seconds s"

# VERDICT
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, over the time limit of $time_limit s ($log)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -a -q 'No error found' "$log"; then
    echo "$name: pass, $summary"
    exit 0
  fi
  echo "$name: FAIL, ${found:-exit status $status}, $summary ($log)"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -a -q -F "$expect" "$log"; then
  echo "$name: caught, $expect, $summary"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", got ${found:-exit status $status} ($log)"
exit 1
