#!/bin/sh
# plant known faults in copies of the engine and check the testbenches fail
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK_DIR:-$root/build/engine_back/mutants}
survivors=0

plant() {
  bench=run.sh
  plant_in "$@"
}

# the sequencer's faults need the real front end
plant_engine() {
  bench=run_engine.sh
  plant_in "$@"
}

plant_in() {
  name=$1 file=$2 from=$3 to=$4
  echo "mutants: $name"
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  grep -qF "$from" "$work/$name/rtl/engine/$file" || { echo "mutants: $name does not apply"; exit 1; }
  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
    "$work/$name/rtl/engine/$file" "$from" "$to"
  if RTL_DIR="$work/$name/rtl" OUT_DIR="$work/$name/sim" "$root/sim/unit/engine_back/$bench" > "$work/$name/run.out" 2>&1; then
    echo "mutants: $name SURVIVED"
    survivors=$((survivors + 1))
  else
    summary=$(grep -E 'passed, [0-9]+ failed' "$work/$name/run.out" | tail -1)
    echo "mutants: $name caught, ${summary:-no summary}"
  fi
}

plant window_edge lzd_copy.sv "c1_offset <= 6'(c1_byte[lane]) + 6'd8" "c1_offset <= 6'(c1_byte[lane]) + 6'd7"
plant parity_mask lzd_copy.sv "({1'b0, distance} < match)" "({1'b0, distance} <= match)"
plant crc_undo lzd_block_crc.sv "default: result[i] = ^(UNDO_4" "default: result[i] = ^(UNDO_2"
plant status_order lzd_packer.sv "else if (block_failed)
      status = ST_PARITY;
    else if (word_status != ST_GOOD)
      status = word_status;" "else if (word_status != ST_GOOD)
      status = word_status;
    else if (block_failed)
      status = ST_PARITY;"
plant link_override lzd_retire.sv "if (is_trailer && abort)" "if (is_trailer && abort && 1'b0)"
plant parity_zero lzd_retire.sv "out_data = {head.parity ^" "out_data = {1'b0 & head.parity ^"
plant parity_crc_status lzd_retire.sv "entry.status_parity = ^8'(ST_CRC);" "entry.status_parity = status_parity;"
plant parity_link_status lzd_retire.sv "(link_rewrite && head.status_parity != ^8'(ST_LINK))," \
  "(link_rewrite && head.status_parity != ^8'(ST_LINK) && 1'b0),"
plant shadow_address lzd_copy.sv "c0_position    <= op.shadow ? {4'd0, op.shadow_row, 3'b000} : position;" \
  "c0_position    <= position;"
plant shadow_check_mask lzd_copy.sv "c2_shadow_error <= (c1_flip & c1_check) != 8'd0;" \
  "c2_shadow_error <= (c1_flip & (c1_check | 8'hFF)) != 8'd0;"
plant shadow_parity_carry lzd_copy.sv "^ inject ^ c5_flip[lane]," "^ inject ^ (c5_flip[lane] && 1'b0),"
plant shadow_output lzd_packer.sv "if (word_valid && !word_shadow) begin" "if (word_valid) begin"
plant_engine flag_kept lzd_sequencer.sv "if (dict_flag_clear || (do_start && start_long))" "if (dict_flag_clear)"
plant_engine no_bypass lzd_sequencer.sv "&& !start_dict_bad && cur.status == ST_GOOD;" \
  "&& !start_dict_bad && cur.status == ST_GOOD && !history_flag;"
plant_engine offset_limit lzd_sequencer.sv "written   <= start_dict ? {4'd0, dict_length} : '0;" "written   <= '0;"

echo "mutants: $survivors survived"
[ "$survivors" -eq 0 ]
