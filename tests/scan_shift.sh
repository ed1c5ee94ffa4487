#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift simulation of a placed or routed netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/final/6_final.v}
chains=${2:-build/place/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/scan_shift}

fail() {
  echo "scan shift FAIL: $*" >&2
  exit 1
}
source tests/cell_models.sh

# SCAN_SIM is the simulator's command line from the tool include. It takes the
# file list, the log and the plusargs as $1, $2 and $3.
[ -n "${SCAN_SIM:-}" ] || fail "SCAN_SIM does not give the simulator command"
simulator=${SCAN_SIM%% *}
command -v "$simulator" > /dev/null || fail "$simulator is not installed"

for file in "$netlist" "$chains" tests/scan_shift_tb.sv tb/fakeram7_256x256_model.v; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

rm -rf "$work"
mkdir -p "$work"

# ==============================================================================
# Cell models
# ==============================================================================

models=$(cell_models "$work" "$netlist") || exit 1
{
  echo tests/scan_shift_tb.sv
  echo "$netlist"
  echo "$models"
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
