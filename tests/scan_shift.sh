#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift simulation of a placed or routed netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/final/6_final.v}
chains=${2:-build/place/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan shift FAIL: $*" >&2
  exit 1
}

# SCAN_SIM is the simulator's command line from the tool include. It takes the
# file list, the log and the plusargs as $1, $2 and $3.
[ -n "${SCAN_SIM:-}" ] || fail "SCAN_SIM does not give the simulator command"
simulator=${SCAN_SIM%% *}
command -v "$simulator" > /dev/null || fail "$simulator is not installed"

model_files=(
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  empty.v
)
for file in "$netlist" "$chains" tests/scan_shift_tb.sv tb/fakeram7_256x256_model.v \
            "${model_files[@]/#/$models/}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

rm -rf "$work"
mkdir -p "$work"

# ==============================================================================
# Cell models
# ==============================================================================

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# functions, so their models are RVT copies under the other suffixes.
for vt in L SL; do
  for file in "${model_files[@]}"; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models/$file"
  done > "$work/cells_$vt.v"
done

grep -ohE '^\s*module\s+[A-Za-z0-9_]+' "${model_files[@]/#/$models/}" "$work"/cells_*.v \
  | awk '{ print $2 }' | sort -u > "$work/modelled.txt"
grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s' "$netlist" | awk '{ print $1 }' \
  | sort -u > "$work/masters.txt"
[ -s "$work/masters.txt" ] || fail "$netlist instantiates no cells of the kit"
missing=$(comm -23 "$work/masters.txt" "$work/modelled.txt")
[ -z "$missing" ] || fail "no model for" $missing

{
  echo tests/scan_shift_tb.sv
  echo "$netlist"
  printf '%s\n' "${model_files[@]/#/$models/}"
  echo "$work/cells_L.v"
  echo "$work/cells_SL.v"
  echo tb/fakeram7_256x256_model.v
} > "$work/files.f"

# ==============================================================================
# Chain lengths
# ==============================================================================

plusargs=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $3 }' "$chains")
[ "$(wc -w <<< "$plusargs")" -eq 16 ] || fail "$chains does not list 16 chains"

# ==============================================================================
# Run
# ==============================================================================

status=0
bash -c "$SCAN_SIM" scan_sim "$work/files.f" "$work/run.log" "$plusargs" || status=$?
grep -E '^chain|scan shift|ERROR|FATAL' "$work/run.log" || true
[ "$status" -eq 0 ] || fail "the simulator exited with $status (see $work/run.log)"
grep -q '^scan shift PASS' "$work/run.log" || fail "see $work/run.log"
