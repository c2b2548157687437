#!/bin/sh
# lzd_dict and lzd_regs_dict unit testbench
# usage: sim/unit/dict/run.sh [OUTDIR]
# LINT=0 skips the lint step, for planted faults that only lint would flag.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/dict_sim}
mkdir -p "$out"

sources="$root/rtl/common/lzd_pkg.sv $root/rtl/common/lzd_sync.sv
  $root/rtl/engine/lzd_dict.sv $root/rtl/mgmt/lzd_regs_dict.sv"

if [ "${LINT:-1}" != 0 ]; then
  echo "dict: linting lzd_dict and lzd_regs_dict"
  for top in lzd_dict lzd_regs_dict; do
    verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module $top $sources
  done
fi

echo "dict: building tb_lzd_dict"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lzd_dict -Mdir "$out/tb_lzd_dict" -o tb_lzd_dict \
  $sources "$root/sim/unit/dict/tb_lzd_dict.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "dict: build failed"; exit 1; }

echo "dict: running tb_lzd_dict"
"$out/tb_lzd_dict/tb_lzd_dict" | tee "$out/tb_lzd_dict.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_lzd_dict.log" | tail -1)
if [ -z "$summary" ]; then
  echo "dict: no summary line"
  exit 1
fi
case "$summary" in
  *" 0 failed") ;;
  *) echo "dict: tb_lzd_dict failed"; exit 1 ;;
esac
case "$summary" in
  "0 passed"*) echo "dict: tb_lzd_dict passed nothing"; exit 1 ;;
esac
