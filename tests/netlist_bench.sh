#!/usr/bin/env bash
# ==============================================================================
# netlist_bench.sh : the functional bench on a routed netlist
# ==============================================================================

# netlist_bench.sh NETLIST SOURCE [RUN ...]
#
# Runs the bench of SOURCE (a folder with tb/ and design.json: the repository
# for the base revision, build/eco/src for the ECO revision) on NETLIST, with
# zero delay and every register and memory starting at X. Each run listed in
# SOURCE/design.json runs with the seed of its place in the list, as in the
# four-state RTL runs, unless RUN arguments name the runs. Every beat is
# checked against the bench's model, as on the RTL.
#
# NETLIST_BENCH_DIR is the work folder. NETLIST_BENCH_SIM is the simulator's
# command line from the tool include; it takes the file list, the log, the
# seed and the plusargs as $1 to $4. NETLIST_BENCH_BREAK=1 turns the buffer of
# the output port m_axis_tdata[0] into an inverter in a copy of the netlist,
# which every run must then fail.

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
source=${2:?source folder}
shift 2
work=${NETLIST_BENCH_DIR:-build/netlist_bench}

fail() {
  echo "netlist bench FAIL: $*" >&2
  exit 1
}
source tests/cell_models.sh

[ -n "${NETLIST_BENCH_SIM:-}" ] || fail "NETLIST_BENCH_SIM does not give the simulator command"
simulator=${NETLIST_BENCH_SIM%% *}
command -v "$simulator" > /dev/null || fail "$simulator is not installed"
for file in "$netlist" "$source/design.json" "$source/tb/tmap_model_pkg.sv" "$source/tb/tmap_tb.sv" \
            "$source/tb/fakeram7_256x256_model.v"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

rm -rf "$work"
mkdir -p "$work"

# ==============================================================================
# Netlist and file list
# ==============================================================================

if [ "${NETLIST_BENCH_BREAK:-0}" = 1 ]; then
  # The instance whose Y pin drives the port; its master becomes INVx2.
  python3 - "$netlist" "$work/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cell = re.compile(r'^ (\w+) (\S+) \(([^;]*?)\.Y\(m_axis_tdata\[0\]\)\);', re.M | re.S)
found = cell.search(text)
if not found or not found.group(1).startswith('BUF'):
    sys.exit('netlist bench FAIL: no buffer drives m_axis_tdata[0]')
text = text[:found.start(1)] + 'INVx2_ASAP7_75t_R' + text[found.end(1):]
open(sys.argv[2], 'w').write(text)
print(f'netlist bench: {found.group(2)} ({found.group(1)}) made an inverter')
PY
  netlist=$work/netlist.v
fi

models=$(cell_models "$work" "$netlist") || exit 1
{
  echo "$source/tb/tmap_model_pkg.sv"
  echo "$source/tb/tmap_tb.sv"
  echo "$netlist"
  echo "$models"
  echo "$source/tb/fakeram7_256x256_model.v"
} > "$work/files.f"

# ==============================================================================
# Runs
# ==============================================================================

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$source/design.json" > "$work/runs.txt"
[ -s "$work/runs.txt" ] || fail "$source/design.json lists no bench runs"

status=0
seed=0
count=0
while IFS= read -r run; do
  seed=$((seed + 1))
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qxF "$name"; then
    continue
  fi
  count=$((count + 1))
  log=$work/$name.log
  start=$(date +%s)
  code=0
  bash -c "$NETLIST_BENCH_SIM" netlist_sim "$work/files.f" "$log" "$seed" "$run +period_ns=0.6779" || code=$?
  seconds=$(( $(date +%s) - start ))
  figures=$(grep -h '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  last=$(grep -v '^\s*$' "$log" | grep -v '^\s*Time:' | tail -n 1 || true)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'pass  %-28s %5d s  %s\n' "$name" "$seconds" "$figures"
  else
    printf 'FAIL  %-28s %5d s  %s\n' "$name" "$seconds" "$(grep -m 1 'FAIL' "$log" || echo "exit $code, see $log")"
    status=1
  fi
done < "$work/runs.txt"

[ "$count" -gt 0 ] || fail "no run matched $*"
[ "$status" -eq 0 ] && echo "netlist bench PASS: $count runs" || echo "netlist bench FAIL"
exit $status
