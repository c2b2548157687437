#!/bin/sh
# lzd_dict and lzd_regs_dict testbench against planted faults
# Each fault is planted in a copy of the RTL, and the testbench must fail.
# usage: sim/unit/dict/mutants.sh [OUTDIR [NAME]]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/dict_mutants}
only=${2:-}
mkdir -p "$out"

caught=0
missed=0

plant() {
  name=$1
  file=$2
  expression=$3
  if [ -n "$only" ] && [ "$name" != "$only" ]; then
    return
  fi
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl/common" "$dir/rtl/engine" "$dir/rtl/mgmt" "$dir/sim/unit/dict"
  cp "$root/rtl/common/lzd_pkg.sv" "$root/rtl/common/lzd_sync.sv" "$dir/rtl/common/"
  cp "$root/rtl/engine/lzd_dict.sv" "$dir/rtl/engine/"
  cp "$root/rtl/mgmt/lzd_regs_dict.sv" "$dir/rtl/mgmt/"
  cp "$root/sim/unit/dict/tb_lzd_dict.sv" "$root/sim/unit/dict/run.sh" "$dir/sim/unit/dict/"
  unit=mgmt
  [ -f "$root/rtl/mgmt/$file" ] || unit=engine
  sed -i "$expression" "$dir/rtl/$unit/$file"
  if cmp -s "$root/rtl/$unit/$file" "$dir/rtl/$unit/$file"; then
    echo "mutants: $name did not change $file"
    missed=$((missed + 1))
    return
  fi
  echo "mutants: $name"
  if LINT=0 sh "$dir/sim/unit/dict/run.sh" "$dir/build" > "$dir/log" 2>&1; then
    echo "mutants: $name NOT caught"
    missed=$((missed + 1))
  else
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/log" | tail -1)
    if [ -z "$summary" ]; then
      echo "mutants: $name gave no summary line, see $dir/log"
      missed=$((missed + 1))
      return
    fi
    echo "mutants: $name caught: $summary"
    caught=$((caught + 1))
  fi
}

plant crc_from_row_start lzd_dict.sv      's/lane                <= first_address\[2:0\];/lane                <= 3'"'"'d0;/'
plant open_in_reset      lzd_dict.sv      's/assign serve_open     = open_pending \&\& !reset \&\& /assign serve_open     = open_pending \&\& /'
plant open_while_busy    lzd_dict.sv      's/assign serve_open     = open_pending \&\& !reset \&\& !shadow_busy;/assign serve_open     = open_pending \&\& !reset;/'
plant open_keeps_valid   lzd_dict.sv      '/if (serve_open) begin/,/end/s/valid          <= 1'"'"'b0;/valid          <= valid;/'
plant no_flag_clear      lzd_dict.sv      's/dict_flag_clear <= state == READBACK_FINISH;/dict_flag_clear <= 1'"'"'b0;/'
plant parity_unchecked   lzd_dict.sv      's/if (readback_parity_bad)/if (1'"'"'b0)/'
plant parity_kept        lzd_dict.sv      '/if (serve_open) begin/,/end/s/parity_failure <= 1'"'"'b0;/parity_failure <= parity_failure;/'
plant count_whole_words  lzd_regs_dict.sv 's/count   <= {next_address, 2'"'"'b00} + open_payload - 13'"'"'d4096;/count   <= count + 13'"'"'d4;/'
plant first_word_late    lzd_regs_dict.sv 's/address   <= 10'"'"'((13'"'"'d4096 - length) >> 2);/address   <= 10'"'"'((13'"'"'d4099 - length) >> 2);/'
plant data_past_length   lzd_regs_dict.sv 's/assign data_allowed      = open_acknowledged \&\& count < open_payload;/assign data_allowed      = open_acknowledged;/'
plant no_parity_inject   lzd_regs_dict.sv 's/parity\[b\] = ^write_data\[8\*b +: 8\] ^ parity_inject;/parity[b] = ^write_data[8*b +: 8];/'
plant ack_sync_reset     lzd_regs_dict.sv '/commit_ack_sync (/{n;s/.reset(1'"'"'b0)/.reset(reset)/}'
plant commit_unopened    lzd_regs_dict.sv 's/assign commit_allowed    = open_acknowledged;/assign commit_allowed    = !pending;/'
plant no_open_wait       lzd_regs_dict.sv 's/assign open_acknowledged = load_open \&\& !pending;/assign open_acknowledged = load_open;/'
plant length_unchecked   lzd_regs_dict.sv 's/ \&\& length <= 13'"'"'d4096;/;/'

echo "mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
