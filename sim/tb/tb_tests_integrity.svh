// tests of the egress unit check, output FIFO parity and recovery

localparam int FLIP_PLACE_US = 300;
localparam int FAILURE_SEEN_US = 20;
localparam int RECOVERY_US = 200;
localparam int REGISTER_AGE_NS = 3_000;
localparam logic [31:0] INJECT_POISON = 32'h1;
localparam logic [31:0] INJECT_FLIP = 32'h2;

// Watch every failure until the resync that ends it. No trailer may be
// taken GOOD in between, and while the egress poisons, no unit may pass
// but that resync.
bit      watch_poisoning;
int      losses_watched;
int      good_while_lost;
int      passed_while_poisoned;
realtime loss_started;

function automatic int units_taken();
  int total;
  total = 0;
  for (int kind = 1; kind <= 5; kind++)
    total += units_received[kind];
  return total;
endfunction

initial begin : integrity_watch
  int good_before;
  int units_before;
  forever begin
    @(posedge integrity_lost);
    loss_started = $realtime;
    good_before = blocks_good;
    units_before = units_taken();
    losses_watched++;
    @(negedge integrity_lost);
    if (blocks_good != good_before) begin
      good_while_lost += blocks_good - good_before;
      report_error($sformatf("%0d trailers taken GOOD between the failure at %0.0f ns and the resync",
                             blocks_good - good_before, loss_started / 1000.0));
    end
    if (watch_poisoning && units_taken() != units_before + 1) begin
      passed_while_poisoned += units_taken() - units_before - 1;
      report_error($sformatf("%0d units passed their check between the first poisoned unit at %0.0f ns and the resync",
                             units_taken() - units_before - 1, loss_started / 1000.0));
    end
  end
end

// counters of the controller model at the start of a step
typedef struct {
  int      flips;
  int      failures;
  int      ignored;
  int      recoveries;
  int      resets;
  int      timeouts;
  int      test_timeouts;
  int      poisoned;
  int      withheld;
  int      failed_bytes;
  int      resyncs;
  int      losses;
  realtime at;
} FaultMark;

function automatic FaultMark fault_mark();
  FaultMark mark;
  mark.flips = lane_flips;
  mark.failures = check_failures;
  mark.ignored = check_failures_ignored;
  mark.recoveries = recoveries_started;
  mark.resets = recovery_resets;
  mark.timeouts = resync_timeouts;
  mark.test_timeouts = test_mode_timeouts;
  mark.poisoned = poisoned_units_seen;
  mark.withheld = trailers_withheld;
  mark.failed_bytes = failed_unit_bytes;
  mark.resyncs = resync_units;
  mark.losses = losses_watched;
  mark.at = $realtime;
  return mark;
endfunction

function automatic void show_fault_counts(input string what, input FaultMark mark);
  $display("[%0t] scenario: %s: %0d units failed (%0d across a reset, %0d poisoned), %0d recoveries, %0d resets, %0d resync time-outs, %0d test-mode time-outs, %0d trailers withheld, %0d bytes of failed units not taken",
           $time, what, check_failures - mark.failures, check_failures_ignored - mark.ignored,
           poisoned_units_seen - mark.poisoned, recoveries_started - mark.recoveries,
           recovery_resets - mark.resets, resync_timeouts - mark.timeouts,
           test_mode_timeouts - mark.test_timeouts, trailers_withheld - mark.withheld,
           failed_unit_bytes - mark.failed_bytes);
endfunction

task automatic wait_flip_placed(input FaultMark mark, input string what);
  `WAIT_FOR(lane_flips > mark.flips, FLIP_PLACE_US, {"the flip in ", what})
endtask

// the controller must see a failure and start to recover
task automatic expect_failure_seen(input FaultMark mark, input string what);
  `WAIT_FOR(check_failures - check_failures_ignored > mark.failures - mark.ignored &&
            recoveries_started > mark.recoveries, FAILURE_SEEN_US, {"a failed unit after ", what})
endtask

task automatic wait_recovered(input string what);
  `WAIT_FOR(!recovery_requested && !recovery_active && !integrity_lost, RECOVERY_US,
            {"the recovery from ", what})
  `WAIT_FOR(!resync_hold && link_known_up && !disturb_open, RECOVERY_US + LINK_UP_US,
            {"grants and the link after ", what})
endtask

