#!/bin/sh
# egress unit check testbench, judged by the reference model's unit checker
# usage: sim/unit/check/run.sh [OUTDIR]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/check/sim}
seed=${SEED:-1}
mkdir -p "$out"

sources="$root/rtl/common/lzd_pkg.sv $root/rtl/common/lzd_sync.sv
  $root/rtl/common/lzd_reset_sync.sv $root/rtl/common/lzd_dcfifo.sv
  $root/rtl/egress/lzd_tx_credit.sv $root/rtl/egress/lzd_tx_prefetch.sv
  $root/rtl/egress/lzd_tx_scheduler.sv $root/rtl/egress/lzd_tx_framer.sv
  $root/rtl/egress/lzd_tx_check.sv $root/rtl/egress/lzd_tx_pattern.sv
  $root/rtl/egress/lzd_tx.sv"

echo "check: building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_check -Mdir "$out/obj" -o tb_check \
  $sources "$root/sim/unit/check/tb_check.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "check: build failed"; exit 1; }

echo "check: running with seed $seed"
rm -f "$out/beats.txt"
"$out/obj/tb_check" +seed="$seed" +beats="$out/beats.txt" | tee "$out/run.log"

# count the bench's own tests and the model's verdict on the beats
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "check: no summary line from the testbench"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${summary%% passed*}
failed=${summary#*passed, }
failed=${failed%% failed}

echo "check: judging the captured beats with model/check_units.py"
if python3 "$root/model/check_units.py" "$out/beats.txt" | tee "$out/units.log" | tail -3 \
   && grep -q ', 0 failed, 0 poisoned' "$out/units.log"; then
  passed=$((passed + 1))
else
  echo "check: the model's checker failed units or could not run"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
