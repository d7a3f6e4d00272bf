#!/bin/sh
# Regenerates the tables of the engine test cases with OpenSTA.
# Usage: generate.sh [OUT_ROOT [CASE...]]. OUT_ROOT defaults to the cases
# folder itself; another root gets a full copy to compare with.
set -e
gen_dir=$(cd "$(dirname "$0")" && pwd)
cases_dir=$(dirname "$gen_dir")
out_root=${1:-$cases_dir}
[ $# -gt 0 ] && shift
cases=${*:-$(cd "$cases_dir" && ls -d */ | tr -d / | grep -v '^gen$')}

for case in $cases; do
  out=$out_root/$case/tables
  rm -rf "$out"
  mkdir -p "$out"
  if [ "$case" = removal ]; then
    tclsh "$gen_dir/removal_spef.tcl" "$out_root/$case"
  fi
  for corner in slow fast; do
    CASE_DIR=$cases_dir/$case CORNER=$corner OUT_DIR=$out \
      sta -no_splash -exit "$gen_dir/export.tcl" > "$out/sta_$corner.log" 2>&1 ||
      { cat "$out/sta_$corner.log"; exit 1; }
    rm -f "$out/sta_$corner.log"
  done
done
