// tests of the egress test patterns

localparam logic [31:0] MODE_NORMAL = 32'h0;
localparam logic [31:0] MODE_CLOCK = 32'h1;
localparam logic [31:0] MODE_PRBS = 32'h3;
localparam int PATTERN_START_US = 30;
localparam int PATTERN_SWITCH_US = 5;

int      eoe_at_selection[STREAMS];
realtime selection_time;

function automatic int kind_of_mode(input logic [31:0] mode);
  if (!mode[0])
    return PATTERN_NONE;
  return mode[1] ? PATTERN_PRBS : PATTERN_CLOCK;
endfunction

// write EGRESS_MODE and tell the receiver what to expect
task automatic select_egress_mode(input logic [31:0] mode);
  int      kind;
  bit      entry;
  realtime taken_at;
  kind = kind_of_mode(mode);
  entry = kind != PATTERN_NONE && pattern_selected == PATTERN_NONE;
  if (entry) begin
    pattern_first_beat = 0;
    eoe_at_selection = eoe_count;
    selection_time = $realtime;
    note_disturbance($sformatf("EGRESS_MODE %0h selects the %s", mode, pattern_name[kind]));
  end else begin
    $display("[%0t] scenario: EGRESS_MODE %0h selects the %s", $time, mode, pattern_name[kind]);
  end
  pattern_selected = kind;
  write_register_at(REG_EGRESS_MODE, mode, taken_at);
  if (entry)
    await_test_pattern(taken_at);
endtask

task automatic wait_pattern(input int kind, input int limit_us);
  `WAIT_FOR(pattern_kind == kind, limit_us, $sformatf("the %s on the lanes", pattern_name[kind]))
  if (pattern_kind == kind)
    $display("[%0t] scenario: %s on the lanes %0.2f us after the selection", $time,
             pattern_name[kind], ($realtime - selection_time) / 1.0e6);
endtask

// check EGRESS_MODE, with bit 8 set while a pattern is on the lanes
task automatic expect_egress_mode(input logic [31:0] mode, input bit on_lanes, input string when);
  logic [31:0] data;
  read_register(REG_EGRESS_MODE, data);
  $display("[%0t] registers: EGRESS_MODE %h %s", $time, data, when);
  if (data != (mode | (32'(on_lanes) << 8)))
    report_error($sformatf("EGRESS_MODE reads %h %s, expected %h", data, when,
                           mode | (32'(on_lanes) << 8)));
endtask

// A change between the patterns must go straight from one to the other.
// The receiver fails the test on any other beat while a mode is selected.
task automatic switch_pattern(input logic [31:0] mode);
  int switches;
  switches = pattern_switches;
  select_egress_mode(mode);
  `WAIT_FOR(pattern_switches > switches && pattern_kind == kind_of_mode(mode), PATTERN_SWITCH_US,
            $sformatf("a switch to the %s", pattern_name[kind_of_mode(mode)]))
endtask

// check every stream's end-of-epoch marker before the first pattern beat, and no block open
task automatic check_markers_before_pattern();
  if (pattern_first_beat == 0)
    return;
  for (int stream = 0; stream < STREAMS; stream++) begin
    if (eoe_at_pattern[stream] <= eoe_at_selection[stream])
      report_error($sformatf("stream %0d: no end-of-epoch marker between the selection and the first pattern beat",
                             stream));
    if (expect_queue[stream].size() != 0)
      report_error($sformatf("stream %0d: %0d blocks still open with the pattern on the lanes",
                             stream, expect_queue[stream].size()));
  end
  $display("[%0t] scenario: end-of-epoch markers before the pattern on streams 0 to 3: %0d %0d %0d %0d",
           $time, eoe_at_pattern[0] - eoe_at_selection[0], eoe_at_pattern[1] - eoe_at_selection[1],
           eoe_at_pattern[2] - eoe_at_selection[2], eoe_at_pattern[3] - eoe_at_selection[3]);
endtask

