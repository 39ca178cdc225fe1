#!/bin/bash
# Self-tests of the verification scripts

set -u
kind=$1
shift
output=build/verify/selftest_$kind
missed=0
rm -rf "$output"
mkdir -p "$output"

# Run a check on a bad input, and require it to fail with the given message.
expect_failure() {
    local name=$1 message=$2 log=$output/$1.log
    shift 2
    echo "selftest: $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    grep -E "FAIL" "$log" | head -8 | sed 's/^/    /'
    if [ $status -eq 0 ]; then
        echo "selftest: $name: the check passed a bad input: FAIL"
        missed=1
    elif ! grep -qE "$message" "$log"; then
        echo "selftest: $name: the check failed, but without '$message': FAIL"
        missed=1
    else
        echo "selftest: $name: failed as it should: PASS"
    fi
}

# Copy the RTL, and remove one reset from the copy.
bad_rtl() {
    local name=$1 file=$2 block=$3 reset=$4
    local root=$output/$name
    mkdir -p "$root"
    "${VERIFY_PYTHON:-python3}" -c 'import glob, json, sys
for design in sys.argv[1:]:
    for pattern in json.load(open(design))["files"]:
        print("\n".join(sorted(glob.glob(pattern))))' design.json designs/gas_tile.json \
        | sort -u | xargs cp --parents -t "$root"
    sed -i "/$block (/,/);/ s/($reset)/(1'b1)/" "$root/$file"
    if cmp -s "$file" "$root/$file"; then
        echo "selftest: $name: no reset of $block found in $file: FAIL"
        missed=1
    fi
    diff "$file" "$root/$file" | sed 's/^/    /'
}

# Copy the feeder, and change one of its rules in the copy.
bad_feeder() {
    local name=$1 expression=$2
    mkdir -p "$output/$name"
    sed "$expression" rtl/top/feeder.v > "$output/$name/feeder.v"
    if cmp -s rtl/top/feeder.v "$output/$name/feeder.v"; then
        echo "selftest: $name: the edit matched nothing in rtl/top/feeder.v: FAIL"
        missed=1
    fi
    diff rtl/top/feeder.v "$output/$name/feeder.v" | sed 's/^/    /'
}

