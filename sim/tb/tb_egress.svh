// egress receiver and credit line

localparam logic [3:0] UNIT_DATA = 4'd1;
localparam logic [3:0] UNIT_TRAILER = 4'd2;
localparam logic [3:0] UNIT_CREDIT = 4'd3;
localparam logic [3:0] UNIT_EOE = 4'd4;
localparam logic [3:0] UNIT_RESYNC = 4'd5;
localparam int IDLE_FIRST = 4'hD;
localparam int IDLE_SECOND = 4'h4;
localparam int MIRRORED_FIRST = 4'hB;
localparam int MIRRORED_SECOND = 4'h2;
localparam logic [3:0] EGRESS_T = 4'h3;
localparam logic [3:0] EGRESS_H = 4'hC;
localparam logic [3:0] EGRESS_P = 4'hF;

// receiver state
bit          egress_trained;
int          egress_phase;
int          egress_edges;
int          idle_run[4];
int          idle_last[4];
int          mirror_run[4];
int          mirror_last[4];
bit          egress_reversed;
logic [15:0] lane_bits[4];
logic [3:0]  frame_bits;
logic        frame_previous;
bit          frame_lane_late;
bit          reversal_expected;
bit          unit_open;
logic [63:0] unit_header;
logic [63:0] unit_payload[$];
bit          egress_quiet_ok;
bit          trace_units = $test$plusargs("trace_units");
int          units_received[8];
int          bad_beats;
realtime     last_clock_edge;
localparam realtime CLOCK_STOP_PS = 20_000.0;
real         worst_margin;
int          margin_samples;

// idle order and reset beats
// The output register clears as the tx_clk reset rises, and the serializer
// takes that beat at the next tx_clk edge and sends it over the cycle after,
// so every beat that the receiver completes 3 tx_clk cycles (24 ns) or more
// after the rise is a reset beat. A board reset also resets the serializers
// at once, which can cut the beat on the lanes short, so a reset beat within
// that time of the rise may still carry data.
localparam realtime RESET_BEAT_LATENCY_PS = 24_000.0;
localparam int RESTART_SAMPLES = 4096;
localparam int RESTART_SKIP_EDGES = 8;
int          idle_next = -1;
bit          reset_run;
int          reset_beats;
int          reset_runs;
int          reset_run_beats;
int          idle_order_checks;
int          idle_newest = -1;
int          idle_previous = -1;
int          idle_after_reset = -1;
int          idles_since_reset;
realtime     last_idle_time;
int          beats_in_reset;
realtime     reset_fault_rise = -1.0;
realtime     tx_reset_times[$];
bit          tx_reset_levels[$];

// idle nibbles on each side of a pattern's start and of its end
typedef struct {
  int earlier;
  int later;
} IdlePair;

IdlePair     pattern_entry_idles[$];
IdlePair     pattern_exit_idles[$];
bit          awaiting_idle_after_pattern;

// samples since the forwarded clock started, kept until the receiver aligns
logic [67:0] restart_samples[$];
realtime     restart_times[$];
int          restart_first_edge = 1;
int          restart_buffer_edge = 1;

// unit check and recovery
localparam int UNIT_BEATS_MAX = 66;
localparam realtime RESYNC_WAIT_PS = 10_000_000.0;
localparam realtime TEST_ENTRY_WAIT_PS = 20_000_000.0;
realtime     unit_header_time;
bit          unit_header_locked;
bit          unit_too_long;
bit          stray_payload;
bit          skip_to_header;
realtime     beat_time;
bit          egress_faults_injected;
bit          integrity_lost;
realtime     integrity_lost_time;
bit          recovery_requested;
bit          recovery_active;
bit          recovery_quiet;
bit          recovery_disabled;
string       recovery_cause;
realtime     last_resync_header_time;
bit          hide_pattern_bit;
int          check_failures;
int          check_failures_ignored;
int          recoveries_started;
int          recovery_resets;
int          resync_timeouts;
int          test_mode_timeouts;
int          failed_unit_bytes;
int          poisoned_units_seen;
int          trailers_riding;
int          trailers_alone;
int          trailers_withheld;
int          data_units_discarded;

// lane beats held back for an armed flip, {flipped, frame lane, data lanes}
logic [68:0] delayed_beats[$];
realtime     delayed_times[$];
int          delayed_base;
int          raw_header_position;
logic [63:0] raw_header;
logic [63:0] raw_payload[$];
bit          lane_flip_armed;
int          lane_flip_unit;
int          lane_flip_beat;
int          lane_flip_bit;
int          lane_flip_stream;
int          lane_flips;
logic [63:0] lane_flip_header;
realtime     lane_flip_time;

// credit line state
int          egress_buffers;
int          buffers_reserved;
int          buffers_in_use;
realtime     buffer_release[$];
int          drain_min_ns;
int          drain_max_ns;
int          grant_spacing_ns;
realtime     last_toggle;
bit          resync_hold;
bit          first_resync_seen;
realtime     resync_time;
int          grants_since_resync;
int          resync_units;
int          data_units_at_resync;
int          units_without_grant;
int          header_grants;
bit          grant_check_armed;
bit          credit_pause;

// test-mode receiver
// While a test mode is selected, beats at the aligned phase that carry a
// pattern are taken from the unit decoder and checked lane by lane. A run of
// one pattern ends at the first beat that neither continues it nor starts
// the other pattern, and that beat goes to the unit decoder.
localparam logic [67:0] CLOCK_PATTERN = 68'hA_FFFF_0000_FFFF_0000;
localparam logic [67:0] PRBS_BEAT_0 = 68'hF_8DED_6C91_C2F9_5CD1;
localparam logic [67:0] PRBS_BEAT_1 = 68'h3_9E28_6081_FD53_3BA5;
localparam logic [67:0] PRBS_BEAT_2 = 68'h0_C6F6_B648_E17C_AE68;
localparam logic [67:0] PRBS_BEAT_126 = 68'hA_3C50_C103_FAA6_774B;
localparam int PRBS_PERIOD = 127;
localparam int PATTERN_LANES = 17;
localparam int PATTERN_NONE = 0;
localparam int PATTERN_CLOCK = 1;
localparam int PATTERN_PRBS = 2;
localparam int CAPTURE_BEATS = 64;

// A beat belongs to a pattern when 12 of its 17 lane nibbles match. No PRBS-7
// beat has more than 4 lanes with one nibble, so an idle beat never matches,
// and one swapped pair or reversed lane still does.
localparam int PATTERN_MATCH = 12;

string       pattern_name[3] = '{"normal", "clock pattern", "PRBS-7"};
bit          prbs_sequence[PRBS_PERIOD];
logic [67:0] prbs_beat[PRBS_PERIOD];
int          pattern_selected;
int          pattern_kind;
int          prbs_next;
int          prbs_first_step;
int          pattern_run_beats;
int          pattern_runs[3];
int          pattern_switches;
int          pattern_beats_total;
realtime     pattern_run_start;
realtime     pattern_first_beat;
bit          pattern_break_ok;
int          lane_errors[PATTERN_LANES];
int          lane_errors_total[PATTERN_LANES];
logic [67:0] pattern_capture[$];
int          eoe_at_pattern[STREAMS];
int          eoe_at_entry[STREAMS];
int          resyncs_at_entry;
int          unit_after_pattern;
bit          awaiting_unit_after_pattern;
int          swap_first = -1;
int          swap_second = -1;
int          reversed_lane = -1;
string       pattern_dump;
bit          pattern_dumped;

function automatic logic [7:0] crc8_bytes(input logic [55:0] data);
  logic [7:0] value;
  value = 8'h00;
  for (int index = 0; index < 7; index++) begin
    value = value ^ data[8 * index +: 8];
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
  end
  return value;
