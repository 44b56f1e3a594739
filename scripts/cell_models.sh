#!/usr/bin/env bash
# Cell models for every threshold

set -euo pipefail
kit_dir=$1
out_dir=$2
list=$out_dir/cells.f

# Copy the RVT models under the LVT and SLVT names
# The kit has simulation models for its RVT cells only. The other
# thresholds differ in timing alone, so a copy with the module names
# changed stands in for them.
mkdir -p "$out_dir"
: > "$list.new"
count=0
for model in "$kit_dir"/asap7sc7p5t_*_RVT_*.v "$kit_dir"/empty.v; do
    [ -f "$model" ] || { echo "cell_models: $model is missing"; exit 1; }
    echo "$model" >> "$list.new"
    for tag in L SL; do
        copy=$out_dir/$(basename "$model" .v)_$tag.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$model" > "$copy"
        echo "$copy" >> "$list.new"
    done
    count=$((count + 1))
done

# Add the physical cells that have no model
# They have no pins, so an empty module serves a netlist that keeps them.
physical=$out_dir/physical.v
: > "$physical"
for tag in R L SL; do
    for cell in DECAPx2b TAPCELL_WITH_FILLER; do
        printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$tag" >> "$physical"
    done
done
echo "$physical" >> "$list.new"
mv "$list.new" "$list"
echo "cell_models: $count model files, each for RVT, LVT and SLVT, listed in $list"
