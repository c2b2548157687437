#!/bin/sh
# engine back end unit testbench
# usage: sim/unit/engine_back/run.sh [seed]
# RTL_DIR and OUT_DIR select another RTL tree and build folder.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
source_dir=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/engine_back/sim}
seed=${1:-1}
mkdir -p "$out"

rtl="$source_dir/common/lzd_pkg.sv
  $source_dir/engine/lzd_history_bank.sv
  $source_dir/engine/lzd_history.sv
  $source_dir/engine/lzd_copy.sv
  $source_dir/engine/lzd_packer.sv
  $source_dir/engine/lzd_block_crc.sv
  $source_dir/engine/lzd_retire.sv
  $source_dir/engine/lzd_engine_back.sv"

echo "run: linting the back end and the engine wrapper"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD $rtl --top-module lzd_engine_back
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-SYNCASYNCNET $rtl \
  "$root/sim/unit/engine_back/lzd_engine_front_stub.sv" "$source_dir/common/lzd_sync.sv" \
  "$source_dir/engine/lzd_dict.sv" "$source_dir/engine/lzd_engine.sv" \
  --top-module lzd_engine

echo "run: building the testbench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
  --Mdir "$out/obj" -o tb_engine_back --top-module tb_engine_back \
  $rtl "$root/sim/unit/engine_back/tb_engine_back.sv" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"; exit 1; }

echo "run: simulating, seed $seed"
"$out/obj/tb_engine_back" +seed="$seed" | tee "$out/run.log"

# a run without its summary line, or with a failure, fails
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" || true)
[ -n "$summary" ] || { echo "run: no summary line"; exit 1; }
[ "${summary#* passed, }" = "0 failed" ] || exit 1