// leave the test mode and expect a resync unit first after the pattern
task automatic leave_test_mode();
  int resyncs;
  resyncs = resync_units;
  select_egress_mode(MODE_NORMAL);
  `WAIT_FOR(pattern_kind == PATTERN_NONE, PATTERN_SWITCH_US, "the pattern to end")
  `WAIT_FOR(resync_units > resyncs, 20, "a resync unit after the test mode")
  if (resync_units > resyncs && unit_after_pattern != int'(UNIT_RESYNC))
    report_error($sformatf("unit type %0d is the first after the pattern, not a resync unit",
                           unit_after_pattern));
  else if (resync_units > resyncs)
    $display("[%0t] scenario: the pattern ended and a resync unit followed", $time);
endtask

task automatic report_pattern_totals();
  int total;
  total = 0;
  foreach (lane_errors_total[lane])
    total += lane_errors_total[lane];
  $display("[%0t] summary: pattern runs clock %0d PRBS-7 %0d, %0d switches, %0d beats, %0d lane bit errors",
           $time, pattern_runs[PATTERN_CLOCK], pattern_runs[PATTERN_PRBS], pattern_switches,
           pattern_beats_total, total);
  if (pattern_kind != PATTERN_NONE)
    report_error($sformatf("the %s is still on the lanes at the end", pattern_name[pattern_kind]));
endtask

// check that the lane classifier names planted faults as the reference model does
function automatic void fill_capture(input int first_beat, input int beats);
  pattern_capture = {};
  for (int beat = 0; beat < beats; beat++)
    pattern_capture.push_back(prbs_beat[(first_beat + beat) % PRBS_PERIOD]);
endfunction

function automatic void swap_capture_lanes(input int first, input int second);
  foreach (pattern_capture[index])
    pattern_capture[index] = with_lane_nibble(with_lane_nibble(pattern_capture[index], first,
                                lane_nibble(pattern_capture[index], second)), second,
                                lane_nibble(pattern_capture[index], first));
endfunction

task automatic expect_lane_result(input string case_name, input int step, input int expected_step,
                                  input string results[PATTERN_LANES], input int lane,
                                  input string expected, inout int misses);
  if (step != expected_step || results[lane] != expected) begin
    misses++;
    report_error($sformatf("lane classifier, %s: lane 0 at step %0d lane %0d %s, the model gives step %0d %s",
                           case_name, step, lane, results[lane], expected_step, expected));
  end
endtask

task automatic check_pattern_classifier();
  string results[PATTERN_LANES];
  int    step;
  int    misses;
  int    faults;
  logic [3:0] nibble;
  misses = 0;

  fill_capture(5, 40);
  step = classify_capture(results);
  faults = 0;
  foreach (results[lane])
    if (results[lane] != "good")
      faults++;
  if (step != 20 || faults != 0) begin
    misses++;
    report_error($sformatf("lane classifier: a clean capture from beat 5 gives step %0d and %0d faults",
                           step, faults));
  end

  fill_capture(0, 40);
  swap_capture_lanes(3, 9);
  step = classify_capture(results);
  expect_lane_result("lanes 3 and 9 swapped", step, 0, results, 3, "phase of lane 9", misses);
  expect_lane_result("lanes 3 and 9 swapped", step, 0, results, 9, "phase of lane 3", misses);

  fill_capture(7, 32);
  swap_capture_lanes(0, 1);
  step = classify_capture(results);
  expect_lane_result("lanes 0 and 1 swapped", step, 28, results, 0, "phase of lane 1", misses);
  expect_lane_result("lanes 0 and 1 swapped", step, 28, results, 1, "phase of lane 0", misses);

  fill_capture(3, 40);
  foreach (pattern_capture[index]) begin
    nibble = lane_nibble(pattern_capture[index], 5);
    pattern_capture[index] = with_lane_nibble(pattern_capture[index], 5,
                                              {nibble[0], nibble[1], nibble[2], nibble[3]});
  end
  step = classify_capture(results);
  expect_lane_result("lane 5 reversed", step, 12, results, 5, "reversed", misses);

  fill_capture(0, 40);
  pattern_capture[4][16 * 1 + 12] = !pattern_capture[4][16 * 1 + 12];
  pattern_capture[22][16 * 2 + 12] = !pattern_capture[22][16 * 2 + 12];
  step = classify_capture(results);
  expect_lane_result("two bit errors on lane 12", step, 0, results, 12, "errors 2", misses);

  pattern_capture = {};
  if (misses == 0)
    $display("[%0t] setup: lane classifier names a clean capture, two swapped pairs, a reversed lane and bit errors as the model does",
             $time);
endtask

// hold a domain reset through its control net, so that the SPI port is free at its end
`ifndef NO_INCLUDES
task automatic pulse_control_reset(input int which, input int hold_ns);
  if (which == RESET_TX)
    note_control_taken(32'h4, $realtime);
  case (which)
    RESET_RX: force dut.core.control_rx_reset = 1'b1;
    RESET_DEC: force dut.core.control_dec_reset = 1'b1;
    default: force dut.core.control_tx_reset = 1'b1;
  endcase
  #(hold_ns * 1000);
  case (which)
    RESET_RX: release dut.core.control_rx_reset;
    RESET_DEC: release dut.core.control_dec_reset;
    default: release dut.core.control_tx_reset;
  endcase
  if (which == RESET_TX)
    note_control_taken(32'h0, $realtime);
endtask
`else
task automatic pulse_control_reset(input int which, input int hold_ns);
  report_error("the netlist has no reset control nets to force");
endtask
`endif

// an EGRESS_MODE read that starts in the first cycle of the domain after its reset ends
task automatic first_cycle_mode_read(input int which, input string what, input logic [31:0] mode,
                                     input int on_lanes);
  logic [7:0]  status;
  logic [31:0] data;
  wait_release_edge(which, what);
  case (which)
    RESET_RX: @(posedge probe_rx_clk);
    RESET_DEC: @(posedge probe_dec_clk);
    RESET_TX: @(posedge probe_tx_clk);
    default: @(posedge probe_mgmt_clk);
  endcase
  spi_read(REG_EGRESS_MODE, status, data);
  $display("[%0t] scenario: EGRESS_MODE read in the first cycle after %s, status %h data %h", $time,
           what, status, data);
  if (!status[7]) begin
    if (which != RESET_MGMT)
      report_error($sformatf("READY low in the first read after %s, status %h", what, status));
    return;
  end
  if (data[31:9] != 0 || data[7:0] != mode[7:0])
    report_error($sformatf("EGRESS_MODE reads %h in the first cycle after %s, expected mode %h",
                           data, what, mode));
  if (on_lanes >= 0 && data[8] != on_lanes[0])
    report_error($sformatf("EGRESS_MODE bit 8 reads %b in the first cycle after %s, the pattern %s on the lanes",
                           data[8], what, on_lanes ? "is" : "is not"));
endtask

// a few blocks on every stream before the test mode
task automatic traffic_before_test();
  traffic_on_every_stream("basic/match_18");
  wait_idle(200);
  expect_egress_mode(MODE_NORMAL, 0, "before the test");
endtask

// traffic again after the test mode, in a new epoch
task automatic traffic_after_test(input int epoch_before);
  wait_link_up(LINK_UP_US);
  if (link_epoch == epoch_before)
    report_error($sformatf("the link came back in epoch %0d, the epoch of the test", link_epoch));
  expect_egress_mode(MODE_NORMAL, 0, "after the test");
  traffic_on_every_stream("basic/match_19");
  wait_idle(300);
  check_stream_status();
  report_pattern_totals();
endtask

// one pattern, the other, and back, with no normal beat between
task automatic test_egress_pattern(input logic [31:0] first_mode);
  logic [31:0] other_mode;
  int          epoch_before;
  other_mode = (first_mode == MODE_CLOCK) ? MODE_PRBS : MODE_CLOCK;
  start_link();
  check_pattern_classifier();
  traffic_before_test();
  epoch_before = link_epoch;

  select_egress_mode(first_mode);
  wait_pattern(kind_of_mode(first_mode), PATTERN_START_US);
  check_markers_before_pattern();
  #5_000_000;
  expect_egress_mode(first_mode, 1, "with the pattern on the lanes");
  #10_000_000;

  switch_pattern(other_mode);
  #10_000_000;
  expect_egress_mode(other_mode, 1, "after the switch");
  switch_pattern(first_mode);
  #10_000_000;

  leave_test_mode();
  traffic_after_test(epoch_before);
endtask

function automatic int cut_count(input bit cut[$]);
  int count;
  count = 0;
  foreach (cut[index])
    count += int'(cut[index]);
  return count;
endfunction

// four streams mid-block when a test mode is selected
task automatic test_egress_test_in_flight();
  Block open_blocks[$];
  bit   cut[$];
  Block resent[$];
  int   epoch_before;
  int   ended_link;
  start_link();
  check_pattern_classifier();
  for (int stream = 0; stream < STREAMS; stream++) begin
    queue_cases("incompressible/incompressible_4096", stream, 4);
    queue_cases("basic/literals_9_", stream, 4);
  end
  `WAIT_FOR(send_queue[3].size() != 0 && send_queue[3][0].offset > 2048, 100, "every stream mid-block")
  epoch_before = link_epoch;

  // note the open blocks and whether their last frame is still to come
  for (int stream = 0; stream < STREAMS; stream++)
    foreach (expect_queue[stream][index]) begin
      open_blocks.push_back(expect_queue[stream][index]);
      cut.push_back(send_queue[stream].size() != 0 && send_queue[stream][0] == expect_queue[stream][index]);
    end
  $display("[%0t] scenario: %0d blocks open, %0d of them with frames still to send", $time,
           open_blocks.size(), cut_count(cut));

  select_egress_mode(MODE_CLOCK);
  wait_pattern(PATTERN_CLOCK, PATTERN_START_US);
  check_markers_before_pattern();
  ended_link = 0;
  foreach (open_blocks[index]) begin
    if (pattern_first_beat == 0)
      break;
    if (!result_of_serial.exists(open_blocks[index].serial))
      report_error($sformatf("stream %0d tag %0d has no outcome at the first pattern beat",
                             open_blocks[index].stream, open_blocks[index].tag));
    else if (result_of_serial[open_blocks[index].serial] == ST_LINK)
      ended_link++;
    else if (cut[index])
      report_error($sformatf("stream %0d tag %0d ended %s with its last frame unsent",
                             open_blocks[index].stream, open_blocks[index].tag,
                             status_text(result_of_serial[open_blocks[index].serial])));
  end
  $display("[%0t] scenario: %0d of %0d open blocks ended LINK before the pattern", $time, ended_link,
           open_blocks.size());
  for (int stream = 0; stream < STREAMS; stream++)
    foreach (send_queue[stream][index])
      if (send_queue[stream][index].retried)
        resent.push_back(send_queue[stream][index]);
  if (resent.size() < STREAMS)
    report_error($sformatf("only %0d blocks queued again for the retry", resent.size()));
  #5_000_000;
  expect_egress_mode(MODE_CLOCK, 1, "with the pattern on the lanes");
  #10_000_000;

  leave_test_mode();
  wait_link_up(LINK_UP_US);
  wait_idle(400);
  foreach (resent[index]) begin
    if (!result_of_serial.exists(resent[index].serial) || result_of_serial[resent[index].serial] != ST_GOOD)
      report_error($sformatf("stream %0d: resent tag %0d ended %s", resent[index].stream,
                             resent[index].tag, outcome_of(resent[index])));
    else if (resent[index].epoch == epoch_before)
      report_error($sformatf("stream %0d: resent tag %0d went out in epoch %0d, the epoch of the test",
                             resent[index].stream, resent[index].tag, resent[index].epoch));
  end
  $display("[%0t] scenario: %0d resent blocks, epoch %0d before the test and %0d after", $time,
           resent.size(), epoch_before, link_epoch);
  traffic_after_test(epoch_before);
endtask

// the pattern starts with the forwarded clock stopped
task automatic test_egress_test_no_clock();
  int epoch_before;
  int eoe_before[STREAMS];
  start_link();
  check_pattern_classifier();
  traffic_before_test();
  epoch_before = link_epoch;

  eoe_before = eoe_count;
  note_disturbance("forwarded clock stopped");
  ingress_clock_run = 0;
  `WAIT_FOR(!link_known_up, 50, "a credit unit that says the link is down")
  `WAIT_FOR(eoe_count[0] > eoe_before[0] && eoe_count[1] > eoe_before[1] &&
            eoe_count[2] > eoe_before[2] && eoe_count[3] > eoe_before[3], 50,
            "the end-of-epoch markers of the clock loss")
  #5_000_000;

  select_egress_mode(MODE_PRBS);
  wait_pattern(PATTERN_PRBS, 10);
  for (int stream = 0; stream < STREAMS; stream++)
    if (pattern_first_beat != 0 && eoe_at_pattern[stream] != eoe_at_selection[stream])
      report_error($sformatf("stream %0d: an end-of-epoch marker after the selection, with the link already down",
                             stream));
  #5_000_000;
  expect_egress_mode(MODE_PRBS, 1, "with the forwarded clock stopped");
  switch_pattern(MODE_CLOCK);
  #10_000_000;
  leave_test_mode();
  #10_000_000;

  $display("[%0t] scenario: forwarded clock running again", $time);
  ingress_clock_run = 1;
  traffic_after_test(epoch_before);
endtask

// grants held across a test mode are not counted again
task automatic test_egress_test_grants_held();
  int epoch_before;
  int data_units;
  logic [31:0] status;
  egress_buffers = 4;
  start_link();
  check_pattern_classifier();
  traffic_before_test();
  epoch_before = link_epoch;
  `WAIT_FOR(buffers_reserved == 4 && buffers_in_use == 0, 100, "four grants held")
  $display("[%0t] scenario: the controller has granted 4 buffers that the egress has not used, header count %0d",
           $time, header_grants);

  select_egress_mode(MODE_PRBS);
  wait_pattern(PATTERN_PRBS, PATTERN_START_US);
  #5_000_000;
  expect_egress_mode(MODE_PRBS, 1, "with grants held");
  leave_test_mode();
  `WAIT_FOR(!resync_hold, 60, "the controller's wait after the resync")
  `WAIT_FOR(grants_since_resync == 4 && buffers_reserved == 4, 20, "the controller to grant its 4 buffers again")
  $display("[%0t] scenario: the controller granted its 4 free buffers again", $time);
  wait_link_up(LINK_UP_US);

  // Drain slowly, so that a grant that the egress holds beyond the four
  // shows as a data unit without a buffer.
  drain_min_ns = 20_000;
  drain_max_ns = 25_000;
  data_units = units_received[UNIT_DATA];
  traffic_on_every_stream("sizes/size_4096");
  `WAIT_FOR(units_received[UNIT_DATA] >= data_units + 12, 200, "twelve data units through four buffers")
  $display("[%0t] scenario: %0d data units through 4 buffers, %0d of them without a grant, header count %0d, %0d grants since the resync",
           $time, units_received[UNIT_DATA] - data_units, units_without_grant, header_grants,
           grants_since_resync);
  drain_min_ns = 0;
  drain_max_ns = 400;
  wait_idle(600);

  // expect the egress to count only the grants since the resync
  credit_pause = 1;
  #3_000_000;
  read_register(REG_EGRESS_STATUS, status);
  $display("[%0t] registers: EGRESS_STATUS %h, the controller sent %0d grants since the resync", $time,
           status, grants_since_resync);
  if (status[15:0] != 16'(grants_since_resync))
    report_error($sformatf("EGRESS_STATUS counts %0d grants, the controller sent %0d since the resync",
                           status[15:0], grants_since_resync));
  credit_pause = 0;
  traffic_after_test(epoch_before);
endtask

// each domain reset alone during a test mode, and a pattern change
task automatic test_egress_test_resets();
  int eoe_before[STREAMS];
  int resyncs;
  int runs;
  int epoch_before;
  start_link();
  check_pattern_classifier();
  traffic_before_test();
  epoch_before = link_epoch;
  select_egress_mode(MODE_PRBS);
  wait_pattern(PATTERN_PRBS, PATTERN_START_US);
  check_markers_before_pattern();
  #5_000_000;

  // reset tx_clk and expect a resync unit, the markers and the pattern again
  eoe_before = eoe_count;
  resyncs = resync_units;
  note_disturbance("tx_clk domain reset during the test mode");
  egress_quiet_ok = 1;
  pattern_break_ok = 1;
  fork
    pulse_control_reset(RESET_TX, 1000);
    grant_after_reset();
  join_none
  first_cycle_mode_read(RESET_TX, "the tx_clk reset", MODE_PRBS, -1);
  `WAIT_FOR(pattern_kind == PATTERN_PRBS && resync_units > resyncs, 60,
            "the pattern after the tx_clk reset")
  if (resyncs_at_entry <= resyncs)
    report_error("the pattern came back before a resync unit");
  for (int stream = 0; stream < STREAMS; stream++)
    if (eoe_at_entry[stream] <= eoe_before[stream])
      report_error($sformatf("stream %0d: the pattern came back before its end-of-epoch marker", stream));
  $display("[%0t] scenario: after the tx_clk reset %0d resync units and markers %0d %0d %0d %0d came before the pattern",
           $time, resyncs_at_entry - resyncs, eoe_at_entry[0] - eoe_before[0],
           eoe_at_entry[1] - eoe_before[1], eoe_at_entry[2] - eoe_before[2],
           eoe_at_entry[3] - eoe_before[3]);
  #2_000_000;
  egress_quiet_ok = 0;
  pattern_break_ok = 0;
  #5_000_000;

  // reset dec_clk while the pattern goes on
  runs = pattern_runs.sum();
  eoe_before = eoe_count;
  note_disturbance("dec_clk domain reset during the test mode");
  fork
    pulse_control_reset(RESET_DEC, 1000);
  join_none
  first_cycle_mode_read(RESET_DEC, "the dec_clk reset", MODE_PRBS, 1);
  #5_000_000;
  if (pattern_runs.sum() != runs || pattern_kind != PATTERN_PRBS)
    report_error("the pattern did not go on through the dec_clk reset");

  // reset rx_clk with a frame in its first cycle while the pattern goes on
  note_disturbance("rx_clk domain reset during the test mode");
  fork
    pulse_control_reset(RESET_RX, 1000);
    frame_after_reset();
  join_none
  first_cycle_mode_read(RESET_RX, "the rx_clk reset", MODE_PRBS, 1);
  #5_000_000;
  if (pattern_runs.sum() != runs || pattern_kind != PATTERN_PRBS)
    report_error("the pattern did not go on through the rx_clk reset");

  // change the pattern mid-test
  switch_pattern(MODE_CLOCK);
  #5_000_000;
  expect_egress_mode(MODE_CLOCK, 1, "after the switch");

  // reset the management domain, which clears the mode and ends the test
  resyncs = resync_units;
  note_disturbance("management reset during the test mode");
  pattern_selected = PATTERN_NONE;
  fork
    pulse_management_reset();
  join_none
  first_cycle_mode_read(RESET_MGMT, "the management reset", MODE_NORMAL, -1);
  `WAIT_FOR(pattern_kind == PATTERN_NONE, 10, "the pattern to end after the management reset")
  `WAIT_FOR(resync_units > resyncs, 20, "a resync unit after the management reset")
  if (resync_units > resyncs && unit_after_pattern != int'(UNIT_RESYNC))
    report_error($sformatf("unit type %0d is the first after the pattern, not a resync unit",
                           unit_after_pattern));

  // expect the markers of the dec_clk reset after the resync unit
  `WAIT_FOR(eoe_count[0] > eoe_before[0] && eoe_count[1] > eoe_before[1] &&
            eoe_count[2] > eoe_before[2] && eoe_count[3] > eoe_before[3], 20,
            "the end-of-epoch markers of the dec_clk reset after the resync unit")
  $display("[%0t] scenario: markers %0d %0d %0d %0d after the resync unit", $time,
           eoe_count[0] - eoe_before[0], eoe_count[1] - eoe_before[1],
           eoe_count[2] - eoe_before[2], eoe_count[3] - eoe_before[3]);
  traffic_after_test(epoch_before);
endtask

// each test mode entered and left in traffic, the idle beats alternating across it
task automatic test_egress_mode_alternation();
  logic [31:0] modes[2];
  int          entries;
  int          exits;
  int          data_units;
  IdlePair     ahead;
  IdlePair     behind;
  modes = '{MODE_CLOCK, MODE_PRBS};
  start_link();
  foreach (modes[index]) begin
    data_units = units_received[UNIT_DATA];
    traffic_on_every_stream("compress_2to1/compress_2to1_4096");
    `WAIT_FOR(units_received[UNIT_DATA] > data_units + 4, 200, "data units on the egress")
    entries = pattern_entry_idles.size();
    exits = pattern_exit_idles.size();

    // enter the mode with units on the wire, then leave it
    select_egress_mode(modes[index]);
    wait_pattern(kind_of_mode(modes[index]), PATTERN_START_US);
    check_markers_before_pattern();
    #3_000_000;
    leave_test_mode();
    `WAIT_FOR(pattern_exit_idles.size() > exits, 5, "an idle beat after the pattern")

    // expect the two idle beats ahead of the pattern and the first after it to alternate
    if (pattern_entry_idles.size() != entries + 1 || pattern_exit_idles.size() != exits + 1) begin
      report_error($sformatf("%0d pattern starts and %0d ends seen for one %s",
                             pattern_entry_idles.size() - entries, pattern_exit_idles.size() - exits,
                             pattern_name[kind_of_mode(modes[index])]));
      continue;
    end
    ahead = pattern_entry_idles[entries];
    behind = pattern_exit_idles[exits];
    $display("[%0t] scenario: %s: idle beats %s, %s, the pattern, then %s", $time,
             pattern_name[kind_of_mode(modes[index])], idle_text(ahead.earlier),
             idle_text(ahead.later), idle_text(behind.later));
    if (ahead.earlier < 0 || ahead.later < 0 || ahead.earlier == ahead.later)
      report_error($sformatf("the idle beat ahead of the %s carries %s after one of %s",
                             pattern_name[kind_of_mode(modes[index])], idle_text(ahead.later),
                             idle_text(ahead.earlier)));
    if (behind.earlier != ahead.later || behind.later == behind.earlier)
      report_error($sformatf("the first idle beat after the %s carries %s after one of %s",
                             pattern_name[kind_of_mode(modes[index])], idle_text(behind.later),
                             idle_text(behind.earlier)));

    // wait for the link and for the blocks that the drop cut, sent again
    wait_link_up(LINK_UP_US);
    wait_idle(400);
  end
  check_stream_status();
  report_pattern_totals();
endtask

task automatic run_pattern_tests(input string name, output bit found);
  found = 1;
  case (name)
    "egress_clock_pattern": test_egress_pattern(MODE_CLOCK);
    "egress_prbs": test_egress_pattern(MODE_PRBS);
    "egress_test_in_flight": test_egress_test_in_flight();
    "egress_test_no_clock": test_egress_test_no_clock();
    "egress_test_grants_held": test_egress_test_grants_held();
    "egress_test_resets": test_egress_test_resets();
    "egress_mode_alternation": test_egress_mode_alternation();
    default: found = 0;
  endcase
endtask
