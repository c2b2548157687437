#!/bin/sh
# equivalence of the training controller with an earlier version
# usage: flow/train_equiv.sh [GOLD_REV [OUTDIR]]
set -eu

rev=${1:-6d3c592}
out=${2:-build/train_equiv}
mkdir -p "$out"

# Rename the earlier version's modules so that both fit in one miter.
echo "train_equiv: gold is $rev, gate is the working tree"
git show "$rev:rtl/ingress/lzd_rx_train.sv" \
  | sed 's/\blzd_rx_train\b/lzd_rx_train_gold/; s/\blzd_rx_lane\b/lzd_rx_lane_gold/' > "$out/gold_train.sv"
git show "$rev:rtl/ingress/lzd_rx_lane.sv" \
  | sed 's/\blzd_rx_lane\b/lzd_rx_lane_gold/' > "$out/gold_lane.sv"

echo "train_equiv: building the miter"
yosys -q -l "$out/yosys.log" -p "
  read_slang $out/gold_lane.sv $out/gold_train.sv rtl/ingress/lzd_rx_lane.sv rtl/ingress/lzd_rx_train.sv flow/train_miter.sv --top lzd_rx_train_miter
  prep -top lzd_rx_train_miter
  flatten
  memory_map
  opt_clean
  async2sync
  dffunmap
  setundef -zero -init
  techmap
  opt -fast -nodffe -nosdff
  dffunmap
  aigmap
  opt_clean
  write_aiger -zinit $out/miter.aig"

# Register correspondence and induction, then a bounded search.
echo "train_equiv: proving with dprove"
yosys-abc -c "read_aiger $out/miter.aig; print_stats; dprove -v" > "$out/abc.log" 2>&1 || true
tail -n 4 "$out/abc.log"
grep -q "Networks are equivalent" "$out/abc.log"
echo "train_equiv: equivalent"
