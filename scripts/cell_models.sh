#!/bin/sh
# ============================================================================
# cell_models.sh    Cell and macro models for netlist simulation
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell

rvt=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v 2> /dev/null) || true
if [ -z "$rvt" ]; then
  echo "cell_models.sh: no cell models in $cells" >&2
  exit 1
fi
mkdir -p "$out"

# The kit models its RVT cells only. The LVT and SLVT cells have the same
# function, so renamed copies are written at run time, outside the repository.
for flavour in L SL; do
  # shellcheck disable=SC2086
  sed -E "s/^(module [A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$flavour/" $rvt > "$out/cells_$flavour.v.new"
  mv "$out/cells_$flavour.v.new" "$out/cells_$flavour.v"
done

# Taps, fill and decap have no signal pins
cat "$platform"/lef/asap7sc7p5t_28_R_1x_*.lef "$platform"/lef/asap7sc7p5t_28_L_1x_*.lef \
    "$platform"/lef/asap7sc7p5t_28_SL_1x_*.lef |
  awk '$1 == "MACRO" && $2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 "; endmodule" }' \
  > "$out/physical_cells.v"
if [ ! -s "$out/physical_cells.v" ]; then
  echo "cell_models.sh: no tap or fill cells in $platform/lef" >&2
  exit 1
fi

for file in $rvt "$out/cells_L.v" "$out/cells_SL.v" "$out/physical_cells.v" \
    "$root/rtl/models/fakeram_256x64.sv" "$root/rtl/models/fakeregfile_128x64.sv" \
    "$root/rtl/models/fakeregfile_64x64.sv"; do
  if [ ! -f "$file" ]; then
    echo "cell_models.sh: missing $file" >&2
    exit 1
  fi
  echo "$file"
done
