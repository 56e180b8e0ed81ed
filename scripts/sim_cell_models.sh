#!/bin/bash
set -euo pipefail
output=$1
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=(
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for source in "${sources[@]}"; do
    [ -r "$source" ] || { echo "missing cell model $source" >&2; exit 1; }
done
mkdir -p "$(dirname "$output")"

# The kit ships RVT models only, each file with its own copy of the same
# primitives. Every flavour gets a renamed copy of the cells, and the
# primitives go in once.
#
# Cell outputs have no delay in these models, so a register behind a deeper
# branch of a built clock tree would take the new value of a register on a
# shallower one. Sequential outputs get 20 ps here to keep every edge in
# order, as on silicon.
{
    for flavour in R L SL; do
        for source in "${sources[@]}"; do
            sed -e '/^primitive/,/^endprimitive/d' \
                -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' "$source"
        done
    done
    sed -n '/^primitive/,/^endprimitive/p' "${sources[2]}"
} > "$output.new"
mv "$output.new" "$output"
