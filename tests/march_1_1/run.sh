#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh   Testbench march parts on release 1.1's RTL and on the current RTL
# ----------------------------------------------------------------------------
#
# Usage: tests/march_1_1/run.sh [work folder]. README.rst gives the checks.

set -euo pipefail

ROOT=$(realpath "$(dirname "$0")/../..")
HERE=$ROOT/tests/march_1_1
WORK=$(realpath -m "${1:-$ROOT/build/march_1_1}")
SRAM_MODELS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PARTS="outer ingest arrival pass1 pass2 readout idle"
JOBS=4

# ============================================================================
# Sources
# ============================================================================

rm -rf "$WORK"
mkdir -p "$WORK/rtl_1_1" "$WORK/rtl_now"
cd "$ROOT"

# Release 1.1's file list has no march assertions, and its versions of the
# files that release 1.2 changed are kept in release_1_1/rtl
jq '.files -= ["rtl/march_check.sv"]' design.json > "$WORK/design_1_1.json"
for file in $(jq -r '.files[]' "$WORK/design_1_1.json"); do
  kept=release_1_1/rtl/$(basename "$file")
  cp "$([ -f "$kept" ] && echo "$kept" || echo "$file")" "$WORK/rtl_1_1/"
done
patch -s -p1 -d "$WORK/rtl_1_1" < "$HERE/idle_flags.patch"
cp rtl/march_check.sv "$WORK/rtl_1_1/"

# RTL_NOW names another folder of current sources
cp design.json "$WORK/design_now.json"
for file in $(jq -r '.files[]' design.json) rtl/march_check.sv; do
  cp "${RTL_NOW:-rtl}/$(basename "$file")" "$WORK/rtl_now/"
done
if ! grep -q "march_check u_march_check" "$WORK/rtl_now/mantis_core.sv"; then
  echo "the current mantis_core does not instantiate march_check"
  exit 1
fi

# ============================================================================
# Builds, with the sign-off's simulator options and user coverage
# ============================================================================

build() {
  local name=$1
  local files=()
  for file in $(jq -r '.files[]' "$WORK/design_$name.json"); do
    files+=("$WORK/rtl_$name/$(basename "$file")")
  done
  if ! grep -q march_check.sv <<< "${files[*]}"; then
    files+=("$WORK/rtl_$name/march_check.sv")
  fi
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --coverage-user --Mdir "$WORK/obj_$name" --cc --main --exe \
    --prefix Vbench --top-module mantis_tb -o bench --x-initial unique --x-assign unique \
    "$HERE/kit_cells.sv" "$SRAM_MODELS"/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    "$SRAM_MODELS"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$SRAM_MODELS"/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    "$SRAM_MODELS"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v "${files[@]}" tb/mantis_tb.sv \
    > "$WORK/build_$name.log" 2>&1
  make -s -C "$WORK/obj_$name" -f Vbench.mk -j "$JOBS" >> "$WORK/build_$name.log" 2>&1
}

for name in 1_1 now; do
  build "$name" || { echo "build of the $name RTL failed, see $WORK/build_$name.log"; exit 1; }
done

# ============================================================================
# Runs, one part each
# ============================================================================

# The error limit lets a run go on past failed assertions, so that every
# failing check of a part is listed.
run() {
  local name=$1 part=$2
  "$WORK/obj_$name/bench" +test=march +march="$part" +period_ns=9.523 +verilator+error+limit+1000000 \
    +verilator+coverage+file+"$WORK/$name.$part.dat" > "$WORK/$name.$part.log" 2>&1 || true
}

for name in 1_1 now; do
  for part in $PARTS; do
    run "$name" "$part" &
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
      wait -n
    done
  done
done
wait

# ============================================================================
# Report
# ============================================================================

python3 "$HERE/report.py" "$WORK" $PARTS
