#!/usr/bin/env bash
# Stage stamp by content

# usage: stamp.sh STAMP OUTPUT INPUT... -- COMMAND
set -o pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift
command="$*"
name=$(basename "$output")

# hash the inputs
missing=0
for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "stamp: $name needs $input, which does not exist" >&2
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1
hash=$( { printf '%s\n' "$FLOW_STAMP_SETTINGS"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

# skip an unchanged stage
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "stamp: $name is up to date"
    exit 0
fi

# run it and stamp only a success
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
echo "stamp: building $name"
start=$(date +%s)
bash -o pipefail -c "$command" || exit 1
if [ ! -f "$output" ]; then
    echo "stamp: $name was not written" >&2
    exit 1
fi
echo "$hash" > "$stamp"
echo "stamp: $name built in $(( $(date +%s) - start )) s"
