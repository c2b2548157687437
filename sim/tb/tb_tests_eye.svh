// tests of the ingress eye report

localparam int REG_EYE_CONTROL = 16'h0200;
localparam int REG_EYE_STATUS = 16'h0201;
localparam int REG_EYE_LANE_0 = 16'h0210;
localparam int REG_EYE_MAP_0 = 16'h0220;
localparam int EYE_MAP_WORDS = 36;
localparam int EYE_WORDS = 45;
localparam int EYE_FREEZE_US = 60;
localparam int EYE_REFRESH_US = 60;
localparam int EYE_SWEEP_US = 300;

// The IDDRX2F model decides each sample 60 ps after an edge-clock edge and
// draws it at random when the data moved in the 120 ps before. A tap is
// therefore bad when the delayed data edge lands within 60 ps of a
// forwarded-clock edge.
localparam real EYE_TAP_PS = 25.0;
localparam real EYE_SAMPLE_PS = 60.0;
localparam real EYE_BLIND_PS = 120.0;
localparam real EYE_BIT_PS = 2000.0;

// Event times are rounded to 1 ps and the forwarded clock drifts by up to
// 0.8 ps over the two bit times that the delay line spans, so a tap whose
// edge lies within 2 ps of the random window's boundary can fall either way.
localparam real EYE_TIE_PS = 2.0;

// 36 map words (lane L word w at 4L + w), then the nine lane words
typedef logic [EYE_WORDS - 1:0][31:0] EyeWords;

// lanes 175 ps apart, each edge at its own fraction of a tap
task automatic set_eye_channel();
  real offsets[9];
  for (int lane = 0; lane < 9; lane++)
    offsets[lane] = 40.0 + 175.0 * lane + $urandom_range(0, 24);
  set_lane_offsets(offsets);
endtask

// time from the delayed data edge to the next sampling instant, 0 to 1999 ps
function automatic real eye_lead(input int lane, input int tap);
  real lead;
  lead = clock_offset + EYE_SAMPLE_PS - lane_offset[lane] - tap * EYE_TAP_PS;
  while (lead < 0.0)
    lead += EYE_BIT_PS;
  while (lead >= EYE_BIT_PS)
    lead -= EYE_BIT_PS;
  return lead;
endfunction

// good taps of one lane as the channel model gives them
function automatic logic [127:0] predicted_eye(input int lane);
  logic [127:0] map;
  for (int tap = 0; tap < 128; tap++)
    map[tap] = eye_lead(lane, tap) >= EYE_BLIND_PS;
  return map;
endfunction

function automatic bit eye_tie(input int lane, input int tap);
  real lead;
  lead = eye_lead(lane, tap);
  return lead < EYE_TIE_PS || lead > EYE_BIT_PS - EYE_TIE_PS ||
         (lead > EYE_BLIND_PS - EYE_TIE_PS && lead < EYE_BLIND_PS + EYE_TIE_PS);
endfunction

function automatic void longest_run(input logic [127:0] map, output int first, output int length);
  int start;
  int run;
  first = 0;
  length = 0;
  start = 0;
  run = 0;
  for (int tap = 0; tap < 128; tap++) begin
    if (!map[tap]) begin
      run = 0;
      continue;
    end
    if (run == 0)
      start = tap;
    run++;
    if (run > length) begin
      length = run;
      first = start;
    end
  end
endfunction

// a run of exactly length good taps starts at first
function automatic bit run_at(input logic [127:0] map, input int first, input int length);
  if (first + length > 128)
    return 0;
  if (first > 0 && map[first - 1])
    return 0;
  if (first + length < 128 && map[first + length])
    return 0;
  for (int tap = first; tap < first + length; tap++)
    if (!map[tap])
      return 0;
  return 1;
endfunction

function automatic string tap_text(input bit good);
  return good ? "good" : "bad";
endfunction

function automatic string eye_text(input logic [127:0] map);
  string text;
  text = "";
  for (int tap = 0; tap < 128; tap++)
    text = {text, map[tap] ? "#" : "."};
  return text;
