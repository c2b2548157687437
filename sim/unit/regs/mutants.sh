#!/bin/sh
# lzd_regs, lzd_regs_eye and lzd_snapshot testbenches against planted faults
# Each fault is planted in a copy of the RTL, and the testbench must fail.
# usage: sim/unit/regs/mutants.sh [OUTDIR [NAME]]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/egress/regs_mutants}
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
  mkdir -p "$dir/rtl" "$dir/sim/unit/regs"
  cp -r "$root/rtl/common" "$root/rtl/mgmt" "$dir/rtl/"
  cp "$root/sim/unit/regs/tb_lzd_regs.sv" "$root/sim/unit/regs/tb_lzd_snapshot.sv" \
    "$root/sim/unit/regs/tb_lzd_regs_eye.sv" "$root/sim/unit/regs/run.sh" "$dir/sim/unit/regs/"
  unit=mgmt
  [ -f "$root/rtl/mgmt/$file" ] || unit=common
  sed -i "$expression" "$dir/rtl/$unit/$file"
  if cmp -s "$root/rtl/$unit/$file" "$dir/rtl/$unit/$file"; then
    echo "mutants: $name did not change $file"
    missed=$((missed + 1))
    return
  fi
  echo "mutants: $name"
  if LINT=0 "$dir/sim/unit/regs/run.sh" "$dir/build" > "$dir/log" 2>&1; then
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

