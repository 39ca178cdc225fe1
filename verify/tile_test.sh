#!/bin/bash
# Tile unit test

set -u
output=$1
rtl=${2:-rtl/tile}
seeds=(${TILE_SEEDS:-1 2 3 4 5})
jobs=${THREADS:-4}
sources=(verify/tile_tb.sv "$rtl"/*.v rtl/common/clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v)

rm -rf "$output"
mkdir -p "$output"
if [ ${#seeds[@]} -eq 0 ]; then
    echo "TILE TEST FAIL: no seeds"
    exit 1
fi

# build in Icarus
echo "tile test: building the tile from $rtl"
if [ ! -f "$rtl/gas_tile.v" ]; then
    echo "TILE TEST FAIL: no gas_tile.v in $rtl"
    exit 1
fi
if ! iverilog -g2012 -o "$output/tile.vvp" -s tile_tb "${sources[@]}" > "$output/build.log" 2>&1; then
    cat "$output/build.log"
    echo "TILE TEST FAIL: build"
    exit 1
fi

# run the seeds, $jobs at a time
echo "tile test: seeds ${seeds[*]}, $jobs at a time"
start=$(date +%s)
printf '%s\n' "${seeds[@]}" | xargs -P "$jobs" -I{} sh -c \
    'vvp -n "$1/tile.vvp" +seed={} > "$1/seed_{}.log" 2>&1; echo "tile test: seed {} ended with status $?"' sh "$output"

failed=0
for seed in "${seeds[@]}"; do
    log=$output/seed_$seed.log
    grep -E "writes checked in|coverage|FAIL" "$log" | head -8 | sed "s/^/    seed $seed: /"
    if ! grep -q "^TILE PASS seed $seed\$" "$log" || grep -q "FAIL" "$log"; then
        echo "tile test: seed $seed: FAIL, see $log"
        failed=1
    fi
done
echo "tile test: ${#seeds[@]} seeds in $(( $(date +%s) - start )) s"

if [ $failed -ne 0 ]; then
    echo "TILE TEST FAIL"
    exit 1
fi
echo "TILE TEST PASS"
