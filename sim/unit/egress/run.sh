#!/bin/sh
# lzd_tx unit testbench
# usage: sim/unit/egress/run.sh [OUTDIR]
# LINT=0 skips the lint step, for planted faults that only lint would flag.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/egress/sim}
mkdir -p "$out"

sources="$root/rtl/common/lzd_pkg.sv $root/rtl/common/lzd_sync.sv
  $root/rtl/common/lzd_reset_sync.sv $root/rtl/common/lzd_dcfifo.sv
  $root/rtl/egress/lzd_tx_credit.sv $root/rtl/egress/lzd_tx_prefetch.sv
  $root/rtl/egress/lzd_tx_scheduler.sv $root/rtl/egress/lzd_tx_framer.sv
  $root/rtl/egress/lzd_tx_check.sv $root/rtl/egress/lzd_tx_pattern.sv
  $root/rtl/egress/lzd_tx.sv"

if [ "${LINT:-1}" != 0 ]; then
  echo "egress: linting lzd_tx"
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module lzd_tx $sources
fi

echo "egress: building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lzd_tx -Mdir "$out/obj" -o tb_lzd_tx \
  $sources "$root/sim/unit/egress/tb_lzd_tx.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "egress: build failed"; exit 1; }

echo "egress: running"
"$out/obj/tb_lzd_tx" | tee "$out/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "egress: no summary line"
  exit 1
fi
case "$summary" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac
case "$summary" in
  "0 passed"*) echo "egress: nothing passed"; exit 1 ;;
esac
