#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/cell_models.sh OUT_DIR" >&2
  exit 2
fi
out=$1
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
  if [ -z "$file" ]; then
    echo "no $group cell models in $stdcell" >&2
    exit 1
  fi
  models+=("$file")
done
mkdir -p "$out"

# the kit models only the rvt cells, and its lvt and slvt twins share their function, so they
# get renamed copies without the user primitives, which the rvt files already define
for vt in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    "${models[@]}" "$stdcell/empty.v" > "$out/cells_$vt.v"
done

# file list, rvt models read in place
{
  printf '%s\n' "${models[@]}" "$stdcell/empty.v"
  echo "$(cd "$out" && pwd)/cells_L.v"
  echo "$(cd "$out" && pwd)/cells_SL.v"
} > "$out/cells.f"
