#!/bin/sh
# ingress receiver unit testbench
# usage: sim/unit/ingress/run.sh [verilator|icarus [OUTDIR]]
set -eu
cd "$(dirname "$0")/../../.."

tool=${1:-verilator}
out=${2:-build/ingress/unit_rx_$tool}
mkdir -p "$out"
sources="rtl/common/lzd_pkg.sv rtl/ingress/lzd_rx_lane.sv rtl/ingress/lzd_rx_train.sv
  rtl/ingress/lzd_rx_deframer.sv rtl/ingress/lzd_rx_dispatch.sv rtl/ingress/lzd_rx.sv
  sim/unit/ingress/tb_lzd_rx.sv"

echo "run: frames from the reference model"
python3 sim/unit/ingress/model_frames.py "$out/model_beats.hex" "$out/model_words.hex"
plusargs="+model_beats=$out/model_beats.hex +model_words=$out/model_words.hex"

echo "run: building tb_lzd_rx with $tool"
case $tool in
  verilator)
    verilator --binary --timing -j 2 -Wno-UNUSEDPARAM --timescale 1ns/1ps \
      --top-module tb_lzd_rx -Mdir "$out/obj" $sources > "$out/build.log" 2>&1 \
      || { cat "$out/build.log"; exit 1; }
    echo "run: simulating"
    "$out/obj/Vtb_lzd_rx" $plusargs | tee "$out/sim.log"
    ;;
  icarus)
    iverilog -g2012 -o "$out/tb_lzd_rx.vvp" $sources > "$out/build.log" 2>&1 \
      || { cat "$out/build.log"; exit 1; }
    echo "run: simulating"
    vvp -n "$out/tb_lzd_rx.vvp" $plusargs | tee "$out/sim.log"
    ;;
  *)
    echo "run: unknown simulator $tool" >&2
    exit 2
    ;;
esac

grep -Eq "^[0-9]+ passed, 0 failed$" "$out/sim.log"
