#!/bin/bash
# Streams a level's final DEF with the cells' layouts into one GDS.
set -euo pipefail

level=$1
platform=$FLOW_HOME/platforms/asap7
build=build/$level

lefs=(
    "$platform/lef/asap7_tech_1x_201209.lef"
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
    "$platform/lef/fakeregfile_128x64.lef"
)
layouts=(
    "$platform/gds/asap7sc7p5t_28_L_220121a.gds"
    "$platform/gds/asap7sc7p5t_28_SL_220121a.gds"
)
if [ "$level" = jtr_top ]; then
    lefs+=("build/jtr_slice/jtr_slice.lef")
    layouts+=("build/jtr_slice/final.gds")
fi

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written there.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# KLayout joins a path that ends in a segment of a few nm and drops that end's extension, so the
# stream reads a copy without such segments, which add nothing to a wire (flow/def_paths.py).
python3 flow/def_paths.py "$build/final.def" "$build/final_stream.def"

# The register file has no layout in the kit. Its cell stays empty in the stream.
GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name="$level" -rd in_def="$build/final_stream.def" \
    -rd in_files="${layouts[*]}" -rd seal_file="" -rd out_file="$build/final.gds" \
    -rd tech_file="$build/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/final.gds"

# KLayout stamps the library and every cell with the time of the run, so a rerun of an unchanged
# layout gave a new file, and the top's check of the slice's stream then wanted the slice signed
# off again. The dates are cleared to zero, as KLayout writes them when told to leave timestamps out.
python3 flow/gds_dates.py "$build/final.gds"
