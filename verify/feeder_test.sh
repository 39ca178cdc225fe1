#!/bin/bash
# Feeder unit test

set -u
output=$1
feeder=${2:-rtl/top/feeder.v}
seeds=(${FEEDER_SEEDS:-1 2 3 4 5})
jobs=${THREADS:-4}
sources=(verify/feeder_tb.sv "$feeder" rtl/top/stream_slice.v rtl/common/clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v)

rm -rf "$output"
mkdir -p "$output"

# build in Icarus
echo "feeder test: building $feeder"
if ! iverilog -g2012 -o "$output/feeder.vvp" -s feeder_tb "${sources[@]}" > "$output/build.log" 2>&1; then
    cat "$output/build.log"
    echo "FEEDER TEST FAIL: build"
    exit 1
fi

# run the seeds, $jobs at a time
echo "feeder test: seeds ${seeds[*]}, $jobs at a time"
start=$(date +%s)
printf '%s\n' "${seeds[@]}" | xargs -P "$jobs" -I{} sh -c \
    'vvp -n "$1/feeder.vvp" +seed={} > "$1/seed_{}.log" 2>&1; echo "feeder test: seed {} ended with status $?"' sh "$output"

failed=0
for seed in "${seeds[@]}"; do
    log=$output/seed_$seed.log
    grep -E "checked in|FAIL" "$log" | head -12 | sed "s/^/    seed $seed: /"
    if ! grep -q "^FEEDER PASS seed $seed\$" "$log" || grep -q "FAIL" "$log"; then
        echo "feeder test: seed $seed: FAIL, see $log"
        failed=1
    fi
done
echo "feeder test: ${#seeds[@]} seeds in $(( $(date +%s) - start )) s"

if [ $failed -ne 0 ]; then
    echo "FEEDER TEST FAIL"
    exit 1
fi
echo "FEEDER TEST PASS"