endfunction

function automatic logic [127:0] lane_map(input EyeWords words, input int lane);
  return {words[4 * lane + 3], words[4 * lane + 2], words[4 * lane + 1], words[4 * lane]};
endfunction

function automatic string eye_status_text(input logic [31:0] status);
  return $sformatf("EYE_STATUS %h: frozen %0d, complete %0d, rx_clk running %0d, sweep %0d", status,
                   status[0], status[1], status[2], status[31:16]);
endfunction

function automatic int eye_address(input int index);
  return index < EYE_MAP_WORDS ? REG_EYE_MAP_0 + index : REG_EYE_LANE_0 + index - EYE_MAP_WORDS;
endfunction

task automatic read_eye_words(output EyeWords words);
  for (int index = 0; index < EYE_WORDS; index++)
    read_register(eye_address(index), words[index]);
endtask

// poll EYE_STATUS until the given bits are set and the sweep is not old_sweep
task automatic wait_eye_status(input logic [31:0] bits, input int old_sweep, input int limit_us,
                               input string what, output logic [31:0] status);
  realtime start;
  start = $realtime;
  read_register(REG_EYE_STATUS, status);
  while (((status & bits) != bits || int'(status[31:16]) == old_sweep) &&
         $realtime - start < limit_us * 1_000_000.0) begin
    #2_000_000;
    read_register(REG_EYE_STATUS, status);
  end
  $display("[%0t] eye: %s", $time, eye_status_text(status));
  if ((status & bits) != bits || int'(status[31:16]) == old_sweep)
    report_error($sformatf("%s: not seen in %0d us, %s", what, limit_us, eye_status_text(status)));
endtask

// read the report by the procedure of the interface document
task automatic read_eye_report(input bit stay_frozen, output EyeWords words,
                               output logic [31:0] status);
  logic [31:0] after;
  write_register(REG_EYE_CONTROL, 32'h1);
  wait_eye_status(32'h1, -1, EYE_FREEZE_US, "EYE_STATUS frozen", status);
  read_eye_words(words);
  read_register(REG_EYE_STATUS, after);
  if (after[31:16] != status[31:16] || after[1:0] != 2'b11)
    report_error($sformatf("the frozen report changed while it was read, %s then %s",
                           eye_status_text(status), eye_status_text(after)));
  if (!stay_frozen)
    write_register(REG_EYE_CONTROL, 32'h0);
  $display("[%0t] eye: report of sweep %0d read", $time, status[31:16]);
endtask

// every lane's map against the channel, and its run and tap against the map
task automatic check_eye_words(input EyeWords words, input bit lane_taps, input string what);
  logic [127:0] map;
  logic [127:0] predicted;
  logic [31:0]  lane_word;
  logic [31:0]  lane_register;
  int           first;
  int           length;
  int           longest_first;
  int           longest;
  int           ties;
  int           centre;

  for (int lane = 0; lane < 9; lane++) begin
    map = lane_map(words, lane);
    predicted = predicted_eye(lane);
    lane_word = words[EYE_MAP_WORDS + lane];
    first = int'(lane_word[6:0]);
    length = int'(lane_word[15:8]);
    $display("[%0t] eye: %s, lane %0d at %0.0f ps, first tap %0d, %0d taps", $time, what, lane,
             lane_offset[lane], first, length);
    $display("    report    %s", eye_text(map));
    $display("    predicted %s", eye_text(predicted));

    // compare tap by tap, a difference allowed only on a tie
    ties = 0;
    for (int tap = 0; tap < 128; tap++) begin
      if (map[tap] == predicted[tap])
        continue;
      if (eye_tie(lane, tap))
        ties++;
      else
        report_error($sformatf("%s: lane %0d tap %0d reported %s, the channel makes it %s (edge %0.0f ps before the sample)",
                               what, lane, tap, tap_text(map[tap]), tap_text(predicted[tap]),
                               eye_lead(lane, tap)));
    end
    if (ties > 0)
      $display("[%0t] eye: lane %0d differs from the prediction at %0d taps whose edge is within %0.0f ps of the window",
               $time, lane, ties, EYE_TIE_PS);

    // check the lane word holds the map's longest run
    if (lane_word[31:16] != 0 || lane_word[7])
      report_error($sformatf("%s: EYE_LANE_%0d %h has reserved bits set", what, lane, lane_word));
    longest_run(map, longest_first, longest);
    if (length != longest)
      report_error($sformatf("%s: EYE_LANE_%0d gives a run of %0d taps, the map's longest is %0d at tap %0d",
                             what, lane, length, longest, longest_first));
    else if (length == 0 && first != 0)
      report_error($sformatf("%s: EYE_LANE_%0d gives first tap %0d with no good tap", what, lane,
                             first));
    else if (length > 0 && !run_at(map, first, length))
      report_error($sformatf("%s: EYE_LANE_%0d run of %0d taps from tap %0d is not a run of the map",
                             what, lane, length, first));

    // check the chosen tap is the centre of the run
    if (!lane_taps || length == 0)
      continue;
    read_register(REG_LANE_0 + lane, lane_register);
    centre = first + (length - 1) / 2;
    if (int'(lane_register[6:0]) != centre)
      report_error($sformatf("%s: LANE_%0d tap %0d, the centre of the reported run is %0d", what,
                             lane, lane_register[6:0], centre));
  end
endtask

// every lane has a good tap
task automatic check_eye_runs(input EyeWords words, input string what);
  for (int lane = 0; lane < 9; lane++)
    if (words[EYE_MAP_WORDS + lane][15:8] == 0)
      report_error($sformatf("%s: lane %0d reports no good tap", what, lane));
endtask

task automatic check_sweep_advanced(input logic [31:0] earlier, input logic [31:0] later,
                                    input string what);
  int advance;
  advance = int'(16'(later[31:16] - earlier[31:16]));
  $display("[%0t] eye: %s, sweep %0d then %0d", $time, what, earlier[31:16], later[31:16]);
  if (advance == 0 || advance > 16)
    report_error($sformatf("%s: sweep count %0d then %0d", what, earlier[31:16], later[31:16]));
endtask

// retrain, and move every lane by shift_ps while the link is down
task automatic eye_retrain(input real shift_ps = 0.0);
  real offsets[9];
  note_disturbance("retrain through CONTROL bit 3");
  write_register(REG_CONTROL, 32'h8);
  `WAIT_FOR(!link_known_up, 100, "the link to drop")
  if (shift_ps != 0.0) begin
    for (int lane = 0; lane < 9; lane++)
      offsets[lane] = lane_offset[lane] + shift_ps;
    set_lane_offsets(offsets);
  end
  write_register(REG_CONTROL, 32'h0);
  wait_link_up(LINK_UP_US);
endtask

// a transfer that must be served at once, as when no clock but mgmt_clk runs
task automatic answered_read(input int address, output logic [31:0] data);
  logic [7:0] status;
  logic [7:0] next_status;
  spi_read(address, status, data);
  spi_poll_status(next_status);
  if (!status[7] || next_status[4])
    report_error($sformatf("read of %h not answered, status %h then %h", address, status,
                           next_status));
endtask

task automatic answered_write(input int address, input logic [31:0] data);
  logic [7:0] status;
  logic [7:0] next_status;
  spi_write(address, data, status);
  spi_poll_status(next_status);
  if (!status[7] || next_status[5] || next_status[4])
    report_error($sformatf("write of %h to %h not answered, status %h then %h", data, address,
                           status, next_status));
endtask

task automatic test_eye_report_basic();
  EyeWords     first_words;
  EyeWords     second_words;
  logic [31:0] first_status;
  logic [31:0] second_status;

  set_eye_channel();
  start_link();
  $display("[%0t] eye_report_basic: link up, reading the report", $time);
  read_eye_report(0, first_words, first_status);
  if (first_status[31:16] == 0 || !first_status[2])
    report_error($sformatf("eye report after lock: %s", eye_status_text(first_status)));
  check_eye_words(first_words, 1, "after lock");

  // retrain and read again
  $display("[%0t] eye_report_basic: retrain", $time);
  eye_retrain();
  read_eye_report(0, second_words, second_status);
  check_sweep_advanced(first_status, second_status, "retrain");
  check_eye_words(second_words, 1, "after the retrain");
endtask

// write transfer whose last bit comes delay_ps after the end of a sweep
// The bits before it go out near the end of the sweep, while lane 0's delay
// line climbs its last taps, and the clock then rests low. A write takes
// effect at its last bit.
task automatic spi_write_after_sweep(input int address, input logic [31:0] data,
                                     input realtime delay_ps, output logic [7:0] status,
                                     output int sweep);
  logic [55:0] out_bits;
  logic [23:0] in_bits;
  int          held;
`ifndef NO_INCLUDES
  `WAIT_FOR(dut.ingress_lane[0].delay.tap < 120, EYE_SWEEP_US, "lane 0 below tap 120")
  `WAIT_FOR(dut.ingress_lane[0].delay.tap >= 120, EYE_SWEEP_US, "lane 0 at tap 120")
`else
  report_error("the netlist has no delay line model to follow, so a sweep end cannot be met");
`endif
  held = int'(probe_eye_sweeps);
  out_bits = {8'h02, 16'(address), data};
  in_bits = '0;
  spi_mosi = out_bits[55];
  spi_cs_n = 1'b0;
  #(spi_half_ns * 1000);
  for (int index = 0; index < 56; index++) begin
    if (index == 55) begin
      `WAIT_FOR(int'(probe_eye_sweeps) != held, 20, "the end of the sweep")
      #(delay_ps);
    end
    spi_sck = 1'b1;
    if (index < 24)
      in_bits = {in_bits[22:0], spi_miso};
    #(spi_half_ns * 1000);
    spi_sck = 1'b0;
    if (index < 55)
      spi_mosi = out_bits[54 - index];
    #(spi_half_ns * 1000);
  end
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * spi_half_ns * 1000);
  spi_transfers++;
  status = in_bits[15:8];
  sweep = int'(probe_eye_sweeps);
endtask

// set freeze while the refresh of a new sweep is under way
// The refresh begins when the copy takes the new sweep's first word, at a
// time that the specification leaves open, so the delay after the sweep end
// is adjusted over up to four sweeps. The status read right after the write
// shows where the freeze landed.
task automatic freeze_during_refresh(output EyeWords words, output logic [31:0] status);
  logic [31:0] after;
  logic [7:0]  write_status;
  logic [7:0]  read_status;
  logic [7:0]  next_status;
  int          held;
  realtime     delay;
  bit          met;

  if (!probe_eye_reachable) begin
    report_error("the netlist keeps no held eye report, so a sweep end cannot be seen");
    return;
  end
  delay = 1_000_000.0;
  met = 0;
  for (int attempt = 0; attempt < 4 && !met; attempt++) begin
    spi_write_after_sweep(REG_EYE_CONTROL, 32'h1, delay, write_status, held);
    spi_read(REG_EYE_STATUS, read_status, status);
    spi_poll_status(next_status);
    $display("[%0t] eye: freeze set %0.2f us after sweep %0d ended, %s", $time, delay / 1.0e6,
             held, eye_status_text(status));
    if (!write_status[7] || read_status[5:4] != 0 || !read_status[7] || next_status[4])
      report_error($sformatf("freeze write or status read not served, status %h, %h then %h",
                             write_status, read_status, next_status));
    if (!status[1]) begin
      met = 1;
      continue;
    end

    // try again at the next sweep
    if (int'(status[31:16]) == held) begin
      $display("[%0t] eye: the refresh had ended, setting freeze earlier", $time);
      delay = delay / 2.0;
    end else begin
      $display("[%0t] eye: the refresh had not begun and the copy stopped at once", $time);
      if (status[0] != 1'b1)
        report_error($sformatf("freeze on a complete copy did not stop it, %s",
                               eye_status_text(status)));
      delay = delay + 1_000_000.0;
    end
    write_register(REG_EYE_CONTROL, 32'h0);
  end
  if (!met) begin
    report_error("freeze never landed during a refresh in four sweeps");
    return;
  end

  // the refresh must finish, then stop
  wait_eye_status(32'h3, -1, EYE_FREEZE_US, "frozen after the refresh", status);
  if (int'(status[31:16]) != held)
    report_error($sformatf("frozen at sweep %0d, the refresh under way was of sweep %0d",
                           status[31:16], held));
  read_eye_words(words);
  read_register(REG_EYE_STATUS, after);
  if (after[31:16] != status[31:16] || after[1:0] != 2'b11)
    report_error($sformatf("the frozen report changed while it was read, %s then %s",
                           eye_status_text(status), eye_status_text(after)));
  write_register(REG_EYE_CONTROL, 32'h0);
endtask

task automatic test_eye_report_no_lock();
  EyeWords     first_words;
  EyeWords     second_words;
  logic [31:0] first_status;
  logic [31:0] second_status;
  logic [31:0] link;

  set_eye_channel();
`ifndef NO_INCLUDES
  dut.ingress_lane[2].capture.reverse_order = 1'b1;
`else
  report_error("the netlist has no capture-order switch, so eye_report_no_lock cannot run");
`endif
  $display("[%0t] eye_report_no_lock: lane 2 captured in reverse bit order", $time);
  power_up();

  // freeze a report while the receiver keeps sweeping
  wait_eye_status(32'h2, -1, EYE_SWEEP_US, "a complete eye report", first_status);
  freeze_during_refresh(first_words, first_status);
  check_eye_runs(first_words, "first report");
  check_eye_words(first_words, 0, "first report");

  // read a later sweep by the interface procedure
  $display("[%0t] eye_report_no_lock: waiting for a later sweep", $time);
  wait_eye_status(32'h2, int'(first_status[31:16]), EYE_SWEEP_US, "a later sweep", second_status);
  read_eye_report(0, second_words, second_status);
  check_sweep_advanced(first_status, second_status, "no lock");
  check_eye_runs(second_words, "second report");
  check_eye_words(second_words, 0, "second report");

  // check the link never came up
  read_register(REG_LINK_STATUS, link);
  $display("[%0t] registers: LINK_STATUS %h, training fault %0d", $time, link, link[7:4]);
  if (link[0] || link_known_up || probe_locked)
    report_error($sformatf("LINK_STATUS %h: the link came up with a reversed lane", link));
  if (link[7:4] != FAULT_REVERSED)
    report_error($sformatf("LINK_STATUS %h: training fault %0d, expected %0d", link, link[7:4],
                           FAULT_REVERSED));
endtask

// a read in the first mgmt_clk cycle after the management reset
task automatic first_cycle_eye_read();
  logic [7:0]  status;
  logic [7:0]  next_status;
  logic [31:0] data;
  spi_read(REG_EYE_STATUS, status, data);
  spi_poll_status(next_status);
  $display("[%0t] eye_report_frozen: EYE_STATUS read in the first mgmt_clk cycle after reset, status %h then %h, data %h",
           $time, status, next_status, data);
  if (!status[7])
    report_error($sformatf("first read after the management reset not answered, status %h", status));
  else if (next_status[4])
    report_error($sformatf("first read after the management reset met another reset, status %h",
                           next_status));
  else if (data[1:0] != 0 || data[31:16] != 0)
    report_error($sformatf("first read after the management reset: %s", eye_status_text(data)));
endtask

// the report reads 0 until a sweep that ended after the reset is copied in full
task automatic expect_empty_report(input logic [31:0] reset_status, input int limit_us,
                                   output logic [31:0] status);
  logic [31:0] values[5];
  int          index;
  int          checks;
  realtime     start;

  start = $realtime;
  index = 0;
  checks = 0;
  status = '0;
  while (!status[1] && $realtime - start < limit_us * 1_000_000.0) begin
    for (int word = 0; word < 5; word++) begin
      read_register(eye_address(index), values[word]);
      index = (index + 1) % EYE_WORDS;
    end
    read_register(REG_EYE_STATUS, status);
    if (status[1])
      break;
    checks++;
    if (status[0] || status[31:16] != 0)
      report_error($sformatf("no report yet, but %s", eye_status_text(status)));
    for (int word = 0; word < 5; word++)
      if (values[word] != 0)
        report_error($sformatf("register %h reads %h with no report",
                               eye_address((index + EYE_WORDS - 5 + word) % EYE_WORDS), values[word]));
  end
  $display("[%0t] eye_report_frozen: report read empty %0d times, then %s", $time, checks,
           eye_status_text(status));
  if (!status[1])
    report_error($sformatf("no complete report within %0d us of the management reset", limit_us));
  else if (status[31:16] == reset_status[31:16])
    report_error($sformatf("the sweep current at the management reset was copied again, %s",
                           eye_status_text(status)));
  if (checks < 2)
    report_error("the report filled before its empty state was read twice");
endtask

task automatic test_eye_report_frozen();
  EyeWords     frozen_words;
  EyeWords     words;
  logic [31:0] frozen_status;
  logic [31:0] status;
  logic [31:0] control;

  if (!probe_eye_reachable)
    report_error("the netlist keeps no held eye report, so eye_report_frozen cannot run");
  set_eye_channel();
  start_link();
  $display("[%0t] eye_report_frozen: link up, freezing the report", $time);
  read_eye_report(1, frozen_words, frozen_status);
  check_eye_words(frozen_words, 1, "frozen report");

  // retrain while frozen, with a channel that gives another map
  eye_retrain(300.0);
  #(EYE_REFRESH_US * 1_000_000);
  $display("[%0t] eye_report_frozen: held report at sweep %0d, the copy frozen at %0d", $time,
           probe_eye_sweeps, frozen_status[31:16]);
  if (probe_eye_sweeps == frozen_status[31:16])
    report_error("the retrain ran no sweep, so freeze was not tested");
  read_eye_words(words);
  read_register(REG_EYE_STATUS, status);
  $display("[%0t] eye: %s", $time, eye_status_text(status));
  for (int index = 0; index < EYE_WORDS; index++)
    if (words[index] != frozen_words[index])
      report_error($sformatf("frozen register %h changed from %h to %h", eye_address(index),
                             frozen_words[index], words[index]));
  if (status[31:16] != frozen_status[31:16] || status[1:0] != 2'b11)
    report_error($sformatf("frozen across a retrain, %s", eye_status_text(status)));
  read_register(REG_EYE_CONTROL, control);
  if (control != 32'h1)
    report_error($sformatf("EYE_CONTROL %h while frozen", control));

  // clear freeze and take the new sweep
  $display("[%0t] eye_report_frozen: freeze cleared", $time);
  write_register(REG_EYE_CONTROL, 32'h0);
  wait_eye_status(32'h2, int'(frozen_status[31:16]), EYE_REFRESH_US, "the new sweep", status);
  check_sweep_advanced(frozen_status, status, "freeze cleared");
  if (status[31:16] != probe_eye_sweeps)
    report_error($sformatf("copy at sweep %0d, the held report at %0d", status[31:16],
                           probe_eye_sweeps));
  read_eye_report(1, words, frozen_status);
  check_eye_words(words, 1, "after the retrain");

  // management reset while frozen
  note_disturbance("management reset through core PLL lock loss");
  core_pll_unlock(1);
  #1_000_000;
  core_pll_unlock(0);
  wait_release_edge(RESET_MGMT, "the management reset");
  @(posedge probe_mgmt_clk);
  first_cycle_eye_read();
  read_register(REG_EYE_CONTROL, control);
  if (control != 0)
    report_error($sformatf("EYE_CONTROL %h after the management reset", control));
  expect_empty_report(frozen_status, LINK_UP_US, status);

  // read the first report after the reset
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  read_eye_report(0, words, status);
  check_eye_words(words, 1, "after the management reset");
endtask

task automatic test_eye_report_no_clock();
  EyeWords     words;
  logic [31:0] report_status;
  logic [31:0] status;
  logic [31:0] data;

  set_eye_channel();
  start_link();
  read_eye_report(0, words, report_status);
  check_eye_words(words, 1, "before the clock stops");
  if (!report_status[2])
    report_error($sformatf("rx_clk running reads 0 with the link up, %s",
                           eye_status_text(report_status)));
  answered_write(REG_SCRATCH, 32'hC3A5_5A3C);

  // stop the forwarded clock for longer than 256 mgmt_clk cycles
  note_disturbance("forwarded clock stopped");
  ingress_clock_run = 0;
  #10_000_000;
  $display("[%0t] eye_report_no_clock: forwarded clock stopped, reading the report", $time);
  answered_read(REG_EYE_STATUS, status);
  $display("[%0t] eye: %s", $time, eye_status_text(status));
  if (status[2:1] != 2'b01 || status[31:16] != report_status[31:16])
    report_error($sformatf("forwarded clock stopped: %s", eye_status_text(status)));
  for (int index = 0; index < EYE_WORDS; index++) begin
    answered_read(eye_address(index), data);
    if (data != words[index])
      report_error($sformatf("register %h reads %h with the forwarded clock stopped, the report holds %h",
                             eye_address(index), data, words[index]));
  end

  // check other registers still answer
  $display("[%0t] eye_report_no_clock: CONTROL and SCRATCH", $time);
  answered_write(REG_CONTROL, 32'h8);
  answered_read(REG_SCRATCH, data);
  if (data != 32'hC3A5_5A3C)
    report_error($sformatf("SCRATCH %h with the forwarded clock stopped", data));
  answered_read(REG_CONTROL, data);
  if (data != 32'h8)
    report_error($sformatf("CONTROL %h after a write of 8 with the forwarded clock stopped", data));
  answered_write(REG_CONTROL, 32'h0);
  answered_read(REG_CONTROL, data);
  if (data != 32'h0)
    report_error($sformatf("CONTROL %h after a write of 0 with the forwarded clock stopped", data));
  answered_read(REG_EYE_STATUS, status);
  if (status[2])
    report_error($sformatf("forwarded clock still stopped: %s", eye_status_text(status)));

  // start the clock and take a new sweep
  ingress_clock_run = 1;
  $display("[%0t] eye_report_no_clock: forwarded clock running again", $time);
  wait_link_up(LINK_UP_US);
  wait_eye_status(32'h6, int'(report_status[31:16]), EYE_REFRESH_US, "the sweep after the clock returned",
                  status);
  check_sweep_advanced(report_status, status, "forwarded clock back");

  // hold the ingress in reset with the clock running
  read_eye_report(0, words, report_status);
  check_eye_words(words, 1, "after the clock returned");
  note_disturbance("rx_clk domain held in reset");
  answered_write(REG_CONTROL, 32'h1);
  #10_000_000;
  $display("[%0t] eye_report_no_clock: ingress held in reset, reading the report", $time);
  answered_read(REG_EYE_STATUS, status);
  $display("[%0t] eye: %s", $time, eye_status_text(status));
  if (status[2:1] != 2'b01 || status[31:16] != report_status[31:16])
    report_error($sformatf("ingress held in reset: %s", eye_status_text(status)));
  for (int index = 0; index < EYE_WORDS; index++) begin
    answered_read(eye_address(index), data);
    if (data != words[index])
      report_error($sformatf("register %h reads %h with the ingress held in reset, the report holds %h",
                             eye_address(index), data, words[index]));
  end
  answered_write(REG_CONTROL, 32'h0);
  wait_link_up(LINK_UP_US);
endtask

task automatic run_eye_tests(input string name, output bit found);
  found = 1;
  case (name)
    "eye_report_basic":    test_eye_report_basic();
    "eye_report_no_lock":  test_eye_report_no_lock();
    "eye_report_frozen":   test_eye_report_frozen();
    "eye_report_no_clock": test_eye_report_no_clock();
    default: found = 0;
  endcase
endtask
