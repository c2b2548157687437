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

// check a unit when its last beat is known, then hand it on
function automatic void close_unit();
  logic [3:0] kind;
  int         stream;
  int         beats;
  int         grants;

  unit_open = 0;
  kind = unit_header[3:0];
  stream = int'(unit_header[5:4]);
  beats = unit_payload.size();
  if (crc8_bytes(unit_header[55:0]) != unit_header[63:56]) begin
    report_error($sformatf("egress header %h fails its CRC-8", unit_header));
    return;
  end
  if (unit_header[55:40] != 0)
    report_error($sformatf("egress header %h has reserved bits set", unit_header));
  if (kind != UNIT_EOE && unit_header[39:32] != 0)
    report_error($sformatf("egress header %h carries an ended epoch", unit_header));
  if (kind < UNIT_DATA || kind > UNIT_RESYNC) begin
    report_error($sformatf("egress unit type %0d", kind));
    return;
  end
  units_received[kind]++;
  if (awaiting_unit_after_pattern) begin
    unit_after_pattern = kind;
    awaiting_unit_after_pattern = 0;
  end
  if (trace_units)
    $display("[%0t] unit: type %0d stream %0d first %b up %b epoch %0d grants %0d ended %0d beats %0d%s",
             $time, kind, stream, unit_header[6], unit_header[7], unit_header[15:8],
             unit_header[31:16], unit_header[39:32], beats,
             kind == UNIT_TRAILER && beats == 1 ?
               $sformatf(" tag %0d status %0d bytes %0d", unit_payload[0][15:0],
                         unit_payload[0][23:16], unit_payload[0][63:32]) : "");

  // the absolute grant count never runs ahead of the grants sent
  grants = int'(unit_header[31:16]);
  header_grants = grants;
  if (grant_check_armed && kind != UNIT_RESYNC &&
      ((grants_since_resync - grants) & 16'hFFFF) > egress_buffers)
    report_error($sformatf("egress counts %0d grants, the controller sent %0d since resync",
                           grants, grants_since_resync));

  case (kind)
    UNIT_DATA: begin
      // An egress reset can cut the unit on the wire right after its header.
      if ((beats < 1 && !egress_quiet_ok) || beats > 64)
        report_error($sformatf("data unit of %0d beats", beats));
      data_unit_arrived();
      check_data_unit(stream, unit_header[6], unit_payload);
    end
    UNIT_TRAILER: begin
      if (beats != 1)
        report_error($sformatf("trailer unit of %0d beats", beats));
      else if (unit_payload[0][31:24] != 0)
        report_error($sformatf("trailer %h has reserved bits set", unit_payload[0]));
      else
        check_trailer(stream, int'(unit_payload[0][15:0]), int'(unit_payload[0][23:16]),
                      int'(unit_payload[0][63:32]));
    end
    UNIT_CREDIT: begin
      if (beats != 1)
        report_error($sformatf("credit unit of %0d beats", beats));
      else begin
        check_credit_counts(unit_header[7], int'(unit_header[15:8]), unit_payload[0]);
        take_credit_unit(unit_header[7], int'(unit_header[15:8]), unit_payload[0]);
      end
    end
    UNIT_EOE: begin
      if (beats != 0)
        report_error($sformatf("end-of-epoch unit of %0d beats", beats));
      check_end_of_epoch(stream, int'(unit_header[39:32]));
    end
    UNIT_RESYNC: begin
      if (beats != 0)
        report_error($sformatf("resync unit of %0d beats", beats));
      take_resync();
    end
    default: ;
  endcase
endfunction

function automatic void take_beat(input logic [3:0] code, input logic [63:0] beat);
  if (code == EGRESS_P) begin
    if (!unit_open)
      report_error("egress payload beat outside a unit");
    else
      unit_payload.push_back(beat);
    return;
  end
  if (unit_open)
    close_unit();
  if (code == EGRESS_H) begin
    check_unit_header(beat);
    unit_open = 1;
    unit_header = beat;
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
endfunction

function automatic void start_pattern_run(input int kind, input int step);
  bit switched;
  switched = pattern_kind != PATTERN_NONE;
  if (switched) begin
    end_pattern_run();
    pattern_switches++;
  end else if (unit_open) begin
    // A pattern starts at a unit boundary, so it ends the open unit.
    close_unit();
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

// sample the lanes on both forwarded-clock edges, align on the idle pattern
initial begin : egress_receiver
  logic [63:0] beat;
  logic [3:0]  code;
  logic        frame_sample;
  bit          idle;
  bit          mirrored;
  int          nibble;
  int          phase;
  last_clock_edge = 0;
  forever begin
    @(tx_clk_out);

    // The egress edge clocks stop during a board reset or an egress PLL
    // unlock, and tx_clk_out can restart with a pulse short or missing, so
    // a controller aligns again after any stop of its clock.
    if (egress_trained && last_clock_edge != 0 && $realtime - last_clock_edge > CLOCK_STOP_PS) begin
      $display("[%0t] receiver: tx_clk_out stopped for %0.0f ns, aligning on the idle beats again",
               $time, ($realtime - last_clock_edge) / 1000.0);
      egress_trained = 0;
      idle_run = '{default: 0};
      mirror_run = '{default: 0};
      unit_open = 0;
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
    nibble = common_nibble();
    code = frame_code(frame_bits);
    idle = code == EGRESS_T && (nibble == IDLE_FIRST || nibble == IDLE_SECOND);
    mirrored = nibble == MIRRORED_FIRST || nibble == MIRRORED_SECOND;

    // Train on eight idle beats that alternate at one bit phase, and report
    // the same run of bit-reversed nibbles as a reversed serializer.
    if (!egress_trained) begin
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
      end
      continue;
    end

    if (egress_edges % 4 != egress_phase)
      continue;

    // hand pattern beats to the test-mode receiver
    if ((pattern_selected != PATTERN_NONE || pattern_kind != PATTERN_NONE) &&
        take_test_beat({frame_bits, lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]}))
      continue;

    if (code == EGRESS_T && !idle && !egress_quiet_ok)
      report_error($sformatf("egress idle beat carries nibble %0d, not 0xD or 0x4 on every lane",
                             nibble));

    // check the two-bit rule on a lane in time
    if (!frame_lane_late && !egress_quiet_ok &&
        (frame_bits[0] != frame_bits[1] || frame_bits[2] != frame_bits[3]))
      report_error($sformatf("egress frame-lane nibble %h changes between bit times 0 and 1 or 2 and 3",
                             frame_bits));

    beat = {lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]};
    if (code != EGRESS_T && code != EGRESS_H && code != EGRESS_P) begin
      bad_beats++;
      if (!egress_quiet_ok)
        report_error($sformatf("egress frame-lane code %h", code));
      egress_trained = 0;
      idle_run = '{default: 0};
      mirror_run = '{default: 0};
      unit_open = 0;
      continue;
    end
    take_beat(code, beat);
  end
end

// data edges must stay clear of the forwarded clock edges
initial begin : egress_margin
  real distance;
  worst_margin = 1000.0;
  forever begin
    @(tx_data or tx_frame);
    if (egress_trained && !egress_quiet_ok && $realtime - last_clock_edge < 2000.0) begin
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

function automatic void take_resync();
  resync_units++;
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
