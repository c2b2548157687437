#!/usr/bin/env bash
# Murphi protocol models

# run under bash also when called as sh run_models.sh
if [ -z "${BASH_VERSION:-}" ]; then
  exec bash "$0" "$@"
fi

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
build=${BUILD_DIR:-$root/build/protocol}
limit=${MODEL_TIME_LIMIT:-300}
mode=models

# arguments: a set of runs and an output folder, both optional
for argument in "$@"; do
  case $argument in
    models|findings|all) mode=$argument ;;
    -*) echo "usage: $0 [models|findings|all] [output folder]" >&2; exit 2 ;;
    *) build=$argument ;;
  esac
done

# check the tools
for tool in rumur gcc sed grep timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur gcc)" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1
echo "rumur: $(rumur --version 2>&1 | head -n 1)"
echo "build: $build, time limit ${limit} s a run"

failures=0
summary=()

# Runs one configuration of a model. The settings are NAME=VALUE pairs that
# replace constants. expect is pass or fail.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$here/$model.m
  local work=$build/$name
  local log=$build/$name.log
  local edits=() setting key value

  echo
  echo "== $name: $model.m $* (expect $expect)"
  if [ ! -f "$source" ]; then
    echo "FAIL: $source missing"
    failures=$((failures + 1)); summary+=("$name FAIL missing model"); return
  fi

  # set the constants, and refuse a setting that matches no line
  cp "$source" "$work.m"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: [^;]*;" "$work.m"; then
      echo "FAIL: no constant $key in $model.m"
      failures=$((failures + 1)); summary+=("$name FAIL constant $key"); return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$work.m"
  done

  echo "generating and compiling"
  if ! rumur --threads 2 --deadlock-detection off --pack-state off --colour off \
        --output "$work.c" "$work.m" > "$work.rumur.log" 2>&1; then
    cat "$work.rumur.log"
    echo "FAIL: rumur could not generate the verifier"
    failures=$((failures + 1)); summary+=("$name FAIL rumur"); return
  fi
  if ! gcc -O2 -mcx16 -o "$work" "$work.c" -lpthread > "$work.gcc.log" 2>&1; then
    cat "$work.gcc.log"
    echo "FAIL: gcc could not compile the verifier"
    failures=$((failures + 1)); summary+=("$name FAIL gcc"); return
  fi

  echo "checking"
  local start end seconds status
  start=$(date +%s.%N)
  timeout "$limit" "$work" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')

  local explored result message
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  message=$(grep -E -m 1 'Assertion failed|invariant ".*" failed|liveness property ".*" violated' "$log" \
              | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /assertion: /')

  if [ "$status" -eq 124 ]; then
    result="FAIL time-out after ${limit} s"
  elif grep -qE 'read of undefined value|index out of range|integer overflow|out of range access' "$log"; then
    result="FAIL model error: $(grep -m 1 -oE '(read of undefined value|index out of range|integer overflow)[^:]*' "$log")"
  elif [ -z "$explored" ]; then
    result="FAIL no state count in the output (exit $status)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      result="ok"
    else
      result="FAIL unexpected counterexample: ${message:-exit $status}"
    fi
  else
    if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log" && [ -n "$message" ]; then
      result="ok, counterexample: $message"
    else
      result="FAIL no counterexample (exit $status)"
    fi
  fi

  echo "$explored"
  echo "$name: $result in ${seconds} s (log $log)"
  case $result in
    ok*) summary+=("$name ok ${seconds} s; $explored") ;;
    *) failures=$((failures + 1)); summary+=("$name $result") ;;
  esac
}

