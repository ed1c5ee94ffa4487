# ==============================================================================
# cell_models.sh : cell models for the simulations of a placed or routed netlist
# ==============================================================================

# Sourced by the netlist simulations. cell_models WORK NETLIST writes the LVT
# and SLVT models into WORK, fails when the netlist uses a cell without a
# model, and prints the model files for the simulator's file list. The caller
# defines fail().

cell_model_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cell_model_files=(
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  empty.v
)

cell_models() {
  local work=$1 netlist=$2 file vt missing
  for file in "${cell_model_files[@]/#/$cell_model_dir/}"; do
    [ -s "$file" ] || fail "$file is missing or empty"
  done
  # The kit models only the RVT cells. The LVT and SLVT cells have the same
  # functions, so their models are RVT copies under the other suffixes.
  for vt in L SL; do
    for file in "${cell_model_files[@]}"; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cell_model_dir/$file"
    done > "$work/cells_$vt.v"
  done
  grep -ohE '^\s*module\s+[A-Za-z0-9_]+' "${cell_model_files[@]/#/$cell_model_dir/}" "$work"/cells_*.v \
    | awk '{ print $2 }' | sort -u > "$work/modelled.txt"
  grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s' "$netlist" | awk '{ print $1 }' \
    | sort -u > "$work/masters.txt"
  [ -s "$work/masters.txt" ] || fail "$netlist instantiates no cells of the kit"
  missing=$(comm -23 "$work/masters.txt" "$work/modelled.txt")
  [ -z "$missing" ] || fail "no model for" $missing
  printf '%s\n' "${cell_model_files[@]/#/$cell_model_dir/}" "$work/cells_L.v" "$work/cells_SL.v"
}