// traffic ends GOOD on every stream after a fault
task automatic expect_traffic_back(input string what);
  int good_before[STREAMS];
  good_before = bytes_good;
  traffic_on_every_stream("basic/match_19");
  traffic_on_every_stream("compress_2to1/compress_2to1_1000");
  wait_idle(600);
  for (int stream = 0; stream < STREAMS; stream++)
    if (bytes_good[stream] <= good_before[stream])
      report_error($sformatf("stream %0d: no GOOD block after %s", stream, what));
  if (units_without_grant != 0)
    report_error($sformatf("%0d data units arrived with no buffer granted", units_without_grant));
endtask

// long and short blocks on every stream, so that every unit shape is sent
task automatic integrity_traffic();
  int data_units;
  data_units = units_received[UNIT_DATA];
  traffic_on_every_stream("sizes/size_4096");
  traffic_on_every_stream("basic/literals_9_");
  traffic_on_every_stream("sizes/size_4096");
  `WAIT_FOR(units_received[UNIT_DATA] > data_units + 4, 200, "data units on every stream")
endtask

//----------------------------------------------------------------------------
// bit errors on the lanes
//----------------------------------------------------------------------------

// A trailer goes alone only when it reaches the egress after the unit with
// its block's last data has ended, which the engine's timing never gives.
// Hold each trailer of stream 0 at its output FIFO for 2 us instead, behind
// blocks of 512 data words, whose last unit then leaves without it.
bit hold_trailers;

`ifndef NO_INCLUDES
initial begin : trailer_hold
  forever begin
    @(negedge probe_dec_clk);
    if (hold_trailers && dut.core.g_stream[0].out_write &&
        dut.core.g_stream[0].out_write_data[65:64] == 2'd1) begin
      force dut.core.g_stream[0].out_full = 1'b1;
      #2_000_000;
      @(negedge probe_dec_clk);
      release dut.core.g_stream[0].out_full;
    end
  end
end
`endif

task automatic late_trailer_traffic();
  int data_units;
  data_units = units_received[UNIT_DATA];
  hold_trailers = 1;
  queue_cases("sizes/size_4096", 0, 4);
  queue_cases("sizes/size_4096", 0, 4);
  for (int stream = 1; stream < STREAMS; stream++)
    queue_cases("basic/literals_9_", stream, 4);
  `WAIT_FOR(units_received[UNIT_DATA] > data_units + 4, 200, "data units on every stream")
endtask

// A trailer rides in a unit of 64 data words only with the trailer bit and
// 65 payload beats, which the unit rules check apart from the CRC. Short
// blocks give riding trailers behind fewer data words, where only the CRC
// over the end word can tell the trailer from a data beat.
task automatic short_block_traffic();
  int data_units;
  data_units = units_received[UNIT_DATA];
  traffic_on_every_stream("basic/literals_9_");
  traffic_on_every_stream("basic/match_18");
  traffic_on_every_stream("basic/encoded_text");
  traffic_on_every_stream("basic/literals_269");
  `WAIT_FOR(units_received[UNIT_DATA] > data_units + 2, 200, "data units on every stream")
endtask

string flip_unit_name[6] = '{"data unit", "data unit with its trailer", "trailer unit",
                             "credit unit", "end-of-epoch unit", "resync unit"};

// one bit error in the chosen unit, then the recovery and traffic on every stream
task automatic lane_bit_error(input int unit, input int beat, input int lane_bit);
  FaultMark mark;
  FaultMark first;
  string    what;
  if (lane_bit >= FLIP_FRAME)
    what = $sformatf("%s, beat %0d, frame lane bit time %0d", flip_unit_name[unit], beat,
                     lane_bit - FLIP_FRAME);
  else
    what = $sformatf("%s, beat %0d, data lane bit %0d", flip_unit_name[unit], beat, lane_bit);
  $display("[%0t] scenario: bit error in a %s", $time, what);
  if (unit == FLIP_TRAILER)
    late_trailer_traffic();
  else if (unit == FLIP_DATA_TRAILER)
    short_block_traffic();
  else
    integrity_traffic();
  mark = fault_mark();

  // A resync is sent only after an egress reset, so a failure first makes
  // the controller recover, and the flip waits for the resync of that reset.
  if (unit == FLIP_RESYNC) begin
    arm_lane_flip(FLIP_DATA, 0, $urandom_range(0, 63));
    wait_flip_placed(mark, "the data unit ahead of the resync");
    first = fault_mark();
    arm_lane_flip(unit, beat, lane_bit);
    wait_flip_placed(first, what);
  end else begin
    arm_lane_flip(unit, beat, lane_bit);
    if (unit == FLIP_EOE) begin
      note_disturbance("retrain for end-of-epoch units");
      set_control(32'h8);
      #1_000_000;
      set_control(32'h0);
    end
    wait_flip_placed(mark, what);
    expect_failure_seen(mark, what);
  end
  wait_recovered(what);
  wait_idle(800);
  hold_trailers = 0;
  show_fault_counts(what, mark);
  if (losses_watched == mark.losses)
    report_error($sformatf("no loss of integrity after the bit error in a %s", what));
endtask

// Each pass flips one bit in a unit of every type: on a data lane a data
// bit, the trailer-rides bit, a trailer status bit, a credit count, the
// ended epoch and a resync check bit, and on the frame lane a P beat read
// as H, the riding trailer or a check beat read as T, and a header read as
// P or as 0x0.
task automatic test_egress_bit_error(input bit frame_lane);
  int units[6];
  int beats[6];
  int lane_bits[6];
  start_link();
  units = '{FLIP_DATA, FLIP_DATA_TRAILER, FLIP_TRAILER, FLIP_CREDIT, FLIP_EOE, FLIP_RESYNC};
  if (!frame_lane) begin
    beats = '{0, FLIP_CHECK, 0, 0, FLIP_HEADER, FLIP_CHECK};
    lane_bits = '{$urandom_range(0, 63), 39, 16 + $urandom_range(0, 7), $urandom_range(0, 63), 32,
                  $urandom_range(0, 31)};
  end else begin
    beats = '{0, FLIP_LAST_PAYLOAD, FLIP_HEADER, FLIP_CHECK, FLIP_HEADER, FLIP_HEADER};
    lane_bits = '{FLIP_FRAME + 1, FLIP_FRAME + 3, FLIP_FRAME + 1, FLIP_FRAME + 3, FLIP_FRAME + 3,
                  FLIP_FRAME + 1};
  end
  foreach (units[index])
    lane_bit_error(units[index], beats[index], lane_bits[index]);

  expect_traffic_back("the last bit error");
  $display("[%0t] scenario: %0d flips placed, %0d failures watched, %0d trailers taken GOOD while integrity was lost",
           $time, lane_flips, losses_watched, good_while_lost);
  if (lane_flips != $size(units) + 1)
    report_error($sformatf("%0d flips placed, %0d armed", lane_flips, $size(units) + 1));
endtask

//----------------------------------------------------------------------------
// a resync lost after the controller's own reset
//----------------------------------------------------------------------------

task automatic lost_resync(input int beat, input int lane_bit);
  FaultMark mark;
  FaultMark second;
  string    what;
  what = $sformatf("resync beat %0d bit %0d", beat, lane_bit);
  integrity_traffic();
  mark = fault_mark();
  arm_lane_flip(FLIP_DATA, 0, $urandom_range(0, 63));
  wait_flip_placed(mark, "the data unit");
  expect_failure_seen(mark, "the data unit flip");
  second = fault_mark();
  arm_lane_flip(FLIP_RESYNC, beat, lane_bit);
  wait_flip_placed(second, what);
  wait_recovered(what);
  show_fault_counts(what, mark);

  // The lost resync must cost one more reset. It arrives before the
  // controller has finished clearing CONTROL bit 2, so its failure is
  // ignored and only the time-out can reset the egress again.
  if (recovery_resets - mark.resets < 2)
    report_error($sformatf("%0d egress resets for a failed unit and a lost resync", recovery_resets - mark.resets));
  if (check_failures_ignored > second.ignored && resync_timeouts == mark.timeouts)
    report_error("the failed resync was ignored and no time-out reset the egress again");
  if (resync_units - second.resyncs < 1)
    report_error("no resync passed after the lost one");
  wait_idle(800);
endtask

task automatic test_egress_lost_resync();
  FaultMark    mark;
  logic [31:0] errors_before;
  logic [31:0] errors_after;
  start_link();

  lost_resync(FLIP_CHECK, $urandom_range(0, 31));
  lost_resync(FLIP_HEADER, FLIP_FRAME + 1);

  // A poison request taken while the egress is held in reset is dropped,
  // so it cannot fail the resync.
  read_register(REG_EGRESS_ERRORS, errors_before);
  integrity_traffic();
  mark = fault_mark();
  arm_lane_flip(FLIP_DATA, 0, $urandom_range(0, 63));
  wait_flip_placed(mark, "the data unit");
  `WAIT_FOR(egress_reset_pending && egress_hold_time > mark.at, 20, "the recovery to hold the egress in reset")
  write_register(REG_EGRESS_INJECT, INJECT_POISON);
  $display("[%0t] scenario: poison requested while the recovery holds the egress in reset", $time);
  wait_recovered("a poison request in the reset");
  wait_idle(800);
  #(REGISTER_AGE_NS * 1000);
  read_register(REG_EGRESS_ERRORS, errors_after);
  show_fault_counts("poison request in the reset", mark);
  if (poisoned_units_seen != mark.poisoned || errors_after[31:16] != errors_before[31:16])
    report_error($sformatf("a poison request during the egress reset poisoned %0d units, EGRESS_ERRORS %h to %h",
                           poisoned_units_seen - mark.poisoned, errors_before, errors_after));
  expect_traffic_back("the lost resyncs");
endtask

//----------------------------------------------------------------------------
// poison control
//----------------------------------------------------------------------------

task automatic test_egress_poison_inject();
  FaultMark    mark;
  logic [31:0] earlier;
  logic [31:0] later;
  start_link();
  declare_egress_faults();
  read_register(REG_EGRESS_ERRORS, earlier);
  if (earlier != 0)
    report_error($sformatf("EGRESS_ERRORS reads %h after the board reset", earlier));

  integrity_traffic();
  mark = fault_mark();
  write_register(REG_EGRESS_INJECT, INJECT_POISON);
  $display("[%0t] scenario: EGRESS_INJECT poison requested", $time);
  expect_failure_seen(mark, "the poison request");
  wait_recovered("the poisoned unit");
  wait_idle(800);
  show_fault_counts("poison control", mark);
  if (poisoned_units_seen - mark.poisoned != 1)
    report_error($sformatf("%0d poisoned units for one request", poisoned_units_seen - mark.poisoned));

  #(REGISTER_AGE_NS * 1000);
  read_register(REG_EGRESS_ERRORS, later);
  $display("[%0t] registers: EGRESS_ERRORS %h before, %h after the recovery", $time, earlier, later);
  if (later[31:16] != earlier[31:16] + 16'd1)
    report_error($sformatf("EGRESS_ERRORS counts %0d poisoned units, expected %0d", later[31:16],
                           earlier[31:16] + 1));
  if (later[15:0] != 16'h0)
    report_error($sformatf("EGRESS_ERRORS %h shows a parity error for a poison request", later));
  write_register(REG_EGRESS_ERRORS, 32'h0);
  expect_register(REG_EGRESS_ERRORS, 32'hFFFF_FFFF, 32'h0, "EGRESS_ERRORS after a write");

  // a request never reads back
  expect_register(REG_EGRESS_INJECT, 32'hFFFF_FFFF, 32'h0, "EGRESS_INJECT");
  expect_traffic_back("the poisoned unit");
endtask

//----------------------------------------------------------------------------
// output FIFO parity, through pins and registers only
//----------------------------------------------------------------------------

// Every block of the stream from the request to the failure may hold the
// flipped word, and none of them may end GOOD.
task automatic output_parity_case(input string what, input int stream, input int flip_bit,
                                  input int kind);
  FaultMark    mark;
  Block        suspects[$];
  logic [31:0] earlier;
  logic [31:0] later;
  realtime     requested;
  $display("[%0t] scenario: parity flip of bit %0d in the next %s of output FIFO %0d", $time,
           flip_bit, what, stream);
  write_register(REG_EGRESS_ERRORS, 32'h0);
  read_register(REG_EGRESS_ERRORS, earlier);
  if (earlier != 0)
    report_error($sformatf("EGRESS_ERRORS reads %h after a write", earlier));

  // other streams busy, this one quiet at the request
  for (int other = 0; other < STREAMS; other++)
    if (other != stream) begin
      queue_cases("incompressible/incompressible_4096", other, 4);
      queue_cases("basic/match_18", other, 4);
    end
  `WAIT_FOR(send_queue[stream].size() == 0 && expect_queue[stream].size() == 0, 100,
            $sformatf("stream %0d to go quiet", stream))
  mark = fault_mark();
  watch_poisoning = 1;
  write_register_at(REG_EGRESS_INJECT, INJECT_FLIP | (32'(stream) << 4) | (32'(flip_bit) << 8),
                    requested);
  case (kind)
    0: queue_cases("sizes/size_4096", stream, 4);
    1: queue_cases("malformed/header_length_0", stream, 4);
    default: begin
      note_disturbance("retrain for the end-of-epoch markers");
      set_control(32'h8);
      #1_000_000;
      set_control(32'h0);
    end
  endcase
  foreach (send_queue[stream][index])
    suspects.push_back(send_queue[stream][index]);
  expect_failure_seen(mark, {"the flipped ", what});
  if (poisoned_units_seen == mark.poisoned)
    report_error($sformatf("the failure after the flipped %s is not a poisoned unit", what));
  wait_recovered({"the flipped ", what});
  watch_poisoning = 0;
  wait_idle(800);
  show_fault_counts({"flipped ", what}, mark);

  // no block that can hold the word ends GOOD under its own tag
  foreach (suspects[index])
    if (result_of_serial.exists(suspects[index].serial) &&
        result_of_serial[suspects[index].serial] == ST_GOOD)
      report_error($sformatf("stream %0d tag %0d, sent after the flip request, ended GOOD", stream,
                             suspects[index].tag));

  // the record survives the recovery's egress reset
  #(REGISTER_AGE_NS * 1000);
  read_register(REG_EGRESS_ERRORS, later);
  $display("[%0t] registers: EGRESS_ERRORS %h after the recovery, %0d poisoned units seen", $time,
           later, poisoned_units_seen - mark.poisoned);
  if (!later[0] || later[2:1] != 2'(stream))
    report_error($sformatf("EGRESS_ERRORS %h after the recovery: sticky bit or FIFO %0d missing", later,
                           stream));
  if (later[15:8] != 8'd1)
    report_error($sformatf("EGRESS_ERRORS counts %0d parity errors for one flip", later[15:8]));
  if (int'(later[31:16]) != poisoned_units_seen - mark.poisoned)
    report_error($sformatf("EGRESS_ERRORS counts %0d poisoned units, the controller saw %0d",
                           later[31:16], poisoned_units_seen - mark.poisoned));
  write_register(REG_EGRESS_ERRORS, 32'hFFFF_FFFF);
  expect_register(REG_EGRESS_ERRORS, 32'hFFFF_FFFF, 32'h0, "EGRESS_ERRORS after a write");
endtask

task automatic test_output_fifo_parity();
  start_link();
  declare_egress_faults();
  output_parity_case("data word", 2, $urandom_range(0, 63), 0);
  output_parity_case("trailer word", 1, 16 + $urandom_range(0, 7), 1);
  output_parity_case("end-of-epoch marker", 3, 65, 2);
  expect_traffic_back("the parity errors");
  if (passed_while_poisoned != 0)
    report_error($sformatf("%0d units passed while the egress poisoned", passed_while_poisoned));
endtask

//----------------------------------------------------------------------------
// end-of-epoch markers at a test-mode entry
//----------------------------------------------------------------------------

task automatic test_egress_test_entry_markers();
  FaultMark mark;
  int       epoch_before;
  start_link();
  check_pattern_classifier();

  // four streams mid-block
  for (int stream = 0; stream < STREAMS; stream++) begin
    queue_cases("incompressible/incompressible_4096", stream, 4);
    queue_cases("basic/literals_9_", stream, 4);
  end
  `WAIT_FOR(send_queue[3].size() != 0 && send_queue[3][0].offset > 2048, 100, "every stream mid-block")
  epoch_before = link_epoch;
  mark = fault_mark();
  select_egress_mode(MODE_CLOCK);
  wait_pattern(PATTERN_CLOCK, PATTERN_START_US);
  check_markers_before_pattern();
  if (check_failures != mark.failures || test_mode_timeouts != mark.test_timeouts)
    report_error($sformatf("%0d units failed and %0d time-outs in the entry to the test mode",
                           check_failures - mark.failures, test_mode_timeouts - mark.test_timeouts));
  #5_000_000;
  leave_test_mode();
  wait_link_up(LINK_UP_US);
  wait_idle(600);
  if (link_epoch == epoch_before)
    report_error("the link came back in the epoch of the test");

  // flip the owed marker of stream 2 into a data word
  declare_egress_faults();
  for (int stream = 0; stream < STREAMS; stream++)
    if (stream != 2)
      queue_cases("incompressible/incompressible_4096", stream, 4);
  `WAIT_FOR(units_received[UNIT_DATA] > 8 && send_queue[2].size() == 0 && expect_queue[2].size() == 0,
            100, "three streams mid-block")
  mark = fault_mark();
  write_register(REG_EGRESS_INJECT, INJECT_FLIP | (32'd2 << 4) | (32'd65 << 8));
  $display("[%0t] scenario: the next word of output FIFO 2 will read as data", $time);
  egress_quiet_ok = 1;
  pattern_break_ok = 1;
  select_egress_mode(MODE_PRBS);
  show_fault_counts("the flipped marker", mark);
  if (test_mode_timeouts == mark.test_timeouts && recoveries_started == mark.recoveries)
    report_error("neither a test-mode time-out nor a recovery after the flipped marker");
  check_markers_before_pattern();
  `WAIT_FOR(!recovery_requested && !recovery_active && !integrity_lost, RECOVERY_US,
            "the recovery after the flipped marker")
  if (pattern_selected != PATTERN_NONE) begin
    wait_pattern(kind_of_mode(MODE_PRBS), PATTERN_START_US);
    leave_test_mode();
  end else begin
    write_register(REG_EGRESS_MODE, MODE_NORMAL);
  end
  egress_quiet_ok = 0;
  pattern_break_ok = 0;
  wait_recovered("the flipped marker");
  wait_idle(800);
  expect_egress_mode(MODE_NORMAL, 0, "after the flipped marker");
  expect_traffic_back("the flipped marker");
endtask

//----------------------------------------------------------------------------
// each domain reset alone during a recovery
//----------------------------------------------------------------------------

task automatic reset_in_recovery(input int which, input string what);
  FaultMark mark;
  integrity_traffic();
  mark = fault_mark();
  arm_lane_flip(FLIP_DATA, 0, $urandom_range(0, 63));
  wait_flip_placed(mark, "the data unit");
  expect_failure_seen(mark, "the data unit flip");

  // The tx_clk reset goes in just after the recovery releases the egress,
  // the others while it holds the egress in reset.
  `WAIT_FOR(egress_reset_pending && egress_hold_time > mark.at, 20,
            "the recovery to hold the egress in reset")
  if (which == RESET_TX) begin
    wait_release_edge(RESET_TX, "the recovery's egress reset");
    note_disturbance($sformatf("%s just after the recovery released the egress", what));
    fork
      pulse_control_reset(RESET_TX, 2000);
    join_none
  end else begin
    note_disturbance($sformatf("%s while the recovery holds the egress in reset", what));
    fork
      if (which == RESET_MGMT)
        pulse_management_reset();
      else
        pulse_control_reset(which, 300);
    join_none
  end
  first_cycle_mode_read(which, what, MODE_NORMAL, 0);
  wait_recovered(what);
  wait_idle(800);
  show_fault_counts(what, mark);
  expect_traffic_back(what);
endtask

task automatic test_egress_reset_in_recovery();
  start_link();
  reset_in_recovery(RESET_RX, "the rx_clk reset");
  reset_in_recovery(RESET_DEC, "the dec_clk reset");
  reset_in_recovery(RESET_TX, "the tx_clk reset");
  reset_in_recovery(RESET_MGMT, "the management reset");
  check_stream_status();
endtask

task automatic run_integrity_tests(input string name, output bit found);
  found = 1;
  case (name)
    "egress_bit_error": test_egress_bit_error(0);
    "egress_bit_error_frame": test_egress_bit_error(1);
    "egress_lost_resync": test_egress_lost_resync();
    "egress_poison_inject": test_egress_poison_inject();
    "output_fifo_parity": test_output_fifo_parity();
    "egress_test_entry_markers": test_egress_test_entry_markers();
    "egress_reset_in_recovery": test_egress_reset_in_recovery();
    default: found = 0;
  endcase
endtask

// run in a process of its own, as each test area does
string integrity_test;
bit    integrity_go;
bit    integrity_done;
bit    integrity_found;

initial begin : integrity_area
  wait (integrity_go);
  run_integrity_tests(integrity_test, integrity_found);
  if (!integrity_found)
    report_error($sformatf("no integrity test named %s", integrity_test));
  integrity_done = 1;
end

task automatic start_integrity_test(input string name);
  integrity_test = name;
  integrity_go = 1;
  wait (integrity_done);
endtask
