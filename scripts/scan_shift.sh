#!/usr/bin/env bash
set -euo pipefail

work=${1:?usage: scan_shift.sh WORK_DIR}
level=${LEVEL:?LEVEL must be aut_limb or aut_top}
netlist=${NETLIST:?NETLIST must name the netlist files}
models=${MODELS:?MODELS must name the cell and macro models}

fail() {
  echo "scan-shift: FAIL, $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
read -r -a netlist_files <<< "$netlist"
read -r -a model_files <<< "$models"
for file in tests/scan_shift_tb.sv tests/flop_models.v scripts/scan_trace.tcl "${netlist_files[@]}" "${model_files[@]}"; do
  test -s "$file" || fail "no $file"
done

case $level in
  aut_limb) defines=() ;;
  aut_top) defines=(-DTOP_LEVEL) ;;
  *) fail "no bench for level $level" ;;
esac
mkdir -p "$work"

# chain lengths and inversions from the netlist
trace_status=0
NETLIST=$netlist TOP=$level CHAIN_TABLE=$work/chains.txt \
  openroad -no_init -exit scripts/scan_trace.tcl > "$work/scan_trace.log" 2>&1 || trace_status=$?
grep '^scan-trace:' "$work/scan_trace.log" || true
test -s "$work/chains.txt" || fail "no chain table, see $work/scan_trace.log"

# model copies without the kit's flop primitives, which tests/flop_models.v
# replaces
mkdir -p "$work/models"
sim_models=(tests/flop_models.v)
for file in "${model_files[@]}"; do
  copy=$work/models/$(basename "$file")
  sed -e '/^primitive altos_dff (/,/^endprimitive/d' -e '/^primitive altos_dff_sr_0 (/,/^endprimitive/d' \
    -E -e 's/^(\s*)(altos_dff|altos_dff_sr_0) \(/\1\2 u_state (/' "$file" > "$copy"
  sim_models+=("$copy")
done
grep -q ' u_state (' "${sim_models[@]:1}" || fail "no flop primitive replaced in $models"

# A chain that the trace rejects is still shifted, so that its fault shows
# in simulation as well.
log=$work/scan_shift.log
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tests/scan_shift_tb.sv "${netlist_files[@]}" "${sim_models[@]}" > "$log" 2>&1 \
  || { tail -20 "$log"; fail "iverilog could not build the bench"; }
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" >> "$log" 2>&1 || fail "vvp stopped, see $log"
grep '^scan_shift:' "$log"

failed=""
if [ "$trace_status" -ne 0 ]; then
  failed="the trace"
fi
if ! grep -qx 'scan_shift: PASS' "$log" || grep -q FAIL "$log"; then
  failed="${failed:+$failed and }the shift"
fi
if [ -n "$failed" ]; then
  fail "$failed failed, logs in $work"
fi
echo "scan-shift: PASS"
