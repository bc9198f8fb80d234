#!/usr/bin/env bash
# ==============================================================================
# run_adapt_units.sh
# Unit tests of tone engine, TDM receiver, correlator, LMS
# ==============================================================================
# Usage: tests/units/run_adapt_units.sh [unit ...]   (from the repository root)

set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/adapt/units}
THREADS=3
UNITS=("$@")
if [ ${#UNITS[@]} -eq 0 ]; then
  UNITS=(ldg_tone ldg_tdm_rx ldg_corr ldg_corr_lookup ldg_lms)
fi

# vectors
python3 model/gen_sine.py || exit 1
python3 tests/cases/units/gen_adapt_vectors.py || exit 1

SYNC=${LDG_SYNC:-rtl/ldg_sync.sv}
if [ ! -f "$SYNC" ]; then
  echo "run_adapt_units: $SYNC missing" >&2
  exit 1
fi

declare -A SOURCES
SOURCES[ldg_tone]="rtl/ldg_reset_stage.sv rtl/ldg_tone.sv"
SOURCES[ldg_tdm_rx]="$SYNC rtl/ldg_reset_stage.sv rtl/ldg_tdm_rx.sv"
SOURCES[ldg_corr]="rtl/ldg_reset_stage.sv rtl/ldg_corr.sv"
SOURCES[ldg_corr_lookup]="rtl/ldg_reset_stage.sv rtl/ldg_corr.sv"
SOURCES[ldg_lms]="rtl/ldg_reset_stage.sv rtl/ldg_lms.sv"

failed=0
for unit in "${UNITS[@]}"; do
  if [ -z "${SOURCES[$unit]+set}" ]; then
    echo "run_adapt_units: unknown unit $unit" >&2
    failed=1
    continue
  fi
  dir=$BUILD/$unit
  rm -rf "$dir"
  mkdir -p "$dir"

  verilator --binary --timing -j $THREADS --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module ${unit}_tb -Mdir "$dir" -o sim \
    ${SOURCES[$unit]} tests/units/${unit}_tb.sv > "$dir/build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$unit: BUILD FAIL (see $dir/build.log)"
    failed=1
    continue
  fi

  timeout 300 "$dir/sim" > "$dir/sim.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$dir/sim.log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -q "Assertion failed" "$dir/sim.log"; then
    echo "$unit: PASS  ($(grep -m1 "^$unit:" "$dir/sim.log"))"
  else
    echo "$unit: FAIL  (exit $status, see $dir/sim.log)"
    tail -n 5 "$dir/sim.log"
    failed=1
  fi
done

exit $failed
