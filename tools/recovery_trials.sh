#!/bin/bash
# Recovery trials: cell choice in synthesis and the router's settings for area
#
# Each trial starts from the release's synthesis settings and layout flow, with
# one change, and runs to the clock tree stage, where placement repair, setup
# repair and hold repair have all had their say. Trials of router settings
# start from the floorplan of the layout in build/pnr, so run 'make final'
# first. Results go to build/trial_NAME/, and a summary line to
# build/trial_NAME/summary.txt.
#
#   tools/recovery_trials.sh NAME...
#
# NAME is one of:
#   spend_slack     laypnr gives setup slack beyond the target to area and power
#   area_price      laypnr's price of area for 1% of period, 0.6% for its 1.2%
#   noise_cures     laypnr's cures of nets that neighbours throw, off; this
#                   trial goes on through detailed routing and its repair,
#                   where the cures also act
#   weak_cells      gatesyn and laypnr may use the xp cells but the xp33 ones
#   weak_cells_all  gatesyn and laypnr may use all xp cells
#   weak_cells_area as weak_cells, synthesis alone, built for area
#   recover_routed  laypnr's power and area recovery on the routed layout,
#                   timed before and after, nothing written back
set -euo pipefail
cd "$(dirname "$0")/.."
top=$PWD
base=$top/build/pnr/results/asap7/ambiguity_solver/base

# Synthesis with tools/synth.tcl changed by the sed expression $2
synthesize() {
  local dir=$1 edit=$2
  mkdir -p "$dir"
  sed -e "$edit" tools/synth.tcl > "$dir/synth.tcl"
  cmp -s tools/synth.tcl "$dir/synth.tcl" && { echo "recovery_trials: $edit changed nothing"; exit 1; }
  local rtl libs database
  database=$(make -s -p -n 2>/dev/null) || true
  rtl=$(sed -n 's/^RTL_FILES := //p' <<< "$database" | sed -n 1p)
  libs=$(sed -n 's/^SYNTH_LIBS := //p' <<< "$database" | sed -n 1p)
  test -n "$rtl" && test -n "$libs" || { echo "recovery_trials: no RTL_FILES or SYNTH_LIBS from make"; exit 1; }
  SYNTH_LIBS="$libs" gatesyn "$dir/synth.tcl" netlist "$dir" constraints/func.sdc $rtl > "$dir/synth.log" 2>&1
  grep -h "FLOW-040" "$dir/synth.log"
}

# A trial folder whose layout starts from build/pnr's floorplan, with the
# Tcl lines $2 ahead of the first global placement, through the stages $3
from_floorplan() {
  local dir=$1 lines=$2 stages=${3:-pnr-place pnr-cts}
  local results=$dir/results/asap7/ambiguity_solver/base
  test -s "$base/2_floorplan.odb" || { echo "recovery_trials: no floorplan in build/pnr, run make final"; exit 1; }
  rm -rf "$dir"
  mkdir -p "$results" "$dir/logs/asap7/ambiguity_solver/base"
  cp "$base"/1_2_yosys.* "$base"/1_synth.* "$base"/2_*.odb "$base"/2_*.sdc "$base"/2_*.tcl "$results/"
  cp build/pnr/flow.sdc "$dir/flow.sdc"
  { echo "$lines"; echo "source $top/flow/output_region.tcl"; } > "$dir/pre_place.tcl"
  { echo "include $top/flow/config.mk"; echo "export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $dir/pre_place.tcl"; } > "$dir/config.mk"
  make --no-print-directory $stages PNR_DIR="$dir" PNR_CONFIG="$dir/config.mk" > "$dir/run.log" 2>&1
}

# A trial folder whose layout starts from its own netlist, with the cells
# that the layout may not use set to $3
from_netlist() {
  local dir=$1 netlist=$2 dont_use=$3
  rm -rf "$dir"
  mkdir -p "$dir"
  { echo "include $top/flow/config.mk"; echo "override export DONT_USE_CELLS = $dont_use"; } > "$dir/config.mk"
  make --no-print-directory pnr-floorplan pnr-place pnr-cts PNR_DIR="$dir" PNR_CONFIG="$dir/config.mk" \
    PNR_NETLIST="$netlist" > "$dir/run.log" 2>&1
}

