#!/usr/bin/env bash
set -euo pipefail

usage="usage: bist_netlist.sh build SIM_DIR | run SIM_DIR LOG_DIR [PLUSARGS]"
step=${1:?$usage}
sim=${2:?$usage}
level=${LEVEL:?LEVEL must be aut_limb or aut_top}

fail() {
  echo "bist-final: FAIL, $*"
  exit 1
}

case $level in
  aut_limb) defines=() ;;
  aut_top) defines=(-DTOP_LEVEL) ;;
  *) fail "no bench for level $level" ;;
esac

case $step in
  build)
    netlist=${NETLIST:?NETLIST must name the netlist files}
    cells=${CELLS:?CELLS must name the cell models}
    for tool in verilator make g++; do
      command -v "$tool" > /dev/null || fail "no $tool"
    done
    read -r -a netlist_files <<< "$netlist"
    bench=(model/aut_model_pkg.sv tb/aut_tb_pkg.sv tb/fakeram7_256x32.sv tests/bist_netlist_tb.sv)
    for file in "${bench[@]}" tests/flop_models.v "$cells" "${netlist_files[@]}"; do
      test -s "$file" || fail "no $file"
    done
    rm -rf "$sim"
    mkdir -p "$sim"

    # cell models without the kit's flop primitives, which tests/flop_models.v
    # replaces
    sed -e '/^primitive altos_dff (/,/^endprimitive/d' -e '/^primitive altos_dff_sr_0 (/,/^endprimitive/d' \
      -E -e 's/^(\s*)(altos_dff|altos_dff_sr_0) \(/\1\2 u_state (/' "$cells" > "$sim/cells.v"
    grep -q ' u_state (' "$sim/cells.v" || fail "no flop primitive replaced in $cells"

    # The specify blocks are ignored and the run is two-state, so state that
    # reset leaves alone starts random rather than unknown.
    verilator --binary -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --x-assign unique --x-initial unique "${defines[@]}" \
      --top-module bist_netlist_tb -Mdir "$sim/obj" -o ../bist_netlist_tb \
      "${bench[@]}" "$sim/cells.v" "${netlist_files[@]}" tests/flop_models.v > "$sim/build.log" 2>&1 \
      || { tail -20 "$sim/build.log"; fail "verilator could not build the bench, see $sim/build.log"; }
    test -x "$sim/bist_netlist_tb" || fail "no simulator in $sim"
    rm -rf "$sim/obj"
    ;;

  run)
    work=${3:?$usage}
    test -x "$sim/bist_netlist_tb" || fail "no simulator in $sim"
    mkdir -p "$work"
    log=$work/bist.log
    "$sim/bist_netlist_tb" +verilator+rand+reset+2 +verilator+seed+7 "${@:4}" > "$log" 2>&1 \
      || fail "the simulation stopped, see $log"
    grep '^bist_netlist:' "$log" | grep -v '^bist_netlist: macro .* passed (' || true

    if ! grep -qx 'bist_netlist: PASS' "$log"; then
      grep -q '^bist_netlist: FAIL' "$log" || fail "no verdict in $log"
      fail "BIST failed on $level, see $log"
    fi
    if grep -q 'ERROR' "$log"; then
      fail "errors in $log"
    fi
    echo "bist-final: PASS"
    ;;

  *) fail "$usage" ;;
esac
