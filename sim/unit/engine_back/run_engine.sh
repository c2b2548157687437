#!/bin/sh
# engine testbench with the real front end
# usage: sim/unit/engine_back/run_engine.sh [seed]
# RTL_DIR and OUT_DIR select another RTL tree and build folder.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
source_dir=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/engine_back/sim_engine}
seed=${1:-1}
mkdir -p "$out"

rtl="$source_dir/common/lzd_pkg.sv
  $source_dir/common/lzd_sync.sv
  $source_dir/engine/lzd_parser_pkg.sv
  $source_dir/engine/lzd_parser.sv
  $source_dir/engine/lzd_aligner.sv
  $source_dir/engine/lzd_sequencer.sv
  $source_dir/engine/lzd_engine_front.sv
  $source_dir/engine/lzd_history_bank.sv
  $source_dir/engine/lzd_history.sv
  $source_dir/engine/lzd_copy.sv
  $source_dir/engine/lzd_packer.sv
  $source_dir/engine/lzd_block_crc.sv
  $source_dir/engine/lzd_retire.sv
  $source_dir/engine/lzd_engine_back.sv
  $source_dir/engine/lzd_dict.sv
  $source_dir/engine/lzd_engine.sv"

echo "run_engine: building the testbench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
  --Mdir "$out/obj" -o tb_engine --top-module tb_engine +incdir+"$root/sim/tb" \
  $rtl "$root/sim/unit/engine_back/tb_engine.sv" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"; exit 1; }

passed=0
failed=0

# a run without its summary line, or with a failure, fails
check() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" || true)
  if [ -z "$summary" ]; then
    echo "run_engine: $2 FAIL, no summary line"
    failed=$((failed + 1))
    return
  fi
  set -- "$2" $summary
  passed=$((passed + $2))
  failed=$((failed + $4))
  if [ "$4" -eq 0 ]; then
    echo "run_engine: $1 PASS"
  else
    echo "run_engine: $1 FAIL, $4 of $(($2 + $4)) tests failed"
  fi
}

echo "run_engine: smoke, seed $seed"
"$out/obj/tb_engine" +seed="$seed" | tee "$out/run.log" || true
check "$out/run.log" smoke

# The copy hazard cases run again here so that a copy pipeline fault is seen
# at the engine, where each word meets the next without ingress bubbles.
echo "run_engine: copy_hazards, tests/cases/copy_hazards.vec, seed $seed"
"$out/obj/tb_engine" +seed="$seed" +vectors="$root/tests/cases/copy_hazards.vec" \
  +suite=copy_hazards | tee "$out/copy_hazards.log" || true
check "$out/copy_hazards.log" copy_hazards

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