plant replay          lzd_regs.sv     's/    if (reset || serve)/    if (serve)/'
plant ready_in_reset  lzd_regs_spi.sv 's/assign ready = alive_seen \&\& /assign ready = /'
plant status_mark     lzd_regs_spi.sv 's/STATUS_MARK   = 4'"'"'b0101/STATUS_MARK   = 4'"'"'b0100/'
plant miso_rising     lzd_regs_spi.sv 's/always_ff @(negedge spi_sck or posedge spi_cs_n)/always_ff @(posedge spi_sck or posedge spi_cs_n)/'
plant no_dropped_flag lzd_regs_spi.sv 's/write_dropped <= 1'"'"'b1;/write_dropped <= 1'"'"'b0;/'
plant stale_answer    lzd_regs_spi.sv 's/shift_out <= ready ? answer_data : 32'"'"'d0;/shift_out <= answer_data;/; s/bit_count == 7'"'"'(READ_FIRST) \&\& read_requested/bit_count == 7'"'"'(READ_FIRST) \&\& command == COMMAND_READ/'
plant toggle_reset    lzd_regs.sv     '/toggle_sync (/{n;s/.reset(1'"'"'b0)/.reset(reset)/}'
plant rising_only     lzd_regs.sv     's/if (toggles_seen\[0\] != toggles_counted\[0\])/if (toggles_seen[0] \&\& !toggles_counted[0])/'
plant control_order   lzd_regs.sv     's/assign control_tx_reset      = control\[2\];/assign control_tx_reset      = control[1];/'
plant led_order       lzd_regs.sv     's/tx_lock_seen, core_lock_seen, clock_present_seen, link_up_seen};/core_lock_seen, tx_lock_seen, clock_present_seen, link_up_seen};/'
plant flash_jump      lzd_regs_flash.sv 's/|| last_byte >= JUMP_SECTOR);/|| 1'"'"'b0);/'
plant flash_overlap   lzd_regs_flash.sv 's/(first_byte <= GOLDEN_LAST \&\& last_byte >= GOLDEN_ADDRESS)/(first_byte <= GOLDEN_LAST \&\& first_byte >= GOLDEN_ADDRESS)/'
plant flash_no_wait   lzd_regs_flash.sv 's/stage     <= STAGE_POLL_BEFORE;/stage     <= reading ? STAGE_COMMAND : STAGE_WRITE_ENABLE;/'
plant flash_edge      lzd_regs_flash.sv 's/tick\[1:0\] == 2'"'"'d2)/tick[1:0] == 2'"'"'d0)/'
plant write_anyway    lzd_regs_spi.sv 's/      if (write_allowed \&\& ready) begin/      if (1'"'"'b1) begin/'
plant no_reset_flag   lzd_regs.sv     's/      reset_flag <= 1'"'"'b1;/      reset_flag <= 1'"'"'b0;/'
plant clear_unshown   lzd_regs_spi.sv 's/if (bit_count == 7'"'"'(STATUS_LAST) \&\& status_reset)/if (bit_count == 7'"'"'(STATUS_LAST))/'
plant clear_early     lzd_regs_spi.sv 's/if (bit_count == 7'"'"'(STATUS_LAST) \&\& status_reset)/if (bit_count == 7'"'"'(COMMAND_LAST + 1) \&\& status_reset)/'
plant burst_one_word  lzd_regs_spi.sv 's/assign word_last = data_phase \&\& data_bit == 5'"'"'d31;/assign word_last = data_phase \&\& data_bit == 5'"'"'d31 \&\& !bit_count[6];/'
plant burst_no_stop   lzd_regs_spi.sv 's/if (word_last \&\& command == COMMAND_WRITE \&\& !ready)/if (1'"'"'b0)/'
plant no_retake       lzd_snapshot.sv 's/if (capture || (source_reset_late \&\& recent_capture != 2'"'"'b00))/if (capture)/'
plant eye_retake_sweep lzd_regs_eye.sv 's/ \&\& !(ignoring \&\& word_sweep == last_sweep)//'
plant eye_no_freeze    lzd_regs_eye.sv 's/assign take        = arrived \&\& !frozen \&\&/assign take        = arrived \&\&/'
plant eye_short_copy   lzd_regs_eye.sv 's/assign complete    = match_count == 6'"'"'(WORDS);/assign complete    = match_count == 6'"'"'(WORDS - 1);/'
plant eye_reset_runs   lzd_regs_eye.sv 's/else if (arrived \&\& !word_in_reset)/else if (arrived)/'
plant eye_stale_words  lzd_regs_eye.sv 's/read_value = filled ? copy\[read_index\] : 32'"'"'d0;/read_value = copy[read_index];/'
plant eye_lane_layout  lzd_regs_eye.sv 's/1'"'"'b0, eye_first\[lane\]}/eye_first[lane], 1'"'"'b0}/'
plant eye_index_wrap   lzd_regs_eye.sv 's/(send_index == 6'"'"'(WORDS - 1))/(send_index == 6'"'"'(WORDS - 2))/'
plant eye_lane_range   lzd_regs_eye.sv 's/ADDRESS_LANE_LAST  = 16'"'"'h0218;/ADDRESS_LANE_LAST  = 16'"'"'h0219;/'
plant eye_freeze_reset lzd_regs_eye.sv 's/      freeze <= 1'"'"'b0;/      freeze <= 1'"'"'b1;/'
plant eye_running_reset lzd_regs_eye.sv 's/      silence <= '"'"'1;/      silence <= '"'"'0;/'
plant egress_prbs_bit  lzd_regs.sv     's/assign egress_prbs = egress_mode\[1\];/assign egress_prbs = egress_mode[0];/'
plant pattern_bit      lzd_regs.sv     's/{23'"'"'d0, pattern_seen, 6'"'"'d0, egress_mode}/{24'"'"'d0, pattern_seen, 5'"'"'d0, egress_mode}/'
plant release_old      lzd_regs.sv     's/RELEASE = 32'"'"'h0000_0431/RELEASE = 32'"'"'h0000_0430/'
plant poison_bit       lzd_regs.sv     's/      if (request_data\[0\])$/      if (request_data[1])/'
plant inject_read      lzd_regs.sv     's/ADDRESS_EGRESS_INJECT: read_value = '"'"'0;/ADDRESS_EGRESS_INJECT: read_value = {17'"'"'d0, inject_flip_bit, 8'"'"'d0};/'
plant inject_reset     lzd_regs.sv     's/    if (write \&\& request_address == ADDRESS_EGRESS_INJECT) begin/    if (reset) begin\n      inject_poison_toggle <= 1'"'"'b0;\n      inject_flip_toggle <= 1'"'"'b0;\n    end else if (write \&\& request_address == ADDRESS_EGRESS_INJECT) begin/'
plant gray_undecoded   lzd_regs.sv     's/8'"'"'(lzd_pkg::gray_to_binary({8'"'"'d0, parity_errors_sync\[n\]}))/parity_errors_sync[n]/'
plant first_highest    lzd_regs.sv     's/for (int n = 3; n >= 0; n--) begin/for (int n = 0; n < 4; n++) begin/'
plant first_replaced   lzd_regs.sv     's/if (!errors_parity_seen \&\& parity_errors_new/if (parity_errors_new/'
plant no_clear         lzd_regs.sv     's/assign errors_clear = write/assign errors_clear = 1'"'"'b0 \&\& write/'
plant tx_reset_clears  lzd_regs.sv     's/assign errors_clear = write/assign errors_clear = tx_reset || write/'
plant sync_tx_reset    lzd_regs.sv     '/egress_error_sync (/{n;s/.reset(1'"'"'b0)/.reset(tx_reset)/}'
plant last_held        lzd_regs.sv     's/    parity_errors_last  <= parity_errors_now;/    if (!reset) parity_errors_last <= parity_errors_now;/'
plant parity_wraps     lzd_regs.sv     's/parity_errors_sum > 11'"'"'d255 ? 8'"'"'hFF : 8'"'"'(parity_errors_sum)/8'"'"'(parity_errors_sum)/'
plant poisoned_wraps   lzd_regs.sv     's/poisoned_units_sum\[16\] ? 16'"'"'hFFFF : 16'"'"'(poisoned_units_sum)/16'"'"'(poisoned_units_sum)/'

echo "mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
