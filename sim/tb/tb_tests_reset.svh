// tests of resets, drops and credit units

// Only the gate-level build defines NO_INCLUDES. Its netlist keeps neither
// the decode reset control nor the output FIFO flags that these tests need.
`ifndef NO_INCLUDES
// design nets the reset tests watch
wire       probe_credit_header = dut.core.transmitter.scheduler.mode_credit;
wire [3:0] probe_output_full = {dut.core.g_stream[3].out_full, dut.core.g_stream[2].out_full,
                                dut.core.g_stream[1].out_full, dut.core.g_stream[0].out_full};
wire       probe_marker_write = dut.core.g_stream[0].out_write &&
                                dut.core.g_stream[0].out_write_data[65:64] != 2'd0;
wire       probe_first_write = dut.core.g_stream[0].out_write &&
                               dut.core.g_stream[0].out_write_data[65:64] == 2'd0 &&
                               dut.core.g_stream[0].out_write_data[66];
`endif

longint tx_cycles;
longint dec_cycles;

initial forever begin
  @(posedge probe_tx_clk);
  tx_cycles++;
end

initial forever begin
  @(posedge probe_dec_clk);
  dec_cycles++;
end

// credit counts move forward within an epoch, and never past the words sent
// A corrupted frame can put words on another stream before its check drops
// the link, so a count past the words sent is allowed while a disturbance is
// open. A count that moves back never is.
int credit_units_checked;

