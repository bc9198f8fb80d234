#!/usr/bin/env bash
# ============================================================================
# bench_activity.sh
# SAIF activity of bench runs on a chip netlist
# ============================================================================
#
# bench_activity.sh NETLIST WORK TEST [TEST ...]
#
# The bench runs in Verilator with cell models built from the kit's Liberty,
# since Verilator does not run the kit's sequential primitives.

set -u

fail() {
  echo "FAIL  bench activity: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: bench_activity.sh NETLIST WORK TEST [TEST ...]"
netlist=$(realpath -e "$1" 2>/dev/null) || fail "cannot read $1"
work=$(realpath -m "$2")
shift 2
project=$(cd "$(dirname "$0")/.." && pwd)
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for tool in yosys verilator; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
             write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "yosys could not read the cell Liberty (see $work/cells.log)"

# Liberty describes the clock gate by its class alone, so its model is written
# here: a latch open while CLK is low, ANDed with CLK.
cat > "$work/clock_gate.v" <<'VERILOG'
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;
  reg    enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG

cat > "$work/bench_activity.sv" <<'VERILOG'
module bench_activity;
  string activity_file;
  ldg_tb bench ();
  initial begin
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end
endmodule
VERILOG

models=("$work/cells.v" "$work/clock_gate.v" "$kit/sg13g2_io/verilog/sg13g2_io.v")
srams=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u)
for sram in $srams; do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
[ -n "$srams" ] && models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
echo 'module bondpad_70x70 (inout pad); endmodule' > "$work/physical_cells.v"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$project/design.json") || fail "design.json names no bench files"
cd "$project" || fail "cannot enter $project"
verilator --binary --timing --trace-saif -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module bench_activity -Itb --Mdir "$work/obj" -o bench_activity \
  "$work/bench_activity.sv" $bench_files "$netlist" "${models[@]}" "$work/physical_cells.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator could not build the bench (see $work/build.log)"; }

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$project/design.json")
for test_name in "$@"; do
  log=$work/run_$test_name.log
  timeout 7200 "$work/obj/bench_activity" +test=$test_name +activity=$work/$test_name.saif +period_ns=$period > "$log" 2>&1
  status=$?
  tail -3 "$log"
  [ $status -eq 0 ] || fail "the run $test_name ended with status $status (see $log)"
  grep -q '^BENCH PASS' "$log" || fail "the run $test_name did not pass (see $log)"
  [ -s "$work/$test_name.saif" ] || fail "no activity was written for $test_name"
  echo "      $test_name: activity in $work/$test_name.saif"
done
echo "PASS  bench activity: $* on $(basename "$netlist")"
