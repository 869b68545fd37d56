#!/usr/bin/env bash
# Murphi model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD_DIR:-$here/../build/model}
threads=4
limit=300
failed=0

# Install rumur if it is missing
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: installing rumur"
  apt-get install -y rumur >/dev/null 2>&1 || { apt-get update >/dev/null && apt-get install -y rumur >/dev/null; } || {
    echo "model: FAIL rumur could not be installed"
    exit 1
  }
fi

mkdir -p "$out" || exit 1

# Build and run one model; name, source, expected message ("" to expect a pass), overrides
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local model=$out/$name.m
  cp "$source" "$model"
  for setting in "$@"; do
    sed -i "s/^\(  ${setting%%=*}: \)[0-9]*;/\1${setting#*=};/" "$model"
  done

  if ! rumur --quiet --threads $threads --deadlock-detection stuck "$model" -o "$out/$name.c"; then
    echo "model: FAIL $name, rumur could not generate the verifier"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model: FAIL $name, the verifier did not compile"
    failed=1
    return
  fi

  local start=$SECONDS
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | cut -d' ' -f1)
  states=${states:-unknown}

  if [ $status -eq 124 ]; then
    echo "model: FAIL $name ran past $limit s ($out/$name.log)"
    failed=1
  elif [ -z "$expect" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "model: PASS $name, $states states, $seconds s"
    else
      echo "model: FAIL $name, $states states, $seconds s ($out/$name.log)"
      grep -E "Assertion failed|liveness property|deadlock|undefined" "$out/$name.log" | head -3
      failed=1
    fi
  else
    if grep -Eq "$expect" "$out/$name.log"; then
      echo "model: PASS $name finds \"$expect\", $states states, $seconds s"
    else
      echo "model: FAIL $name, expected \"$expect\" ($out/$name.log)"
      failed=1
    fi
  fi
}

echo "model: rumur $(rumur --version 2>&1 | head -1), $threads threads, output in $out"

# Rules as specified
check messages "$here/messages.m" ""
check pipeline "$here/pipeline.m" ""

# Rules as first planned and checks left out, each expected to fail
check messages_fill_plan "$here/messages.m" "pair reads another line" FILL_RULE=0
check messages_install_waits "$here/messages.m" "deadlock" FILL_RULE=2
check messages_flush_plan "$here/messages.m" "done with a pair not written" FLUSH_RULE=0
check messages_flush_last_pair "$here/messages.m" "done with a pair not written|product written to a row that is not resident" FLUSH_RULE=1
check messages_no_raw_guard "$here/messages.m" "refill returned stale data" RAW_GUARD=0
check pipeline_fill_plan "$here/pipeline.m" "pair reads another line" FILL_RULE=0
check pipeline_install_waits "$here/pipeline.m" "liveness property .layer completes. violated" FILL_RULE=2
check pipeline_no_issue_check "$here/pipeline.m" "pair reads another line" ISSUE_CHECK=0
check pipeline_no_skid_check "$here/pipeline.m" "pair reads another line" SKID_CHECK=0
check pipeline_no_cycle2_check "$here/pipeline.m" "pair reads another line" CYCLE2_CHECK=0
check pipeline_no_cycle1_check "$here/pipeline.m" "pair reads another line" CYCLE1_CHECK=0
check pipeline_no_set_check "$here/pipeline.m" "install into a set tagged for another line" SET_CHECK=0
check pipeline_no_valid_bypass "$here/pipeline.m" "entry waits on an MSHR of another line" VALID_BYPASS=0
check pipeline_no_wake_bypass "$here/pipeline.m" "entry waits on an MSHR of another line" WAKE_BYPASS=0
check pipeline_no_miss_share "$here/pipeline.m" "two MSHRs hold one line" MISS_SHARE=0
check pipeline_admit_one "$here/pipeline.m" "window overflow|miss with no free MSHR" ADMIT_RULE=0
check pipeline_early_victim "$here/pipeline.m" "product written to a row that is not resident" VICTIM_RULE=0
check pipeline_no_raw_guard "$here/pipeline.m" "refill returned stale data" RAW_GUARD=0
check pipeline_no_bypass "$here/pipeline.m" "accumulate read a stale sum" OUT_BYPASS=0
check pipeline_hold_past_refill "$here/pipeline.m" "pair leaves cycle 4 without its bank read" HOLD_RULE=0

if [ $failed -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
