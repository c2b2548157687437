// tests of protocol model counterexamples

function automatic int result_of(input Block block);
  return result_of_serial.exists(block.serial) ? result_of_serial[block.serial] : -1;
endfunction

function automatic string outcome_of(input Block block);
  if (!result_of_serial.exists(block.serial))
    return "no result";
  if (covered_by_eoe.exists(block.serial))
    return "covered by end-of-epoch";
  return {status_text(result_of_serial[block.serial]), " trailer"};
endfunction

task automatic expect_good(input Block block, input string what);
  if (result_of(block) != ST_GOOD)
    report_error($sformatf("%s: %s, expected GOOD", what, outcome_of(block)));
endtask

task automatic expect_never_good(input Block block, input string what);
  $display("[%0t] scenario: %s: %s", $time, what, outcome_of(block));
  if (result_of(block) == ST_GOOD)
    report_error($sformatf("%s ended GOOD", what));
  else if (result_of(block) < 0)
    report_error($sformatf("%s has no result", what));
endtask

// note a block whose frames the test builds itself as sent and charged
function automatic void register_sent_block(input Block block, input int words);
  block.started = 1;
  block.epoch = link_epoch;
  block.epoch_generation = epoch_generation;
  block.disturb_mark = -1;
  block.soft_mark = soft_count[block.stream];
  block.parity_mark = parity_count[block.stream];
  expect_queue[block.stream].push_back(block);
  sent_words[block.stream] = (sent_words[block.stream] + words) & 16'hFFFF;
endfunction

// a block whose frames carry 16 bytes each
function automatic Block small_frames_block(input string name, input int stream);
  Block block;
  block = make_block(find_case(name), stream);
  block.frame_size = 16;
  return block;
endfunction