function automatic void check_credit_counts(input bit up, input int epoch, input logic [63:0] counts);
  int forward;
  int room;
  if (!up || !link_known_up || epoch != link_epoch)
    return;
  credit_units_checked++;
  for (int stream = 0; stream < STREAMS; stream++) begin
    forward = (int'(counts[16 * stream +: 16]) - read_words[stream]) & 16'hFFFF;
    room = (sent_words[stream] - read_words[stream]) & 16'hFFFF;
    if (forward >= 32768 || (forward > room && !disturb_open))
      report_error($sformatf("credit unit with the link up in epoch %0d: stream %0d count %0d after %0d, with %0d words sent",
                             epoch, stream, int'(counts[16 * stream +: 16]), read_words[stream],
                             sent_words[stream]));
  end
endfunction

`ifndef NO_INCLUDES
// a decode reset alone, asserted and released directly
task automatic decode_reset_pulse(input int hold_ns);
  force dut.core.control_dec_reset = 1'b1;
  #(hold_ns * 1000);
  release dut.core.control_dec_reset;
endtask

task automatic wait_tx_cycle(input longint cycle);
  while (tx_cycles < cycle)
    @(posedge probe_tx_clk);
endtask

// wait for a rise of a design net, sampled between clock edges
task automatic wait_credit_header();
  bit previous;
  previous = 1;
  forever begin
    @(negedge probe_tx_clk);
    if (probe_credit_header && !previous)
      break;
    previous = probe_credit_header;
  end
endtask

task automatic wait_write(input bit marker);
  forever begin
    @(negedge probe_dec_clk);
    if (marker ? probe_marker_write : probe_first_write)
      break;
  end
endtask

// decode reset across a credit unit, one tx_clk cycle further each time
bit     header_seen;
longint seen_header;

task automatic test_decode_reset_credit_unit();
  longint first;
  longint second;
  longint period;
  longint next_header;
  int     checked_before;
  start_link();
  for (int lead = 12; lead >= -3; lead--) begin
    traffic_on_every_stream("basic/match_274");
    wait_idle(300);

    // time the idle credit units
    wait_credit_header();
    first = tx_cycles;
    wait_credit_header();
    second = tx_cycles;
    period = second - first;
    next_header = second + period;

    // assert the reset lead cycles ahead of the next header beat
    header_seen = 0;
    fork
      begin
        wait_credit_header();
        seen_header = tx_cycles;
        header_seen = 1;
      end
    join_none
    wait_tx_cycle(next_header - lead);
    #1000;
    note_disturbance($sformatf("decode reset %0d tx_clk cycles before a credit header, counts %0d %0d %0d %0d",
                               lead, read_words[0], read_words[1], read_words[2], read_words[3]));
    checked_before = credit_units_checked;
    decode_reset_pulse(500);
    while (!header_seen)
      @(negedge probe_tx_clk);
    if (seen_header != next_header)
      report_error($sformatf("credit header at cycle %0d, expected %0d, so the offset was missed",
                             seen_header, next_header));
    `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
    $display("[%0t] scenario: lead %0d done, %0d credit units checked with the link up since the reset",
             $time, lead, credit_units_checked - checked_before);
  end
  traffic_on_every_stream("basic/match_274");
  wait_idle(300);
  check_stream_status();
  $display("[%0t] scenario: %0d credit units checked with the link up", $time, credit_units_checked);
endtask

// a link drop while every output FIFO is full and no grant comes
localparam int DROP_BOUND_US = 10;
localparam int SILENT_US = 200;

task automatic test_drop_without_grants();
  realtime silent_start;
  realtime flush_rise;
  realtime flush_fall;
  realtime relocked;
  int      epoch_before;
  start_link();
  credit_pause = 1;
  traffic_on_every_stream("compress_2to1/compress_2to1_4096");
  traffic_on_every_stream("compress_2to1/compress_2to1_4096");
  `WAIT_FOR(probe_output_full == 4'hF, 300, "every output FIFO to fill")
  $display("[%0t] scenario: every output FIFO is full, %0d data units sent", $time, units_received[1]);

  // drop the link and keep the credit line silent
  epoch_before = link_epoch;
  silent_start = $realtime;
  note_disturbance("retrain with every output FIFO full and the credit line silent");
  force dut.core.control_retrain = 1'b1;
  @(posedge probe_link_flush);
  flush_rise = $realtime;
  #1_000_000;
  release dut.core.control_retrain;
  fork
    begin
      @(negedge probe_link_flush);
      flush_fall = $realtime;
    end
    begin
      #(DROP_BOUND_US * 1_000_000.0);
    end
  join_any
  disable fork;
  if (flush_fall == 0)
    report_error($sformatf("the drop has not ended %0d us after link_flush rose", DROP_BOUND_US));
  else
    $display("[%0t] scenario: drop ended %0.2f us after link_flush rose", $time,
             (flush_fall - flush_rise) / 1.0e6);

  `WAIT_FOR(link_known_up && link_epoch != epoch_before, SILENT_US - 20, "the link to come up without grants")
  relocked = $realtime;
  $display("[%0t] scenario: link up in epoch %0d %0.1f us after the drop, grants still silent", $time,
           link_epoch, (relocked - flush_rise) / 1.0e6);
  if (units_received[4] < STREAMS)
    report_error($sformatf("%0d end-of-epoch units before grants return", units_received[4]));

  // grants return after the silent period
  #($realtime - silent_start < SILENT_US * 1_000_000.0 ?
    SILENT_US * 1_000_000.0 - ($realtime - silent_start) : 0);
  credit_pause = 0;
  $display("[%0t] scenario: grants return", $time);
  wait_idle(800);
  traffic_on_every_stream("basic/match_274");
  wait_idle(300);
  check_stream_status();
endtask

// decode reset around a trailer write on stream 0
task automatic wait_dec_cycle(input longint cycle);
  while (dec_cycles < cycle)
    @(posedge probe_dec_clk);
endtask

task automatic check_marker_counts(input string what);
  for (int stream = 0; stream < STREAMS; stream++)
    if (dut.core.transmitter.scheduler.markers_read[stream] !=
        dut.core.transmitter.markers_written[stream])
      report_error($sformatf("%s: egress counts %0d markers read on stream %0d, %0d written", what,
                             dut.core.transmitter.scheduler.markers_read[stream], stream,
                             dut.core.transmitter.markers_written[stream]));
