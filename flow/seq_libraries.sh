#!/usr/bin/env bash
# Run-time copies of the ASAP7 SEQ libraries for timing sessions
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NLDM_DIR OUT_DIR" >&2
    exit 2
fi
source_dir=$1
out_dir=$2

shopt -s nullglob
files=("$source_dir"/asap7sc7p5t_SEQ_*VT_??_nldm_220123.lib)
if [ ${#files[@]} -eq 0 ]; then
    echo "seq_libraries: no SEQ libraries in $source_dir"
    exit 1
fi

# With the stock 'when' on the clock gates' CLK to GCLK fall arcs, OpenSTA
# passes no clock edge through a gate whose SE or ENA is constant, so every
# register behind a gate is unclocked in scan shift. The condition is removed,
# exactly once in each of the ten ICG cells, so a changed library stops here.
mkdir -p "$out_dir"
for file in "${files[@]}"; do
    copy=$out_dir/$(basename "$file")
    sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$/d}' "$file" > "$copy"
    removed=$(diff "$file" "$copy" | grep -c '^<' || true)
    if [ "$removed" -ne 10 ]; then
        echo "seq_libraries: $file has not exactly ten clock-gate conditions ($removed)"
        exit 1
    fi
done
