// named tests

localparam int LINK_UP_US = 400;

task automatic start_link();
  power_up();
  wait_link_up(LINK_UP_US);
endtask

// expect exactly this register value
task automatic expect_register(input int address, input logic [31:0] mask, input logic [31:0] value,
                               input string what);
  logic [31:0] data;
  read_register(address, data);
  if ((data & mask) != (value & mask))
    report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address,
                           data, value, mask));
endtask

// link status over SPI: up, epoch and drop count
task automatic check_link_status(input int drops);
  logic [31:0] data;
  read_register(REG_LINK_STATUS, data);
  $display("[%0t] registers: LINK_STATUS %h", $time, data);
  if (data[3:0] != 4'hF)
    report_error($sformatf("LINK_STATUS %h: link, clock or PLL lock flag low", data));
  if (data[15:8] != link_epoch)
    report_error($sformatf("LINK_STATUS epoch %0d, credit units say %0d", data[15:8], link_epoch));
  if (data[19:16] != 4'hF)
    report_error($sformatf("LINK_STATUS names lane %0d at fault with the link up", data[19:16]));
  if (drops >= 0 && data[31:20] != drops)
    report_error($sformatf("LINK_STATUS counts %0d drops, expected %0d", data[31:20], drops));
endtask

task automatic check_frame_errors(input int expected, input int stale);
  logic [31:0] data;
  read_register(REG_FRAME_ERRORS, data);
  if (expected >= 0 && data != expected)
    report_error($sformatf("FRAME_ERRORS reads %0d, expected %0d", data, expected));
  read_register(REG_STALE_FRAMES, data);
  if (stale >= 0 && data != stale)
    report_error($sformatf("STALE_FRAMES reads %0d, expected %0d", data, stale));
endtask

// stream counters over SPI against the checker's own counts
task automatic check_stream_status(input int first_stream = 0, input int last_stream = STREAMS - 1);
  logic [31:0] status;
  logic [31:0] good;
  logic [31:0] failed;
  logic [31:0] words;
  #3_000_000;
  for (int stream = first_stream; stream <= last_stream; stream++) begin
    read_register(REG_STREAM_0 + 8 * stream, status);
    read_register(REG_STREAM_0 + 8 * stream + 1, good);
    read_register(REG_STREAM_0 + 8 * stream + 2, failed);
    read_register(REG_STREAM_0 + 8 * stream + 4, words);
    $display("[%0t] registers: stream %0d status %h, %0d good, %0d failed, %0d words read",
             $time, stream, status, good, failed, words);
    if (status[1:0] != 0)
      report_error($sformatf("stream %0d status %h: a block open or discarding at idle", stream, status));
    if (words[15:0] != read_words[stream])
      report_error($sformatf("stream %0d WORDS_READ %0d, credit units say %0d", stream, words[15:0],
                             read_words[stream]));
  end
endtask

// one block of a few small cases on every stream
task automatic test_smoke();
  start_link();
  expect_register(REG_RELEASE, 32'hFFFF, RELEASE_VALUE, "RELEASE");
  check_link_status(0);
  queue_cases("basic/literals_3_", 0, 1);
  queue_cases("basic/match_18", 1, 2);
  queue_cases("basic/encoded_text", 2, 3);
  queue_cases("sizes/size_64", 3, 4);
  wait_idle(200);
  check_stream_status();
  check_frame_errors(0, 0);
endtask

// image identity, release, scratch and LED registers
task automatic test_register_identity();
  logic [31:0] data;
  logic [31:0] identity;
  start_link();
  read_register(REG_IMAGE_ID, identity);
  $display("[%0t] registers: IMAGE_ID %h", $time, identity);
  if (identity == 0 || identity == 32'hFFFF_FFFF)
    report_error($sformatf("IMAGE_ID reads %h", identity));
  expect_register(REG_RELEASE, 32'hFFFF_FFFF, RELEASE_VALUE, "RELEASE");
  expect_register(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after reset");
  write_register(REG_SCRATCH, 32'hA5C3_0F96);
  expect_register(REG_SCRATCH, 32'hFFFF_FFFF, 32'hA5C3_0F96, "SCRATCH");
  write_register(REG_LED, 32'h0000_015A);
  #1_000_000;
  if (led != 8'h5A)
    report_error($sformatf("LED pins %h, expected 5a", led));
  for (int lane = 0; lane < 9; lane++) begin
    read_register(REG_LANE_0 + lane, data);
    if (data[6:0] != dut.core.lane_tap[lane] || data[9:8] != dut.core.lane_rotation[lane])
      report_error($sformatf("LANE_%0d reads %h, the receiver holds tap %0d rotation %0d", lane,
                             data, dut.core.lane_tap[lane], dut.core.lane_rotation[lane]));
  end
  check_link_status(0);
endtask

// committed vectors on all four streams at once
task automatic test_four_streams(input bit everything);
  start_link();
  queue_cases("basic/", 0, 4);
  queue_cases("short_offsets/", 1, 4);
  queue_cases("overlap_offsets/runs", 2, 4);
  queue_cases("sizes/size_4096", 3, 4);
  queue_cases("compress_2to1/compress_2to1_4096", 0, 4);
  queue_cases("incompressible/incompressible_4096", 1, 4);
  queue_cases("short_tokens/short_tokens_4096", 2, 4);
  queue_cases("compress_3to1/compress_3to1_4096", 3, 4);
  if (everything) begin
    queue_cases("sizes/", 0, 4);
    queue_cases("compress_2to1/", 1, 4);
    queue_cases("compress_3to1/", 2, 4);
    queue_cases("incompressible/", 3, 4);
    queue_cases("large_offsets/", 0, 4);
    queue_cases("overlap_offsets/", 1, 4);
    queue_cases("short_tokens/", 2, 4);
    queue_cases("malformed/", 3, 4);
    queue_cases("precedence/", 0, 4);
  end
  wait_idle(everything ? 8000 : 1500);
  check_stream_status();
  check_frame_errors(0, 0);
endtask

// random short frames, every frame but a block's last a multiple of 8
task automatic test_short_frames();
  start_link();
  frame_size = -1;
  frame_gap_beats = 3;
  queue_cases("basic/", 0, 4);
  queue_cases("compress_2to1/compress_2to1_1000", 1, 4);
  queue_cases("sizes/size_4096", 2, 4);
  queue_cases("short_offsets/", 3, 4);
  wait_idle(1000);
  check_frame_errors(0, 0);
endtask

// one egress buffer drained slowly: output backs up into the engines and the ingress credits
task automatic test_credit_stall();
  start_link();
  egress_buffers = 1;
  drain_min_ns = 2000;
  drain_max_ns = 6000;
  grant_spacing_ns = 200;
  for (int stream = 0; stream < STREAMS; stream++)
    for (int copy = 0; copy < 4; copy++) begin
      queue_cases("incompressible/incompressible_4096", stream, 4);
      queue_cases("compress_3to1/compress_3to1_4096", stream, 4);
    end
  `WAIT_FOR(free_credits(0) < 64 || free_credits(1) < 64 || free_credits(2) < 64 ||
            free_credits(3) < 64, 400, "an ingress credit stall")
  $display("[%0t] scenario: ingress credits down to %0d %0d %0d %0d", $time, free_credits(0),
           free_credits(1), free_credits(2), free_credits(3));
  wait_idle(3000);
  check_frame_errors(0, 0);
endtask

// every malformed block kind, and the precedence cases
task automatic test_malformed();
  start_link();
  queue_cases("malformed/", 0, 4);
  queue_cases("precedence/", 1, 4);
  queue_cases("basic/match_4", 0, 1);
  queue_cases("basic/match_4", 1, 2);
  queue_cases("basic/match_4", 2, 3);
  queue_cases("basic/match_4", 3, 4);
  wait_idle(1000);
  check_frame_errors(0, 0);
endtask

// review row 1: many blocks with short last frames
task automatic test_review1_short_frames();
  VectorCase small_cases[$];
  start_link();
  select_cases("basic/", small_cases);
  for (int round = 0; round < 3; round++)
    foreach (small_cases[index])
      queue_block(small_cases[index], (index + round) % STREAMS);
  queue_cases("compress_2to1/compress_2to1_1000", 0, 4);
  queue_cases("sizes/size_4096", 1, 4);
  wait_idle(1000);
  for (int stream = 0; stream < STREAMS; stream++)
    if (sent_words[stream] != read_words[stream])
      report_error($sformatf("stream %0d: %0d credits outstanding at idle", stream,
                             (sent_words[stream] - read_words[stream]) & 16'hFFFF));
  check_frame_errors(0, 0);
  check_stream_status();
endtask

// review row 2: last block 4 mod 8 bytes long, nothing after it
task automatic test_review2_partial_tail();
  VectorCase tail;
  start_link();
  tail = find_case("basic/literals_7_compressed_mod8_4");
  if (tail == null || tail.compressed.size() % 8 != 4)
    report_error("no case with a compressed length of 4 mod 8");
  else begin
    queue_block(tail, 2);
    `WAIT_FOR(streams_idle(), 50, "the trailer of the 4 mod 8 block")
  end
  wait_idle(50);
endtask

// review row 3: a frame check error with one stream idle and one busy
task automatic test_review3_check_error();
  start_link();
  queue_cases("basic/literals_16", 0, 1);
  wait_idle(100);
  queue_cases("incompressible/incompressible_4096", 1, 2);
  `WAIT_FOR(expect_queue[1].size() != 0 && send_queue[1].size() != 0 &&
            send_queue[1][0].offset > 1024, 100, "stream 1 in the middle of its block")
  note_disturbance("frame check error on stream 1, stream 0 idle");
  stream_hold[0] = 1;
  inject_check_error = 1;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  stream_hold[0] = 0;
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("basic/match_19", stream, 4);
  wait_idle(300);
  check_frame_errors(1, 0);
  check_link_status(1);
endtask

// review row 4: forwarded clock stopped mid-block, small block queued behind on every stream
task automatic test_review4_clock_loss();
  int eoe_before[STREAMS];
  start_link();
  for (int stream = 0; stream < STREAMS; stream++) begin
    queue_cases("incompressible/incompressible_4096", stream, 4);
    queue_cases("basic/literals_9_", stream, 4);
  end
  `WAIT_FOR(send_queue[3].size() != 0 && send_queue[3][0].offset > 2048, 100, "every stream mid-block")
  foreach (eoe_before[stream])
    eoe_before[stream] = eoe_count[stream];
  note_disturbance("forwarded clock stopped mid-block");
  ingress_clock_run = 0;
  #3_000_000;
  ingress_clock_run = 1;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("basic/match_20", stream, 4);
  wait_idle(400);
  for (int stream = 0; stream < STREAMS; stream++)
    if (eoe_count[stream] - eoe_before[stream] != 1)
      report_error($sformatf("stream %0d: %0d end-of-epoch units for one drop", stream,
                             eoe_count[stream] - eoe_before[stream]));
  check_link_status(1);
endtask

// review row 6: egress reset with the line high, a glitch, a reset with every buffer granted
task automatic egress_reset_pulse(input string why);
  logic [31:0] keep;
  note_disturbance(why);
  egress_quiet_ok = 1;
  keep = control_value;
  set_control(keep | 32'h4);
  #2_000_000;
  set_control(keep);
  `WAIT_FOR(resync_hold == 0 && link_known_up && !disturb_open, 200, "the egress to resync")
  egress_quiet_ok = 0;
endtask

task automatic test_review6_credit_line();

  // line high at the reset: three grants out, none used
  egress_buffers = 3;
  start_link();
  `WAIT_FOR(credit == 1'b1 && buffers_reserved == 3, 100, "three grants out")
  credit_pause = 1;
  egress_reset_pulse("egress reset with the credit line high");
  credit_pause = 0;
  queue_cases("sizes/size_4096", 0, 1);
  wait_idle(200);

  // a glitch shorter than one sample
  credit_pause = 1;
  #1_000_000;
  $display("[%0t] scenario: 3 ns glitch on the credit line", $time);
  credit = !credit;
  #3000;
  credit = !credit;
  #1_000_000;
  credit_pause = 0;
  queue_cases("sizes/size_4096", 1, 2);
  wait_idle(200);

  // every buffer granted, none used
  egress_buffers = 4;
  `WAIT_FOR(buffers_reserved == 4, 100, "every buffer granted")
  credit_pause = 1;
  egress_reset_pulse("egress reset with every buffer granted");
  credit_pause = 0;
  queue_cases("compress_2to1/compress_2to1_4096", 2, 3);
  wait_idle(300);
endtask

// egress reset while data units are on the wire
task automatic test_egress_reset_midframe();
  start_link();
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("incompressible/incompressible_4096", stream, 4);
  `WAIT_FOR(units_received[1] > 4, 200, "data units on the egress")
  egress_reset_pulse("egress reset mid-frame");
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("basic/match_273", stream, 4);
  wait_idle(600);
endtask

// decode-domain reset in the middle of traffic
task automatic test_decode_reset_midtraffic();
  start_link();
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("compress_2to1/compress_2to1_4096", stream, 4);
  `WAIT_FOR(units_received[1] > 2, 200, "data units on the egress")
  note_disturbance("decode-domain reset");
  set_control(32'h2);
  #2_000_000;
  set_control(32'h0);
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("basic/match_274", stream, 4);
  wait_idle(500);
  check_stream_status();
endtask

// a frame with the previous epoch after a retrain is discarded and counted
task automatic test_stale_epoch_frame();
  Block stale;
  int   old_epoch;
  start_link();
  queue_cases("basic/literals_14", 0, 1);
  wait_idle(100);
  old_epoch = link_epoch;
  note_disturbance("retrain through the control register");
  set_control(32'h8);
  #1_000_000;
  set_control(32'h0);
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  stale = make_block(find_case("basic/literals_15"), 1);
  stale.stale = 1;
  stale_epoch_value = old_epoch;
  inject_stale = 1;
  send_queue[1].push_back(stale);
  `WAIT_FOR(send_queue[1].size() == 0, 50, "the stale frame to go out")
  queue_cases("basic/literals_16", 1, 2);
  wait_idle(100);
  check_frame_errors(0, 1);
endtask

// grants in flight while the egress resets and resyncs
task automatic test_resync_grants_in_flight();
  start_link();
  egress_buffers = 16;
  grant_spacing_ns = 40;
  drain_max_ns = 0;
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("sizes/size_4096", stream, 4);
  `WAIT_FOR(units_received[1] > 2, 200, "data units on the egress")
  note_disturbance("egress reset with grants streaming");
  egress_quiet_ok = 1;
  set_control(32'h4);
  #1_000_000;
  fork
    grant_after_reset();
  join_none
  set_control(32'h0);
  `WAIT_FOR(resync_hold == 0 && link_known_up && !disturb_open, 200, "the egress to resync")
  egress_quiet_ok = 0;
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("sizes/size_4096", stream, 4);
  wait_idle(600);
endtask

// forwarded clock stops after the last payload beat, before the frame check
task automatic test_clock_stop_before_check();
  Block cut;
  start_link();
  cut = make_block(find_case("basic/literals_269"), 0);
  `WAIT_FOR(credit_units > 0, 10, "a credit unit")
  note_disturbance("forwarded clock stops before a frame check");
  stop_before_check = 1;
  send_queue[0].push_back(cut);
  `WAIT_FOR(!ingress_clock_run, 20, "the clock to stop")
  #3_000_000;
  ingress_clock_run = 1;
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  if (result_of_serial.exists(cut.serial) && result_of_serial[cut.serial] == ST_GOOD)
    report_error("the block whose frame check never arrived ended GOOD");
  queue_cases("basic/literals_270", 0, 1);
  wait_idle(200);
endtask

// wait for a domain reset to be asserted and to end, with a limit
localparam int RESET_RX = 0;
localparam int RESET_DEC = 1;
localparam int RESET_TX = 2;
localparam int RESET_MGMT = 3;

function automatic logic reset_level(input int which);
  case (which)
    RESET_RX: return probe_rx_reset;
    RESET_DEC: return probe_dec_reset;
    RESET_TX: return probe_tx_reset;
    default: return probe_mgmt_reset;
  endcase
endfunction

task automatic wait_release_edge(input int which, input string what);
  `WAIT_FOR(reset_level(which) === 1'b1, 20, {what, " to be asserted"})
  fork
    begin
      case (which)
        RESET_RX: @(negedge probe_rx_reset);
        RESET_DEC: @(negedge probe_dec_reset);
        RESET_TX: @(negedge probe_tx_reset);
        default: @(negedge probe_mgmt_reset);
      endcase
    end
    begin
      #100_000_000;
      report_error({"timed out waiting for the end of ", what});
    end
  join_any
  disable fork;
endtask

// a grant on the credit line in the first tx_clk cycle after the egress reset ends
task automatic grant_after_reset();
  wait_release_edge(RESET_TX, "the tx_clk reset");
  @(posedge probe_tx_clk);
  credit = !credit;
  $display("[%0t] scenario: grant in the first tx_clk cycle after the egress reset", $time);
endtask

// a frame on the lanes in the first rx_clk cycle after the ingress reset ends
task automatic frame_after_reset();
  byte unsigned payload[$];
  logic [35:0]  beats[$];
  wait_release_edge(RESET_RX, "the rx_clk reset");
  @(posedge probe_rx_clk);
  payload = {8'h11, 8'h22, 8'h33, 8'h44};
  frame_to_beats(0, 1, 1, link_epoch, payload, beats);
  for (int index = beats.size() - 1; index >= 0; index--)
    frame_beats.push_front({1'b0, beats[index]});
  $display("[%0t] scenario: frame on the lanes in the first rx_clk cycle after the ingress reset", $time);
endtask

// a domain reset alone in mid-traffic, then traffic again
task automatic traffic_on_every_stream(input string prefix);
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases(prefix, stream, 4);
endtask

task automatic test_reset_rx();
  start_link();
  traffic_on_every_stream("compress_2to1/compress_2to1_4096");
  `WAIT_FOR(frames_sent > 20, 100, "traffic")
  note_disturbance("rx_clk domain reset");
  set_control(32'h1);
  #1_000_000;
  fork
    frame_after_reset();
  join_none
  set_control(32'h0);
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to retrain")
  traffic_on_every_stream("basic/match_275");
  wait_idle(600);
  check_link_status(1);
endtask

task automatic test_reset_core_pll();
  start_link();
  traffic_on_every_stream("compress_2to1/compress_2to1_4096");
  `WAIT_FOR(units_received[1] > 2, 200, "traffic")
  note_disturbance("core PLL loses lock");
  core_pll_unlock(1);
  #3_000_000;
  core_pll_unlock(0);

  // a read in the first mgmt_clk cycle after the reset ends
  wait_release_edge(RESET_MGMT, "the management reset");
  @(posedge probe_mgmt_clk);
  first_cycle_spi();
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  traffic_on_every_stream("basic/match_529");
  wait_idle(600);
endtask

task automatic test_reset_egress_pll();
  int failures_before;
  start_link();
  traffic_on_every_stream("sizes/size_4096");
  `WAIT_FOR(units_received[1] > 2, 200, "traffic")
  note_disturbance("egress PLL loses lock");
  egress_quiet_ok = 1;

  // The clock stop cuts the unit on the wire, and the controller recovers.
  declare_egress_faults();
  failures_before = check_failures - check_failures_ignored;
  egress_pll_unlock(1);
  #3_000_000;
  fork
    grant_after_reset();
  join_none
  egress_pll_unlock(0);
  `WAIT_FOR(resync_hold == 0 && link_known_up && !disturb_open, 300, "the egress to resync")
  egress_quiet_ok = 0;
  traffic_on_every_stream("basic/match_529");
  wait_idle(600);
  $display("[%0t] scenario: %0d units failed at the loss of lock, %0d recoveries", $time,
           check_failures - check_failures_ignored - failures_before, recoveries_started);
  if (check_failures - check_failures_ignored - failures_before > 1)
    report_error($sformatf("%0d units failed at one loss of lock, at most the one cut expected",
                           check_failures - check_failures_ignored - failures_before));
endtask

// a read or write that meets the management reset must not be served stale
task automatic first_cycle_spi();
  logic [7:0]  status;
  logic [31:0] data;
  spi_read(REG_RELEASE, status, data);
  $display("[%0t] scenario: read in the first mgmt_clk cycle after reset, status %h data %h",
           $time, status, data);
  if (status[7] && data != RELEASE_VALUE)
    report_error($sformatf("first read after reset: READY with data %h", data));
endtask

task automatic test_mgmt_reset_spi();
  logic [7:0]  status;
  logic [31:0] data;
  start_link();
  write_register(REG_SCRATCH, 32'h1234_5678);
  read_register(REG_LINK_STATUS, data);

  // transfers while the management domain is held in reset
  note_disturbance("management reset through core PLL lock loss");
  core_pll_unlock(1);
  #1_000_000;
  spi_read(REG_SCRATCH, status, data);
  if (status[7])
    report_error($sformatf("READY during the management reset, status %h", status));
  spi_write(REG_SCRATCH, 32'hDEAD_BEEF, status);
  core_pll_unlock(0);

  wait_release_edge(RESET_MGMT, "the management reset");
  @(posedge probe_mgmt_clk);
  first_cycle_spi();
  #2_000_000;
  read_register(REG_SCRATCH, data);
  if (data != 32'h0)
    report_error($sformatf("SCRATCH %h after a management reset, expected 0", data));
  write_register(REG_CONTROL, 32'h0);
  read_register(REG_CONTROL, data);
  if (data != 0)
    report_error($sformatf("CONTROL %h after reset and a write of 0", data));
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  traffic_on_every_stream("basic/encoded_text");
  wait_idle(300);
endtask

// stream soft reset ends the open block with ABORT, other streams untouched
task automatic test_soft_reset();
  start_link();
  traffic_on_every_stream("incompressible/incompressible_4096");
  `WAIT_FOR(expect_queue[2].size() != 0 && units_received[1] > 4, 200, "stream 2 mid-block")
  soft_count[2]++;
  $display("[%0t] scenario: soft reset of stream 2", $time);
  set_control(32'h40);
  #1_000_000;
  set_control(32'h0);
  traffic_on_every_stream("basic/match_18");
  wait_idle(500);
  if (soft_met_tags[2].size() == 0)
    report_error("the soft reset met no open block on stream 2");
  for (int stream = 0; stream < STREAMS; stream++)
    check_soft_aborts(stream);
  check_frame_errors(0, 0);
  check_link_status(0);
endtask

// parity inject: a block that reads the history ends PARITY, then GOOD again
task automatic test_parity_inject();
  Block block;
  start_link();
  parity_on[1] = 1;
  set_control(32'h200);
  block = make_block(find_case("compress_2to1/compress_2to1_4096"), 1);
  send_queue[1].push_back(block);
  `WAIT_FOR(result_of_serial.exists(block.serial), 200, "the parity block to end")
  if (!result_of_serial.exists(block.serial) || result_of_serial[block.serial] != ST_PARITY)
    report_error("a block read from history with parity inject set did not end PARITY");
  set_control(32'h0);
  parity_on[1] = 0;
  parity_count[1]++;
  queue_cases("compress_2to1/compress_2to1_4096", 1, 2);
  wait_idle(200);
endtask

// full-length rate on four streams
task automatic test_rate(input string prefix, input int copies, input real floor_mbps);
  VectorCase found[$];
  realtime   start_time;
  realtime   end_time;
  real       total;
  real       aggregate;
  real       stream_rate;
  start_link();
  egress_buffers = 32;
  drain_min_ns = 0;
  drain_max_ns = 100;
  grant_spacing_ns = 40;
  retry_failed = 0;
  select_cases(prefix, found);
  if (found.size() == 0)
    report_error($sformatf("no rate case starts with %s", prefix));
  for (int copy = 0; copy < copies; copy++)
    foreach (found[index])
      queue_block(found[index], (index + copy) % STREAMS);
  $display("[%0t] rate: %0d blocks of %s queued", $time, copies * found.size(), prefix);
  start_time = $realtime;
  wait_idle(time_limit_us);
  end_time = 0;
  total = 0;
  for (int stream = 0; stream < STREAMS; stream++) begin
    if (last_trailer_time[stream] > end_time)
      end_time = last_trailer_time[stream];
    total += bytes_good[stream];
  end
  for (int stream = 0; stream < STREAMS; stream++) begin
    stream_rate = bytes_good[stream] / ((last_trailer_time[stream] - first_data_time[stream]) * 1.0e-12) / 1.0e6;
    $display("rate: stream %0d %0d bytes, %0.1f MB/s, %0.2f bytes per dec_clk cycle", stream,
             bytes_good[stream], stream_rate, stream_rate / 87.5);
  end
  aggregate = end_time > start_time ? total / ((end_time - start_time) * 1.0e-12) / 1.0e6 : 0.0;
  $display("rate: aggregate %0.0f bytes in %0.1f us, %0.1f MB/s", total,
           (end_time - start_time) * 1.0e-6, aggregate);

  // check the floor, where the specification gives one
  if (floor_mbps > 0.0 && aggregate < floor_mbps)
    report_error($sformatf("rate: %0.1f MB/s is below the floor of %0.1f MB/s", aggregate,
                           floor_mbps));
  else if (floor_mbps > 0.0)
    $display("[%0t] rate: %0.1f MB/s meets the floor of %0.1f MB/s", $time, aggregate, floor_mbps);
  else
    $display("[%0t] rate: no floor for %s", $time, prefix);
endtask

// every checker rule fails once on a bad input
int caught_misses;

task automatic expect_caught(input string rule, input int errors_before);
  if (errors > errors_before)
    $display("[%0t] selftest: caught %s", $time, rule);
  else begin
    $display("[%0t] selftest: MISSED %s", $time, rule);
    caught_misses++;
  end
  errors = errors_before;
endtask

task automatic expect_clean(input string rule, input int errors_before);
  if (errors == errors_before)
    $display("[%0t] selftest: passed %s", $time, rule);
  else begin
    $display("[%0t] selftest: FALSE ALARM on %s", $time, rule);
    caught_misses++;
  end
  errors = errors_before;
endtask

function automatic logic [63:0] selftest_header(input logic [3:0] kind, input int stream);
  logic [63:0] header;
  header = {8'h00, 16'h0, 16'h0, 16'h0, 8'h01, 2'b10, 2'(stream), kind};
  header[63:56] = crc8_bytes(header[55:0]);
  return header;
endfunction

// one unit through the controller's check, its check beat spoilt on request
function automatic void selftest_unit(input logic [3:0] kind, input int stream, input logic [63:0] beats[$],
                                      input bit rides, input logic [31:0] spoil, input int extra_count = 0);
  logic [31:0] end_word;
  unit_header = selftest_header(kind, stream);
  unit_payload = beats;
  end_word = {24'h0, rides, 7'(beats.size() + extra_count)};
  unit_payload.push_back({end_word, unit_crc(unit_header, beats, end_word) ^ spoil});
  unit_header_time = $realtime;
  unit_header_locked = 1;
  unit_too_long = 0;
  close_unit();
endfunction

task automatic test_checker_selftest();
  Block         block;
  logic [63:0]  beats[$];
  logic [63:0]  credit_beat[$];
  logic [63:0]  long_beats[$];
  logic [63:0]  data_beats[$];
  byte unsigned digits[$];
  logic [31:0]  value;
  VectorCase    good_case;
  VectorCase    bad_case;
  int           errors_before;
  int           poisoned_before;
  int           withheld_before;

  // the unit check's CRC against the check value of the block format
  digits = {"1", "2", "3", "4", "5", "6", "7", "8", "9"};
  value = 32'hFFFF_FFFF;
  foreach (digits[index])
    value = crc32_step(value, digits[index]);
  if (~value != 32'hCBF4_3926 || crc32_bytes(digits) != 32'hCBF4_3926)
    report_error($sformatf("CRC-32 of 123456789 is %h, not cbf43926", ~value));
  recovery_disabled = 1;
  completion_expected = 0;

  good_case = find_case("basic/literals_9_compressed_mod8_6");
  bad_case = find_case("malformed/crc_field");
  if (good_case == null || bad_case == null) begin
    report_error("selftest cases missing");
    return;
  end
  caught_misses = 0;
  expected_errors = 1;
  link_known_up = 1;
  link_epoch = 1;
  epoch_generation = 1;
  epoch_generation_of[1] = 1;

  // GOOD trailer with a wrong byte
  block = make_block(good_case, 0);
  expect_queue[0].push_back(block);
  beats = {64'h0};
  for (int index = 0; index < 8; index++)
    beats[0][8 * index +: 8] = good_case.expected[index];
  beats.push_back({56'h0, good_case.expected[8] ^ 8'h01});
  errors_before = errors;
  check_data_unit(0, 1, beats);
  check_trailer(0, block.tag, ST_GOOD, good_case.declared);
  expect_caught("GOOD trailer with a corrupt byte", errors_before);

  // GOOD trailer with one byte too few
  block = make_block(good_case, 0);
  expect_queue[0].push_back(block);
  errors_before = errors;
  check_data_unit(0, 1, beats);
  check_trailer(0, block.tag, ST_GOOD, good_case.declared - 1);
  expect_caught("GOOD trailer with a short length", errors_before);

  // trailer out of order
  block = make_block(good_case, 1);
  expect_queue[1].push_back(block);
  errors_before = errors;
  check_trailer(1, block.tag + 1, ST_GOOD, 0);
  expect_caught("trailer tag out of order", errors_before);
  expect_queue[1] = {};

  // GOOD where the reference expects CRC
  block = make_block(bad_case, 2);
  expect_queue[2].push_back(block);
  errors_before = errors;
  check_trailer(2, block.tag, ST_GOOD, 0);
  expect_caught("GOOD trailer for a CRC block", errors_before);

  // another error code than the reference's
  block = make_block(bad_case, 2);
  expect_queue[2].push_back(block);
  errors_before = errors;
  check_trailer(2, block.tag, 6, 0);
  expect_caught("OFFSET trailer for a CRC block", errors_before);

  // LINK without a disturbance
  block = make_block(good_case, 3);
  block.disturb_mark = disturb_count;
  expect_queue[3].push_back(block);
  errors_before = errors;
  check_trailer(3, block.tag, ST_LINK, 0);
  expect_caught("LINK trailer for an undisturbed block", errors_before);

  // trailer with nothing open
  errors_before = errors;
  check_trailer(3, 5, ST_GOOD, 0);
  expect_caught("trailer with no block open", errors_before);

  // end of epoch over an undisturbed block
  block = make_block(good_case, 3);
  block.epoch_generation = 1;
  block.disturb_mark = disturb_count;
  expect_queue[3].push_back(block);
  errors_before = errors;
  retry_failed = 0;
  check_end_of_epoch(3, 1);
  expect_caught("end-of-epoch over an undisturbed block", errors_before);
  last_eoe_generation[3] = 0;
  epoch_ended[1] = 0;

  // header CRC-8
  errors_before = errors;
  unit_header = {8'h00, 48'h0, 8'h13};
  unit_payload = {};
  close_unit();
  expect_caught("egress header with a bad CRC-8", errors_before);

  // unit check and unit rules
  credit_beat = {64'h0};
  errors_before = errors;
  selftest_unit(UNIT_CREDIT, 0, credit_beat, 0, 0);
  expect_clean("credit unit with a good check beat", errors_before);
  errors_before = errors;
  selftest_unit(UNIT_CREDIT, 0, credit_beat, 0, 32'h1);
  expect_caught("check beat with a CRC-32 bit flipped", errors_before);
  errors_before = errors;
  poisoned_before = poisoned_units_seen;
  selftest_unit(UNIT_CREDIT, 0, credit_beat, 0, 32'hFFFF_FFFF);
  if (poisoned_units_seen == poisoned_before)
    errors = errors_before;
  expect_caught("poisoned check beat", errors_before);
  errors_before = errors;
  selftest_unit(UNIT_CREDIT, 0, credit_beat, 0, 0, 1);
  expect_caught("end word with a wrong beat count", errors_before);
  errors_before = errors;
  selftest_unit(4'd6, 0, credit_beat, 0, 0);
  expect_caught("unit of unknown type", errors_before);
  errors_before = errors;
  selftest_unit(UNIT_CREDIT, 0, credit_beat, 1, 0);
  expect_caught("trailer bit in a credit unit", errors_before);
  errors_before = errors;
  selftest_unit(UNIT_EOE, 0, credit_beat, 0, 0);
  expect_caught("end-of-epoch unit with a payload beat", errors_before);
  long_beats = {};
  for (int index = 0; index < 65; index++)
    long_beats.push_back(64'(index));
  errors_before = errors;
  selftest_unit(UNIT_DATA, 0, long_beats, 0, 0);
  expect_caught("data unit of 65 beats without its trailer", errors_before);
  long_beats = {};
  errors_before = errors;
  selftest_unit(UNIT_DATA, 0, long_beats, 0, 0);
  expect_caught("data unit with no payload beat", errors_before);
  errors_before = errors;
  unit_open = 0;
  stray_payload = 0;
  skip_to_header = 0;
  take_beat(EGRESS_P, 64'h0);
  expect_caught("payload beat with no header", errors_before);
  errors_before = errors;
  take_beat(EGRESS_H, selftest_header(UNIT_RESYNC, 0));
  take_beat(EGRESS_T, 64'h0);
  expect_caught("unit with no payload beat", errors_before);

  // trailer riding in a data unit that fails, then one after the failure
  block = make_block(good_case, 1);
  expect_queue[1].push_back(block);
  buffers_reserved = 2;
  data_beats = {64'h0, 64'h0, {32'(good_case.declared), 16'h0, 16'(block.tag)}};
  errors_before = errors;
  selftest_unit(UNIT_DATA, 1, data_beats, 1, 32'h10);
  withheld_before = trailers_withheld;
  selftest_unit(UNIT_DATA, 1, data_beats, 1, 0);
  if (!integrity_lost || trailers_withheld != withheld_before + 1 || expect_queue[1].size() != 1)
    errors = errors_before;
  expect_caught("data unit with its trailer failing, the next trailer withheld", errors_before);
  integrity_lost = 0;
  expect_queue[1] = {};

  // data unit without a grant
  errors_before = errors;
  buffers_reserved = 0;
  data_unit_arrived();
  expect_caught("data unit without a grant", errors_before);

  // block still waiting at the end of a test
  block = make_block(good_case, 2);
  expect_queue[2].push_back(block);
  errors_before = errors;
  check_nothing_waiting();
  expect_caught("block with no trailer at the end of the test", errors_before);
  expect_queue[2] = {};

  // grant count ahead of the grants sent
  errors_before = errors;
  grant_check_armed = 1;
  grants_since_resync = 2;
  egress_buffers = 4;
  unit_header = {8'h00, 16'h0, 16'h0, 16'd3, 8'h01, 8'h83};
  unit_header[63:56] = crc8_bytes(unit_header[55:0]);
  unit_payload = {64'h0};
  unit_payload.push_back(check_beat_for(unit_header, unit_payload, 0));
  unit_header_locked = 1;
  close_unit();
  expect_caught("grant count ahead of the grants sent", errors_before);
  grant_check_armed = 0;

  // credit count above the words sent
  errors_before = errors;
  sent_words[0] = 3;
  take_credit_unit(1, 1, 64'd4);
  expect_caught("credit count above the words sent", errors_before);
  selftest_idle_order();

  expected_errors = 0;
  if (caught_misses != 0)
    report_error($sformatf("%0d checker rules were not caught", caught_misses));
endtask

`include "tb_tests_link.svh"
`include "tb_tests_image.svh"
`include "tb_tests_protocol.svh"
`include "tb_tests_reset.svh"
`include "tb_tests_mgmt.svh"
`include "tb_tests_rate.svh"
`include "tb_tests_dict.svh"
`include "tb_tests_frame.svh"
`include "tb_tests_eye.svh"
`include "tb_tests_pattern.svh"
`include "tb_tests_integrity.svh"

// run each area's tests in a process of its own
// Every task is inlined into the process that calls it, so one process for
// all tests became one C++ function of about 400,000 lines that took eight
// minutes to compile. One process per area gives functions that compile
// side by side.
localparam int AREAS = 10;

string area_test;
bit    area_go[AREAS];
bit    area_done[AREAS];
bit    area_found[AREAS];

initial begin : link_area
  wait (area_go[0]);
  run_link_tests(area_test, area_found[0]);
  area_done[0] = 1;
end

initial begin : image_area
  wait (area_go[1]);
  run_image_tests(area_test, area_found[1]);
  area_done[1] = 1;
end

initial begin : protocol_area
  wait (area_go[2]);
  run_protocol_tests(area_test, area_found[2]);
  area_done[2] = 1;
end

initial begin : reset_area
  wait (area_go[3]);
  run_reset_tests(area_test, area_found[3]);
  area_done[3] = 1;
end

initial begin : mgmt_area
  wait (area_go[4]);
  run_mgmt_tests(area_test, area_found[4]);
  area_done[4] = 1;
end

initial begin : rate_area
  wait (area_go[5]);
  run_rate_tests(area_test, area_found[5]);
  area_done[5] = 1;
end

initial begin : dict_area
  wait (area_go[6]);
  run_dict_tests(area_test, area_found[6]);
  area_done[6] = 1;
end

initial begin : frame_area
  wait (area_go[7]);
  run_frame_tests(area_test, area_found[7]);
  area_done[7] = 1;
end

initial begin : eye_area
  wait (area_go[8]);
  run_eye_tests(area_test, area_found[8]);
  area_done[8] = 1;
end

initial begin : pattern_area
  wait (area_go[9]);
  run_pattern_tests(area_test, area_found[9]);
  area_done[9] = 1;
end

task automatic run_scenario(input string name);
  case (name)
    "smoke": test_smoke();
    "register_identity": test_register_identity();
    "four_streams": test_four_streams(0);
    "all_vectors": test_four_streams(1);
    "short_frames": test_short_frames();
    "credit_stall": test_credit_stall();
    "malformed": test_malformed();
    "review1_short_frames": test_review1_short_frames();
    "review2_partial_tail": test_review2_partial_tail();
    "review3_check_error": test_review3_check_error();
    "review4_clock_loss": test_review4_clock_loss();
    "review6_credit_line": test_review6_credit_line();
    "egress_reset_midframe": test_egress_reset_midframe();
    "decode_reset_midtraffic": test_decode_reset_midtraffic();
    "stale_epoch_frame": test_stale_epoch_frame();
    "resync_grants_in_flight": test_resync_grants_in_flight();
    "clock_stop_before_check": test_clock_stop_before_check();
    "reset_rx": test_reset_rx();
    "reset_core_pll": test_reset_core_pll();
    "reset_egress_pll": test_reset_egress_pll();
    "mgmt_reset_spi": test_mgmt_reset_spi();
    "soft_reset": test_soft_reset();
    "parity_inject": test_parity_inject();
    "rate_2to1": test_rate("rate_2to1/", 1, 750.0);
    "rate_short_tokens": test_rate("rate_short_tokens/", 1, 750.0);
    "rate_incompressible": begin
      credit_wait_check = 1;
      test_rate("rate_incompressible/", 1, 475.1);
      check_credit_waits();
    end
    "rate_fifo_stress": test_rate("rate_fifo_stress/", 1, 750.0);
    "rate_small_blocks": test_rate("rate_small/", 1, 750.0);
    "checker_selftest": test_checker_selftest();
    "egress_bit_error", "egress_bit_error_frame", "egress_lost_resync", "egress_poison_inject",
    "output_fifo_parity", "egress_test_entry_markers", "egress_reset_in_recovery":
      start_integrity_test(name);
    default: begin
      bit found;
      found = 0;
      area_test = name;
      for (int area = 0; area < AREAS && !found; area++) begin
        area_go[area] = 1;
        wait (area_done[area]);
        found = area_found[area];
      end
      if (!found) report_error($sformatf("no test named %s", name));
    end
  endcase
endtask
