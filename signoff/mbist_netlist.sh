#!/usr/bin/env bash
# ============================================================================
# mbist_netlist.sh
# Memory BIST and planted faults on a chip netlist
# ============================================================================
#
# mbist_netlist.sh NETLIST WORK [PLUSARG ...]
#
# The bench's mbist run goes on the netlist: March C- on all ten memories,
# then a stuck bit planted in each memory model in turn, which BIST_RESULT
# must name and a ring readback must find at its word. Extra plusargs go to
# the run, so +stuck=MEMORY,WORD,BIT,LEVEL gives a faulty memory that the run
# does not expect.

set -u

fail() {
  echo "FAIL  memory BIST: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: mbist_netlist.sh NETLIST WORK [PLUSARG ...]"
netlist=$(realpath -e "$1" 2>/dev/null) || fail "cannot read $1"
work=$(realpath -m "$2")
shift 2
project=$(cd "$(dirname "$0")/.." && pwd)
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for tool in yosys verilator python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Verilator does not run the kit's sequential primitives, so the cells come
# from the Liberty functions, as for the bench activity runs.
cells=$work/cells.v
if [ ! -s "$cells" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
               write_verilog -noattr $cells" > "$work/cells.log" 2>&1 \
    || fail "yosys could not read the cell Liberty (see $work/cells.log)"
fi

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
echo 'module bondpad_70x70 (inout pad); endmodule' > "$work/physical_cells.v"

# The memories take the bench's own SRAM models, whose stuck bits the bench
# plants; the kit's functional models would ignore them.
grep -q 'RM_IHPSG13_' "$netlist" || fail "$netlist holds no SRAM macro"
models=("$cells" "$work/clock_gate.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" "$work/physical_cells.v"
        "$project/tb/ldg_sram_fault.sv")
for model in "${models[@]}"; do
  [ -r "$model" ] || fail "cannot read $model"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A build is kept while the netlist and the bench are older than it, so that
# the run with a planted fault reuses the clean run's build.
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$project/design.json") || fail "design.json names no bench files"
binary=$work/obj/mbist_bench
rebuild=1
if [ -x "$binary" ]; then
  newer=$(cd "$project" && find "$netlist" tb design.json -newer "$binary" -type f | head -1)
  [ -z "$newer" ] && rebuild=0
fi
if [ $rebuild -eq 1 ]; then
  cd "$project" || fail "cannot enter $project"
  verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP \
    -DFUNCTIONAL --top-module ldg_tb -Itb --Mdir "$work/obj" -o mbist_bench \
    $bench_files "$netlist" "${models[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "verilator could not build the bench (see $work/build.log)"; }
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$project/design.json") || fail "design.json gives no clock period"
log=$work/run.log
cd "$project" || fail "cannot enter $project"
timeout 3600 "$binary" +test=mbist "$@" +period_ns=$period > "$log" 2>&1
status=$?
grep -E 'March C-|stuck at|BIST_RESULT named|BENCH|Error' "$log" | head -40
grep -q '^BENCH FAIL' "$log" && fail "the mbist run failed on $(basename "$netlist") (see $log)"
[ $status -eq 0 ] || fail "the run ended with status $status (see $log)"
grep -q '^BENCH PASS' "$log" || fail "the mbist run gave no verdict on $(basename "$netlist") (see $log)"
named=$(grep -c 'BIST_RESULT named' "$log")
[ "$named" -eq 10 ] || fail "$named of 10 planted faults were named and found (see $log)"
echo "PASS  memory BIST: March C- passes on all ten memories of $(basename "$netlist"), and a stuck bit in" \
     "each was named by BIST_RESULT and found at its word"
