#!/bin/bash
# Directed core reset benches

set -u
cd "$(dirname "$0")/.."

# RTL folder from the argument, build folder from DIRECTED_BUILD
rtl=${1:-rtl}
build=${DIRECTED_BUILD:-build/directed}
period_ns=0.909

# Every case with several cut events, with each core reset where the case
# puts it and 5 cycles later, and the single-cut cases as a check of the bench
resync_runs=()
for name in reset_twice_hits reset_twice_drop reset_hits_cands reset_three_hits reset_three_drop; do
  resync_runs+=("+test=$name +seed=1" "+test=$name +seed=2 +reset_delay=5")
done
resync_runs+=("+test=reset_hits" "+test=reset_cands" "+test=reset_resolve")

# Both resets close together, each case swept in one process, and the first
# case again on a block of three engines
overlap_runs=("reset_overlap_tb +test=overlap_apb_end" "reset_overlap_tb +test=apb_after_core"
              "reset_overlap_tb_3 +test=overlap_apb_end")
total=$((${#resync_runs[@]} + 1 + ${#overlap_runs[@]}))

if [ ! -f "$rtl/as_pkg.sv" ]; then
  echo "no RTL in $rtl"
  echo "0 passed, $total failed"
  exit 1
fi

# Build each bench on the RTL folder, into a folder of its own name or the one given
build_bench() {
  local top=$1
  local folder=${2:-$1}
  local options=("${@:3}")
  local files=("$rtl/as_pkg.sv")
  local file
  for file in "$rtl"/*.sv tb/models/*.sv; do
    [ "$file" != "$rtl/as_pkg.sv" ] && files+=("$file")
  done
  files+=("tb/$top.sv")
  mkdir -p "$build/$folder"
  echo "building $folder from ${#files[@]} files of $rtl"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "${options[@]}" \
      --top-module "$top" -Mdir "$build/$folder/obj" -o bench "${files[@]}" > "$build/$folder/build.log" 2>&1; then
    tail -n 30 "$build/$folder/build.log"
    return 1
  fi
}

if ! build_bench resync_tb || ! build_bench core_reset_apb_tb || ! build_bench reset_overlap_tb \
    || ! build_bench reset_overlap_tb reset_overlap_tb_3 -GENGINES=3; then
  echo "0 passed, $total failed"
  exit 1
fi

passed=0
failed=0
start=$SECONDS

# Judge a run by its exit code and its last line
judge() {
  local name=$1 log=$2 status=$3 seconds=$4
  local last
  # The simulator's own closing report starts with "- " and follows the bench's last line.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($seconds s): $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
  fi
}

# Cases with several cut events
for run in "${resync_runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/resync_tb/$name.log"
  run_start=$SECONDS
  # shellcheck disable=SC2086
  timeout 300 "$build/resync_tb/obj/bench" $run +period_ns=$period_ns > "$log" 2>&1
  judge "resync_tb $name" "$log" $? $((SECONDS - run_start))
done

# SNAPSHOT writes and counter reads across a core reset
log="$build/core_reset_apb_tb/sweep.log"
run_start=$SECONDS
timeout 600 "$build/core_reset_apb_tb/obj/bench" > "$log" 2>&1
status=$?
grep -E '^2c |phase [0-9]+ ps: [0-9]+ points' "$log"
judge "core_reset_apb_tb" "$log" $status $((SECONDS - run_start))

# Resets close together
for run in "${overlap_runs[@]}"; do
  bench=${run%% *}
  args=${run#* }
  name=${args#+test=}
  log="$build/$bench/$name.log"
  run_start=$SECONDS
  # shellcheck disable=SC2086
  timeout 300 "$build/$bench/obj/bench" $args > "$log" 2>&1
  status=$?
  grep '^summary ' "$log"
  judge "$bench $name" "$log" $status $((SECONDS - run_start))
done

echo "all runs took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
