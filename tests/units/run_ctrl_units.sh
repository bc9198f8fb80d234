#!/usr/bin/env bash
# ==============================================================================
# run_ctrl_units.sh
# Unit tests of ring, run control and memory BIST
# ==============================================================================
# Usage: tests/units/run_ctrl_units.sh [unit ...]   (from any folder)

set -u
cd "$(dirname "$0")/../.."

BUILD=build/ctrl/units
THREADS=3
UNITS=("$@")
if [ ${#UNITS[@]} -eq 0 ]; then
  UNITS=(ctrl_ring ctrl_run ctrl_mbist ctrl_core)
fi

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "run_ctrl_units: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "run_ctrl_units: verilator not found" >&2
  exit 1
fi

# Kit models: SRAM macros in their functional form, standard cells
REF=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM="$REF/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in 256x64 64x64 256x32 256x48; do
  SRAM="$SRAM $REF/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
CELLS="$REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v $REF/sg13g2_stdcell/verilog/sg13g2_udp.v"
WRAPPERS="rtl/ldg_sram_256x64.sv rtl/ldg_sram_64x64.sv rtl/ldg_sram_256x32.sv rtl/ldg_sram_256x48.sv"

declare -A SOURCES
SOURCES[ctrl_ring]="rtl/ldg_pkg.sv rtl/ldg_sync.sv rtl/ldg_reset_stage.sv rtl/ldg_ring.sv"
SOURCES[ctrl_run]="rtl/ldg_pkg.sv rtl/ldg_sync.sv rtl/ldg_reset_stage.sv rtl/ldg_clkmux.sv rtl/ldg_icg.sv rtl/ldg_clkrst.sv rtl/ldg_run_ctrl.sv $CELLS"
SOURCES[ctrl_mbist]="rtl/ldg_pkg.sv rtl/ldg_reset_stage.sv rtl/ldg_mem_arb.sv rtl/ldg_mbist.sv $WRAPPERS $SRAM"
CORE="rtl/ldg_pkg.sv rtl/ldg_coef_pkg.sv"
for file in rtl/*.sv; do
  case $file in
    rtl/ldg_pkg.sv|rtl/ldg_coef_pkg.sv|rtl/ldg_chip.sv) ;;
    *) CORE="$CORE $file" ;;
  esac
done
SOURCES[ctrl_core]="$CORE $SRAM $CELLS"

failed=0
for unit in "${UNITS[@]}"; do
  if [ -z "${SOURCES[$unit]+set}" ]; then
    echo "run_ctrl_units: unknown unit $unit" >&2
    failed=1
    continue
  fi
  dir=$BUILD/$unit
  rm -rf "$dir"
  mkdir -p "$dir"

  verilator --binary --timing -j $THREADS --assert +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-EOFNEWLINE \
    --top-module ${unit}_tb -Mdir "$dir" -o sim \
    ${SOURCES[$unit]} tests/units/${unit}_tb.sv > "$dir/build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$unit: BUILD FAIL (see $dir/build.log)"
    grep -m5 "%Error" "$dir/build.log"
    failed=1
    continue
  fi

  timeout 300 "$dir/sim" > "$dir/sim.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$dir/sim.log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -q -e "Assertion failed" -e "^ERROR" "$dir/sim.log"; then
    echo "$unit: PASS  ($(grep -m1 "^$unit:" "$dir/sim.log"))"
  else
    echo "$unit: FAIL  (exit $status, see $dir/sim.log)"
    grep -m10 -e "^ERROR" -e "Assertion" "$dir/sim.log"
    tail -n 3 "$dir/sim.log"
    failed=1
  fi
done

exit $failed
