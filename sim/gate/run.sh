#!/bin/sh
# Gate-level smoke test
set -eu

cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
mkdir -p "$BUILD"
GATE=$(cd "$BUILD" && pwd)/gate
JOBS=${JOBS:-4}
SEED=${SEED:-1}
TESTS=${TESTS:-smoke four_streams dict_header_errors egress_prbs output_fifo_parity}
CELLS=${CELLS:-/usr/local/share/yosys/ecp5}
start=$(date +%s)

# Plant one row of the planted-bug table into a copy of the working tree and
# test that copy, which must then fail.
if [ -n "${GATE_FAULT:-}" ]; then
  if [ -n "${SYNTH_JSON:-}" ]; then
    echo "gate: GATE_FAULT needs its own synthesis, so SYNTH_JSON must not be set"
    exit 2
  fi
  rm -rf "$GATE/fault"
  echo "gate: planting $GATE_FAULT into $GATE/fault/tree"
  python3 scripts/plant_bugs.py apply "$GATE_FAULT" "$GATE/fault/tree" --tree worktree
  cd "$GATE/fault/tree"
  GATE=$GATE/fault
fi
mkdir -p "$GATE/netlist" "$GATE/tb"

# synthesize as the flow does, unless a synthesized JSON is given
if [ -z "${SYNTH_JSON:-}" ]; then
  echo "gate: synthesizing into $GATE/synth"
  make --no-print-directory BUILD="$GATE" synth
  SYNTH_JSON=$GATE/synth/hornbeam.json
fi
if [ ! -f "$SYNTH_JSON" ]; then
  echo "gate: no synthesized design at $SYNTH_JSON"
  exit 1
fi

# write the netlist under its own module name, so the wrapper can take the
# RTL name and keep the testbench unchanged
echo "gate: writing the netlist from $SYNTH_JSON"
yosys -q -l "$GATE/netlist/yosys.log" -p "read_json $SYNTH_JSON; \
  rename hornbeam_top hornbeam_top_netlist; write_verilog -noattr $GATE/netlist/hornbeam_netlist.v"
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)$" \
  "$(dirname "$SYNTH_JSON")/stat.txt" 2>/dev/null || true
netlist_done=$(date +%s)

# prepare the vectors
make --no-print-directory -f sim/tb/tb.mk BUILD="$GATE" vectors

# Take the fabric cells from Yosys where it installs them. NO_INCLUDES keeps
# out its I/O cells, which would shadow the project's own models. Its DP16KD
# is an empty black box, so sim/gate carries a model of the block RAM.
# Compile at -O1 rather than Verilator's -Os, because the flattened netlist
# makes four very large C++ units.
echo "gate: building the testbench on the netlist with Verilator"
for model in common_sim.vh ccu2c_sim.vh; do
  if [ ! -f "$CELLS/$model" ]; then
    echo "gate: $CELLS/$model not found"
    exit 1
  fi
done
if ! verilator --cc --exe --main --timing -j "$JOBS" --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    -Wno-SPECIFYIGN -Wno-INITIALDLY \
    +incdir+sim/tb -y sim/primitives -y sim/models +libext+.sv +define+NO_INCLUDES \
    --top-module tb --Mdir "$GATE/tb/obj_gate" -o tb \
    "$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh" sim/gate/DP16KD.sv sim/gate/hornbeam_top.sv \
    "$GATE/netlist/hornbeam_netlist.v" sim/tb/tb_top.sv > "$GATE/tb/build.log" 2>&1; then
  tail -40 "$GATE/tb/build.log"
  echo "gate: verilator failed"
  exit 1
fi

# Compile the testbench class at -O0, as sim/tb/tb.mk does, because at -O1
# its largest unit did not finish in 43 minutes. The per-file setting needs
# override, because OPT_FAST is also set on the command line. Without --binary Verilator
# keeps the class in files of its own, and those read the plain header, since
# the precompiled one is built at another level.
if ! make --no-print-directory -j "$JOBS" -C "$GATE/tb/obj_gate" -f Vtb.mk \
    OPT_FAST=-O1 OPT_SLOW=-O0 \
    --eval='Vtb_tb__%.o: override OPT_FAST := -O0' --eval='Vtb_tb__%.o: override OPT_SLOW := -O0' \
    --eval='Vtb_tb__%.o: VK_PCH_I_FAST :=' --eval='Vtb_tb__%.o: VK_PCH_I_SLOW :=' \
    >> "$GATE/tb/build.log" 2>&1; then
  tail -40 "$GATE/tb/build.log"
  echo "gate: build failed"
  exit 1
fi
build_done=$(date +%s)
echo "gate: netlist $((netlist_done - start)) s, build $((build_done - netlist_done)) s"

# run the tests
python3 sim/tb/run_tests.py --build "$GATE/tb" --model obj_gate --set short --only $TESTS \
  --jobs "$JOBS" --seed "$SEED" | tee "$GATE/tb/results.txt"
echo "gate: tests $(($(date +%s) - build_done)) s"

# Judge by the summary line, because the pipe hides the runner's status. Every
# named test must have run, so a misspelt name cannot pass.
expected=$(echo $TESTS | wc -w)
if ! grep -Eq "^$expected passed, 0 failed$" "$GATE/tb/results.txt"; then
  echo "gate: FAIL"
  exit 1
fi
echo "gate: PASS"
