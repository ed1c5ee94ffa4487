#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift simulation of a placed or routed netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/place/tmap.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
threads=${THREADS:-4}

fail() {
  echo "scan shift FAIL: $*" >&2
  exit 1
}

for file in "$netlist" "$chains" tests/scan_shift_tb.sv tb/fakeram7_256x256_model.v; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
for tool in yosys verilator tclsh; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work"

# ==============================================================================
# Cell models
# ==============================================================================

# Combinational cells and flops come from the kit's Liberty as it lies. The
# flops get a 1 ns clock-to-output, because a flop behind a clock gate sees
# its edge a delta later than one on the port and would otherwise take the
# new value of its neighbour.
libs=$(echo 'source flow/settings.tcl; puts $slow_libs' | tclsh) || fail "cannot read the flow settings"
{
  for lib in $libs; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $work/liberty_cells.v"
} > "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "yosys could not read the Liberty (see $work/cells.log)"
sed -i -E 's/^(\s+\S+) <= /\1 <= #1 /' "$work/liberty_cells.v"

# Clock gates have a state table that the Liberty reader skips, and the
# physical-only cells have no Liberty at all. Both are written here.
masters=$(grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s' "$netlist" | sort -u)
for master in $masters; do
  if grep -q "^module $master(" "$work/liberty_cells.v"; then
    continue
  fi
  case "$master" in
    ICG*)
      cat << EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
      ;;
    TAPCELL* | FILLER* | DECAP*)
      printf 'module %s;\nendmodule\n\n' "$master"
      ;;
    *)
      fail "no model for $master"
      ;;
  esac
done > "$work/extra_cells.v"

# ==============================================================================
# Chain lengths
# ==============================================================================

plusargs=$(awk 'NR > 1 && $1 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $3 }' "$chains")
[ "$(wc -w <<< "$plusargs")" -eq 16 ] || fail "$chains does not list 16 chains"

# ==============================================================================
# Build and run
# ==============================================================================

verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -CFLAGS -O1 \
  --Mdir "$work/obj" -o scan_shift \
  tests/scan_shift_tb.sv "$netlist" "$work/liberty_cells.v" "$work/extra_cells.v" \
  tb/fakeram7_256x256_model.v > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "verilator could not build the bench (see $work/build.log)"; }

"$work/obj/scan_shift" +verilator+rand+reset+2 $plusargs | tee "$work/run.log"
grep -q '^scan shift PASS' "$work/run.log" || fail "see $work/run.log"
