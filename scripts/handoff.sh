#!/usr/bin/env bash
set -euo pipefail

action=${1:?usage: handoff.sh sdc|check LEVEL MODE}
level=${2:?usage: handoff.sh sdc|check LEVEL MODE}
mode=${3:?usage: handoff.sh sdc|check LEVEL MODE}
set_folder=${HANDOFF:?HANDOFF must name the hand-off folder}
work=${HANDOFF_WORK:?HANDOFF_WORK must name the work folder}

fail() {
  echo "handoff-$action: FAIL $level $mode: $*"
  exit 1
}

case $level in
  aut_limb | aut_top) ;;
  *) fail "no level $level" ;;
esac
case $mode in
  func | shift) ;;
  *) fail "no mode $mode" ;;
esac
mkdir -p "$work"

# Liberty of each corner as the level's flow reads it. The check reads the
# partition's views from the hand-off folder.
views=()
if [ "$action" = check ]; then
  views=(LIMB_VIEWS="$(realpath -m "$set_folder/aut_limb")")
fi
corner_libs() {
  MAKEFLAGS= make --no-print-directory -f "${FLOW_HOME:?}/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$(realpath -m "$work/platform")" "${views[@]}" \
    "print-$1" | sed -n "s/^$1: //p"
}
for corner in SLOW FAST TYPICAL; do
  libs=$(corner_libs "${corner}_LIB_FILES") || fail "the platform gave no ${corner}_LIB_FILES"
  test -n "$libs" || fail "the platform gave no ${corner}_LIB_FILES"
  export "HANDOFF_${corner}_LIBS=$libs"
done
export HANDOFF_LEVEL=$level HANDOFF_MODE=$mode
export HANDOFF_REFERENCE=$work/${level}_$mode.slacks

case $action in
  sdc)
    command -v openroad > /dev/null || fail "no openroad"
    results=${HANDOFF_RESULTS:?HANDOFF_RESULTS must name the results folder of the level}
    for file in "$results/6_final.odb" "$results/6_final.spef" "constraints/$level.$mode.sdc"; do
      test -s "$file" || fail "no $file"
    done
    mkdir -p "$set_folder/$level"
    rm -f "$set_folder/$level/${level}_$mode.sdc" "$HANDOFF_REFERENCE"
    log=$work/${level}_$mode.sdc.log
    status=0
    HANDOFF_ODB=$results/6_final.odb HANDOFF_SPEF=$results/6_final.spef \
      HANDOFF_PROJECT_SDC=constraints/$level.$mode.sdc HANDOFF_SDC=$set_folder/$level/${level}_$mode.sdc \
      openroad -threads 4 -no_init -no_splash -exit scripts/handoff_sdc.tcl > "$log" 2>&1 || status=$?
    ;;
  check)
    command -v sta > /dev/null || fail "no sta"
    name=${HANDOFF_CHECK_NAME:-${level}_$mode}
    log=$work/$name.check.log
    status=0
    HANDOFF_ROOT=${HANDOFF_CHECK_ROOT:-$set_folder} HANDOFF_NETLIST=$set_folder/$level/$level.v \
      HANDOFF_SPEF=$set_folder/$level/$level.spef \
      HANDOFF_SDC=${HANDOFF_CHECK_SDC:-$set_folder/$level/${level}_$mode.sdc} \
      HANDOFF_REPORT=$work/$name.check.rpt \
      sta -threads 4 -no_init -no_splash -exit scripts/handoff_check.tcl > "$log" 2>&1 || status=$?
    ;;
  *)
    fail "no action $action"
    ;;
esac

summary=$(grep "^handoff-$action:" "$log" || true)
test -n "$summary" || fail "the session stopped with status $status before its summary, see $log"
echo "$summary"
if [[ $summary == *": FAIL "* ]]; then
  exit 1
fi
test "$status" -eq 0 || fail "the session exited with status $status after its summary, see $log"