# One line of figures from a trial folder
summarize() {
  local dir=$1 name=$2
  local logs=$dir/logs/asap7/ambiguity_solver/base
  # A stage that a trial did not reach has no lines
  {
    set +e
    echo "trial $name"
    test -s "$dir/synth/results.txt" && sed -n 's/^\(cells\|area\) /synthesis \1 /p' "$dir/synth/results.txt"
    grep -h "GPL-1013" "$logs/3_3_place_gp.log" 2>/dev/null | sed 's/^/placement repair: /'
    grep -h "^Design area" "$dir/3_place_report.log" 2>/dev/null | sed 's/^/placement: /'
    grep -h "RSZ-0032" "$logs/4_1_cts.log" 2>/dev/null | sed 's/^/tree: /'
    grep -h "^Design area\|^wns max\|^worst slack min" "$dir/4_cts_report.log" 2>/dev/null | sed 's/^/tree: /'
    grep -h "^Design area\|^wns max\|^worst slack min" "$dir/5_route_report.log" 2>/dev/null | sed 's/^/routed: /'
    grep -h "Total wire length =" "$logs/5_2_route.log" 2>/dev/null | tail -n 1 | sed 's/^/routed: /'
    true
  } | tee "$dir/summary.txt"
}

weak_cells_edit='s/^set_dont_use {\*x1p\*_ASAP7\* \*xp\*_ASAP7\* /set_dont_use {*x1p*_ASAP7* *xp33*_ASAP7* HB* /'
weak_cells_all_edit='s/^set_dont_use {\*x1p\*_ASAP7\* \*xp\*_ASAP7\* /set_dont_use {*x1p*_ASAP7* HB* /'

for name in "$@"; do
  dir=$top/build/trial_$name
  echo "recovery_trials: $name in $dir"
  status=0
  case $name in
    spend_slack) from_floorplan "$dir" "set_opt_config -spend_slack 1" || status=$? ;;
    area_price) from_floorplan "$dir" "set_opt_config -area_per_period 0.6" || status=$? ;;
    noise_cures) from_floorplan "$dir" "set_signoff_parts -noise_cures 0" "pnr-place pnr-cts pnr-route" || status=$? ;;
    weak_cells|weak_cells_all)
      edit=${name}_edit
      rm -rf "$dir"
      synthesize "$dir.synth" "${!edit}"
      dont_use='*x1p*_ASAP7* ICG* DFFHQx4* DFFLQx4*'
      test $name = weak_cells && dont_use="*x1p*_ASAP7* *xp33*_ASAP7* $dont_use"
      from_netlist "$dir" "$dir.synth/ambiguity_solver.v" "$dont_use" || status=$?
      mv "$dir.synth" "$dir/synth" ;;
    weak_cells_area)
      rm -rf "$dir"
      synthesize "$dir.synth" "$weak_cells_edit;s/^  synthesize -stages/  synthesize -goal area -stages/"
      mkdir -p "$dir"
      mv "$dir.synth" "$dir/synth" ;;
    recover_routed)
      test -s "$base/6_final.odb" || { echo "recovery_trials: no routed layout in build/pnr, run make final"; exit 1; }
      rm -rf "$dir"
      results=$dir/results/asap7/ambiguity_solver/base
      mkdir -p "$results" "$dir/logs/asap7/ambiguity_solver/base"
      cp "$base"/6_final.odb "$base"/6_final.sdc "$base"/6_final.spef "$results/"
      cp build/pnr/flow.sdc "$dir/flow.sdc"
      make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$top/flow/config.mk" WORK_HOME="$dir" \
        OPENROAD_EXE=/usr/local/bin/laypnr PNR_SDC_FILE="$dir/flow.sdc" SDC_FILE="$dir/flow.sdc" TMPDIR=/tmp \
        run RUN_SCRIPT="$top/tools/recover_routed.tcl" RUN_LOG_NAME_STEM=recover > "$dir/run.log" 2>&1 || status=$?
      grep -h "^recover_routed\|^Design area\|^wns max\|^worst slack\|GRT-1347" "$dir/run.log" | tee "$dir/summary.txt" ;;
    *) echo "recovery_trials: no trial $name"; exit 1 ;;
  esac
  test $name = recover_routed || summarize "$dir" "$name"
  if [ $status -ne 0 ]; then
    echo "recovery_trials: $name stopped with status $status; the end of $dir/run.log:" | tee -a "$dir/summary.txt"
    grep -h "^Error\|^\[ERROR" "$dir/run.log" | tail -n 3 | tee -a "$dir/summary.txt"
  fi
done
