#!/bin/bash
# Fit arithmetic unit bench

set -u
cd "$(dirname "$0")/.."

# A file given on the command line takes the place of the RTL file of the same
# name, so that a trial form or a netlist of a unit runs on the same vectors.
build=${ARITH_BUILD:-build/arith}
units=(as_pkg leading_one reciprocal fit_projection fit_solver term_unit scorer)
files=()
for unit in "${units[@]}"; do
  file=rtl/$unit.sv
  for given in "$@"; do
    case $(basename "$given") in
      "$unit.sv") file=$given ;;
      "$unit.v") file=$given ;;
    esac
  done
  files+=("$file")
done
for given in "$@"; do
  name=$(basename "$given")
  [ -e "rtl/${name%.*}.sv" ] || files+=("$given")
done
files+=(tb/arith_tb.sv)

# Dump a VCD for power when ARITH_VCD names one
trace=()
run_args=()
if [ -n "${ARITH_VCD:-}" ]; then
  trace=(--trace --trace-underscore)
  run_args=("+vcd=$ARITH_VCD")
fi

# Build the bench
mkdir -p "$build"
echo "building the unit bench from ${#files[@]} files: ${files[*]}"
if ! verilator --binary "${trace[@]}" -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module arith_tb -Mdir "$build/obj" -o arith "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "ARITH FAIL: the bench did not build"
  exit 1
fi

# Run it on the committed vectors
echo "running the unit bench, log in $build/arith.log"
"$build/obj/arith" +cases=tests/cases/arith "${run_args[@]}" > "$build/arith.log" 2>&1
status=$?
grep -v '^- ' "$build/arith.log" | grep -E "checked|ARITH|vector" | tail -n 12
last=$(grep -v '^- ' "$build/arith.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "ARITH PASS" ]; then
  echo "ARITH FAIL: exit $status, last line: $last"
  exit 1
fi
