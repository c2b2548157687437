#!/bin/sh
# output FIFO parity testbench: lzd_retire and the egress read side
# usage: sim/unit/parity/run.sh [OUTDIR]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/parity/sim}
seed=${SEED:-1}
mkdir -p "$out"

sources="$root/rtl/common/lzd_pkg.sv $root/rtl/common/lzd_sync.sv
  $root/rtl/common/lzd_reset_sync.sv $root/rtl/common/lzd_dcfifo.sv
  $root/rtl/engine/lzd_retire.sv
  $root/rtl/egress/lzd_tx_credit.sv $root/rtl/egress/lzd_tx_prefetch.sv
  $root/rtl/egress/lzd_tx_scheduler.sv $root/rtl/egress/lzd_tx_framer.sv
  $root/rtl/egress/lzd_tx_check.sv $root/rtl/egress/lzd_tx_pattern.sv
  $root/rtl/egress/lzd_tx.sv"

echo "parity: building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_parity -Mdir "$out/obj" -o tb_parity \
  $sources "$root/sim/unit/parity/tb_parity.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "parity: build failed"; exit 1; }

echo "parity: running with seed $seed"
"$out/obj/tb_parity" +seed="$seed" | tee "$out/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "parity: no summary line"
  exit 1
fi
case "$summary" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac
case "$summary" in
  "0 passed"*) echo "parity: nothing passed"; exit 1 ;;
esac