endtask

function automatic string reset_outcome(input Block block);
  if (!result_of_serial.exists(block.serial))
    return "no outcome";
  return status_text(result_of_serial[block.serial]);
endfunction

task automatic test_engine_reset_marker();
  Block    block;
  Block    probe;
  longint  first_write;
  longint  gap;
  realtime sent;
  start_link();

  // measure the gap from the first data word to the trailer
  block = make_block(find_case("basic/literals_14"), 0);
  send_queue[0].push_back(block);
  wait_write(0);
  first_write = dec_cycles;
  wait_write(1);
  gap = dec_cycles - first_write;
  wait_idle(100);
  $display("[%0t] scenario: trailer written %0d dec_clk cycles after the first data word", $time, gap);

  for (int offset = -4; offset <= 6; offset++) begin
    block = make_block(find_case("basic/literals_14"), 0);
    send_queue[0].push_back(block);
    wait_write(0);
    first_write = dec_cycles;
    wait_dec_cycle(first_write + gap + offset);
    #1000;
    note_disturbance($sformatf("decode reset %0d dec_clk cycles from a trailer write", offset));
    decode_reset_pulse(300);
    `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
    wait_idle(200);
    $display("[%0t] scenario: offset %0d: block tag %0d ended %s", $time, offset, block.tag,
             reset_outcome(block));
    if (!result_of_serial.exists(block.serial))
      report_error($sformatf("offset %0d: the block has no outcome", offset));
    check_marker_counts($sformatf("offset %0d", offset));

    // a short block afterwards starts without waiting for more words
    probe = make_block(find_case("basic/literals_15"), 0);
    sent = $realtime;
    send_queue[0].push_back(probe);
    wait_idle(100);
    if (!result_of_serial.exists(probe.serial) || result_of_serial[probe.serial] != ST_GOOD)
      report_error($sformatf("offset %0d: the next short block ended %s", offset, reset_outcome(probe)));
    else
      $display("[%0t] scenario: offset %0d: next short block GOOD after %0.1f us", $time, offset,
               ($realtime - sent) / 1.0e6);
    check_marker_counts($sformatf("offset %0d, next block", offset));
  end

  // Emulate a mixed sample of the marker counts as the reset clears them,
  // held for two cycles. A count above 32,767 can give 0xFFFF this way.
  block = make_block(find_case("basic/literals_14"), 0);
  send_queue[0].push_back(block);
  wait_idle(100);
  note_disturbance("decode reset with a mixed sample of every marker count");
  fork
    decode_reset_pulse(300);
  join_none
  @(posedge probe_tx_clk);
  #1000;
  force dut.core.transmitter.marker_sync.sync_out = {4{16'h8000}};
  repeat (2) @(posedge probe_tx_clk);
  #1000;
  release dut.core.transmitter.marker_sync.sync_out;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  wait_idle(200);
  check_marker_counts("mixed sample");
  probe = make_block(find_case("basic/literals_15"), 0);
  sent = $realtime;
  send_queue[0].push_back(probe);
  wait_idle(100);
  if (!result_of_serial.exists(probe.serial) || result_of_serial[probe.serial] != ST_GOOD)
    report_error($sformatf("mixed sample: the next short block ended %s", reset_outcome(probe)));
  else
    $display("[%0t] scenario: mixed sample: next short block GOOD after %0.1f us", $time,
             ($realtime - sent) / 1.0e6);
  check_marker_counts("mixed sample, next block");
endtask
// stream soft reset against blocks in flight
// Each test works on one stream. The controller's retries are held while
// the bit is set, so that a retried block goes out after the soft reset.
localparam int SOFT_STREAM = 1;
localparam realtime SOFT_TRANSFER_PS = 2_260_000.0;

realtime soft_release_time;
realtime soft_frames_left;
realtime soft_write_start;
realtime soft_write_end;

// send blocks, then hold the stream
task automatic send_then_hold(input realtime delay, input Block blocks[$]);
  Block last;
  #(delay);
  soft_release_time = $realtime;
  foreach (blocks[index])
    send_queue[blocks[index].stream].push_back(blocks[index]);
  last = blocks[blocks.size() - 1];
  while (last.offset < last.data.size() || frame_beats.size() != 0)
    #2_000;
  soft_frames_left = $realtime;
  stream_hold[last.stream] = 1;
endtask

// timed write to CONTROL
task automatic control_write_after(input realtime delay, input logic [31:0] value);
  #(delay);
  soft_write_start = $realtime;
  fork
    begin
      @(posedge spi_cs_n);
      soft_write_end = $realtime;
    end
  join_none
  set_control(value);
endtask

// clear the bit 1 us after the last frame
task automatic end_soft_reset();
  if (soft_frames_left + 1_000_000.0 > $realtime)
    #(soft_frames_left + 1_000_000.0 - $realtime);
  set_control(32'h0);
endtask

function automatic int soft_key(input Block block);
  return 65536 * block.stream + block.tag;
endfunction

function automatic bit soft_met(input Block block);
  for (int index = 0; index < soft_met_tags[block.stream].size(); index++)
    if (soft_met_tags[block.stream][index] == block.tag)
      return 1;
  return 0;
endfunction

// ABORT exactly when the soft reset met the block
function automatic void check_soft_outcome(input Block block, input string what);
  int expected;
  expected = soft_met(block) ? ST_ABORT : block.source.status;
  if (!result_of_serial.exists(block.serial))
    report_error($sformatf("%s: tag %0d has no trailer", what, block.tag));
  else if (result_of_serial[block.serial] != expected)
    report_error($sformatf("%s: tag %0d ended %s, expected %s because the soft reset %s it", what,
                           block.tag, status_text(result_of_serial[block.serial]),
                           status_text(expected), soft_met(block) ? "met" : "never met"));
endfunction

// SOB read time after the soft reset's rise, in ns
function automatic real sob_after_rise(input Block block);
  if (!sob_read_time.exists(soft_key(block)))
    return -1.0e9;
  return (sob_read_time[soft_key(block)] - soft_rise_time[block.stream]) / 1000.0;
endfunction

// an idle stream soft reset, then one block sent as soon as the write has ended
task automatic test_soft_reset_idle_block();
  VectorCase   choices[$];
  VectorCase   source;
  Block        block;
  Block        blocks[$];
  logic [31:0] status;
  logic [31:0] words;
  real         after_rise;
  start_link();
  choices = {find_case("basic/literals_269"), find_case("compress_2to1/compress_2to1_1000"),
             find_case("short_offsets/runs_offsets_1_to_7"),
             find_case("overlap_offsets/sweep_offsets_8_to_63_twice_over")};
  source = choices[$urandom_range(0, choices.size() - 1)];
  block = make_block(source, SOFT_STREAM);
  expected_status_of[block.serial] = ST_ABORT;
  blocks = {block};

  // set the bit and send the block once the transfer has ended
  soft_count[SOFT_STREAM]++;
  $display("[%0t] scenario: soft reset of idle stream %0d, then %s (%0d bytes)", $time, SOFT_STREAM,
           source.name, block.data.size());
  fork
    set_control(32'h10 << SOFT_STREAM);
    begin
      @(posedge spi_cs_n);
      send_then_hold(0, blocks);
    end
  join
  end_soft_reset();
  $display("[%0t] scenario: bit set, block out %0.2f us after the write ended, bit cleared", $time,
           (soft_frames_left - soft_release_time) / 1.0e6);

  // the block ends ABORT, every word is read and the credits return
  `WAIT_FOR(result_of_serial.exists(block.serial), 20, "the trailer of the block sent under the soft reset")
  `WAIT_FOR(credits_returned(), 20, "the credits of the block")
  #3_000_000;
  read_register(REG_STREAM_0 + 8 * SOFT_STREAM, status);
  read_register(REG_STREAM_0 + 8 * SOFT_STREAM + 4, words);
  $display("[%0t] registers: stream %0d status %h, %0d words read, %0d sent", $time, SOFT_STREAM, status,
           words[15:0], sent_words[SOFT_STREAM]);
  if (status[1:0] != 2'b10 || status[11:8] != ST_ABORT || status[31:16] != block.tag)
    report_error($sformatf("STREAM_STATUS %h after the ABORT of tag %0d, expected discarding, no block open, ABORT and the tag",
                           status, block.tag));
  if (words[15:0] != sent_words[SOFT_STREAM] || read_words[SOFT_STREAM] != sent_words[SOFT_STREAM])
    report_error($sformatf("stream %0d: WORDS_READ %0d and credit count %0d, %0d words sent", SOFT_STREAM,
                           words[15:0], read_words[SOFT_STREAM], sent_words[SOFT_STREAM]));

  // the retry and a new block decode GOOD
  stream_hold[SOFT_STREAM] = 0;
  queue_cases("basic/match_18", SOFT_STREAM, STREAMS);
  wait_idle(100);
  if (!good_taken.exists(block.serial))
    report_error($sformatf("the retry of tag %0d was never taken GOOD", block.tag));

  // the SOB was read while the bit was set
  after_rise = sob_after_rise(block);
  $display("[%0t] scenario: SOB of tag %0d read %0.0f ns after the soft reset reached the engine, %0.0f ns before it ended",
           $time, block.tag, after_rise, (soft_fall_time[SOFT_STREAM] - soft_rise_time[SOFT_STREAM]) / 1000.0 - after_rise);
  if (after_rise < 0.0 || sob_read_time[soft_key(block)] > soft_fall_time[SOFT_STREAM])
    report_error("window missed: the SOB was not read while the soft reset was asserted");
  check_soft_outcome(block, "block sent under the soft reset");
  check_soft_aborts(SOFT_STREAM);
  check_stream_status(SOFT_STREAM, SOFT_STREAM);
endtask

// a block whose last frame leaves a set time before the write that sets the bit ends
task automatic test_soft_reset_queued_block();
  real     ahead_ns[$];
  Block    block;
  Block    blocks[$];
  realtime frames;
  realtime offset;
  real     after_rise;
  int      read_under;
  int      aborted;
  start_link();

  // time the block's frames with no soft reset
  block = make_block(find_case("compress_2to1/compress_2to1_1000"), SOFT_STREAM);
  blocks = {block};
  send_then_hold(0, blocks);
  frames = soft_frames_left - soft_release_time;
  stream_hold[SOFT_STREAM] = 0;
  wait_idle(50);
  $display("[%0t] scenario: %0d bytes leave the controller in %0.0f ns", $time, block.data.size(),
           frames / 1000.0);

  // The last frame leaves a set time before the end of the write's
  // transfer. When both end together, the SOB of this two-frame block is
  // read about 0.8 us before the bit reaches the engine, so only times of
  // -0.8 us and below have the SOB read under the bit.
  ahead_ns = {1500.0, 600.0, 100.0, -300.0, -700.0, -800.0, -900.0, -1200.0};
  read_under = 0;
  aborted = 0;
  foreach (ahead_ns[trial]) begin
    block = make_block(find_case("compress_2to1/compress_2to1_1000"), SOFT_STREAM);
    alternative_status_of[block.serial] = ST_ABORT;
    blocks = {block};
    soft_count[SOFT_STREAM]++;
    offset = SOFT_TRANSFER_PS - ahead_ns[trial] * 1000.0 - frames;
    fork
      control_write_after(offset > 0 ? 0 : -offset, 32'h10 << SOFT_STREAM);
      send_then_hold(offset > 0 ? offset : 0, blocks);
    join
    end_soft_reset();
    `WAIT_FOR(result_of_serial.exists(block.serial), 20, "the trailer of the block")
    stream_hold[SOFT_STREAM] = 0;
    wait_idle(50);

    after_rise = sob_after_rise(block);
    $display("[%0t] scenario: %0.0f ns ahead: last frame out %0.0f ns before the transfer ended, SOB read %0.0f ns after the soft reset reached the engine, ended %s",
             $time, ahead_ns[trial], (soft_write_end - soft_frames_left) / 1000.0, after_rise,
             reset_outcome(block));
    if (after_rise >= 0.0 && sob_read_time[soft_key(block)] < soft_fall_time[SOFT_STREAM])
      read_under++;
    if (result_of_serial.exists(block.serial) && result_of_serial[block.serial] == ST_ABORT) begin
      aborted++;
      if (!good_taken.exists(block.serial))
        report_error($sformatf("%0.0f ns ahead: the retry of tag %0d was never taken GOOD", ahead_ns[trial],
                               block.tag));
    end
    check_soft_outcome(block, $sformatf("%0.0f ns ahead", ahead_ns[trial]));
  end

  $display("[%0t] scenario: %0d of %0d blocks had their SOB read under the soft reset, %0d ended ABORT",
           $time, read_under, ahead_ns.size(), aborted);
  if (read_under == 0)
    report_error("window missed: no SOB was read while the soft reset was asserted");
  check_soft_aborts(SOFT_STREAM);
  check_stream_status(SOFT_STREAM, SOFT_STREAM);
