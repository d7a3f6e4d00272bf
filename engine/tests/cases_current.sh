#!/bin/sh
# The committed tables of tests/cases/engine must be what the generator
# writes with the OpenSTA on this machine.
work=$1
if ! command -v sta > /dev/null; then
  echo "FAIL: sta is not on PATH, the case tables cannot be checked"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
"$TYMPANUM_CASES/gen/generate.sh" "$work" || { echo "FAIL: generate.sh failed"; exit 1; }

failed=0
passed=0
for case_dir in "$work"/*/; do
  case=$(basename "$case_dir")
  for item in tables star.spef wires.spef after.spef; do
    [ -e "$case_dir/$item" ] || continue
    if diff -r "$TYMPANUM_CASES/$case/$item" "$case_dir/$item" > "$work/$case.$item.diff"; then
      passed=$((passed + 1))
      echo "ok: $case/$item is current"
    else
      failed=$((failed + 1))
      echo "FAIL: $case/$item differs from the generator's output"
      head -20 "$work/$case.$item.diff"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
