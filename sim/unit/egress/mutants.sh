#!/bin/sh
# lzd_tx testbench against planted faults
# Each fault is planted in a copy of the RTL, and the testbench must fail.
# usage: sim/unit/egress/mutants.sh [OUTDIR [NAME]]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/egress/mutants}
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
  mkdir -p "$dir/rtl"
  cp -r "$root/rtl/common" "$root/rtl/egress" "$dir/rtl/"
  mkdir -p "$dir/sim/unit/egress"
  cp "$root/sim/unit/egress/tb_lzd_tx.sv" "$root/sim/unit/egress/run.sh" "$dir/sim/unit/egress/"
  sed -i "$expression" "$dir/rtl/egress/$file"
  if cmp -s "$root/rtl/egress/$file" "$dir/rtl/egress/$file"; then
    echo "mutants: $name did not change $file"
    missed=$((missed + 1))
    return
  fi
  echo "mutants: $name"
  if LINT=0 "$dir/sim/unit/egress/run.sh" "$dir/build" > "$dir/log" 2>&1; then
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

plant phantom_grant   lzd_tx_credit.sv    '0,/history <= level;/s//history <= 1'"'"'b0;/; 0,/listening     <= 1'"'"'b0;/s//listening     <= 1'"'"'b1;/'
plant no_filter       lzd_tx_credit.sv    's/assign settled = (level == level_previous);/assign settled = 1'"'"'b1;/'
plant short_window    lzd_tx_credit.sv    's/IGNORE_CYCLES = 4096/IGNORE_CYCLES = 1024/'
plant idle_pattern    lzd_tx_framer.sv    's/IDLE_FIRST = 64'"'"'hFFFF_FFFF_0000_FFFF/IDLE_FIRST = 64'"'"'hFFFF_0000_FFFF_FFFF/'
plant release1_codes  lzd_tx_framer.sv    's/lzd_pkg::EGRESS_LANE_/lzd_pkg::LANE_/g'
plant crc_mask        lzd_tx_framer.sv    's/= ^(header_fields \& MASK);/= ^(header_fields[31:0] \& MASK[31:0]);/'
plant fixed_priority  lzd_tx_scheduler.sv 's/(2'"'"'(n) > current_index)/(2'"'"'(n) > 2'"'"'d3)/'
plant no_grant        lzd_tx_scheduler.sv 's/head_data\[n\] && have_grant && /head_data[n] \&\& /'
plant counts_link     lzd_tx_scheduler.sv 's/credit_payload <= link_up ? words_read : '"'"'0;/credit_payload <= words_read;/'
plant long_unit       lzd_tx_scheduler.sv 's/words_sent != 6'"'"'(UNIT_WORDS - 1)/1'"'"'b1/'
plant early_start     lzd_tx_scheduler.sv 's/startable\[n\] <= enough\[n\] || marker_pending\[n\];/startable[n] <= 1'"'"'b1;/'
plant no_first        lzd_tx_scheduler.sv 's/unit_first       <= (pick & head_data & ~head_continues) != 4'"'"'d0;/unit_first <= 1'"'"'b0;/'
plant overrun         lzd_tx_prefetch.sv  's/assign fifo_read = fifo_valid && (held != 2'"'"'d2) && !reset;/assign fifo_read = fifo_valid \&\& !reset;/'
plant stale_markers   lzd_tx_scheduler.sv 's/if (reset || marker_rebase || markers_ahead\[n\])/if (reset || marker_rebase)/'
plant short_flush     lzd_tx.sv           's/(flush_cycles\[3\] \&\& marker_owed/(flush_cycles[1] \&\& marker_owed/'
plant no_marker_wait  lzd_tx.sv           's/marker_owed == 4'"'"'d0/1'"'"'b1/'
plant reset_no_rise   lzd_tx.sv           's/abort_before <= 1'"'"'b0;/abort_before <= 1'"'"'b1;/'
plant mid_unit        lzd_tx.sv           's/ \&\& unit_idle))/))/'
plant before_resync   lzd_tx_scheduler.sv 's/!check_next \&\& !resync_pending;/!check_next;/'
plant credit_kept     lzd_tx.sv           '/lzd_tx_credit credit (/{n;s/\.reset(unit_reset)/.reset(reset)/}'
plant early_select    lzd_tx.sv           's/beat          <= pattern_shown ?/beat          <= pattern_active ?/'
plant lane_phase      lzd_tx_pattern.sv   's/LANE_STEP = 8;/LANE_STEP = 9;/'
plant frame_phase     lzd_tx_pattern.sv   's/frame <= lane_bits\[16\];/frame <= lane_bits[15];/'
plant no_restart      lzd_tx_pattern.sv   's/if (run \&\& prbs)/if (run)/'
plant crc_end_word    lzd_tx_check.sv     's/\^(in_beat\[39:32\] \&/^(in_beat[7:0] \&/'
plant crc_initial     lzd_tx_check.sv     's/state <= '"'"'1;/state <= '"'"'0;/'
plant crc_final_xor   lzd_tx_check.sv     's/check_value ^ {32{!poison}}/check_value ^ {32{poison}}/'
plant beat_count      lzd_tx_framer.sv    's/^        payload_beats <= '"'"'0;/        payload_beats <= payload_beats;/'
plant ride_flag       lzd_tx_framer.sv    's/{24'"'"'d0, check_ride, payload_beats, 32'"'"'d0}/{24'"'"'d0, 1'"'"'b0, payload_beats, 32'"'"'d0}/'
plant no_ride         lzd_tx_scheduler.sv 's/pop_ride\[n\]    = take_ride\[n\] \&\& head_trailer\[n\];/pop_ride[n]    = 1'"'"'b0;/'
plant ride_status     lzd_tx_scheduler.sv 's/if (head_trailer\[n\] \&\& data_lost\[n\])/if (mode_trailer \&\& data_lost[n])/'
plant no_idle_beat    lzd_tx_scheduler.sv 's/!payload_next \&\& !check_next \&\& /!payload_next \&\& /'
plant parity_ignored  lzd_tx_prefetch.sv  's/parity_error <= word_read \&\& word_odd;/parity_error <= 1'"'"'b0;/'
plant parity_once     lzd_tx_check.sv     's/assign poison = unit_poisoned || parity_failed;/assign poison = unit_poisoned || parity_error;/'
plant check_held      lzd_tx.sv           '/lzd_tx_check check (/{n;s/\.reset(reset)/.reset(unit_reset)/}'
plant inject_in_reset lzd_tx.sv           's/inject_request <= !reset \&\& /inject_request <= /'
plant counts_reset    lzd_tx.sv           's/if (board_reset) begin/if (board_reset || reset) begin/'
plant counts_binary   lzd_tx.sv           's/poisoned_units_gray <= lzd_pkg::binary_to_gray(poisoned_units);/poisoned_units_gray <= poisoned_units;/'
plant idle_in_reset   lzd_tx.sv           's/beat          <= '"'"'0;/beat          <= 64'"'"'hFFFF_FFFF_0000_FFFF;/; s/frame         <= '"'"'0;/frame         <= lzd_pkg::EGRESS_LANE_T;/'
plant idle_pair_reset lzd_tx_framer.sv    's/idle_second   <= 1'"'"'b0;/idle_second   <= 1'"'"'b1;/'
plant idle_no_hold    lzd_tx_framer.sv    's/idle_second <= idle_second ^ !idle_hold;/idle_second <= !idle_second;/'
plant framer_held     lzd_tx.sv           's/\.clk(clk), \.reset(reset), \.idle_hold/.clk(clk), .reset(unit_reset), .idle_hold/'

echo "mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
