#!/usr/bin/env bash
# Writes a file list of cell and macro models for gate-level simulation: OUT_DIR/models.f
set -euo pipefail

out=${1:?usage: netlist_models.sh OUT_DIR}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  [ -s "$kit/$file" ] || { echo "netlist_models: missing $kit/$file" >&2; exit 1; }
done

# The kit ships RVT models only. The LVT and SLVT cells behave alike, so their modules
# are copied from the RVT files under the other suffix, without the shared primitives.
# The project's models of the clock gate and the tie cells (tests/models) replace the
# kit's ones, under each suffix, since the repair may swap a cell's threshold flavour.
own="ICGx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R"
for cell in $own; do
  [ -s "$root/tests/models/$cell.v" ] || { echo "netlist_models: missing tests/models/$cell.v" >&2; exit 1; }
done
cat "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v \
  | awk -v own=" $own " '/^module /{name=$2; sub(/[ (].*/, "", name); if (index(own, " " name " ")) skip=1}
                         !skip{print} skip && /^endmodule/{skip=0}' > "$out/cells_R.v"
for cell in $own; do
  grep -q "^module $cell" "$out/cells_R.v" && { echo "netlist_models: $cell left in the kit's models" >&2; exit 1; }
done
for vt in L SL; do
  awk '/^module /{keep=1} keep{print} keep && /^endmodule/{keep=0}' "$out/cells_R.v" \
    | sed -E "s/_ASAP7_75t_R([^A-Za-z0-9_]|\$)/_ASAP7_75t_${vt}\1/g" > "$out/cells_$vt.v"
  for cell in $own; do
    sed -E "s/_ASAP7_75t_R([^A-Za-z0-9_]|\$)/_ASAP7_75t_${vt}\1/g" "$root/tests/models/$cell.v" >> "$out/cells_$vt.v"
  done
done
{
  printf '%s\n' "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v"
  ls "$root"/tests/models/*.v
} > "$out/models.f"
