#!/bin/sh
# Broken gather model variants

build=${1:-build/formal/faults}
time_limit=${2:-300}
mkdir -p "$build"
passed=0
failed=0

# Build one variant, run it and look for the expected failure
check() {
  model=$1
  fault=$2
  name=$3
  options=$4
  expected=$5
  resize=${6:-}
  variant=$build/${model}_$name
  echo "model-faults: $model with $name"

  sed -e "s/^  FAULT: 0;/  FAULT: $fault;/" -e "$resize" "formal/$model.m" > "$variant.m"
  if ! rumur --quiet --threads 1 $options --output "$variant.c" "$variant.m" \
     || ! cc -O2 -mcx16 -o "$variant" "$variant.c" -lpthread; then
    echo "model-faults: FAIL $model with $name did not build"
    failed=$((failed + 1))
    return
  fi

  timeout "$time_limit" "$variant" --colour off > "$variant.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "model-faults: FAIL $model with $name found no error"
    failed=$((failed + 1))
  elif [ "$status" -eq 124 ]; then
    echo "model-faults: FAIL $model with $name ran past $time_limit s"
    failed=$((failed + 1))
  elif grep -q -- "$expected" "$variant.log"; then
    echo "model-faults: ok, $name breaks \"$expected\""
    awk -v want="$expected" '
      started && /End of the error trace|violated:|error trace for/ { exit }
      !started && index($0, want) { started = 1; next }
      started && /^Rule / { sub(/^Rule /, "    "); sub(/ fired\.$/, ""); print }
    ' "$variant.log"
    passed=$((passed + 1))
  else
    echo "model-faults: FAIL $model with $name broke something other than \"$expected\""
    sed -n '/error trace for/,+2p' "$variant.log"
    failed=$((failed + 1))
  fi
}

# Messages model
check gather_messages 1 lane_number "" "a return is taken only by the lane that sent its request"
check gather_messages 2 issue_ignores_busy "" "a slot holds at most one request"
check gather_messages 8 request_bank_from_wrong_bits "" "a return matches exactly one outstanding entry"
check gather_messages 3 busy_not_set "" "busy is set while a request of the lane to the bank is in flight"
check gather_messages 4 oldest_takes_return "" "an entry retires the word of the vertex it asked for"
check gather_messages 5 retire_any_filled "" "entries retire in allocation order"
check gather_messages 6 fixed_priority "" "a waiting slot is granted within LANES - 1 grants"
check gather_messages 7 return_keeps_busy "" "deadlock"
check gather_messages 7 return_keeps_busy_liveness "--deadlock-detection off" "liveness property \"every allocated entry can retire\" violated"

# Pipeline model
check gather_pipeline 1 lane_number "" "a return is taken only by the lane that sent its request"
check gather_pipeline 2 issue_ignores_busy "" "a slot holds at most one request"
check gather_pipeline 9 request_bank_from_wrong_bits "" "a return matches exactly one outstanding entry"
check gather_pipeline 3 busy_not_set "" "busy is set while a request of the lane to the bank is in the pipeline"
check gather_pipeline 4 returns_in_issue_order "" "an entry retires the word of the vertex it asked for"
check gather_pipeline 5 retire_lowest_filled "" "entries retire in allocation order"
check gather_pipeline 6 one_clear_per_cycle "" "a lane that holds entries retires one every RETIRE_GAP_LIMIT cycles"
check gather_pipeline 7 read_data_bypass "" "a return takes exactly LATENCY cycles plus its waits in the slot"

# Spacing of 6 claimed, to show that the bypass brings requests 5 apart
spacing='s/^  REQUEST_SPACING: 5;/  REQUEST_SPACING: 6;/'
check gather_pipeline 0 spacing_claim_6 "" "a lane's requests to one bank are REQUEST_SPACING cycles apart or more" "$spacing"

# Overtaking at issue, first reached at DEPTH 3
overtake='s/^  DEPTH: 2;/  DEPTH: 3;/; s/^  ADDRESSES: 2;/  ADDRESSES: 1;/; s/^  CLAIM_IN_ORDER_ISSUE: false;/  CLAIM_IN_ORDER_ISSUE: true;/'
check gather_messages 0 overtaking_depth3 "" "issue follows allocation order" "$overtake"
check gather_pipeline 0 overtaking_depth3 "" "issue follows allocation order" "$overtake"

echo "model-faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
