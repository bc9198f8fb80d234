#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Icarus scan shift run through every chain
# ============================================================================
#
# scan_shift.sh NETLIST LENGTH0 LENGTH1 LENGTH2 LENGTH3 [WORK]

set -u

fail() {
  echo "FAIL  scan shift: $*"
  exit 1
}

[ $# -ge 5 ] || fail "usage: scan_shift.sh NETLIST LENGTH0 LENGTH1 LENGTH2 LENGTH3 [WORK]"
netlist=$1
lengths=("$2" "$3" "$4" "$5")
project=$(cd "$(dirname "$0")/.." && pwd)
work=${6:-$project/build/checks/scan_shift}
[ -r "$netlist" ] || fail "cannot read $netlist"
for length in "${lengths[@]}"; do
  [[ $length =~ ^[0-9]+$ ]] || fail "chain length '$length' is not a number"
done
command -v iverilog >/dev/null || fail "iverilog is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# The kit's flops switch Q with no delay, so a flop behind a clock gate or a
# tree buffer would sample its neighbour's new value. A run-time copy of the
# cell models gives every Q 0.1 ns.
cells=$work/sg13g2_stdcell_qdelay.v
[ -r "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "cannot read the kit's cell models"
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
grep -q 'buf #(0.1) (Q, ' "$cells" || fail "the flop outputs of the cell models were not found"
models=("$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v")
srams=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u)
for sram in $srams; do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
[ -n "$srams" ] && models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -r "$model" ] || fail "cannot read $model"
done

# The bond pads of a routed netlist are physical only.
stubs=$work/physical_cells.v
echo 'module bondpad_70x70 (inout pad); endmodule' > "$stubs"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$project/tests/scan_shift_tb.v" "$netlist" "${models[@]}" "$stubs" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "iverilog could not build the netlist (see $work/build.log)"; }

timeout 7200 vvp -n "$work/scan_shift.vvp" +length0=${lengths[0]} +length1=${lengths[1]} \
  +length2=${lengths[2]} +length3=${lengths[3]} > "$work/run.log" 2>&1
status=$?
grep -v '^VCD' "$work/run.log" | tail -30
grep -q '^FAIL  scan shift' "$work/run.log" && exit 1
[ $status -eq 0 ] || fail "the simulation ended with status $status (see $work/run.log)"
grep -q '^PASS  scan shift' "$work/run.log" || fail "the testbench gave no verdict (see $work/run.log)"
