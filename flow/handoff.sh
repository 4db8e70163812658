#!/usr/bin/env bash
set -euo pipefail

step=$1
handoff=$HANDOFF_DIR
build=${BUILD_DIR:-build}

# COLLECT
# Copies, not links, so that a later build cannot change what was handed off.
collect() {
    local level=$1 source=$2 name=$3
    if [ ! -s "$source" ]; then
        echo "HANDOFF FAIL: $source is missing or empty"
        exit 1
    fi
    if [ "$source" -ot "$build/$level/final.odb" ]; then
        echo "HANDOFF FAIL: $source is older than $build/$level/final.odb"
        exit 1
    fi
    cp "$source" "$handoff/$level/$name"
}

if [ "$step" = collect ]; then
    rm -rf "$handoff"
    for level in $LEVELS; do
        mkdir -p "$handoff/$level"
        collect "$level" "$build/$level/final.gds" "$level.gds"
        collect "$level" "$build/$level/$level.lef" "$level.lef"
        collect "$level" "$build/$level/final.v" "$level.v"
        collect "$level" "$build/$level/final.spef" "$level.spef"
        for view in $VIEWS; do
            collect "$level" "$build/$level/${level}_$view.lib" "${level}_$view.lib"
        done
        for view in $OPTIONAL_VIEWS; do
            if [ -e "$build/$level/${level}_$view.lib" ]; then
                collect "$level" "$build/$level/${level}_$view.lib" "${level}_$view.lib"
            fi
        done
        for mode in $MODES; do
            collect "$level" "$SDC_DIR/${level}_$mode.sdc" "${level}_$mode.sdc"
        done
    done
    exit 0
fi

# MANIFEST
# One line a file: its path, level, kind, the corners or mode it serves, size and SHA-256. The kit
# has one set of extraction rules, so one SPEF serves every corner.
if [ "$step" = manifest ]; then
    manifest=$handoff/MANIFEST
    printf "file\tlevel\tkind\tcorner or mode\tbytes\tsha256\n" > "$manifest.new"
    : > "$handoff/SHA256SUMS.new"
    for level in $LEVELS; do
        for file in "$handoff/$level"/*; do
            name=${file##*/}
            case $name in
                *.gds) kind=GDS; serves=all ;;
                *.lef) kind=LEF; serves=all ;;
                *.v) kind=netlist; serves=all ;;
                *.spef) kind=SPEF; serves="slow typical fast" ;;
                *.lib) kind=Liberty; serves=${name#${level}_}; serves=${serves%.lib} ;;
                *.sdc) kind=SDC; serves=${name#${level}_}; serves=${serves%.sdc} ;;
                *) echo "HANDOFF FAIL: $file is no hand-off file"; exit 1 ;;
            esac
            sum=$(sha256sum "$file" | cut -d' ' -f1)
            printf "%s\t%s\t%s\t%s\t%s\t%s\n" "$level/$name" "$level" "$kind" "$serves" "$(stat -c %s "$file")" "$sum" \
                >> "$manifest.new"
            printf "%s  %s\n" "$sum" "$level/$name" >> "$handoff/SHA256SUMS.new"
        done
    done
    mv "$handoff/SHA256SUMS.new" "$handoff/SHA256SUMS"
    mv "$manifest.new" "$manifest"
    echo "HANDOFF: $(($(wc -l < "$manifest") - 1)) files in $handoff, listed in $manifest"
    exit 0
fi

echo "HANDOFF FAIL: no step '$step' (collect, manifest)"
exit 1