// credit model 1: SOB cleared in the first frame of a block, then set in a
// frame that continues a block
task automatic test_credit_sob_corrupt();
  Block         cleared;
  Block         continued;
  Block         after;
  byte unsigned payload[$];
  logic [35:0]  first_beats[$];
  logic [35:0]  second_beats[$];
  start_link();
  retry_failed = 0;

  // clear SOB on idle stream 0
  cleared = small_frames_block("basic/literals_524", 0);
  header_flip_stream = 0;
  header_flip_offset = 0;
  header_flip = 64'h400;
  note_disturbance("SOB cleared in the first frame of a block on stream 0");
  send_queue[0].push_back(cleared);
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  after = make_block(find_case("basic/match_18"), 0);
  send_queue[0].push_back(after);
  wait_idle(200);
  $display("[%0t] scenario: block without SOB: %s", $time, outcome_of(cleared));
  if (!covered_by_eoe.exists(cleared.serial))
    report_error("the block whose SOB was cleared was not left to its end-of-epoch record");
  expect_good(after, "block after the retrain on stream 0");
  check_frame_errors(1, 0);

  // set SOB in the second frame on stream 1
  // The first frame leaves the block open inside a token with 3 literals
  // ahead. The second is long and begins with a valid header and a literal
  // length that never ends, so the engine reads the false start before the
  // check fails and the false block stays open until the abort.
  continued = make_block(find_case("basic/literals_524"), 1);
  payload = {};
  for (int index = 0; index < 12; index++)
    payload.push_back(continued.data[index]);
  payload.push_back(8'h30);
  for (int index = 0; index < 3; index++)
    payload.push_back(continued.data[16 + index]);
  frame_to_beats(1, 1, 0, link_epoch, payload, first_beats);
  payload = {8'h5A, 8'hA5, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00,
             8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hF0};
  while (payload.size() < 256)
    payload.push_back(8'hFF);
  frame_to_beats(1, 0, 0, link_epoch, payload, second_beats);
  second_beats[0][10] = 1'b1;
  expected_status_of[continued.serial] = 5;
  unknown_link_allowed[1] = 1;
  note_disturbance("SOB set in a frame that continues a block on stream 1");
  register_sent_block(continued, 2 + 32);
  foreach (first_beats[index])
    frame_beats.push_back({1'b0, first_beats[index]});
  foreach (second_beats[index])
    frame_beats.push_back({1'b0, second_beats[index]});
  frames_sent += 2;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  after = make_block(find_case("basic/match_18"), 1);
  send_queue[1].push_back(after);
  wait_idle(200);
  $display("[%0t] scenario: block cut by a false SOB: %s, %0d LINK trailers with an unknown tag",
           $time, outcome_of(continued), unknown_link_seen[1]);
  if (result_of(continued) != 5)
    report_error($sformatf("block cut by a false SOB: %s, expected LENGTH", outcome_of(continued)));
  if (unknown_link_seen[1] > 1)
    report_error($sformatf("%0d LINK trailers with an unknown tag, expected at most one",
                           unknown_link_seen[1]));
  unknown_link_allowed[1] = 0;
  expect_good(after, "block after the retrain on stream 1");
  check_frame_errors(2, 0);
  check_link_status(2);
endtask

// credit model 2: a frame of the previous epoch whose epoch byte was
// corrupted into the current one after the frame check
task automatic test_credit_stale_corrupt();
  Block         stale;
  Block         after;
  byte unsigned payload[$];
  logic [35:0]  beats[$];
  int           old_epoch;
  start_link();
  retry_failed = 0;
  queue_cases("basic/literals_14", 0, 1);
  wait_idle(100);

  // retrain into a new epoch
  old_epoch = link_epoch;
  note_disturbance("retrain through the control register");
  set_control(32'h8);
  #1_000_000;
  set_control(32'h0);
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")

  // build the first frame of a block with the old epoch, then corrupt its epoch byte
  stale = make_block(find_case("basic/literals_524"), 0);
  for (int index = 0; index < 16; index++)
    payload.push_back(stale.data[index]);
  frame_to_beats(0, 1, 0, old_epoch, payload, beats);
  beats[0][31:24] = beats[0][31:24] ^ 8'(old_epoch ^ link_epoch);

  // The receiver takes the frame as current, so charge it like one.
  note_disturbance($sformatf("frame of epoch %0d with its epoch byte corrupted to %0d", old_epoch,
                             link_epoch));
  register_sent_block(stale, 2);
  foreach (beats[index])
    frame_beats.push_back({1'b0, beats[index]});
  frames_sent++;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to drop and retrain")

  after = make_block(find_case("basic/literals_16"), 0);
  send_queue[0].push_back(after);
  wait_idle(200);
  expect_never_good(stale, "block of the corrupted stale frame");
  expect_good(after, "block after the second retrain");
  check_frame_errors(1, 0);
  check_link_status(2);
endtask

// credit model 3: an end-of-epoch record that arrives after the next epoch's
// block was sent leaves that block alone
task automatic test_credit_eoe_next_epoch();
  Block waiting;
  Block fresh;
  int   eoe_before;
  egress_buffers = 1;
  start_link();
  retry_failed = 0;

  // use the only grant and hold the credit line
  `WAIT_FOR(buffers_reserved == 1, 100, "the first grant")
  credit_pause = 1;
  queue_cases("basic/literals_16", 1, 2);
  wait_idle(100);
  $display("[%0t] scenario: credit line held, %0d grants out", $time, buffers_reserved);

  // leave stream 0's output in its FIFO
  waiting = make_block(find_case("basic/literals_524"), 0);
  send_queue[0].push_back(waiting);
  `WAIT_FOR(send_queue[0].size() == 0, 50, "the block to be sent")
  #5_000_000;
  if (result_of(waiting) >= 0)
    report_error("stream 0 output left the egress without a grant");

  // drop the link, then send the next block in the new epoch
  eoe_before = eoe_count[0];
  note_disturbance("forwarded clock stopped with stream 0 output waiting for a grant");
  ingress_clock_run = 0;
  #3_000_000;
  ingress_clock_run = 1;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  fresh = make_block(find_case("basic/match_19"), 0);
  send_queue[0].push_back(fresh);
  `WAIT_FOR(send_queue[0].size() == 0 && expect_queue[0].size() != 0, 50, "the new block to be sent")
  #5_000_000;
  $display("[%0t] scenario: granting again, %0d end-of-epoch units on stream 0 so far", $time,
           eoe_count[0] - eoe_before);
  credit_pause = 0;
  wait_idle(200);

  $display("[%0t] scenario: old block %s, new block %s", $time, outcome_of(waiting),
           outcome_of(fresh));
  if (eoe_count[0] - eoe_before != 1)
    report_error($sformatf("stream 0: %0d end-of-epoch units for one drop", eoe_count[0] - eoe_before));
  expect_good(fresh, "block of the new epoch");
  if (covered_by_eoe.exists(fresh.serial))
    report_error("the end-of-epoch record failed a block of the next epoch");
  if (trailer_time_of.exists(fresh.serial) && trailer_time_of[fresh.serial] < last_eoe_time[0])
    report_error("the new block's trailer came before the end-of-epoch record");
endtask

// no frame may carry the watched epoch once its record has arrived
int watched_epoch;

initial begin : ended_epoch_watch
  int frames_before;
  frames_before = 0;
  forever begin
    #(watched_epoch != 0 ? 8_000 : 1_000_000);
    if (frames_sent != frames_before && watched_epoch != 0 && epoch_ended[watched_epoch] &&
        link_epoch == watched_epoch)
      report_error($sformatf("controller sent a frame in epoch %0d after its record", watched_epoch));
    frames_before = frames_sent;
  end
end

// credit model 4: no end-of-epoch header says the link is up in the epoch it ends
task automatic test_credit_eoe_header_view();
  int eoe_before[STREAMS];
  int ended;
  int credits_before;
  int up_before;
  int down_before;
  start_link();
  for (int stream = 1; stream < STREAMS; stream++)
    queue_cases("sizes/size_4096", stream, STREAMS);
  `WAIT_FOR(units_received[1] > 2, 200, "traffic")
  foreach (eoe_before[stream])
    eoe_before[stream] = eoe_count[stream];
  up_before = eoe_headers_up;
  down_before = eoe_headers_down;

  // stop the clock in the beat after a credit unit
  credits_before = credit_units;
  while (credit_units == credits_before)
    #1000;
  ended = link_epoch;
  note_disturbance("forwarded clock stopped right after a credit unit, stream 0 idle");
  ingress_clock_run = 0;

  watched_epoch = ended;
  #3_000_000;
  ingress_clock_run = 1;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  traffic_on_every_stream("basic/match_20");
  wait_idle(400);
  watched_epoch = 0;

  $display("[%0t] scenario: end-of-epoch headers with the link down %0d, up in a newer epoch %0d",
           $time, eoe_headers_down - down_before, eoe_headers_up - up_before);
  for (int stream = 0; stream < STREAMS; stream++)
    if (eoe_count[stream] - eoe_before[stream] != 1)
      report_error($sformatf("stream %0d: %0d end-of-epoch units for one drop", stream,
                             eoe_count[stream] - eoe_before[stream]));
  check_link_status(1);
endtask

// credit model 5: frame check errors at several phases, and no header says
// link up in a new epoch before the receiver locks again
task automatic test_credit_epoch_order();
  int frames_before;
  int down_before;
  start_link();
  for (int drop = 0; drop < 3; drop++) begin
    traffic_on_every_stream("basic/match_273");
    frames_before = frames_sent;
    `WAIT_FOR(frames_sent > frames_before + 2, 50, "traffic")
    #(1_000 + 2_300 * drop);
    down_before = headers_down;
    note_disturbance($sformatf("frame check error %0d of 3", drop + 1));
    inject_check_error = 1;
    `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
    $display("[%0t] scenario: %0d headers said link down, epoch now %0d", $time,
             headers_down - down_before, link_epoch);
    if (headers_down == down_before)
      report_error("no egress header said the link was down during the drop");
    wait_idle(300);
  end
  check_frame_errors(3, 0);
  check_link_status(3);
endtask

// credit model 6: an egress reset after every engine has acknowledged the
// drop, so the end-of-epoch markers in the output FIFOs are flushed
task automatic test_credit_eoe_egress_reset();
  Block open_block;
  int   resyncs_before;
  start_link();
  retry_failed = 0;
  open_block = make_block(find_case("incompressible/incompressible_4096"), 0);
  send_queue[0].push_back(open_block);
  `WAIT_FOR(send_queue[0].size() != 0 && send_queue[0][0].offset > 1024, 100, "stream 0 mid-block")

  // stop the clock and wait for every acknowledge
  note_disturbance("forwarded clock stopped with a block open on stream 0");
  ingress_clock_run = 0;
  `WAIT_FOR(probe_abort_ack === 4'hF, 20, "every engine to acknowledge the drop")
  $display("[%0t] scenario: every abort_ack high, holding the egress in reset for 2 us", $time);

  // reset the egress for 2 us
  resyncs_before = resync_units;
  egress_quiet_ok = 1;
  set_control(32'h4);
  #2_000_000;
  set_control(32'h0);
  `WAIT_FOR(resync_units != resyncs_before, 50, "the resync unit")
  ingress_clock_run = 1;
  `WAIT_FOR(resync_hold == 0 && link_known_up && !disturb_open, 300, "the egress to resync")
  egress_quiet_ok = 0;
  traffic_on_every_stream("basic/match_274");
  wait_idle(300);

  for (int stream = 0; stream < STREAMS; stream++) begin
    $display("[%0t] scenario: stream %0d, %0d end-of-epoch units after the resync", $time, stream,
             eoe_count[stream] - eoe_count_at_resync[stream]);
    if (eoe_count[stream] == eoe_count_at_resync[stream])
      report_error($sformatf("stream %0d: no end-of-epoch record after the egress reset", stream));
  end
  expect_never_good(open_block, "block open across the drop");
endtask

// one CONTROL write without the READY retry, for exact timing
task automatic control_write_now(input logic [31:0] value);
  logic [7:0] status;
  control_value = value;
  if (value[2])
    egress_reset_pending = 1;
  spi_write(REG_CONTROL, value, status);
  note_control_taken(value, $realtime);
endtask

// credit model 7: an egress reset between the last word of a block and its
// trailer never lets a GOOD trailer through
localparam int FLUSH_STEPS = 14;

task automatic test_credit_flush_never_good();
  Block       block;
  realtime    frame_start;
  realtime    reset_time;
  realtime    spi_start;
  realtime    trailer_latency;
  realtime    spi_latency;
  realtime    target;
  int         frames_before;
  int         failed_count;
  start_link();
  retry_failed = 0;

  // time a block of 64 bytes from its frame to its trailer
  block = make_block(find_case("sizes/size_64"), 0);
  frames_before = frames_sent;
  send_queue[0].push_back(block);
  while (frames_sent == frames_before)
    #1000;
  frame_start = $realtime;
  `WAIT_FOR(result_of_serial.exists(block.serial), 50, "the first block of 64 bytes")
  expect_good(block, "block of 64 bytes without a reset");
  trailer_latency = trailer_time_of[block.serial] - frame_start;

  // time the CONTROL write to the tx_clk reset
  note_disturbance("egress reset to time the CONTROL write");
  egress_quiet_ok = 1;
  spi_start = $realtime;
  fork
    control_write_now(32'h4);
  join_none
  while (probe_tx_reset !== 1'b1)
    #1000;
  spi_latency = $realtime - spi_start;
  #2_000_000;
  set_control(32'h0);
  `WAIT_FOR(resync_hold == 0 && link_known_up && !disturb_open, 300, "the egress to resync")
  $display("[%0t] scenario: trailer %0.0f ns after the frame, tx_clk reset %0.0f ns after the CONTROL write starts",
           $time, trailer_latency / 1000.0, spi_latency / 1000.0);

  // sweep the reset across the block's last word, its output and its trailer
  failed_count = 0;
  for (int step = 0; step < FLUSH_STEPS; step++) begin
    wait_idle(100);
    target = trailer_latency - 20_000.0 * (FLUSH_STEPS - step);
    note_disturbance($sformatf("egress reset %0.0f ns after the frame of a block of 64 bytes",
                               target / 1000.0));
    block = make_block(find_case("sizes/size_64"), 0);
    spi_start = $realtime;
    fork
      control_write_now(32'h4);
    join_none
    #(spi_latency - target);
    frames_before = frames_sent;
    send_queue[0].push_back(block);
    while (frames_sent == frames_before)
      #1000;
    frame_start = $realtime;
    while (probe_tx_reset !== 1'b1)
      #1000;
    reset_time = $realtime;
    #2_000_000;
    set_control(32'h0);
    `WAIT_FOR(resync_hold == 0 && link_known_up && !disturb_open, 300, "the egress to resync")
    `WAIT_FOR(result_of_serial.exists(block.serial), 100, "the block to end")
    $display("[%0t] scenario: reset %0.0f ns after the frame: %s", $time,
             (reset_time - frame_start) / 1000.0, outcome_of(block));
    if (result_of(block) == ST_GOOD && trailer_time_of[block.serial] > resync_time)
      report_error("GOOD trailer sent after the egress reset");
    else if (result_of(block) > 0)
      failed_count++;
  end
  egress_quiet_ok = 0;
  wait_idle(100);
  if (failed_count == 0)
    report_error("no reset of the sweep met the block before its trailer");
endtask

// copy model mutations: every copy hazard case on every engine, free running
// and then with the output backed up
task automatic test_copy_hazards();
  start_link();
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("copy_hazards/", stream, STREAMS);
  wait_idle(800);
  $display("[%0t] scenario: %0d blocks good free running, now with one slow egress buffer", $time,
           blocks_good);
  egress_buffers = 1;
  drain_min_ns = 300;
  drain_max_ns = 1500;
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("copy_hazards/", stream, STREAMS);
  wait_idle(1500);
  if (blocks_good != 2 * STREAMS * 5)
    report_error($sformatf("%0d copy hazard blocks good, expected %0d", blocks_good,
                           2 * STREAMS * 5));
  check_frame_errors(0, 0);
endtask

task automatic run_protocol_tests(input string name, output bit found);
  found = 1;
  case (name)
    "credit_sob_corrupt": test_credit_sob_corrupt();
    "credit_stale_corrupt": test_credit_stale_corrupt();
    "credit_eoe_next_epoch": test_credit_eoe_next_epoch();
    "credit_eoe_header_view": test_credit_eoe_header_view();
    "credit_epoch_order": test_credit_epoch_order();
    "credit_eoe_egress_reset": test_credit_eoe_egress_reset();
    "credit_flush_never_good": test_credit_flush_never_good();
    "copy_hazards": test_copy_hazards();
    default: found = 0;
  endcase
endtask
