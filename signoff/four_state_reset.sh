#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh
# Icarus four-state reset run on a chip netlist
# ============================================================================
#
# four_state_reset.sh NETLIST [WORK]
#
# The kit's cell, pad and SRAM models are read from the PDK as installed. The
# SRAMs use their FUNCTIONAL view.

set -u

fail() {
  echo "FAIL  four-state reset: $*"
  exit 1
}

netlist=${1:-}
project=$(cd "$(dirname "$0")/.." && pwd)
work=${2:-$project/build/checks/four_state}
[ -n "$netlist" ] || fail "usage: four_state_reset.sh NETLIST [WORK]"
[ -r "$netlist" ] || fail "cannot read $netlist"
command -v iverilog >/dev/null || fail "iverilog is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_io/verilog/sg13g2_io.v")
srams=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u)
for sram in $srams; do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
[ -n "$srams" ] && models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# The bond pads of a routed netlist are physical only.
stubs=$work/physical_cells.v
echo 'module bondpad_70x70 (inout pad); endmodule' > "$stubs"
for model in "${models[@]}"; do
  [ -r "$model" ] || fail "cannot read $model"
done

# ----------------------------------------------------------------------------
# DAC divider start states
# ----------------------------------------------------------------------------
# The DAC divider has no reset and starts from whatever its flops power up in.
# Gates keep its unknown state unknown where the RTL case default would clear
# it, so each run forces one start state on the divider flops up to the first
# clk edge, and the check is repeated for all eight.
python3 - "$netlist" "$work/divider_start.v" <<'PYTHON' || fail "the DAC divider flops (dac_phase_q) are not in $netlist"
import re, sys
module, flops = None, []
for line in open(sys.argv[1]):
    found = re.match(r"\s*module\s+(\S+)", line)
    if found:
        module = found.group(1)
    found = re.match(r"\s*sg13g2_\w+\s+(\\?\S*dac_phase_q\[(\d)\]\S*)\s*\(", line)
    if found:
        flops.append((module, found.group(1), int(found.group(2))))
if not flops:
    sys.exit(1)
def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
nets = []
for module, instance, bit in flops:
    path = ["four_state_tb", "dut"]
    inner = re.match(r"\\\w+\$ldg_chip\.(\S+)", module)
    if inner:
        path += [escape(part) for part in inner.group(1).split(".")]
    name = instance + " " if instance.startswith("\\") else instance
    nets.append((".".join(path + [name]) + ".Q", bit))
with open(sys.argv[2], "w") as out:
    out.write("module four_state_start;\n  reg [2:0] start;\n  initial begin\n")
    out.write('    if (!$value$plusargs("divider_start=%d", start)) start = 3\'d0;\n')
    for net, bit in nets:
        out.write(f"    force {net} = start[{bit}];\n")
    out.write("    @(posedge four_state_tb.clk);\n    #1;\n")
    for net, bit in nets:
        out.write(f"    release {net};\n")
    out.write("  end\nendmodule\n")
print(f"      {len(nets)} DAC divider flops forced at start")
PYTHON

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -s four_state_start -o "$work/four_state.vvp" \
  "$project/tests/four_state_tb.v" "$work/divider_start.v" "$netlist" "${models[@]}" "$stubs" \
  > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "iverilog could not build the netlist (see $work/build.log)"; }

for start in 0 1 2 3 4 5 6 7; do
  log=$work/run_$start.log
  timeout 3600 vvp -n "$work/four_state.vvp" +divider_start=$start > "$log" 2>&1
  status=$?
  echo "      divider start $start: $(grep -E '^(PASS|FAIL)' "$log" | tail -1)"
  if [ $status -ne 0 ] || ! grep -q '^PASS  four-state reset' "$log"; then
    grep '^unknown' "$log" | head -40
    unknown=$(sed -n 's/^unknown \([a-z_0-9]*\) .*/\1/p' "$log" | sort -u | tr '\n' ' ')
    fail "${unknown:+unknown after reset: $unknown}from divider start state $start (see $log)"
  fi
done
echo "PASS  four-state reset: every control output known after reset from all eight DAC divider start states"