endfunction

// CRC-32 of the block format, one byte at a time
logic [31:0] crc_table[256];
bit          crc_table_ready;

function automatic logic [31:0] crc32_step(input logic [31:0] value, input logic [7:0] data);
  logic [31:0] entry;
  if (!crc_table_ready) begin
    for (int index = 0; index < 256; index++) begin
      entry = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        entry = entry[0] ? (entry >> 1) ^ 32'hEDB8_8320 : (entry >> 1);
      crc_table[index] = entry;
    end
    crc_table_ready = 1;
  end
  return (value >> 8) ^ crc_table[value[7:0] ^ data];
endfunction

// check field of a unit: header, payload beats, then the end word of the check beat
function automatic logic [31:0] unit_crc(input logic [63:0] header, input logic [63:0] payload[$],
                                         input logic [31:0] end_word);
  logic [31:0] value;
  value = 32'hFFFF_FFFF;
  for (int index = 0; index < 8; index++)
    value = crc32_step(value, header[8 * index +: 8]);
  foreach (payload[beat])
    for (int index = 0; index < 8; index++)
      value = crc32_step(value, payload[beat][8 * index +: 8]);
  for (int index = 0; index < 4; index++)
    value = crc32_step(value, end_word[8 * index +: 8]);
  return ~value;
endfunction

// the check beat that the egress sends behind these payload beats
function automatic logic [63:0] check_beat_for(input logic [63:0] header, input logic [63:0] payload[$],
                                               input bit rides);
  logic [31:0] end_word;
  end_word = {24'h0, rides, 7'(payload.size())};
  return {end_word, unit_crc(header, payload, end_word)};
endfunction