# Copy the tile's RTL, and change one of its rules in the copy. A module
# named with an instance is copied under a new name for that instance alone.
bad_tile() {
    local name=$1 file=$2 expression=$3 instance=${4:-}
    local root=$output/$name/rtl
    local module reference copy
    module=$(basename "$file" .v)
    reference=$output/$name/$module.v
    copy=$root/$module.v
    mkdir -p "$root"
    cp rtl/tile/*.v "$root"
    if [ -n "$instance" ]; then
        copy=$root/${module}_broken.v
        sed "s/^module $module /module ${module}_broken /" "$file" > "$reference"
        perl -0pi -e "s/\b$module( #\((?:(?!;).)*?\) $instance \()/${module}_broken\1/s" "$root/gas_tile.v"
        if cmp -s rtl/tile/gas_tile.v "$root/gas_tile.v"; then
            echo "selftest: $name: no instance $instance of $module found in rtl/tile/gas_tile.v: FAIL"
            missed=1
        fi
        diff rtl/tile/gas_tile.v "$root/gas_tile.v" | sed 's/^/    /'
    else
        cp "$file" "$reference"
    fi
    sed "$expression" "$reference" > "$copy"
    if cmp -s "$reference" "$copy"; then
        echo "selftest: $name: the edit matched nothing in $file: FAIL"
        missed=1
    fi
    diff "$reference" "$copy" | sed 's/^/    /'
}

case "$kind" in
    four-state)
        bad_rtl vertex_out_slice rtl/top/gas_top.v u_vertex_out_slice core_rst_n
        expect_failure vertex_out_slice "gas_top: vertex_out_tvalid unknown" \
            bash verify/four_state.sh "$output/vertex_out_slice/run" "$output/vertex_out_slice"
        bad_rtl row_queue rtl/tile/gas_tile.v u_row_queue reset_n
        expect_failure row_queue "gas_tile: feed_credit unknown" \
            bash verify/four_state.sh "$output/row_queue/run" "$output/row_queue"
        ;;
    scan-shift)
        simulator=$1
        shift
        "${VERIFY_PYTHON:-python3}" verify/scan_faults.py "$1" "$output" || exit 1
        expect_failure cut "chain [0-9]+ ends after" \
            bash verify/scan_shift.sh gas_tile "$output/cut" "$simulator" "$output/cut.v"
        expect_failure swap "instead of scan_out|on no chain|loops back|forks" \
            bash verify/scan_shift.sh gas_tile "$output/swap" "$simulator" "$output/swap.v"
        expect_failure enable "bits wrong: FAIL" \
            bash verify/scan_shift.sh gas_tile "$output/enable" "$simulator" "$output/enable.v"
        expect_failure late_enable "scan protocol: FAIL: scan_en" \
            bash verify/scan_shift.sh gas_tile "$output/late_enable" "$simulator" "$1" -- +break_protocol=enable
        expect_failure late_input "scan protocol: FAIL: scan_in" \
            bash verify/scan_shift.sh gas_tile "$output/late_input" "$simulator" "$1" -- +break_protocol=input
        ;;
    feeder)
        bad_feeder credit_unchecked "s/>= {2'b00, count})/>= 5'd0)/"
        expect_failure credit_unchecked "slots sent with 0 credits" \
            env FEEDER_SEEDS=1 bash verify/feeder_test.sh "$output/credit_unchecked/run" "$output/credit_unchecked/feeder.v"
        bad_feeder older_ignored "s/(|slots) \& ~(|older_held)/(|slots)/"
        expect_failure older_ignored "holds [0-9a-f]+, expected" \
            env FEEDER_SEEDS=1 bash verify/feeder_test.sh "$output/older_ignored/run" "$output/older_ignored/feeder.v"
        bad_feeder ended_on_entry "s/if (marker_queued \& drained)/if (marker_insert)/"
        expect_failure ended_on_entry "ended is high with [0-7] of 8 end markers sent" \
            env FEEDER_SEEDS=1 bash verify/feeder_test.sh "$output/ended_on_entry/run" "$output/ended_on_entry/feeder.v"
        bad_feeder slot3_wrong_tile "s/slot_send\[3\] \& (owner_chain\[14:12\]/slot_send[3] \& (owner_chain[11:9]/"
        expect_failure slot3_wrong_tile "slot 3 holds [0-9a-f]+, expected" \
            env FEEDER_SEEDS=1 bash verify/feeder_test.sh "$output/slot3_wrong_tile/run" "$output/slot3_wrong_tile/feeder.v"
        bad_feeder in_order "s/assign older_ready\[other\] = (|tile_ready\[8\*other+7 -: 8\])/assign older_ready[other] = occupied[other]/"
        expect_failure in_order "while a tile has been ready" \
            env FEEDER_SEEDS=1 bash verify/feeder_test.sh "$output/in_order/run" "$output/in_order/feeder.v"
        ;;
    tile)
        bad_tile lane0_late_ready rtl/tile/lane_issue.v "s/assign late_ready = ready \& from_head;/assign late_ready = ready \& from_head \& ~(8'd1 << 1);/" u_lane0_issue
        expect_failure lane0_late_ready "lane 0: issued the younger read" \
            bash verify/tile_test.sh "$output/lane0_late_ready/run" "$output/lane0_late_ready/rtl"
        bad_tile residual_kept rtl/tile/apply.v "/end else if (start) begin/{n;s/residual <= 48'd0;/residual <= residual;/}"
        expect_failure residual_kept "residual [0-9a-f]+, expected" \
            bash verify/tile_test.sh "$output/residual_kept/run" "$output/residual_kept/rtl"
        ;;
    *)
        echo "selftest: unknown kind $kind"
        exit 2
        ;;
esac

if [ $missed -ne 0 ]; then
    echo "SELFTEST FAIL"
    exit 1
fi
echo "SELFTEST PASS"
