#!/bin/bash
# Landing checks of both levels, each timed; independent steps run side by side
set -uo pipefail
cd "$(dirname "$0")/.."

# Each tool run takes up to THREADS threads, and up to PARALLEL steps run at once.
THREADS=${THREADS:-8}
PARALLEL=${PARALLEL:-4}
OUT=build/test
mkdir -p "$OUT"

signoff_rtl() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff/$1"
}

# signoff_early LEVEL PLACE_TARGET PLACED_DEF
signoff_early() {
  make "$2" && signoff run "signoff/$1.toml" --early "$3" -j "$THREADS" --out "$OUT/signoff/$1.early"
}

# Steps
# step NAME NEEDS AFTER COMMAND: a step starts once the steps in NEEDS and AFTER have ended.
# If one in NEEDS failed, the step is not run and fails. Steps that build the same layout are
# ordered, so no two make runs build one stage at once.
steps=()
declare -A needs after command
step() {
  steps+=("$1")
  needs[$1]=$2
  after[$1]=$3
  command[$1]=$4
}

# Locked files, and the RTL with its bench and mutants
step lock "" "" "signoff lock"
step rtl-wrp_lane "" "" "signoff_rtl wrp_lane"
step rtl-wrp_top "" "" "signoff_rtl wrp_top"

# Layout flow at full size through routing, and its results
step flow-wrp_lane "" "" "make lane-final lane-views"
step check-flow-lane "flow-wrp_lane" "" "make check-flow-lane"
step flow-wrp_top "flow-wrp_lane" "" "make top-final"
step check-flow-top "flow-wrp_top" "" "make check-flow-top"

# Constraints and taps of each placed level
step early-wrp_lane "" "flow-wrp_lane" "signoff_early wrp_lane lane-place build/wrp_lane/place/wrp_lane.def"
step early-wrp_top "flow-wrp_lane" "flow-wrp_top" "signoff_early wrp_top top-place build/wrp_top/place/wrp_top.def"

# The routed netlists against the RTL
step equivalence-wrp_lane "flow-wrp_lane" "" "make equivalence-lane-final"
step equivalence-wrp_top "flow-wrp_top" "" "make equivalence-top-final"

# Floorplan and scan targets of both placed levels
step targets "flow-wrp_lane" "flow-wrp_top" "make check-targets"

# Long simulations
step sim-frames_full "" "" "make sim-frames_full"
step sim-probe "" "" "make sim-probe"
step sim-probe-hostile "" "" "make sim-probe-hostile"
step sim-credits "" "" "make sim-credits"
step sim-frames-seq "" "" "make sim-frames-seq"
step sim-probe-rule-bad "" "" "make sim-probe-rule-bad"
step eco-compare "" "" "make eco-compare eco-compare-bad eco-order-bad eco-gather-order-bad"

# Scheduler
declare -A state seconds started
declare -A step_of
running=0
remaining=${#steps[@]}
clock_start=$SECONDS

finish() {
  local name=$1 result=$2
  state[$name]=$result
  seconds[$name]=$((SECONDS - ${started[$name]}))
  remaining=$((remaining - 1))
  printf '%6d s  %s %s after %d s\n' $((SECONDS - clock_start)) "$name" "$result" "${seconds[$name]}"
}

while [ $remaining -gt 0 ]; do
  before=$remaining$running
  for name in "${steps[@]}"; do
    [ -z "${state[$name]:-}" ] || continue
    ready=1
    blocked=""
    for other in ${needs[$name]} ${after[$name]}; do
      case ${state[$other]:-} in
        pass) ;;
        fail) [[ " ${needs[$name]} " == *" $other "* ]] && blocked=$other ;;
        *) ready=0 ;;
      esac
    done
    [ $ready -eq 1 ] || continue
    if [ -n "$blocked" ]; then
      started[$name]=$SECONDS
      echo "not run, because $blocked did not pass" > "$OUT/$name.log"
      finish "$name" fail
      continue
    fi
    [ $running -lt "$PARALLEL" ] || continue
    started[$name]=$SECONDS
    state[$name]=running
    printf '%6d s  %s started: %s\n' $((SECONDS - clock_start)) "$name" "${command[$name]}"
    eval "${command[$name]}" < /dev/null > "$OUT/$name.log" 2>&1 &
    step_of[$!]=$name
    running=$((running + 1))
  done
  if [ $running -eq 0 ]; then
    if [ "$before" = "$remaining$running" ]; then
      for name in "${steps[@]}"; do
        if [ -z "${state[$name]:-}" ]; then
          started[$name]=$SECONDS
          echo "not run: a step it waits for is not defined" > "$OUT/$name.log"
          finish "$name" fail
        fi
      done
    fi
    continue
  fi
  wait -n -p ended
  status=$?
  running=$((running - 1))
  finish "${step_of[$ended]}" "$([ $status -eq 0 ] && echo pass || echo fail)"
done

# Logs and summary, in the order of the steps
# A failed equivalence, target or simulation step passes while signoff/pending lists it under
# test.STEP, and a listed step that passes fails until its row is removed. The sign-off steps
# read the list themselves, and the flow checks hold their own rows.
pending_row() {
  [ -f signoff/pending ] && grep -E "^test\.$1([[:space:]]|$)" signoff/pending | head -1
}

passed=0
listed=0
failed=0
for name in "${steps[@]}"; do
  echo
  echo "=== $name: ${command[$name]}"
  cat "$OUT/$name.log"
done
echo
for name in "${steps[@]}"; do
  row=$(pending_row "$name")
  case $name in
    equivalence-* | targets | sim-*) ;;
    *) row="" ;;
  esac
  if [ "${state[$name]}" = pass ] && [ -z "$row" ]; then
    passed=$((passed + 1))
    printf 'PASS  %-20s %6d s\n' "$name" "${seconds[$name]}"
  elif [ "${state[$name]}" = pass ]; then
    failed=$((failed + 1))
    printf 'FAIL  %-20s %6d s  passes, but signoff/pending still lists it: %s\n' "$name" "${seconds[$name]}" "$row"
  elif [ -n "$row" ]; then
    passed=$((passed + 1))
    listed=$((listed + 1))
    printf 'LIST  %-20s %6d s  %s (pending: %s)\n' "$name" "${seconds[$name]}" "$OUT/$name.log" "$row"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-20s %6d s  %s\n' "$name" "${seconds[$name]}" "$OUT/$name.log"
  fi
done
echo "whole run $((SECONDS - clock_start)) s, $listed failed steps listed in signoff/pending"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
