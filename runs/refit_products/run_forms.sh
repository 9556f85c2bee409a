#!/bin/bash
# Refit product forms

set -u
cd "$(dirname "$0")/../.."

# Each form is a top module and the files that take the place of the RTL's.
# The unit bench holds the term unit as u_term and the solver as u_solver.
trials=runs/refit_products
common="$trials/common/folded_square.sv $trials/common/booth_product.sv $trials/common/carry_save_tree.sv"
solver_rtl="rtl/leading_one.sv rtl/reciprocal.sv"
forms=(
  "term_operator term_unit rtl/term_unit.sv"
  "term_folded_adder term_unit $trials/term_folded_adder/term_unit.sv $common"
  "term_folded term_unit $trials/term_folded/term_unit.sv $common"
  "term_split term_unit $trials/term_split/term_unit.sv $trials/common/split_square.sv"
  "term_booth_adder term_unit $trials/term_booth_adder/term_unit.sv $common"
  "term_booth term_unit $trials/term_booth/term_unit.sv $common"
  "term_folded_booth term_unit $trials/term_folded_booth/term_unit.sv $common"
  "solver_operator fit_solver $solver_rtl rtl/fit_projection.sv rtl/fit_solver.sv"
  "solver_folded_adder fit_solver $solver_rtl $trials/solver_folded_adder/fit_projection.sv $trials/solver_folded_adder/fit_solver.sv $common"
  "solver_folded fit_solver $solver_rtl $trials/solver_folded/fit_projection.sv $trials/solver_folded/fit_solver.sv $common"
  "solver_booth_adder fit_solver $solver_rtl $trials/solver_booth_adder/fit_projection.sv $trials/solver_booth_adder/fit_solver.sv $common"
  "solver_booth fit_solver $solver_rtl $trials/solver_booth/fit_projection.sv $trials/solver_booth/fit_solver.sv $common"
  "solver_signed_square fit_solver $solver_rtl $trials/solver_signed_square/fit_projection.sv rtl/fit_solver.sv"
)

# An effort other than the block's may be given, such as high
effort=${1:-}
out=build/refit_products${effort:+_$effort}
echo "forms: ${#forms[@]}, effort ${effort:-as the block}, reports in $out"
sdc=$trials/unit.sdc
table=$out/forms.txt
mkdir -p "$out"
failed=0

# Check, synthesize and place each form
printf "%-20s %7s %9s %6s %6s %9s | %7s %9s %6s %9s %9s\n" form cells area slack spare power cells area slack power bench > "$table"
for entry in "${forms[@]}"; do
  read -r name top files <<< "$entry"
  dir=$out/$name
  echo "form $name: unit bench"
  # shellcheck disable=SC2086
  if [ "$name" != "${name%_operator}" ]; then
    ARITH_BUILD=$dir/bench scripts/run_arith_bench.sh > "$out/$name.bench.log" 2>&1
  else
    ARITH_BUILD=$dir/bench scripts/run_arith_bench.sh $files > "$out/$name.bench.log" 2>&1
  fi
  status=$?
  bench=$(tail -n 1 "$out/$name.bench.log")
  echo "form $name: $bench"
  [ $status -eq 0 ] || failed=$((failed + 1))

  echo "form $name: synthesis"
  if ! make -s synth-unit UNIT_EFFORT="$effort" UNIT_TOP="$top" UNIT_FILES="$files" UNIT_SDC="$sdc" UNIT_DIR="$dir/synth" \
      > "$out/$name.synth.log" 2>&1; then
    echo "form $name: FAILED in synthesis, see $out/$name.synth.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the netlist on the unit bench, which also gives its activity
  echo "form $name: netlist on the unit bench"
  scope=arith_tb/u_term
  [ "$top" = fit_solver ] && scope=arith_tb/u_solver
  vcd=$dir/netlist_bench/arith.vcd
  ARITH_BUILD=$dir/netlist_bench ARITH_VCD=$vcd scripts/run_arith_bench.sh "$dir/synth/$top.v" "$dir/synth/cells.v" \
    > "$out/$name.netlist_bench.log" 2>&1
  status=$?
  echo "form $name: netlist $(tail -n 1 "$out/$name.netlist_bench.log")"
  [ $status -eq 0 ] || failed=$((failed + 1))

  # Read the activity up to the unit's last output, 10 time steps a cycle
  unit=term
  [ "$top" = fit_solver ] && unit=solver
  last=$(awk -v unit="$unit:" '$1 == unit && $3 == "output" {print $NF}' "$dir/netlist_bench/arith.log")
  if [ -z "$last" ]; then
    echo "form $name: FAILED, the bench gave no last output of the $unit unit"
    failed=$((failed + 1))
    continue
  fi

  echo "form $name: placement, activity up to cycle $last"
  if ! make -s place-unit UNIT_TOP="$top" UNIT_SDC="$sdc" UNIT_DIR="$dir/synth" UNIT_VCD="$vcd" UNIT_SCOPE="$scope" \
      UNIT_VCD_END=$((10 * last)) \
      > "$out/$name.place.log" 2>&1; then
    echo "form $name: FAILED in placement, see $out/$name.place.log"
    failed=$((failed + 1))
    continue
  fi
  rm -f "$vcd"

  # Read the figures, and fail on any that is missing. The bench's clock has a
# period of 10 time steps, which timing reads as 10 ps, so its dynamic power
# is scaled to the 909 ps clock.
  results=$dir/synth/results.txt
  figures=(
    "$(awk '$1 == "cells" {print $2}' "$results")"
    "$(awk '$1 == "area" {print $2}' "$results")"
    "$(awk '$1 == "worst" {printf "%.1f", $3}' "$results")"
    "$(grep -o 'met with [0-9]* ps\|missed by [0-9]* ps' "$dir/synth/synth.log" | sed 's/met with /+/; s/missed by /-/; s/ ps//')"
    "$(awk '$1 == "power" {print $2}' "$results")"
    "$(awk '$1 == "Total" {print $2}' "$dir/synth/place_cells.txt")"
    "$(awk '$1 == "Total" {print $3}' "$dir/synth/place_cells.txt")"
    "$(awk '/worst slack/ {print $4}' "$dir/synth/place_slack.txt")"
    "$(awk '$1 == "Total" {print $5}' "$dir/synth/place_power.txt")"
    "$(awk '$1 == "Total" {printf "%.3e", ($2 + $3) * period / 909 + $4}' period=10 "$dir/synth/place_power_bench.txt")"
  )
  for figure in "${figures[@]}"; do
    if [ -z "$figure" ]; then
      echo "form $name: FAILED, a figure is missing from its reports"
      failed=$((failed + 1))
      continue 2
    fi
  done
  printf "%-20s %7s %9s %6s %6s %9s | %7s %9s %6s %9s %9s\n" "$name" "${figures[@]}" >> "$table"
done

cat "$table"
echo "forms: ${#forms[@]}, failed: $failed"
[ $failed -eq 0 ]
