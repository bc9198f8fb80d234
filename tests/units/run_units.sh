#!/bin/bash
# ============================================================================
# run_units.sh
# Builds and runs the sample-path unit testbenches
# ============================================================================
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/sample/units}
THREADS=${THREADS:-3}
ORDERS=${ORDERS:-"5 6 7 8"}
failures=0

cd "$ROOT" || exit 1
mkdir -p "$BUILD"

command -v verilator > /dev/null || { echo "FAIL verilator not found"; exit 1; }

# one build and run per unit and order
run_unit () {
  local name=$1
  local order=$2
  shift 2
  local dir=$BUILD/${name}_o${order}
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "s/parameter int NS_ORDER *= *[0-9]*;/parameter int NS_ORDER = ${order};/" rtl/ldg_pkg.sv > "$dir/ldg_pkg.sv"
  grep -q "NS_ORDER = ${order};" "$dir/ldg_pkg.sv" || { echo "FAIL $name order $order: NS_ORDER not set"; failures=$((failures + 1)); return; }

  if ! verilator --binary -j "$THREADS" --top-module "${name}_tb" -Mdir "$dir/obj" \
       -Wno-fatal -Wno-TIMESCALEMOD "$dir/ldg_pkg.sv" rtl/ldg_coef_pkg.sv "$@" "tests/units/${name}_tb.sv" \
       > "$dir/build.log" 2>&1; then
    echo "FAIL $name order $order: build, see $dir/build.log"
    failures=$((failures + 1))
    return
  fi

  if ! timeout 60 "$dir/obj/V${name}_tb" > "$dir/run.log" 2>&1; then
    tail -5 "$dir/run.log"
    echo "FAIL $name order $order: run, see $dir/run.log"
    failures=$((failures + 1))
    return
  fi

  if ! grep -q "^PASS" "$dir/run.log"; then
    echo "FAIL $name order $order: no PASS line, see $dir/run.log"
    failures=$((failures + 1))
    return
  fi
  grep "^PASS" "$dir/run.log"
}

for order in $ORDERS; do
  run_unit ldg_shaper "$order" rtl/ldg_reset_stage.sv rtl/ldg_shaper.sv
  run_unit ldg_chain "$order" rtl/ldg_reset_stage.sv rtl/ldg_hb_seq.sv rtl/ldg_hb_lane.sv rtl/ldg_cic.sv rtl/ldg_shaper.sv rtl/ldg_dac_out.sv
done

if [ "$failures" -ne 0 ]; then
  echo "UNITS FAIL ($failures)"
  exit 1
fi
echo "UNITS PASS"
