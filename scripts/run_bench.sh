#!/bin/bash
# Top-level bench runs

set -u
cd "$(dirname "$0")/.."

# bench runs, as sign-off runs them
runs=(
  "+test=smoke"
  "+test=sharing"
  "+test=backpressure +seed=2"
  "+test=malformed"
  "+test=reset_hits"
  "+test=reset_cands"
  "+test=reset_resolve"
  "+test=apb_reset"
  "+test=commit_straddle"
  "+test=workload"
  "+test=trailer_hold"
  "+test=snapshot_reset"
)
period_ns=0.909
build=build/bench

# Build the bench once
mkdir -p "$build"
files=(rtl/as_pkg.sv)
for file in rtl/*.sv tb/models/*.sv; do
  [ "$file" != rtl/as_pkg.sv ] && files+=("$file")
done
files+=(tb/ambiguity_solver_tb.sv)
echo "building the bench from ${#files[@]} files"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ambiguity_solver_tb -Mdir "$build/obj" -o bench "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry and read its last line
passed=0
failed=0
start=$SECONDS
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  run_start=$SECONDS
  # shellcheck disable=SC2086
  "$build/obj/bench" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  # The simulator's own closing report starts with "- " and follows the bench's last line.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - run_start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - run_start)) s): $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done

echo "all runs took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