// Judge a unit as the controller does, with its check beat as the last
// payload beat. The result is empty when the unit passes.
function automatic string unit_failure(input logic [63:0] header, input logic [63:0] beats[$],
                                       output bit poisoned);
  logic [63:0] payload[$];
  logic [63:0] check;
  logic [31:0] expected;
  logic [3:0]  kind;
  int          count;
  poisoned = 0;
  if (crc8_bytes(header[55:0]) != header[63:56])
    return "header CRC-8";
  if (beats.size() == 0)
    return "no payload beat";
  payload = beats;
  check = payload.pop_back();
  count = payload.size();
  expected = unit_crc(header, payload, check[63:32]);
  if (check[31:0] != expected) begin
    poisoned = check[31:0] == ~expected;
    return poisoned ? "poisoned check beat" : "check CRC-32";
  end
  if (int'(check[38:32]) != count)
    return $sformatf("end word counts %0d payload beats, %0d arrived", check[38:32], count);
  kind = header[3:0];
  case (kind)
    UNIT_DATA:
      if (check[39] ? (count < 2 || count > 65) : (count < 1 || count > 64))
        return $sformatf("data unit of %0d payload beats, trailer bit %0d", count, check[39]);
    UNIT_TRAILER, UNIT_CREDIT:
      if (count != 1 || check[39])
        return $sformatf("type %0d unit of %0d payload beats, trailer bit %0d", kind, count, check[39]);
    UNIT_EOE, UNIT_RESYNC:
      if (count != 0 || check[39])
        return $sformatf("type %0d unit of %0d payload beats, trailer bit %0d", kind, count, check[39]);
    default:
      return $sformatf("unit type %0d", kind);
  endcase
  return "";
endfunction

// a unit ends at the next header, idle or reset beat
function automatic void close_unit();
  string reason;
  bit    poisoned;
  unit_open = 0;
  if (unit_too_long)
    reason = $sformatf("unit of more than %0d payload beats", UNIT_BEATS_MAX);
  else
    reason = unit_failure(unit_header, unit_payload, poisoned);
  if (reason != "") begin
    unit_failed(reason, unit_header_time, unit_payload.size(), poisoned);
    return;
  end
  take_unit();
endfunction

// A failure in a unit whose header arrived before the controller's own
// reset of the egress was released is the reset cutting the unit short.
function automatic void unit_failed(input string reason, input realtime header_time, input int beats,
                                    input bit poisoned);
  check_failures++;
  if (beats > 1)
    failed_unit_bytes += 8 * (beats - 1);
  if (poisoned)
    poisoned_units_seen++;
  if (egress_reset_pending || header_time < egress_release_time) begin
    check_failures_ignored++;
    if (trace_units)
      $display("[%0t] controller: unit from %0.0f ns fails (%s) across the egress reset, ignored",
               $time, header_time / 1000.0, reason);
    return;
  end
  if (egress_faults_injected)
    $display("[%0t] controller: unit from %0.0f ns fails its check (%s)", $time, header_time / 1000.0,
             reason);
  else
    report_error($sformatf("egress unit from %0.0f ns fails its check (%s) with no fault injected",
                           header_time / 1000.0, reason));
  start_recovery(reason);
endfunction

// from the failed beat on no trailer is taken, and the egress is reset
function automatic void start_recovery(input string cause);
  if (!integrity_lost) begin
    integrity_lost = 1;
    integrity_lost_time = beat_time;
    note_disturbance($sformatf("controller recovers from a failed unit (%s)", cause));
  end
  recovery_cause = cause;
  recoveries_started++;
  if (!recovery_disabled)
    recovery_requested = 1;
endfunction

// everything the controller takes from a unit that passed its check
function automatic void take_unit();
  logic [3:0]  kind;
  int          stream;
  int          grants;
  logic [63:0] body[$];
  logic [63:0] check;
  logic [63:0] trailer;
  bit          rides;

  kind = unit_header[3:0];
  stream = int'(unit_header[5:4]);
  body = unit_payload;
  check = body.pop_back();
  rides = check[39];
  trailer = 64'h0;
  if (rides)
    trailer = body.pop_back();
  if (unit_header[55:40] != 0)
    report_error($sformatf("egress header %h has reserved bits set", unit_header));
  if (kind != UNIT_EOE && unit_header[39:32] != 0)
    report_error($sformatf("egress header %h carries an ended epoch", unit_header));
  if (check[63:40] != 0)
    report_error($sformatf("egress check beat %h has reserved bits set", check));
  units_received[kind]++;
  if (awaiting_unit_after_pattern) begin
    unit_after_pattern = kind;
    awaiting_unit_after_pattern = 0;
  end
  if (trace_units)
    $display("[%0t] unit: type %0d stream %0d first %b up %b epoch %0d grants %0d ended %0d beats %0d%s",
             $time, kind, stream, unit_header[6], unit_header[7], unit_header[15:8],
             unit_header[31:16], unit_header[39:32], body.size(),
             (kind == UNIT_TRAILER || rides) ?
               $sformatf(" %s tag %0d status %0d bytes %0d", rides ? "riding" : "alone",
                         rides ? trailer[15:0] : body[0][15:0], rides ? trailer[23:16] : body[0][23:16],
                         rides ? trailer[63:32] : body[0][63:32]) : "");
  check_epoch_view(unit_header, unit_header_locked);
  check_unit_order(unit_header, unit_header_time);

  // the absolute grant count never runs ahead of the grants sent
  grants = int'(unit_header[31:16]);
  header_grants = grants;
  if (grant_check_armed && kind != UNIT_RESYNC &&
      ((grants_since_resync - grants) & 16'hFFFF) > egress_buffers)
    report_error($sformatf("egress counts %0d grants, the controller sent %0d since resync",
                           grants, grants_since_resync));

  case (kind)
    UNIT_DATA: begin
      data_unit_arrived();
      if (integrity_lost)
        data_units_discarded++;
      else
        check_data_unit(stream, unit_header[6], body, rides);
      if (rides)
        take_trailer_beat(stream, trailer, 1);
    end
    UNIT_TRAILER:
      take_trailer_beat(stream, body[0], 0);
    UNIT_CREDIT: begin
      check_credit_counts(unit_header[7], int'(unit_header[15:8]), body[0]);
      take_credit_unit(unit_header[7], int'(unit_header[15:8]), body[0]);
    end
    UNIT_EOE:
      check_end_of_epoch(stream, int'(unit_header[39:32]));
    UNIT_RESYNC:
      take_resync();
    default: ;
  endcase
endfunction

// After a failure a trailer cannot be trusted: the data unit ahead of it may
// be the one that was lost. The end-of-epoch record decides the block.
function automatic void take_trailer_beat(input int stream, input logic [63:0] beat, input bit riding);
  if (riding)
    trailers_riding++;
  else
    trailers_alone++;
  if (beat[31:24] != 0) begin
    report_error($sformatf("trailer %h has reserved bits set", beat));
    return;
  end
  if (integrity_lost) begin
    trailers_withheld++;
    $display("[%0t] controller: stream %0d trailer tag %0d %s not taken after a failed unit", $time,
             stream, beat[15:0], status_text(int'(beat[23:16])));
    return;
  end
  check_trailer(stream, int'(beat[15:0]), int'(beat[23:16]), int'(beat[63:32]));
endfunction

function automatic void take_beat(input logic [3:0] code, input logic [63:0] beat);
  if (code == EGRESS_P) begin
    if (unit_open) begin
      if (unit_payload.size() < UNIT_BEATS_MAX)
        unit_payload.push_back(beat);
      else
        unit_too_long = 1;
    end else if (!skip_to_header && !stray_payload) begin
      stray_payload = 1;
      unit_failed("payload beat with no header", beat_time, 0, 0);
    end
    return;
  end
  if (unit_open)
    close_unit();
  stray_payload = 0;
  if (code == EGRESS_H) begin
    skip_to_header = 0;
    unit_open = 1;
    unit_too_long = 0;
    unit_header = beat;
    unit_header_time = beat_time;
    unit_header_locked = probe_locked === 1'b1;
    unit_payload = {};
  end
endfunction

// the nibble that every data lane carries, or -1 when the lanes differ
function automatic int common_nibble();
  int nibble;
  nibble = 0;
  for (int t = 0; t < 4; t++) begin
    if (lane_bits[t] == 16'hFFFF)
      nibble |= 1 << t;
    else if (lane_bits[t] != 16'h0000)
      return -1;
  end
  return nibble;
endfunction

// frame-lane code from bits 1 and 3, bits 0 and 2 random on a late lane
function automatic logic [3:0] frame_code(input logic [3:0] bits);
  logic [3:0] taken;
  taken = bits;
  if (frame_lane_late) begin
    taken[0] = 1'($urandom_range(1));
    taken[2] = 1'($urandom_range(1));
  end
  return {taken[3], taken[3], taken[1], taken[1]};
endfunction


// get and set one lane's nibble of a beat
function automatic logic [3:0] lane_nibble(input logic [67:0] beat, input int lane);
  logic [3:0] nibble;
  for (int t = 0; t < 4; t++)
    nibble[t] = (lane == 16) ? beat[64 + t] : beat[16 * t + lane];
  return nibble;
endfunction

function automatic logic [67:0] with_lane_nibble(input logic [67:0] beat, input int lane,
                                                 input logic [3:0] nibble);
  logic [67:0] result;
  result = beat;
  for (int t = 0; t < 4; t++)
    if (lane == 16)
      result[64 + t] = nibble[t];
    else
      result[16 * t + lane] = nibble[t];
  return result;
endfunction

// build the PRBS-7 beats and check them against the model's constants
initial begin : prbs_table
  string text;
  for (int index = 0; index < PRBS_PERIOD; index++)
    prbs_sequence[index] = (index < 7) ? 1'b1 : prbs_sequence[index - 6] ^ prbs_sequence[index - 7];
  for (int beat = 0; beat < PRBS_PERIOD; beat++)
    for (int lane = 0; lane < PATTERN_LANES; lane++)
      for (int t = 0; t < 4; t++)
        if (lane == 16)
          prbs_beat[beat][64 + t] = prbs_sequence[(4 * beat + t + 8 * lane) % PRBS_PERIOD];
        else
          prbs_beat[beat][16 * t + lane] = prbs_sequence[(4 * beat + t + 8 * lane) % PRBS_PERIOD];
  if (prbs_beat[0] != PRBS_BEAT_0 || prbs_beat[1] != PRBS_BEAT_1 || prbs_beat[2] != PRBS_BEAT_2 ||
      prbs_beat[126] != PRBS_BEAT_126)
    report_error($sformatf("PRBS-7 table beat 0 %h, 1 %h, 2 %h, 126 %h differs from the model",
                           prbs_beat[0], prbs_beat[1], prbs_beat[2], prbs_beat[126]));

  // read the lane faults of the test-mode sampling
  if ($value$plusargs("swap_lanes=%s", text) &&
      ($sscanf(text, "%d,%d", swap_first, swap_second) != 2 || swap_first < 0 ||
       swap_first > 16 || swap_second < 0 || swap_second > 16 || swap_first == swap_second)) begin
    report_error($sformatf("+swap_lanes=%s does not name two lanes of 0 to 16", text));
    swap_first = -1;
  end
  if (swap_first >= 0)
    $display("[%0t] setup: test-mode receiver swaps lanes %0d and %0d", $time, swap_first, swap_second);
  if ($value$plusargs("reverse_lane=%d", reversed_lane))
    $display("[%0t] setup: test-mode receiver reverses the bit order of lane %0d", $time,
             reversed_lane);
  if (reversed_lane > 16) begin
    report_error($sformatf("+reverse_lane=%0d is no lane of 0 to 16", reversed_lane));
    reversed_lane = -1;
  end
  if (!$value$plusargs("pattern_dump=%s", pattern_dump))
    pattern_dump = "";
end

function automatic logic [67:0] lane_faults(input logic [67:0] beat);
  logic [67:0] taken;
  logic [3:0]  nibble;
  taken = beat;
  if (swap_first >= 0) begin
    taken = with_lane_nibble(taken, swap_first, lane_nibble(beat, swap_second));
    taken = with_lane_nibble(taken, swap_second, lane_nibble(beat, swap_first));
  end
  if (reversed_lane >= 0) begin
    nibble = lane_nibble(taken, reversed_lane);
    taken = with_lane_nibble(taken, reversed_lane, {nibble[0], nibble[1], nibble[2], nibble[3]});
  end
  return taken;
endfunction

function automatic int lanes_matching(input logic [67:0] beat, input logic [67:0] expected);
  int count;
  count = 0;
  for (int lane = 0; lane < PATTERN_LANES; lane++)
    if (lane_nibble(beat, lane) == lane_nibble(expected, lane))
      count++;
  return count;
endfunction

// find the PRBS-7 beat that this beat is, or -1
function automatic int find_prbs_beat(input logic [67:0] beat);
  for (int step = 0; step < PRBS_PERIOD; step++)
    if (lanes_matching(beat, prbs_beat[step]) >= PATTERN_MATCH)
      return step;
  return -1;
endfunction

// classify the lanes over the captured beats
function automatic bit capture_bit(input int lane, input int index, input bit reversed);
  int         position;
  logic [3:0] nibble;
  position = reversed ? 4 * (index / 4) + 3 - index % 4 : index;
  nibble = lane_nibble(pattern_capture[position / 4], lane);
  return nibble[position % 4];
endfunction

function automatic int capture_errors(input int lane, input int step, input bit reversed,
                                      input bit first_only);
  int errors;
  errors = 0;
  for (int index = 0; index < 4 * pattern_capture.size(); index++)
    if (capture_bit(lane, index, reversed) != prbs_sequence[(step + index) % PRBS_PERIOD]) begin
      errors++;
      if (first_only)
        return errors;
    end
  return errors;
endfunction

function automatic int capture_phase(input int lane, input bit reversed);
  for (int step = 0; step < PRBS_PERIOD; step++)
    if (capture_errors(lane, step, reversed, 1) == 0)
      return step;
  return -1;
endfunction

// Lane 0's position is the one that most lanes with an exact phase agree
// on, so that a fault on lane 0 itself is named against the others.
function automatic int classify_capture(ref string results[PATTERN_LANES]);
  int phases[PATTERN_LANES];
  int votes[PRBS_PERIOD];
  int lane0_step;
  int expected;
  int offset;
  int named;
  int fewest;
  int errors;

  votes = '{default: 0};
  for (int lane = 0; lane < PATTERN_LANES; lane++) begin
    phases[lane] = capture_phase(lane, 0);
    if (phases[lane] >= 0)
      votes[((phases[lane] - 8 * lane) % PRBS_PERIOD + PRBS_PERIOD) % PRBS_PERIOD]++;
  end
  lane0_step = -1;
  for (int step = 0; step < PRBS_PERIOD; step++)
    if (votes[step] > 0 && (lane0_step < 0 || votes[step] > votes[lane0_step]))
      lane0_step = step;
  if (lane0_step < 0) begin
    fewest = 1 << 30;
    for (int step = 0; step < PRBS_PERIOD; step++) begin
      errors = capture_errors(0, step, 0, 0);
      if (errors < fewest) begin
        fewest = errors;
        lane0_step = step;
      end
    end
  end

  for (int lane = 0; lane < PATTERN_LANES; lane++) begin
    expected = (lane0_step + 8 * lane) % PRBS_PERIOD;
    if (phases[lane] == expected)
      results[lane] = "good";
    else if (phases[lane] >= 0) begin
      offset = (phases[lane] - lane0_step + PRBS_PERIOD) % PRBS_PERIOD;
      named = -1;
      for (int other = 0; other < PATTERN_LANES; other++)
        if ((8 * other) % PRBS_PERIOD == offset)
          named = other;
      results[lane] = (named >= 0) ? $sformatf("phase of lane %0d", named)
                                   : $sformatf("phase offset %0d", offset);
    end else if (capture_phase(lane, 1) >= 0)
      results[lane] = "reversed";
    else
      results[lane] = $sformatf("errors %0d", capture_errors(lane, expected, 0, 0));
  end
  return lane0_step;
endfunction

function automatic void dump_capture(input string results[PATTERN_LANES]);
  int file;
  file = $fopen(pattern_dump, "w");
  if (file == 0) begin
    report_error($sformatf("cannot write the PRBS-7 capture %s", pattern_dump));
    return;
  end
  $fdisplay(file, "# PRBS-7 capture, %0d beats from beat %0d", pattern_capture.size(),
            prbs_first_step);
  foreach (pattern_capture[index])
    $fdisplay(file, "beat %016h %01h", pattern_capture[index][63:0], pattern_capture[index][67:64]);
  for (int lane = 0; lane < PATTERN_LANES; lane++)
    $fdisplay(file, "lane %0d %s", lane, results[lane]);
  $fclose(file);
  pattern_dumped = 1;
  $display("[%0t] receiver: PRBS-7 capture written to %s", $time, pattern_dump);
endfunction

// report a finished run, lane by lane
function automatic void end_pattern_run();
  string results[PATTERN_LANES];
  int    lane0_step;
  int    run_errors;

  run_errors = 0;
  foreach (lane_errors[lane]) begin
    run_errors += lane_errors[lane];
    lane_errors_total[lane] += lane_errors[lane];
  end
  $display("[%0t] receiver: %s run of %0d beats ended, %0d bit errors", $time,
           pattern_name[pattern_kind], pattern_run_beats, run_errors);

  if (pattern_kind == PATTERN_CLOCK) begin
    foreach (lane_errors[lane])
      if (lane_errors[lane] != 0)
        report_error($sformatf("clock pattern lane %0d: %0d bit errors in %0d beats", lane,
                               lane_errors[lane], pattern_run_beats));
  end else if (pattern_capture.size() < 4) begin
    $display("[%0t] receiver: PRBS-7 run too short to name lane faults", $time);
    foreach (lane_errors[lane])
      if (lane_errors[lane] != 0)
        report_error($sformatf("PRBS-7 lane %0d: %0d bit errors in %0d beats", lane,
                               lane_errors[lane], pattern_run_beats));
  end else begin
    lane0_step = classify_capture(results);
    if (lane0_step != (4 * prbs_first_step) % PRBS_PERIOD)
      report_error($sformatf("PRBS-7 lanes agree on lane 0 at step %0d, the run started at beat %0d",
                             lane0_step, prbs_first_step));
    for (int lane = 0; lane < PATTERN_LANES; lane++)
      if (results[lane] != "good")
        report_error($sformatf("PRBS-7 lane %0d: %s", lane, results[lane]));
      else if (lane_errors[lane] != 0)
        report_error($sformatf("PRBS-7 lane %0d: %0d bit errors after the first %0d beats", lane,
                               lane_errors[lane], pattern_capture.size()));
    if (pattern_dump != "" && !pattern_dumped)
      dump_capture(results);
  end
  pattern_kind = PATTERN_NONE;
  unit_after_pattern = 0;
  awaiting_unit_after_pattern = 1;
  awaiting_idle_after_pattern = 1;

  // A beat of the clock pattern can follow PRBS-7 and reads as payload, so
  // units are taken again from the next header.
  skip_to_header = 1;
endfunction

function automatic void start_pattern_run(input int kind, input int step);
  bit switched;
  switched = pattern_kind != PATTERN_NONE;
  if (switched) begin
    end_pattern_run();
    pattern_switches++;
  end else if (unit_open) begin
    // The last unit before a pattern must end at an idle beat, or its check
    // beat cannot be told from the first pattern beat.
    report_error("a test pattern starts with no idle beat after the last unit");
    unit_open = 0;
    unit_failed("no idle beat before the test pattern", unit_header_time, unit_payload.size() + 1, 0);
  end
  if (pattern_selected != PATTERN_NONE && kind != pattern_selected)
    report_error($sformatf("%s on the lanes while %s is selected", pattern_name[kind],
                           pattern_name[pattern_selected]));
  if (kind == PATTERN_PRBS && step != 0)
    report_error($sformatf("PRBS-7 entered at beat %0d, not at beat 0", step));
  if (pattern_first_beat == 0) begin
    pattern_first_beat = $realtime;
    eoe_at_pattern = eoe_count;
  end
  if (!switched) begin
    eoe_at_entry = eoe_count;
    resyncs_at_entry = resync_units;
    pattern_entry_idles.push_back('{idle_previous, idle_newest});
  end
  pattern_kind = kind;
  pattern_runs[kind]++;
  pattern_run_beats = 0;
  pattern_run_start = $realtime;
  prbs_first_step = step;
  prbs_next = step;
  lane_errors = '{default: 0};
  pattern_capture = {};
  $display("[%0t] receiver: %s on the lanes%s", $time, pattern_name[kind],
           kind == PATTERN_PRBS ? $sformatf(" from beat %0d", step) : "");
endfunction

function automatic void count_pattern_beat(input logic [67:0] beat, input logic [67:0] expected);
  for (int lane = 0; lane < PATTERN_LANES; lane++)
    lane_errors[lane] += $countones(lane_nibble(beat ^ expected, lane));
  if (pattern_capture.size() < CAPTURE_BEATS)
    pattern_capture.push_back(beat);
  pattern_run_beats++;
  pattern_beats_total++;
  if (pattern_kind == PATTERN_PRBS)
    prbs_next = (prbs_next + 1) % PRBS_PERIOD;
endfunction

// take a beat as a pattern beat, or leave it to the unit decoder
function automatic bit take_test_beat(input logic [67:0] sampled);
  logic [67:0] beat;
  int          step;
  beat = lane_faults(sampled);

  // continue the run
  if (pattern_kind == PATTERN_CLOCK && lanes_matching(beat, CLOCK_PATTERN) >= PATTERN_MATCH) begin
    count_pattern_beat(beat, CLOCK_PATTERN);
    return 1;
  end
  if (pattern_kind == PATTERN_PRBS && lanes_matching(beat, prbs_beat[prbs_next]) >= PATTERN_MATCH) begin
    count_pattern_beat(beat, prbs_beat[prbs_next]);
    return 1;
  end

  // Start the clock pattern only on its own frame nibble, which no unit
  // beat has, because payload can look like its data lanes.
  if (pattern_kind != PATTERN_CLOCK && beat[67:64] == CLOCK_PATTERN[67:64] &&
      lanes_matching(beat, CLOCK_PATTERN) >= PATTERN_MATCH) begin
    start_pattern_run(PATTERN_CLOCK, 0);
    count_pattern_beat(beat, CLOCK_PATTERN);
    return 1;
  end
  step = find_prbs_beat(beat);
  if (step >= 0) begin
    if (pattern_kind == PATTERN_PRBS)
      report_error($sformatf("PRBS-7 jumps from beat %0d to beat %0d", prbs_next, step));
    start_pattern_run(PATTERN_PRBS, step);
    count_pattern_beat(beat, prbs_beat[step]);
    return 1;
  end

  // end a run that has stopped
  if (pattern_kind != PATTERN_NONE) begin
    end_pattern_run();
    if (pattern_selected != PATTERN_NONE && !pattern_break_ok)
      report_error($sformatf("the pattern stopped while %s is selected, beat %h",
                             pattern_name[pattern_selected], sampled));
  end
  return 0;
endfunction

// the nibble that every data lane carries in a beat, or -1 when the lanes differ
function automatic int beat_nibble(input logic [63:0] beat);
  int nibble;
  nibble = 0;
  for (int t = 0; t < 4; t++) begin
    if (beat[16 * t +: 16] == 16'hFFFF)
      nibble = nibble | (1 << t);
    else if (beat[16 * t +: 16] != 16'h0000)
      return -1;
  end
  return nibble;
endfunction

function automatic bit lanes_quiet();
  return egress_quiet_ok || recovery_quiet;
endfunction

// record the tx_clk reset, so that beats taken late are judged by the level of their time
initial begin : tx_reset_history
  forever begin
    @(probe_tx_reset);
    tx_reset_times.push_back($realtime);
    tx_reset_levels.push_back(probe_tx_reset === 1'b1);
    if (tx_reset_times.size() > 64) begin
      void'(tx_reset_times.pop_front());
      void'(tx_reset_levels.pop_front());
    end
  end
end

// Before the first recorded change the level is the opposite of that change,
// which covers a rise at time 0 that the record missed.
function automatic bit tx_reset_at(input realtime at);
  bit level;
  level = tx_reset_levels.size() > 0 && !tx_reset_levels[0];
  foreach (tx_reset_times[index])
    if (tx_reset_times[index] <= at)
      level = tx_reset_levels[index];
  return level;
endfunction

function automatic bit tx_reset_rose_within(input realtime first, input realtime last);
  foreach (tx_reset_times[index])
    if (tx_reset_times[index] > first && tx_reset_times[index] <= last && tx_reset_levels[index])
      return 1;
  return 0;
endfunction

function automatic bit tx_reset_within(input realtime first, input realtime last);
  return tx_reset_at(first) || tx_reset_rose_within(first, last);
endfunction

function automatic bit tx_reset_throughout(input realtime first, input realtime last);
  if (!tx_reset_at(first))
    return 0;
  foreach (tx_reset_times[index])
    if (tx_reset_times[index] > first && tx_reset_times[index] <= last && !tx_reset_levels[index])
      return 0;
  return 1;
endfunction

// A beat completed while the tx_clk domain has been in reset for the output
// latency must be a reset beat. Each reset reports only its first bad beat.
function automatic void check_reset_lanes(input logic [67:0] sampled, input realtime at);
  realtime rise;
  if (!tx_reset_throughout(at - RESET_BEAT_LATENCY_PS, at))
    return;
  if (sampled == 68'h0) begin
    beats_in_reset++;
    return;
  end
  rise = -1.0;
  foreach (tx_reset_times[index])
    if (tx_reset_times[index] <= at && tx_reset_levels[index])
      rise = tx_reset_times[index];
  if (rise == reset_fault_rise)
    return;
  reset_fault_rise = rise;
  report_error($sformatf("egress beat with frame lane %h and data %h while the tx_clk domain is in reset, not a reset beat of 0",
                         sampled[67:64], sampled[63:0]));
endfunction

// Every idle beat continues the alternation of 0xD and 0x4, and the first
// one after a run of reset beats (frame code 0x0) carries 0xD. A reset beat
// carries no data and comes only in a reset or before the first idle beat
// after it. A beat in reset that is no reset beat has failed the reset
// check, and here it counts as one, so that a reset gives one error.
function automatic void check_idle_order(input logic [3:0] code, input logic [63:0] beat,
                                         input int nibble, input realtime at);
  if (code == 4'h0) begin
    if (beat != 64'h0 && !tx_reset_rose_within(at - RESET_BEAT_LATENCY_PS, at))
      report_error($sformatf("egress reset beat (frame code 0x0) carries data %h", beat));
    if (!reset_run && !tx_reset_within(last_idle_time - RESET_BEAT_LATENCY_PS, at))
      report_error($sformatf("egress reset beat (frame code 0x0) after an idle beat, with no tx_clk reset since %0.0f ns",
                             last_idle_time / 1000.0));
  end else if (!tx_reset_throughout(at - RESET_BEAT_LATENCY_PS, at)) begin
    if (code == EGRESS_T && (nibble == IDLE_FIRST || nibble == IDLE_SECOND))
      check_idle_beat(nibble, at);
    return;
  end

  // start or continue a run of reset beats
  if (!reset_run) begin
    reset_runs++;
    reset_run_beats = 0;
  end
  if (code == 4'h0) begin
    reset_run_beats++;
    reset_beats++;
  end
  reset_run = 1;
  idle_next = IDLE_FIRST;
  idle_newest = -1;
  idle_previous = -1;
  awaiting_idle_after_pattern = 0;
endfunction

function automatic string idle_text(input int nibble);
  string digits;
  if (nibble < 0)
    return "none";
  digits = $sformatf("%0h", nibble);
  return {"0x", digits.toupper()};
endfunction

function automatic void check_idle_beat(input int nibble, input realtime at);
  if (idle_next >= 0) begin
    idle_order_checks++;
    if (nibble != idle_next && reset_run)
      report_error($sformatf("the first egress idle beat after %0d reset beats carries %s, not 0xD",
                             reset_run_beats, idle_text(nibble)));
    else if (nibble != idle_next)
      report_error($sformatf("egress idle beat of %s follows one of %s, not %s", idle_text(nibble),
                             idle_text(idle_newest), idle_text(idle_next)));
  end
  if (reset_run) begin
    idle_after_reset = nibble;
    idles_since_reset = 0;
  end
  if (awaiting_idle_after_pattern) begin
    pattern_exit_idles.push_back('{idle_newest, nibble});
    awaiting_idle_after_pattern = 0;
  end
  idles_since_reset++;
  reset_run = 0;
  idle_previous = idle_newest;
  idle_newest = nibble;
  idle_next = (nibble == IDLE_FIRST) ? IDLE_SECOND : IDLE_FIRST;
  last_idle_time = at;
endfunction

// feed the idle order and reset beat checks bad beats, for checker_selftest
task automatic selftest_idle_order();
  realtime saved_times[$];
  bit      saved_levels[$];
  int      errors_before;
  saved_times = tx_reset_times;
  saved_levels = tx_reset_levels;

  // beats in a tx_clk reset from 0 to 1 us
  tx_reset_times = {0.0, 1_000_000.0};
  tx_reset_levels = {1'b1, 1'b0};
  reset_fault_rise = -1.0;
  reset_run = 1;
  errors_before = errors;
  check_reset_lanes(68'h0, 500_000.0);
  check_idle_order(4'h0, 64'h0, 0, 500_000.0);
  expect_clean("reset beat in a tx_clk reset", errors_before);
  errors_before = errors;
  check_reset_lanes({4'h3, 64'hFFFF_FFFF_0000_FFFF}, 600_000.0);
  expect_caught("idle beat in a tx_clk reset", errors_before);
  errors_before = errors;
  check_idle_order(4'h0, 64'h0000_0000_0000_8000, 0, 700_000.0);
  expect_caught("reset beat with data", errors_before);

  // idle beats after the reset
  errors_before = errors;
  check_idle_order(EGRESS_T, 64'hFFFF_FFFF_0000_FFFF, IDLE_FIRST, 1_040_000.0);
  check_idle_order(EGRESS_T, 64'h0000_FFFF_0000_0000, IDLE_SECOND, 1_048_000.0);
  expect_clean("0xD first after the reset beats, then 0x4", errors_before);
  errors_before = errors;
  check_idle_order(EGRESS_T, 64'h0000_FFFF_0000_0000, IDLE_SECOND, 1_056_000.0);
  expect_caught("idle beat of 0x4 after one of 0x4", errors_before);
  errors_before = errors;
  check_idle_order(4'h0, 64'h0, 0, 1_064_000.0);
  expect_caught("reset beat after an idle beat, out of reset", errors_before);
  errors_before = errors;
  check_idle_order(EGRESS_T, 64'h0000_FFFF_0000_0000, IDLE_SECOND, 1_072_000.0);
  expect_caught("idle beat of 0x4 first after reset beats", errors_before);

  tx_reset_times = saved_times;
  tx_reset_levels = saved_levels;
  reset_fault_rise = -1.0;
  reset_run = 0;
  idle_next = -1;
  idle_newest = -1;
  idle_previous = -1;
endtask

// check the beats from the clock's start to the alignment at the aligned phase
// The first beats after a stop can still hold bits from before it, so they
// are left out.
function automatic void replay_restart(input int phase);
  logic [67:0] sampled;
  int          edge_number;
  int          checked;
  int          reset_beats_before;
  checked = 0;
  reset_beats_before = reset_beats;
  idle_next = -1;
  reset_run = 0;
  idle_newest = -1;
  idle_previous = -1;
  awaiting_idle_after_pattern = 0;
  foreach (restart_samples[index]) begin
    edge_number = restart_buffer_edge + index;
    if (edge_number % 4 != phase || edge_number < restart_first_edge + RESTART_SKIP_EDGES)
      continue;
    sampled = restart_samples[index];
    check_reset_lanes(sampled, restart_times[index]);
    check_idle_order({sampled[67], sampled[67], sampled[65], sampled[65]}, sampled[63:0],
                     beat_nibble(sampled[63:0]), restart_times[index]);
    checked++;
  end
  restart_samples = {};
  restart_times = {};
  if (reset_beats > reset_beats_before)
    $display("[%0t] receiver: %0d beats since the clock started checked, %0d reset beats, then idle beats from %s",
             $time, checked, reset_beats - reset_beats_before, idle_text(idle_after_reset));
  else
    $display("[%0t] receiver: %0d beats since the clock started checked, no reset beat among them",
             $time, checked);
endfunction

// one aligned beat, as the controller's unit decoder sees it
function automatic void process_lane_beat(input logic [67:0] sampled, input realtime at, input bit flipped);
  logic [63:0] beat;
  logic [3:0]  code;
  logic [3:0]  frame;
  int          nibble;
  bit          idle;
  beat_time = at;
  beat = sampled[63:0];
  frame = sampled[67:64];
  code = frame_code(frame);

  // hand pattern beats to the test-mode receiver
  if ((pattern_selected != PATTERN_NONE || pattern_kind != PATTERN_NONE) && take_test_beat(sampled))
    return;

  nibble = beat_nibble(beat);
  idle = code == EGRESS_T && (nibble == IDLE_FIRST || nibble == IDLE_SECOND);
  if (code == EGRESS_T && !idle && !lanes_quiet() && !flipped)
    report_error($sformatf("egress idle beat carries nibble %0d, not 0xD or 0x4 on every lane",
                           nibble));
  if (!flipped)
    check_idle_order(code, beat, nibble, at);

  // check the two-bit rule on a lane in time
  if (!frame_lane_late && !lanes_quiet() && !flipped && (frame[0] != frame[1] || frame[2] != frame[3]))
    report_error($sformatf("egress frame-lane nibble %h changes between bit times 0 and 1 or 2 and 3",
                           frame));

  // A reset beat ends the open unit like an idle beat.
  if (code != 4'h0 && code != EGRESS_T && code != EGRESS_H && code != EGRESS_P) begin
    bad_beats++;
    if (!lanes_quiet() && !flipped)
      report_error($sformatf("egress frame-lane code %h", code));
  end
  take_beat(code, beat);
endfunction

// Follow the units on the pins ahead of the decoder, so that an armed flip
// can pick its unit by type and by its trailer bit, which only the check beat
// shows, and pick a beat counted from either end.
function automatic void try_lane_flip();
  logic [68:0] entry;
  logic [63:0] check;
  logic [3:0]  kind;
  bit          poisoned;
  bit          rides;
  bit          match;
  int          payload_beats;
  int          offset;
  int          index;
  if (unit_failure(raw_header, raw_payload, poisoned) != "")
    return;
  kind = raw_header[3:0];
  check = raw_payload[raw_payload.size() - 1];
  rides = check[39];
  if (lane_flip_stream >= 0 && kind != UNIT_CREDIT && kind != UNIT_RESYNC &&
      int'(raw_header[5:4]) != lane_flip_stream)
    return;
  case (lane_flip_unit)
    FLIP_DATA:         match = kind == UNIT_DATA && !rides;
    FLIP_DATA_TRAILER: match = kind == UNIT_DATA && rides;
    FLIP_TRAILER:      match = kind == UNIT_TRAILER;
    FLIP_CREDIT:       match = kind == UNIT_CREDIT;
    FLIP_EOE:          match = kind == UNIT_EOE;
    FLIP_RESYNC:       match = kind == UNIT_RESYNC;
    default:           match = 0;
  endcase
  if (!match)
    return;
  payload_beats = raw_payload.size() - 1;
  if (lane_flip_beat == FLIP_HEADER)
    offset = 0;
  else if (lane_flip_beat == FLIP_CHECK)
    offset = payload_beats + 1;
  else if (lane_flip_beat == FLIP_LAST_PAYLOAD && payload_beats > 0)
    offset = payload_beats;
  else if (lane_flip_beat >= 0 && lane_flip_beat < payload_beats)
    offset = lane_flip_beat + 1;
  else
    return;
  index = raw_header_position + offset - delayed_base;
  if (raw_header_position - delayed_base < 0 || index >= delayed_beats.size())
    return;
  entry = delayed_beats[index];
  entry[lane_flip_bit] = !entry[lane_flip_bit];
  entry[68] = 1'b1;
  delayed_beats[index] = entry;
  lane_flip_armed = 0;
  lane_flips++;
  lane_flip_header = raw_header;
  lane_flip_time = delayed_times[index];
  $display("[%0t] fault: bit %0d of beat %0d flipped in the type %0d unit of stream %0d from %0.0f ns, %0d payload beats%s",
           $time, lane_flip_bit, offset, kind, raw_header[5:4], delayed_times[raw_header_position - delayed_base] / 1000.0,
           payload_beats, rides ? ", trailer riding" : "");
endfunction

function automatic void track_raw_unit(input logic [67:0] sampled, input int position);
  logic [3:0] code;
  code = {sampled[67], sampled[67], sampled[65], sampled[65]};
  if (code == EGRESS_P) begin
    if (raw_header_position >= 0 && raw_payload.size() <= UNIT_BEATS_MAX)
      raw_payload.push_back(sampled[63:0]);
    return;
  end
  if (raw_header_position >= 0 && lane_flip_armed && raw_payload.size() <= UNIT_BEATS_MAX)
    try_lane_flip();
  raw_header_position = -1;
  if (code == EGRESS_H) begin
    raw_header_position = position;
    raw_header = sampled[63:0];
    raw_payload = {};
  end
endfunction

function automatic void hand_on_lane_beat();
  logic [68:0] entry;
  realtime     at;
  entry = delayed_beats.pop_front();
  at = delayed_times.pop_front();
  delayed_base++;
  process_lane_beat(entry[67:0], at, entry[68]);
endfunction

function automatic void queue_lane_beat(input logic [67:0] sampled);
  check_reset_lanes(sampled, $realtime);
  delayed_beats.push_back({1'b0, sampled});
  delayed_times.push_back($realtime);
  track_raw_unit(sampled, delayed_base + delayed_beats.size() - 1);
  while (delayed_beats.size() > (lane_flip_armed ? FLIP_LOOKAHEAD : 0))
    hand_on_lane_beat();
endfunction

function automatic void flush_lane_beats();
  while (delayed_beats.size() > 0)
    hand_on_lane_beat();
  raw_header_position = -1;
endfunction

// sample the lanes on both forwarded-clock edges, align on the idle pattern
initial begin : egress_receiver
  logic [3:0]  code;
  logic        frame_sample;
  bit          idle;
  bit          mirrored;
  int          nibble;
  int          phase;
  last_clock_edge = 0;
  raw_header_position = -1;
  forever begin
    @(tx_clk_out);

    // The egress edge clocks stop during a board reset or an egress PLL
    // unlock, and tx_clk_out can restart with a pulse short or missing, so
    // a controller aligns again after any stop of its clock. A unit that the
    // stop cut short fails its check.
    if (egress_trained && last_clock_edge != 0 && $realtime - last_clock_edge > CLOCK_STOP_PS) begin
      $display("[%0t] receiver: tx_clk_out stopped for %0.0f ns, aligning on the idle beats again",
               $time, ($realtime - last_clock_edge) / 1000.0);
      flush_lane_beats();
      if (unit_open)
        close_unit();
      egress_trained = 0;
      idle_run = '{default: 0};
      mirror_run = '{default: 0};
    end
    if (last_clock_edge != 0 && $realtime - last_clock_edge > CLOCK_STOP_PS) begin
      restart_samples = {};
      restart_times = {};
      restart_first_edge = egress_edges + 1;
      restart_buffer_edge = egress_edges + 1;
    end
    last_clock_edge = $realtime;
    for (int index = 0; index < 3; index++)
      lane_bits[index] = lane_bits[index + 1];
    lane_bits[3] = tx_data;

    // A frame lane late by up to a bit time is sampled on its own bit or on
    // the bit before it, so pick one of the two at random.
    frame_sample = tx_frame;
    if (frame_lane_late && $urandom_range(1) == 1)
      frame_sample = frame_previous;
    frame_previous = tx_frame;
    frame_bits = {frame_sample, frame_bits[3:1]};

    egress_edges++;

    // Train on eight idle beats that alternate at one bit phase, and report
    // the same run of bit-reversed nibbles as a reversed serializer.
    if (!egress_trained) begin
      restart_samples.push_back({frame_bits, lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]});
      restart_times.push_back($realtime);
      if (restart_samples.size() > RESTART_SAMPLES) begin
        void'(restart_samples.pop_front());
        void'(restart_times.pop_front());
        restart_buffer_edge++;
      end
      nibble = common_nibble();
      code = frame_code(frame_bits);
      idle = code == EGRESS_T && (nibble == IDLE_FIRST || nibble == IDLE_SECOND);
      mirrored = nibble == MIRRORED_FIRST || nibble == MIRRORED_SECOND;
      phase = egress_edges % 4;
      idle_run[phase] = (idle && idle_run[phase] > 0 && nibble != idle_last[phase])
                        ? idle_run[phase] + 1 : int'(idle);
      idle_last[phase] = nibble;
      mirror_run[phase] = (mirrored && mirror_run[phase] > 0 && nibble != mirror_last[phase])
                          ? mirror_run[phase] + 1 : int'(mirrored);
      mirror_last[phase] = nibble;
      if (mirror_run[phase] >= 8 && !egress_reversed) begin
        egress_reversed = 1;
        if (reversal_expected)
          $display("[%0t] receiver: egress idle beats arrive with each lane's bit order reversed",
                   $time);
        else
          report_error("egress idle beats arrive with each lane's bit order reversed");
      end
      if (idle_run[phase] >= 8) begin
        egress_trained = 1;
        egress_phase = phase;
        $display("[%0t] receiver: trained on the egress idle pattern", $time);
        replay_restart(phase);
      end
      continue;
    end

    if (egress_edges % 4 != egress_phase)
      continue;
    queue_lane_beat({frame_bits, lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]});
  end
end

// data edges must stay clear of the forwarded clock edges
initial begin : egress_margin
  real distance;
  worst_margin = 1000.0;
  forever begin
    @(tx_data or tx_frame);
    if (egress_trained && !lanes_quiet() && $realtime - last_clock_edge < 2000.0) begin
      distance = $realtime - last_clock_edge;
      if (2000.0 - distance < distance)
        distance = 2000.0 - distance;
      margin_samples++;
      if (distance < worst_margin)
        worst_margin = distance;
    end
  end
end

// egress buffers: a data unit fills a granted buffer, which drains later
function automatic void data_unit_arrived();
  if (buffers_reserved == 0) begin
    units_without_grant++;
    report_error($sformatf("data unit without a grant: %0d buffers, %0d in use",
                           egress_buffers, buffers_in_use));
    return;
  end
  buffers_reserved--;
  buffers_in_use++;
  buffer_release.push_back($realtime + 1000.0 * $urandom_range(drain_min_ns, drain_max_ns));
endfunction

// A resync sent after the controller's reset that followed a failure ends
// the failure: the reset flushed every output FIFO, and what follows is new.
function automatic void take_resync();
  resync_units++;
  last_resync_header_time = unit_header_time;
  if (integrity_lost && egress_hold_time > integrity_lost_time && unit_header_time > egress_hold_time) begin
    integrity_lost = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      received[stream] = {};
      received_beats[stream] = 0;
      block_in_egress[stream] = 0;
    end
    $display("[%0t] controller: resync after the recovery reset, taking trailers again", $time);
  end
  data_units_at_resync = units_received[UNIT_DATA];
  resync_hold = 1;
  first_resync_seen = 1;
  resync_time = $realtime;
  grant_check_armed = 0;
  $display("[%0t] controller: resync unit, holding grants for 40 us", $time);
endfunction

// toggle the credit line for every free buffer
initial begin : credit_line
  credit = 1'b0;
  last_toggle = 0;
  forever begin
    #(1000 + $urandom_range(0, 3000));
    while (buffer_release.size() > 0 && buffer_release[0] <= $realtime) begin
      void'(buffer_release.pop_front());
      buffers_in_use--;
    end
    if (resync_hold && $realtime - resync_time >= 40_000_000.0) begin
      resync_hold = 0;
      buffers_reserved = 0;
      grants_since_resync = 0;
      grant_check_armed = 1;
    end
    if (!first_resync_seen || resync_hold || credit_pause)
      continue;
    if (buffers_reserved + buffers_in_use < egress_buffers &&
        $realtime - last_toggle >= 1000.0 * grant_spacing_ns) begin
      credit = !credit;
      last_toggle = $realtime;
      buffers_reserved++;
      grants_since_resync = (grants_since_resync + 1) & 16'hFFFF;
    end
  end
end

// controller recovery
// After a failure the controller resets the egress through CONTROL bit 2 and
// waits for a resync unit that passes its check. A resync lost or failed
// after the release leaves every stream without grants, so the egress is
// reset again when none passes within the wait.
task automatic reset_egress_from_controller();
  control_recovery_hold = 1;
  write_control();
  #1_000_000;
  control_recovery_hold = 0;
  write_control();
  recovery_resets++;
  $display("[%0t] controller: egress reset through CONTROL bit 2, released at %0.0f ns", $time,
           egress_release_time / 1000.0);
endtask

initial begin : controller_recovery
  realtime hold;
  realtime released;
  forever begin
    wait (recovery_requested);
    recovery_active = 1;
    recovery_quiet = 1;
    while (recovery_requested) begin
      recovery_requested = 0;
      reset_egress_from_controller();
      hold = egress_hold_time;
      released = egress_release_time;
      while (last_resync_header_time <= hold && !recovery_requested &&
             $realtime - released < RESYNC_WAIT_PS)
        #8_000;
      if (last_resync_header_time <= hold && !recovery_requested) begin
        resync_timeouts++;
        $display("[%0t] controller: no resync passed within %0.0f us of the release, resetting the egress again",
                 $time, RESYNC_WAIT_PS / 1.0e6);
        recovery_requested = 1;
      end
    end
    recovery_active = 0;
    recovery_quiet = 0;
    $display("[%0t] controller: recovery done, resync at %0.0f ns", $time,
             last_resync_header_time / 1000.0);
  end
end

// test-mode entry: the pattern must show in EGRESS_MODE bit 8 in time
// A parity error during the entry can turn an owed end-of-epoch marker into
// data, so that the pattern never starts. The controller then leaves the
// mode and resets the egress.
task automatic await_test_pattern(input realtime selected_at);
  logic [31:0] data;
  bit          seen;
  bit          hidden;
  hidden = hide_pattern_bit;
  hide_pattern_bit = 0;
  seen = 0;
  while (!seen && $realtime - selected_at < TEST_ENTRY_WAIT_PS) begin
    read_register(REG_EGRESS_MODE, data);
    seen = data[8] && !hidden;
    if (!seen)
      #1_000_000;
  end
  if (seen)
    return;
  test_mode_timeouts++;
  if (egress_faults_injected || hidden)
    $display("[%0t] controller: EGRESS_MODE bit 8 not seen %0.0f us after the selection, leaving the test mode",
             $time, TEST_ENTRY_WAIT_PS / 1.0e6);
  else
    report_error($sformatf("EGRESS_MODE bit 8 not seen %0.0f us after the selection, with no fault injected",
                           TEST_ENTRY_WAIT_PS / 1.0e6));
  pattern_selected = PATTERN_NONE;
  write_register(REG_EGRESS_MODE, 32'h0);
  start_recovery("test mode time-out");
endtask

// Fault hooks for the integrity tests
//
// arm_lane_flip(unit, beat, lane_bit, stream) inverts one bit of one beat as
// the controller samples it, in the next unit of that kind that would pass
// its check. The unit is FLIP_DATA (a data unit without a trailer),
// FLIP_DATA_TRAILER (a data unit that carries its block's trailer),
// FLIP_TRAILER (a trailer unit), FLIP_CREDIT, FLIP_EOE or FLIP_RESYNC. The
// beat is FLIP_HEADER, FLIP_CHECK, FLIP_LAST_PAYLOAD (the beat before the
// check, which is the riding trailer) or a payload index from 0. The bit is
// 0 to 63 for a data-lane bit of the beat, or FLIP_FRAME + t for the frame
// lane at bit time t (the controller decodes bits 1 and 3). A stream of -1
// takes any stream, and credit and resync units match any stream. While a
// flip is armed the decoder runs FLIP_LOOKAHEAD beats behind the pins.
// lane_flip_armed falls once the flip is placed, and lane_flips,
// lane_flip_header and lane_flip_time record it.
//
// Arming a flip declares faults. A test that injects through EGRESS_INJECT
// calls declare_egress_faults() first, otherwise every unit that fails its
// check is an error. Setting hide_pattern_bit makes the controller read
// EGRESS_MODE bit 8 as 0 after the next selection of a test mode, so that
// the test-mode time-out runs (EGRESS_MODE 0 and an egress reset).
//
// Counters:
//   check_failures          units that failed their check or the unit rules
//   check_failures_ignored  of those, units cut by the controller's own reset
//   recoveries_started      failures that started or restarted a recovery
//   recovery_resets         egress resets issued by the recovery
//   resync_timeouts         resets repeated because no resync passed in time
//   test_mode_timeouts      test-mode entries given up
//   resync_units            resync units that passed their check
//   blocks_retried          blocks resubmitted
//   blocks_good             GOOD trailers taken
//   trailers_withheld       trailers not taken after a failure
//   failed_unit_bytes       8 bytes per beat ahead of the check beat of failed units
//   poisoned_units_seen     failed units whose check field was inverted
//   units_without_grant     data units with no buffer granted (overruns)
// recovery_active is set from the first reset of a recovery until a resync
// passes, and integrity_lost from the failure until that resync.
localparam int FLIP_DATA = 0;
localparam int FLIP_DATA_TRAILER = 1;
localparam int FLIP_TRAILER = 2;
localparam int FLIP_CREDIT = 3;
localparam int FLIP_EOE = 4;
localparam int FLIP_RESYNC = 5;
localparam int FLIP_HEADER = -1;
localparam int FLIP_CHECK = -2;
localparam int FLIP_LAST_PAYLOAD = -3;
localparam int FLIP_FRAME = 64;
localparam int FLIP_LOOKAHEAD = 72;

function automatic void declare_egress_faults();
  if (!egress_faults_injected)
    $display("[%0t] fault: this test injects egress faults", $time);
  egress_faults_injected = 1;
endfunction

function automatic void arm_lane_flip(input int unit, input int beat, input int lane_bit,
                                      input int stream = -1);
  if (unit < FLIP_DATA || unit > FLIP_RESYNC || beat < FLIP_LAST_PAYLOAD || beat > 64 ||
      lane_bit < 0 || lane_bit > FLIP_FRAME + 3) begin
    report_error($sformatf("arm_lane_flip: unit %0d, beat %0d, bit %0d is no flip", unit, beat,
                           lane_bit));
    return;
  end
  declare_egress_faults();
  lane_flip_unit = unit;
  lane_flip_beat = beat;
  lane_flip_bit = lane_bit;
  lane_flip_stream = stream;
  lane_flip_armed = 1;
  $display("[%0t] fault: flip armed for unit kind %0d, beat %0d, bit %0d, stream %0d", $time, unit,
           beat, lane_bit, stream);
endfunction