endtask

// a long block A and a block B right behind it, soft reset while A is read
task automatic test_soft_reset_back_to_back();
  VectorCase long_case;
  VectorCase short_case;
  Block      first;
  Block      second;
  Block      blocks[$];
  realtime   sob_first;
  realtime   sob_second;
  realtime   end_first;
  realtime   targets[$];
  realtime   latency;
  realtime   offset;
  int        window_trials;
  start_link();

  // Leave out retries, since a retried A takes 19 us to decode. Each trial
  // checks its own blocks instead.
  retry_failed = 0;
  long_case = find_case("overlap_offsets/sweep_offsets_8_to_63_twice_over");
  short_case = find_case("basic/literals_269");

  // time A and B with no soft reset
  first = make_block(long_case, SOFT_STREAM);
  second = make_block(short_case, SOFT_STREAM);
  blocks = {first, second};
  send_then_hold(0, blocks);
  stream_hold[SOFT_STREAM] = 0;
  wait_idle(100);
  if (!sob_read_time.exists(soft_key(first)) || !sob_read_time.exists(soft_key(second)) ||
      !block_end_time_of.exists(soft_key(first))) begin
    report_error("the probe missed a SOB read or the end of A");
    return;
  end
  sob_first = sob_read_time[soft_key(first)] - soft_release_time;
  sob_second = sob_read_time[soft_key(second)] - soft_release_time;
  end_first = block_end_time_of[soft_key(first)] - soft_release_time;
  $display("[%0t] scenario: from release, SOB of A read at %0.2f us, SOB of B at %0.2f us, A ends at %0.2f us",
           $time, sob_first / 1.0e6, sob_second / 1.0e6, end_first / 1.0e6);
  if (sob_second >= end_first)
    report_error("the SOB of B is never read while A is open");

  // soft reset in the middle of A, just before B's SOB is read, and in the
  // window from that read to the end of A
  targets = {sob_first + (end_first - sob_first) / 3, sob_second - 100_000.0};
  for (int step = 1; step <= 3; step++)
    targets.push_back(sob_second + step * (end_first - sob_second) / 4);
  latency = SOFT_TRANSFER_PS + 100_000.0;
  window_trials = 0;
  foreach (targets[trial]) begin
    first = make_block(long_case, SOFT_STREAM);
    second = make_block(short_case, SOFT_STREAM);
    alternative_status_of[first.serial] = ST_ABORT;
    alternative_status_of[second.serial] = ST_ABORT;
    blocks = {first, second};
    soft_count[SOFT_STREAM]++;
    offset = targets[trial] - latency;
    fork
      control_write_after(offset > 0 ? offset : 0, 32'h10 << SOFT_STREAM);
      send_then_hold(offset > 0 ? 0 : -offset, blocks);
    join
    end_soft_reset();
    `WAIT_FOR(result_of_serial.exists(first.serial) && result_of_serial.exists(second.serial), 40,
              "the trailers of A and B")
    stream_hold[SOFT_STREAM] = 0;
    wait_idle(50);

    // report where the soft reset met the blocks
    latency = soft_rise_time[SOFT_STREAM] - soft_write_start;
    $display("[%0t] scenario: trial %0d: soft reset at %0.2f us from release (aimed at %0.2f) for %0.2f us, open block %0d, last SOB read %0d, SOB of B read %0.0f ns after the rise, A %s, B %s",
             $time, trial, (soft_rise_time[SOFT_STREAM] - soft_release_time) / 1.0e6,
             targets[trial] / 1.0e6, (soft_fall_time[SOFT_STREAM] - soft_rise_time[SOFT_STREAM]) / 1.0e6,
             soft_rise_open_tag[SOFT_STREAM], soft_rise_last_sob[SOFT_STREAM], sob_after_rise(second),
             reset_outcome(first), reset_outcome(second));
    if (soft_rise_open_tag[SOFT_STREAM] == first.tag && soft_rise_last_sob[SOFT_STREAM] == second.tag)
      window_trials++;
    check_soft_outcome(first, $sformatf("trial %0d, A", trial));
    check_soft_outcome(second, $sformatf("trial %0d, B", trial));
  end

  // the stream decodes again
  $display("[%0t] scenario: %0d of %0d trials had B's SOB in the engine with A open when the soft reset arrived",
           $time, window_trials, targets.size());
  if (window_trials == 0)
    report_error("window missed: B's SOB was never in the engine with A open when the soft reset arrived");
  first = make_block(short_case, SOFT_STREAM);
  send_queue[SOFT_STREAM].push_back(first);
  wait_idle(50);
  if (!result_of_serial.exists(first.serial) || result_of_serial[first.serial] != ST_GOOD)
    report_error($sformatf("the block after the trials ended %s", reset_outcome(first)));
  check_soft_aborts(SOFT_STREAM);
  check_stream_status(SOFT_STREAM, SOFT_STREAM);
endtask
`else
task automatic test_decode_reset_credit_unit();
  report_error("the netlist has no decode reset control, so decode_reset_credit_unit cannot run");
endtask

task automatic test_drop_without_grants();
  report_error("the netlist has no output FIFO flags or retrain control, so drop_without_grants cannot run");
endtask

task automatic test_engine_reset_marker();
  report_error("the netlist has no decode reset control, so engine_reset_marker cannot run");
endtask

task automatic test_soft_reset_idle_block();
  report_error("the netlist keeps no sequencer state, so soft_reset_idle_block cannot run");
endtask

task automatic test_soft_reset_queued_block();
  report_error("the netlist keeps no sequencer state, so soft_reset_queued_block cannot run");
endtask

task automatic test_soft_reset_back_to_back();
  report_error("the netlist keeps no sequencer state, so soft_reset_back_to_back cannot run");
endtask
`endif

task automatic run_reset_tests(input string name, output bit found);
  found = 1;
  case (name)
    "decode_reset_credit_unit": test_decode_reset_credit_unit();
    "drop_without_grants": test_drop_without_grants();
    "engine_reset_marker": test_engine_reset_marker();
    "soft_reset_idle_block": test_soft_reset_idle_block();
    "soft_reset_queued_block": test_soft_reset_queued_block();
    "soft_reset_back_to_back": test_soft_reset_back_to_back();
    default: found = 0;
  endcase
endtask
