#!/bin/sh
# link supervisor unit testbench
# usage: sim/unit/supervisor/run.sh [verilator|icarus [OUTDIR]]
set -eu
cd "$(dirname "$0")/../../.."

tool=${1:-verilator}
out=${2:-build/ingress/unit_supervisor_$tool}
mkdir -p "$out"
sources="rtl/common/lzd_pkg.sv rtl/common/lzd_sync.sv rtl/mgmt/lzd_supervisor.sv
  sim/unit/supervisor/tb_lzd_supervisor.sv"

echo "run: building tb_lzd_supervisor with $tool"
case $tool in
  verilator)
    verilator --binary --timing --no-sched-zero-delay -j 2 -Wno-UNUSEDPARAM \
      --timescale 1ns/1ps --top-module tb_lzd_supervisor -Mdir "$out/obj" $sources \
      > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
    echo "run: simulating"
    "$out/obj/Vtb_lzd_supervisor" | tee "$out/sim.log"
    ;;
  icarus)
    iverilog -g2012 -o "$out/tb_lzd_supervisor.vvp" $sources > "$out/build.log" 2>&1 \
      || { cat "$out/build.log"; exit 1; }
    echo "run: simulating"
    vvp -n "$out/tb_lzd_supervisor.vvp" | tee "$out/sim.log"
    ;;
  *)
    echo "run: unknown simulator $tool" >&2
    exit 2
    ;;
esac

grep -Eq "^[0-9]+ passed, 0 failed$" "$out/sim.log"