if [ "$mode" != findings ]; then
  run credit_epoch credit_epoch pass
  run credit_epoch_progress credit_epoch pass BLOCKS=1 PROGRESS=1
  run credit_epoch_two_streams credit_epoch pass STREAMS=2 BLOCKS=1 FAULTS=1
  run credit_epoch_grants credit_epoch pass BUFFERS=1 FAULTS=1
  run credit_epoch_test_exit credit_epoch pass BUFFERS=1 TESTS=1 FAULTS=0 PROGRESS=1
  run credit_epoch_test_faults credit_epoch pass TESTS=1 BLOCKS=1 FAULTS=1 PROGRESS=1
  run credit_epoch_stale_accepted credit_epoch fail MUTATION=1
  run credit_epoch_last_word_not_held credit_epoch fail MUTATION=2
  run credit_epoch_early_flush credit_epoch fail MUTATION=3
  run credit_epoch_grant_count_kept credit_epoch fail BUFFERS=1 TESTS=1 FAULTS=0 MUTATION=4
  run credit_epoch_pattern_early credit_epoch fail BUFFERS=1 TESTS=1 FAULTS=0 MUTATION=5
  run credit_epoch_unit_fault credit_epoch pass CHECK=1 UNIT_FAULTS=1 BUFFERS=1 FAULTS=0
  run credit_epoch_unit_fault_progress credit_epoch pass CHECK=1 UNIT_FAULTS=1 BUFFERS=1 FAULTS=0 \
    BLOCKS=1 PROGRESS=1
  run credit_epoch_unit_fault_drop credit_epoch pass CHECK=1 UNIT_FAULTS=1 FAULTS=1 BLOCKS=1 \
    LONG_BLOCK=0 PROGRESS=1
  run credit_epoch_lost_resync credit_epoch pass CHECK=1 UNIT_FAULTS=1 RESYNC_LOSS=1 BUFFERS=1 \
    FAULTS=0 BLOCKS=1 LONG_BLOCK=0 PROGRESS=1
  run credit_epoch_parity credit_epoch pass CHECK=1 PARITY=1 FAULTS=1 BLOCKS=1 LONG_BLOCK=0 \
    PROGRESS=1
  run credit_epoch_trailer_after_failure credit_epoch fail CHECK=1 UNIT_FAULTS=1 BUFFERS=1 \
    FAULTS=0 BLOCKS=1 MUTATION=6
  run credit_epoch_one_unit_poisoned credit_epoch fail CHECK=1 PARITY=1 FAULTS=1 BLOCKS=1 \
    LONG_BLOCK=0 PROGRESS=1 MUTATION=7
  run credit_epoch_no_second_reset credit_epoch fail CHECK=1 UNIT_FAULTS=1 RESYNC_LOSS=1 \
    BUFFERS=1 FAULTS=0 BLOCKS=1 LONG_BLOCK=0 PROGRESS=1 MUTATION=8
  run copy_pipeline_first_byte copy_pipeline pass FIRST_LIMIT=1
  run copy_pipeline_first_word copy_pipeline pass FIRST_SHORTEST=2
  run copy_pipeline_short_window copy_pipeline fail FIRST_LIMIT=1 MUTATION=1
  run copy_pipeline_early_ram_data copy_pipeline fail FIRST_LIMIT=1 MUTATION=2
  run copy_pipeline_lanes_in_c5 copy_pipeline fail MUTATION=3
  run copy_pipeline_dictionary copy_pipeline pass DICTIONARY=1
  run copy_pipeline_dict_flag copy_pipeline fail DICTIONARY=1 MUTATION=4
  run copy_pipeline_dict_flag_bytes copy_pipeline fail DICTIONARY=1 MUTATION=4 REGION_CHECK=0
  run copy_pipeline_dict_layout copy_pipeline fail DICTIONARY=1 MUTATION=5
  run copy_pipeline_dict_layout_bytes copy_pipeline fail DICTIONARY=1 MUTATION=5 REGION_CHECK=0
fi

# the specification as written, one rule at a time
if [ "$mode" != models ]; then
  run spec_eoe_scope credit_epoch fail EOE_SCOPE=0
  run spec_header_view credit_epoch fail HEADER_VIEW=0
  run spec_epoch_order credit_epoch fail EPOCH_ORDER=0
  run spec_repeat_abort credit_epoch fail REPEAT_ABORT=0 BLOCKS=1 PROGRESS=1
  run spec_flush_link credit_epoch fail FLUSH_LINK=0
  run spec_pattern_start credit_epoch fail PATTERN_START=0 TESTS=1 FAULTS=0
  run window_six_words_first_byte copy_pipeline pass WINDOW=12 LIMIT=16 FIRST_LIMIT=1
  run window_six_words_first_word copy_pipeline pass WINDOW=12 LIMIT=16 FIRST_SHORTEST=2
  run window_under_six_words copy_pipeline fail WINDOW=11 LIMIT=15 FIRST_LIMIT=1
fi

echo
echo "== summary"
for line in "${summary[@]}"; do
  echo "$line"
done
if [ "$failures" -ne 0 ]; then
  echo "$failures run(s) failed"
  exit 1
fi
echo "all runs as expected"
