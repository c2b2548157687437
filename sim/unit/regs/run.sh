#!/bin/sh
# lzd_regs, lzd_regs_eye and lzd_snapshot unit testbenches
# usage: sim/unit/regs/run.sh [OUTDIR]
# LINT=0 skips the lint step, for planted faults that only lint would flag.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/egress/regs_sim}
mkdir -p "$out"

sources="$root/rtl/common/lzd_pkg.sv $root/rtl/common/lzd_sync.sv
  $root/rtl/common/lzd_snapshot.sv $root/rtl/mgmt/lzd_regs_spi.sv
  $root/rtl/mgmt/lzd_regs_flash.sv $root/rtl/mgmt/lzd_regs_dict.sv $root/rtl/mgmt/lzd_regs_eye.sv
  $root/rtl/mgmt/lzd_regs.sv"

if [ "${LINT:-1}" != 0 ]; then
  echo "regs: linting lzd_regs"
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module lzd_regs $sources
fi

# build one testbench, run it and check its summary line
run_bench() {
  top=$1
  echo "regs: building $top"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/$top" -o "$top" \
    $sources "$root/sim/unit/regs/$top.sv" > "$out/$top.build.log" 2>&1 \
    || { cat "$out/$top.build.log"; echo "regs: build of $top failed"; exit 1; }

  echo "regs: running $top"
  "$out/$top/$top" | tee "$out/$top.log"

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$top.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "regs: $top gave no summary line"
    exit 1
  fi
  case "$summary" in
    *" 0 failed") ;;
    *) echo "regs: $top failed"; exit 1 ;;
  esac
  case "$summary" in
    "0 passed"*) echo "regs: $top passed nothing"; exit 1 ;;
  esac
}

run_bench tb_lzd_regs
run_bench tb_lzd_snapshot
run_bench tb_lzd_regs_eye
