// tests of the preset dictionary

localparam int ST_HEADER_ERROR = 4;
localparam int ST_OFFSET_ERROR = 6;
localparam int LONG_BLOCK_BYTES = 61_440;
localparam int BYPASS_WORDS = 8;

// the dictionary each stream holds, and the history flag the engine should have
string stream_dictionary[STREAMS];
bit    predicted_flag[STREAMS];
int    shadow_expected[STREAMS][$];

// shadow words of a copy: rows from the dictionary's first row, at least the last 8
function automatic int copy_words(input int length);
  int first_row;
  first_row = (4096 - length) / 8;
  if (first_row > 512 - BYPASS_WORDS)
    first_row = 512 - BYPASS_WORDS;
  return 512 - first_row;
endfunction

// follow the history flag rules to predict the shadow words of each block
function automatic void predict_shadow(input int stream, input VectorCase source);
  bit uses;
  uses = source.dictionary != null && source.status != ST_HEADER_ERROR;
  if (uses)
    shadow_expected[stream].push_back(predicted_flag[stream] ? BYPASS_WORDS :
                                      copy_words(source.dictionary.length));
  if (source.declared > LONG_BLOCK_BYTES)
    predicted_flag[stream] = 0;
  else if (uses)
    predicted_flag[stream] = 1;
endfunction

function automatic string runs_text(input int runs[$]);
  string text;
  text = "";
  foreach (runs[index])
    text = {text, $sformatf(" %0d", runs[index])};
  return runs.size() == 0 ? " none" : text;
endfunction

function automatic void forget_shadow_runs(input int stream);
  shadow_runs[stream] = {};
  shadow_expected[stream] = {};
endfunction

task automatic check_shadow_runs(input int stream);
`ifdef NO_INCLUDES
  // The netlist keeps no copy-unit operations, so the gate-level run checks
  // the trailers, the output and the registers, and says that it skips this.
  $display("[%0t] dict: stream %0d shadow word runs not checked on the netlist", $time, stream);
  return;
`endif
  $display("[%0t] dict: stream %0d shadow runs%s, predicted%s", $time, stream,
           runs_text(shadow_runs[stream]), runs_text(shadow_expected[stream]));
  if (shadow_runs[stream] != shadow_expected[stream])
    report_error($sformatf("stream %0d: shadow word runs%s, the history flag rules give%s", stream,
                           runs_text(shadow_runs[stream]), runs_text(shadow_expected[stream])));
endtask

// a copy cut short, a whole copy, then bypass loads only
// The controller may send a cut block twice, once for its lost frames and
// once for its end-of-epoch record, so the number of bypass loads varies.
task automatic check_cut_copy(input int stream);
  bit good;
  $display("[%0t] dict: stream %0d shadow runs%s", $time, stream, runs_text(shadow_runs[stream]));
  good = shadow_runs[stream].size() >= 3 && shadow_runs[stream][0] < 512 &&
         shadow_runs[stream][1] == 512;
  for (int index = 2; index < shadow_runs[stream].size(); index++)
    if (shadow_runs[stream][index] != BYPASS_WORDS)
      good = 0;
  if (!good)
    report_error($sformatf("stream %0d: shadow runs%s, expected a cut copy, a copy of 512 words and bypass loads",
                           stream, runs_text(shadow_runs[stream])));
endtask

// queue one block, with the dictionary its vector assumes
function automatic Block queue_dict_block(input VectorCase source, input int stream);
  Block  block;
  string wanted;
  if (source == null)
    return null;
  wanted = source.dictionary == null ? "" : source.dictionary.name;
  if (source.dictionary_line && wanted != stream_dictionary[stream])
    report_error($sformatf("test setup: %s assumes dictionary '%s', stream %0d holds '%s'",
                           source.name, wanted, stream, stream_dictionary[stream]));
  predict_shadow(stream, source);
  block = make_block(source, stream);
  send_queue[stream].push_back(block);
  return block;
endfunction

// a dictionary block that must end with another status than its vector's
function automatic Block queue_failing_block(input VectorCase source, input int stream,
                                             input int status);
  Block block;
  if (source == null)
    return null;
  block = make_block(source, stream);
  expected_status_of[block.serial] = status;
  send_queue[stream].push_back(block);
  return block;
endfunction

task automatic queue_dict_cases(input string prefix, input int stream, output int count);
  VectorCase found[$];
  Block      block;
  select_cases(prefix, found);
  count = found.size();
  if (count == 0)
    report_error($sformatf("no vector case starts with %s", prefix));
  foreach (found[index])
    block = queue_dict_block(found[index], stream);
  $display("[%0t] dict: %0d blocks of %s queued on stream %0d", $time, count, prefix, stream);
endtask

function automatic VectorCase need_case(input string name);
  VectorCase source;
  source = find_case(name);
  if (source == null)
    report_error($sformatf("no vector case named %s", name));
  return source;
endfunction

task automatic install_dictionary(input int stream, input string name);
  Dictionary dictionary;
  dictionary = find_dictionary(name);
  if (dictionary == null) begin
    report_error($sformatf("no dictionary named %s in the vectors", name));
    return;
  end
  dict_install(stream, dictionary);
  stream_dictionary[stream] = name;
  predicted_flag[stream] = 0;
endtask

// DICT_STATUS fields, a negative value is not checked
task automatic check_dict_status(input int stream, input int valid, input int identifier,
                                 input int length, input int flag, input int parity);
  logic [31:0] status;
  #3_000_000;
  dict_read_status(stream, status);
  if ((valid >= 0 && status[0] != valid) || (parity >= 0 && status[1] != parity) ||
      (flag >= 0 && status[2] != flag) || (identifier >= 0 && status[15:8] != identifier) ||
      (length >= 0 && status[28:16] != length))
    report_error($sformatf("stream %0d: DICT_STATUS %h, expected valid %0d parity failure %0d flag %0d identifier %0d length %0d (-1 not checked)",
                           stream, status, valid, parity, flag, identifier, length));
endtask

task automatic wait_block_end(input Block block, input int limit_us);
  `WAIT_FOR(result_of_serial.exists(block.serial), limit_us, $sformatf("%s to end", block.source.name))
endtask

// forced resets for the first-cycle cases
`ifndef NO_INCLUDES
task automatic hold_decode_reset();
  force dut.core.control_dec_reset = 1'b1;
endtask

task automatic free_decode_reset();
  release dut.core.control_dec_reset;
endtask

// release the decode reset a number of mgmt_clk cycles after the register
// port serves a write to one address
task automatic release_after_write(input int address, input int lag);
  int cycles;
  cycles = 0;
  do begin
    @(negedge probe_mgmt_clk);
    cycles++;
  end while (!(probe_register_write && probe_register_address == 16'(address)) && cycles < 10_000);
  if (cycles >= 10_000) begin
    report_error($sformatf("no register write to %h seen", address));
    free_decode_reset();
    return;
  end
  @(posedge probe_mgmt_clk);
  repeat (lag) @(posedge probe_mgmt_clk);
  #1000;
  free_decode_reset();
  $display("[%0t] scenario: decode reset released %0d mgmt_clk cycles after the write to %h",
           $time, lag, address);
endtask

// The management domain has no reset source of its own, so force its reset
// net and release it just after a clock edge, as the synchronizer would.
task automatic pulse_management_reset();
  force dut.core.mgmt_reset = 1'b1;
  #1_000_000;
  @(posedge probe_mgmt_clk);
  #1000;
  release dut.core.mgmt_reset;
endtask

task automatic wait_shadow_words(input int stream, input int words, input int limit_cycles);
  int cycles;
  cycles = 0;
  while (!(shadow_running[stream] && shadow_run[stream] >= words) && cycles < limit_cycles) begin
    @(posedge probe_dec_clk);
    cycles++;
  end
  if (cycles >= limit_cycles)
    report_error($sformatf("stream %0d: no copy of %0d shadow words within %0d dec_clk cycles",
                           stream, words, limit_cycles));
endtask
`else
task automatic hold_decode_reset();
  report_error("the netlist has no decode reset control to force");
endtask

task automatic free_decode_reset();
endtask

task automatic release_after_write(input int address, input int lag);
  report_error("the netlist has no register write strobe");
endtask

task automatic pulse_management_reset();
  report_error("the netlist has no management reset net to force");
endtask

task automatic wait_shadow_words(input int stream, input int words, input int limit_cycles);
  report_error("the netlist has no copy op to probe");
endtask
`endif

// a 4 KB dictionary on every stream, loaded while the previous stream decodes
task automatic test_dict_basic(input int first_stream, input int last_stream);
  Dictionary dictionary;
  int        count;
  start_link();
  expect_register(REG_RELEASE, 32'hFFFF_FFFF, RELEASE_VALUE, "RELEASE");
  for (int stream = first_stream; stream <= last_stream; stream++) begin
    install_dictionary(stream, $sformatf("basic_s%0d", stream));
    queue_dict_cases($sformatf("dict_basic/s%0d_", stream), stream, count);
  end
  wait_idle(1500);

  // check status and copies
  for (int stream = first_stream; stream <= last_stream; stream++) begin
    dictionary = find_dictionary($sformatf("basic_s%0d", stream));
    if (dictionary != null)
      check_dict_status(stream, 1, dictionary.identifier, dictionary.length, 1, 0);
    check_shadow_runs(stream);
  end
  $display("[%0t] dict: %0d trailers GOOD, %0d OFFSET", $time, trailers_by_status[ST_GOOD],
           trailers_by_status[ST_OFFSET_ERROR]);
  // a stream that never had a block discards up to its first start of block
  check_stream_status(first_stream, last_stream);
  check_frame_errors(0, 0);
endtask

// lengths 1, 8, 4,092 and 4,096, first matches at offsets 1 to 63
task automatic test_dict_lengths();
  string names[4] = '{"len_1", "len_8", "len_4092", "len_4096"};
  int    lengths[4] = '{1, 8, 4092, 4096};
  int    count;
  start_link();
  for (int stream = 0; stream < STREAMS; stream++) begin
    install_dictionary(stream, names[stream]);
    queue_dict_cases($sformatf("dict_lengths/d%0d_o", lengths[stream]), stream, count);
    if (count != 63)
      report_error($sformatf("%0d cases for D = %0d, expected 63", count, lengths[stream]));
  end
  wait_idle(1500);
  for (int stream = 0; stream < STREAMS; stream++)
    check_shadow_runs(stream);
  check_frame_errors(0, 0);
endtask

// a block over 61,440 bytes clears the history flag, one of exactly 61,440 does not
task automatic test_dict_after_long_block();
  Block block;
  start_link();
  install_dictionary(0, "long_dict");

  // copy after the commit, which sets the flag
  block = queue_dict_block(need_case("dict_after_long_block/after_61440"), 0);
  wait_idle(300);
  check_dict_status(0, 1, 8'h21, 4096, 1, 0);

  // clear the flag with 61,448 bytes, alone and back to back
  block = queue_dict_block(need_case("dict_after_long_block/long_61448"), 0);
  wait_idle(600);
  check_dict_status(0, 1, 8'h21, 4096, 0, 0);
  block = queue_dict_block(need_case("dict_after_long_block/after_61448"), 0);
  wait_idle(300);
  block = queue_dict_block(need_case("dict_after_long_block/long_61448"), 0);
  block = queue_dict_block(need_case("dict_after_long_block/after_61448"), 0);
  wait_idle(600);
  check_dict_status(0, 1, 8'h21, 4096, 1, 0);

  // keep the flag with 61,440 bytes, so only the bypass loads
  block = queue_dict_block(need_case("dict_after_long_block/long_61440"), 0);
  wait_idle(600);
  check_dict_status(0, 1, 8'h21, 4096, 1, 0);
  block = queue_dict_block(need_case("dict_after_long_block/after_61440"), 0);
  wait_idle(300);
  block = queue_dict_block(need_case("dict_after_long_block/long_61440"), 0);
  block = queue_dict_block(need_case("dict_after_long_block/after_61440"), 0);
  wait_idle(600);
  check_dict_status(0, 1, 8'h21, 4096, 1, 0);
  check_shadow_runs(0);
endtask

// no dictionary, a wrong identifier, byte 3 without the flag, then a good block
task automatic test_dict_header_errors();
  Block block;
  start_link();
  install_dictionary(0, "hdr_dict");
  block = queue_dict_block(need_case("dict_header_errors/no_dict"), 1);
  block = queue_dict_block(need_case("dict_header_errors/wrong_id"), 0);
  block = queue_dict_block(need_case("dict_header_errors/byte3_no_flag"), 0);
  block = queue_dict_block(need_case("dict_header_errors/good"), 0);
  wait_idle(300);
  $display("[%0t] dict: %0d trailers HEADER, %0d GOOD", $time, trailers_by_status[ST_HEADER_ERROR],
           trailers_by_status[ST_GOOD]);
  check_shadow_runs(0);
  check_shadow_runs(1);
  check_dict_status(1, 0, -1, -1, -1, 0);
endtask

// stop a stream's frames once the block's first frame has gone out
// A frame of 256 bytes takes 64 beats, so checking every rx_clk cycle
// always catches the block before its second frame starts.
task automatic hold_after_first_frame(input Block block, input int limit_us);
  realtime start;
  start = $realtime;
  while (block.offset == 0 && $realtime - start < limit_us * 1_000_000.0)
    @(posedge probe_rx_clk);
  stream_hold[block.stream] = 1;
  if (block.offset == 0)
    report_error($sformatf("%s never started within %0d us", block.source.name, limit_us));
  else if (block.offset >= block.data.size())
    report_error($sformatf("%s went out whole in its first frame, so it cannot be held open",
                           block.source.name));
  $display("[%0t] scenario: stream %0d held after %0d of %0d bytes of %s", $time, block.stream,
           block.offset, block.data.size(), block.source.name);
endtask

// reload while a block of the old dictionary decodes and more are queued
// The second old block is held open in the engine by holding back its
// remaining frames, and the later ones wait in the controller, so the open
// reaches the engine inside the window on every seed.
task automatic test_dict_reload_in_flight();
  VectorCase found[$];
  Block      blocks[$];
  Dictionary reload;
  logic [31:0] crc;
  int        headers_before;
  int        arrivals;
  int        accepted;
  int        good;
  int        header;
  int        count;
  start_link();
  retry_failed = 0;
  install_dictionary(0, "reload_a");
  reload = find_dictionary("reload_b");
  if (reload == null) begin
    report_error("no dictionary named reload_b");
    return;
  end
  write_register(dict_register(0, DICT_LENGTH), 32'(reload.length));

  // queue old blocks, each GOOD or HEADER
  select_cases("dict_reload/a_", found);
  if (found.size() < 3) begin
    report_error($sformatf("%0d vector cases start with dict_reload/a_, at least 3 needed",
                           found.size()));
    return;
  end
  headers_before = dict_headers[0];
  foreach (found[index]) begin
    blocks.push_back(queue_dict_block(found[index], 0));
    alternative_status_of[blocks[index].serial] = ST_HEADER_ERROR;
  end
  $display("[%0t] dict: %0d blocks of reload_a queued", $time, blocks.size());

  // hold the second block open in the engine
  hold_after_first_frame(blocks[1], 200);
  `WAIT_FOR(dict_headers[0] - headers_before == 2 && dict_block_open[0], 200,
            "the engine to start the second reload_a block")

  // send the open and see where it lands
  $display("[%0t] scenario: reload with reload_b while %s decodes and %0d reload_a blocks wait",
           $time, blocks[1].source.name, blocks.size() - 2);
  arrivals = open_arrivals[0];
  write_dict_control(0, 32'h1);
  `WAIT_FOR(open_arrivals[0] != arrivals, 20, "the open to reach engine 0")
  accepted = open_headers[0] - headers_before;
  $display("[%0t] dict: the open reached the engine after %0d reload_a headers, a dictionary block open %0d, %0d blocks queued",
           $time, accepted, open_met_block[0], blocks.size() - accepted);
  if (open_arrivals[0] - arrivals != 1 || !open_met_block[0] || accepted < 1 ||
      accepted >= blocks.size())
    report_error($sformatf("window missed: the open reached the engine after %0d of %0d headers with a dictionary block open %0d",
                           accepted, blocks.size(), open_met_block[0]));
  stream_hold[0] = 0;

  // load and commit reload_b
  dict_wait_open(0, DICT_OPEN_US);
  check_dict_status(0, 0, -1, reload.length, -1, 0);
  stream_dictionary[0] = "";
  dict_load(0, reload);
  dict_commit(0, reload.identifier, crc);
  if (crc != dict_crc(reload))
    report_error($sformatf("reload_b returned CRC %h, the testbench computes %h", crc, dict_crc(reload)));
  stream_dictionary[0] = "reload_b";
  predicted_flag[0] = 0;
  check_dict_status(0, 1, reload.identifier, reload.length, -1, 0);

  // check each old block against the header count at the open
  wait_idle(400);
  good = 0;
  header = 0;
  foreach (blocks[index]) begin
    int expected;
    int status;
    expected = index < accepted ? ST_GOOD : ST_HEADER_ERROR;
    status = result_of_serial.exists(blocks[index].serial) ? result_of_serial[blocks[index].serial] : -1;
    if (status == ST_GOOD)
      good++;
    else if (status == ST_HEADER_ERROR)
      header++;
    if (status != expected)
      report_error($sformatf("%s ended %s, accepted %s the open, so %s expected",
                             blocks[index].source.name, status < 0 ? "never" : status_text(status),
                             index < accepted ? "before" : "after", status_text(expected)));
  end
  $display("[%0t] dict: reload_a blocks %0d GOOD, %0d HEADER of %0d", $time, good, header,
           blocks.size());
  if (good == 0 || header == 0)
    report_error("the reload did not meet the blocks in flight, every old block ended alike");

  // decode with the new dictionary
  forget_shadow_runs(0);
  queue_dict_cases("dict_reload/b_", 0, count);
  wait_idle(400);
  check_shadow_runs(0);
  check_frame_errors(0, 0);
endtask

// requests while dec_clk is held in reset, a release in the first cycle
// after a request, and a decode reset in the middle of a copy
task automatic test_dict_decode_reset();
  Dictionary   reset_dictionary;
  Dictionary   short_dictionaries[2];
  string       short_prefix[2] = '{"dict_header_errors/good", "dict_resets/s_"};
  logic [31:0] control;
  logic [31:0] count;
  logic [31:0] crc;
  logic [31:0] words[$];
  Block        block;
  int          cases;
  start_link();
  reset_dictionary = find_dictionary("reset_dict");
  short_dictionaries[0] = find_dictionary("hdr_dict");
  short_dictionaries[1] = find_dictionary("short_dict");
  if (reset_dictionary == null || short_dictionaries[0] == null || short_dictionaries[1] == null) begin
    report_error("dictionaries reset_dict, hdr_dict or short_dict missing");
    return;
  end

  // open while CONTROL bit 1 holds dec_clk in reset
  note_disturbance("decode reset held through CONTROL bit 1");
  set_control(32'h2);
  dict_request_open(0, reset_dictionary.length);
  #10_000_000;
  read_dict_control(0, control);
  $display("[%0t] dict: DICT_CONTROL %h with the open pending in reset", $time, control);
  if (control[2:0] != 3'b101)
    report_error($sformatf("DICT_CONTROL %h during the decode reset, expected load open and request pending",
                           control));

  // try a commit and data before the acknowledge
  write_register(dict_register(0, DICT_ID), 32'(reset_dictionary.identifier));
  write_dict_control(0, 32'h2);
  dict_words(reset_dictionary, words);
  while (words.size() > 4)
    void'(words.pop_back());
  write_burst(dict_register(0, DICT_DATA), words);
  read_dict_control(0, control);
  read_register(dict_register(0, DICT_COUNT), count);
  $display("[%0t] dict: DICT_CONTROL %h, DICT_COUNT %0d after a commit and 4 words in reset", $time,
           control, count);
  if (control[3:0] != 4'b1101 || count != 0)
    report_error($sformatf("DICT_CONTROL %h and DICT_COUNT %0d: the commit or data were taken in reset",
                           control, count));
  check_dict_status(0, 0, -1, -1, -1, 0);

  // release and finish the load
  set_control(32'h0);
  dict_wait_open(0, 40, 1);
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  dict_load(0, reset_dictionary);
  dict_commit(0, reset_dictionary.identifier, crc);
  if (crc != dict_crc(reset_dictionary))
    report_error($sformatf("reset_dict returned CRC %h, the testbench computes %h", crc,
                           dict_crc(reset_dictionary)));
  stream_dictionary[0] = "reset_dict";
  predicted_flag[0] = 0;
  check_dict_status(0, 1, reset_dictionary.identifier, reset_dictionary.length, -1, 0);
  block = queue_dict_block(need_case("dict_resets/r_0"), 0);
  block = queue_dict_block(need_case("dict_resets/r_1"), 0);
  wait_idle(400);

  // release in the first cycles after each request
  for (int lag = 1; lag >= 0; lag--) begin
    Dictionary dictionary;
    dictionary = short_dictionaries[1 - lag];
    note_disturbance($sformatf("decode reset held over the open of %s", dictionary.name));
    hold_decode_reset();
    fork
      release_after_write(dict_register(1, DICT_CONTROL), lag);
    join_none
    dict_open(1, dictionary.length);
    `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
    dict_load(1, dictionary);

    note_disturbance($sformatf("decode reset held over the commit of %s", dictionary.name));
    hold_decode_reset();
    fork
      release_after_write(dict_register(1, DICT_CONTROL), lag);
    join_none
    dict_commit(1, dictionary.identifier, crc);
    if (crc != dict_crc(dictionary))
      report_error($sformatf("%s returned CRC %h, the testbench computes %h", dictionary.name, crc,
                             dict_crc(dictionary)));
    `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
    stream_dictionary[1] = dictionary.name;
    predicted_flag[1] = 0;
    check_dict_status(1, 1, dictionary.identifier, dictionary.length, -1, 0);
    queue_dict_cases(short_prefix[1 - lag], 1, cases);
    wait_idle(300);
  end

  // reset the decode domain mid-copy
  predicted_flag[0] = 0;
  forget_shadow_runs(0);
  block = queue_dict_block(need_case("dict_resets/r_2"), 0);
  wait_shadow_words(0, 64, 100_000);
  note_disturbance($sformatf("decode reset after %0d shadow words of a copy", shadow_run[0]));
  hold_decode_reset();
  #1_000_000;
  free_decode_reset();
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  wait_idle(400);
  block = queue_dict_block(need_case("dict_resets/r_3"), 0);
  wait_idle(400);
  check_cut_copy(0);
  check_dict_status(0, 1, reset_dictionary.identifier, reset_dictionary.length, 1, 0);
endtask

// management reset in mid-load, and with a valid dictionary and no load open
task automatic test_dict_mgmt_reset();
  Dictionary   reset_dictionary;
  logic [7:0]  status;
  logic [31:0] control;
  logic [31:0] count;
  logic [31:0] data;
  logic [31:0] words[$];
  Block        block;
  start_link();
  reset_dictionary = find_dictionary("reset_dict");
  if (reset_dictionary == null) begin
    report_error("no dictionary named reset_dict");
    return;
  end

  // reset the management domain mid-load
  dict_open(0, reset_dictionary.length);
  dict_load(0, reset_dictionary, 64);
  $display("[%0t] scenario: management reset alone in mid-load", $time);
  pulse_management_reset();
  spi_read(dict_register(0, DICT_CONTROL), status, data);
  $display("[%0t] scenario: read in the first mgmt_clk cycle after reset, status %h DICT_CONTROL %h",
           $time, status, data);
  if (status[7] && data != 0)
    report_error($sformatf("first read after the management reset: READY with DICT_CONTROL %h", data));
  settle_register_port("after the management reset");

  // check that no dictionary is left
  read_dict_control(0, control);
  read_register(dict_register(0, DICT_COUNT), count);
  if (control != 0 || count != 0)
    report_error($sformatf("DICT_CONTROL %h DICT_COUNT %0d after a management reset", control, count));
  dict_words(reset_dictionary, words);
  words = '{words[64]};
  write_burst(dict_register(0, DICT_DATA), words);
  write_dict_control(0, 32'h2);
  read_dict_control(0, control);
  read_register(dict_register(0, DICT_COUNT), count);
  if (control[3:0] != 4'b1000 || count != 0)
    report_error($sformatf("DICT_CONTROL %h DICT_COUNT %0d: a write or commit taken with no load open",
                           control, count));
  check_dict_status(0, 0, -1, reset_dictionary.length, 0, 0);
  stream_dictionary[0] = "";
  block = queue_failing_block(need_case("dict_resets/r_0"), 0, ST_HEADER_ERROR);
  block = queue_failing_block(need_case("dict_resets/s_0"), 0, ST_HEADER_ERROR);
  block = queue_dict_block(need_case("dict_resets/plain_0"), 0);
  wait_idle(300);
  if (shadow_words[0] != 0)
    report_error($sformatf("stream 0: %0d shadow words with no valid dictionary", shadow_words[0]));

  // unlock the core PLL with a dictionary kept
  install_dictionary(0, "reset_dict");
  block = queue_dict_block(need_case("dict_resets/r_1"), 0);
  wait_idle(300);
  note_disturbance("core PLL loses lock with a valid dictionary");
  core_pll_unlock(1);
  #3_000_000;
  core_pll_unlock(0);
  wait_release_edge(RESET_MGMT, "the management reset");
  @(posedge probe_mgmt_clk);
  spi_read(dict_register(0, DICT_CONTROL), status, data);
  $display("[%0t] scenario: read in the first mgmt_clk cycle after reset, status %h DICT_CONTROL %h",
           $time, status, data);
  if (status[7] && data != 0)
    report_error($sformatf("first read after the management reset: READY with DICT_CONTROL %h", data));
  `WAIT_FOR(disturb_open == 0, LINK_UP_US, "the link to come back")
  check_dict_status(0, 1, reset_dictionary.identifier, reset_dictionary.length, 0, 0);
  predicted_flag[0] = 0;
  block = queue_dict_block(need_case("dict_resets/r_2"), 0);
  block = queue_dict_block(need_case("dict_resets/r_3"), 0);
  wait_idle(400);
  check_shadow_runs(0);
  check_dict_status(0, 1, reset_dictionary.identifier, reset_dictionary.length, 1, 0);
endtask

// stream soft reset during a copy
// The write to CONTROL starts at the copy's first shadow word and reaches the
// engine about 2.3 us later, after about 200 of the 512 words of the copy.
task automatic test_dict_soft_reset();
  Block block;
  Block retried;
  int   count;
  int   arrivals;
  start_link();
  install_dictionary(2, "reset_dict");
  block = queue_dict_block(need_case("dict_resets/r_0"), 2);
  wait_shadow_words(2, 1, 100_000);

  // soft reset stream 2 through CONTROL bit 6
  soft_count[2]++;
  arrivals = soft_arrivals[2];
  $display("[%0t] scenario: soft reset of stream 2 after %0d shadow words", $time, shadow_run[2]);
  set_control(32'h40);
  `WAIT_FOR(soft_arrivals[2] != arrivals, 10, "the soft reset to reach engine 2")
  $display("[%0t] dict: the soft reset reached engine 2 with the copy running %0d, %0d of 512 shadow words taken",
           $time, soft_met_copy[2], soft_copy_words[2]);
  if (soft_arrivals[2] - arrivals != 1 || !soft_met_copy[2] || soft_copy_words[2] >= 512)
    report_error($sformatf("window missed: the soft reset reached engine 2 with the copy running %0d after %0d shadow words",
                           soft_met_copy[2], soft_copy_words[2]));
  #1_000_000;
  set_control(32'h0);
  wait_block_end(block, 200);
  if (!result_of_serial.exists(block.serial) || result_of_serial[block.serial] != ST_ABORT)
    report_error("the block whose copy met the soft reset did not end ABORT");

  // check the copy after the retry
  wait_idle(400);
  block = queue_dict_block(need_case("dict_resets/r_1"), 2);
  wait_idle(400);
  check_cut_copy(2);
  if (soft_met_tags[2].size() == 0)
    report_error("the soft reset met no open block on stream 2");
  for (int stream = 0; stream < STREAMS; stream++)
    check_soft_aborts(stream);
  check_dict_status(2, 1, 8'h51, 4096, 1, 0);
endtask

// flip one stored parity bit of the shadow, behind the register port's back
// Row r holds bytes 0 to 3 of history address 8r in its low half and bytes 4
// to 7 in its high half, with their parity bits in bits 35:32.
`ifndef NO_INCLUDES
task automatic flip_shadow_parity(input int stream, input int address);
  int row;
  int lane;
  row = address / 8;
  lane = address % 8;
  case ({stream[1:0], lane >= 4})
    3'b000: dut.core.g_stream[0].engine.dict.low_memory[row][32 + lane] = !dut.core.g_stream[0].engine.dict.low_memory[row][32 + lane];
    3'b001: dut.core.g_stream[0].engine.dict.high_memory[row][28 + lane] = !dut.core.g_stream[0].engine.dict.high_memory[row][28 + lane];
    3'b010: dut.core.g_stream[1].engine.dict.low_memory[row][32 + lane] = !dut.core.g_stream[1].engine.dict.low_memory[row][32 + lane];
    3'b011: dut.core.g_stream[1].engine.dict.high_memory[row][28 + lane] = !dut.core.g_stream[1].engine.dict.high_memory[row][28 + lane];
    3'b100: dut.core.g_stream[2].engine.dict.low_memory[row][32 + lane] = !dut.core.g_stream[2].engine.dict.low_memory[row][32 + lane];
    3'b101: dut.core.g_stream[2].engine.dict.high_memory[row][28 + lane] = !dut.core.g_stream[2].engine.dict.high_memory[row][28 + lane];
    3'b110: dut.core.g_stream[3].engine.dict.low_memory[row][32 + lane] = !dut.core.g_stream[3].engine.dict.low_memory[row][32 + lane];
    default: dut.core.g_stream[3].engine.dict.high_memory[row][28 + lane] = !dut.core.g_stream[3].engine.dict.high_memory[row][28 + lane];
  endcase
  $display("[%0t] scenario: parity bit of shadow byte %0d on stream %0d inverted", $time, address,
           stream);
endtask
`else
task automatic flip_shadow_parity(input int stream, input int address);
  report_error("the netlist keeps no shadow memory to write");
endtask
`endif

// one commit served since the marks, no copy failure, and the read-back as expected
task automatic check_commit_parity(input int stream, input int commits, input int readback,
                                   input int copy_failures, input int expected_readback);
  $display("[%0t] dict: stream %0d: %0d commits served, %0d read-back failures, %0d shadow words failing in copies",
           $time, stream, commits_served[stream] - commits, readback_failures[stream] - readback,
           copy_parity_failures[stream] - copy_failures);
  if (commits_served[stream] - commits != 1 || readback_failures[stream] - readback != expected_readback ||
      copy_parity_failures[stream] != copy_failures)
    report_error($sformatf("stream %0d: %0d commits, %0d read-back failures and %0d copy failures, expected 1, %0d and 0",
                           stream, commits_served[stream] - commits,
                           readback_failures[stream] - readback,
                           copy_parity_failures[stream] - copy_failures, expected_readback));
endtask

// a parity failure found by the commit, then one found only by a copy
task automatic test_dict_parity();
  Dictionary   reset_dictionary;
  VectorCase   found[$];
  Block        block;
  logic [31:0] crc;
  int          count;
  int          commits;
  int          readback;
  int          copy_failures;
  start_link();
  retry_failed = 0;
  reset_dictionary = find_dictionary("reset_dict");
  if (reset_dictionary == null) begin
    report_error("no dictionary named reset_dict");
    return;
  end

  // word 1,021 holds bytes 4,084 to 4,087, which the tail blocks read
  commits = commits_served[3];
  readback = readback_failures[3];
  copy_failures = copy_parity_failures[3];
  dict_open(3, reset_dictionary.length);
  dict_load(3, reset_dictionary, -1, 1021);
  dict_commit(3, reset_dictionary.identifier, crc);
  if (crc != dict_crc(reset_dictionary))
    report_error($sformatf("reset_dict returned CRC %h, the testbench computes %h", crc,
                           dict_crc(reset_dictionary)));
  stream_dictionary[3] = "reset_dict";
  check_dict_status(3, 1, reset_dictionary.identifier, reset_dictionary.length, -1, 1);
  check_commit_parity(3, commits, readback, copy_failures, 1);

  // decode the tail blocks, by copy then bypass
  select_cases("dict_resets/tail_", found);
  if (found.size() == 0)
    report_error("no vector case starts with dict_resets/tail_");
  foreach (found[index])
    block = queue_failing_block(found[index], 3, ST_PARITY);
  wait_idle(300);
  $display("[%0t] dict: %0d PARITY trailers, shadow runs%s, %0d shadow words failing in copies",
           $time, trailers_by_status[ST_PARITY], runs_text(shadow_runs[3]),
           copy_parity_failures[3] - copy_failures);
  if (trailers_by_status[ST_PARITY] != found.size())
    report_error($sformatf("%0d PARITY trailers for %0d tail blocks", trailers_by_status[ST_PARITY],
                           found.size()));
  if (copy_parity_failures[3] - copy_failures < found.size())
    report_error($sformatf("the copies found %0d parity failures for %0d tail blocks",
                           copy_parity_failures[3] - copy_failures, found.size()));
  check_dict_status(3, 1, reset_dictionary.identifier, reset_dictionary.length, -1, 1);

  // clear the failure with a new open
  install_dictionary(3, "short_dict");
  queue_dict_cases("dict_resets/s_", 3, count);
  wait_idle(300);
  check_dict_status(3, 1, 8'h52, 100, 1, 0);

  // commit short_dict again, then spoil byte 4,000, which a copy reads and a bypass load does not
  commits = commits_served[3];
  readback = readback_failures[3];
  copy_failures = copy_parity_failures[3];
  install_dictionary(3, "short_dict");
  flip_shadow_parity(3, 4000);
  check_dict_status(3, 1, 8'h52, 100, 0, 0);
  check_commit_parity(3, commits, readback, copy_failures, 0);

  // only the copy of the next block can find it
  count = trailers_by_status[ST_PARITY];
  block = queue_failing_block(need_case("dict_resets/s_0"), 3, ST_PARITY);
  wait_idle(300);
  $display("[%0t] dict: %0d PARITY trailer after the clean commit, %0d shadow words failing in the copy, %0d read-back failures",
           $time, trailers_by_status[ST_PARITY] - count, copy_parity_failures[3] - copy_failures,
           readback_failures[3] - readback);
  if (trailers_by_status[ST_PARITY] - count != 1)
    report_error("the block that copied the spoiled byte did not end PARITY");
  if (copy_parity_failures[3] - copy_failures != 1 || readback_failures[3] != readback)
    report_error($sformatf("the copy found %0d parity failures and the read-back %0d, expected one and none",
                           copy_parity_failures[3] - copy_failures, readback_failures[3] - readback));
  check_dict_status(3, 1, 8'h52, 100, -1, 1);
endtask

// the commit returns the CRC of what the shadow holds
task automatic test_dict_load_crc();
  Dictionary   reset_dictionary;
  Dictionary   single;
  Dictionary   altered;
  logic [31:0] control;
  logic [31:0] count;
  logic [31:0] crc;
  logic [31:0] words[$];
  start_link();
  reset_dictionary = find_dictionary("reset_dict");
  single = find_dictionary("len_1");
  if (reset_dictionary == null || single == null) begin
    report_error("dictionaries reset_dict or len_1 missing");
    return;
  end

  // try opens of 0 and 4,097 bytes and a bare commit
  for (int length = 0; length <= 4097; length += 4097) begin
    write_register(dict_register(1, DICT_LENGTH), 32'(length));
    write_dict_control(1, 32'h1);
    read_dict_control(1, control);
    if (control[3:0] != 4'b1000)
      report_error($sformatf("DICT_CONTROL %h after an open of %0d bytes", control, length));
  end
  write_dict_control(1, 32'h2);
  read_dict_control(1, control);
  if (control[3:0] != 4'b1000)
    report_error($sformatf("DICT_CONTROL %h after a commit with no load open", control));

  // load a whole dictionary
  install_dictionary(1, "reset_dict");

  // load one byte, then a word past it
  dict_open(1, single.length);
  dict_load(1, single);
  dict_words(single, words);
  write_burst(dict_register(1, DICT_DATA), words);
  read_dict_control(1, control);
  read_register(dict_register(1, DICT_COUNT), count);
  if (!control[3] || count != 1)
    report_error($sformatf("DICT_CONTROL %h DICT_COUNT %0d after a word past the length", control, count));
  dict_commit(1, single.identifier, crc);
  $display("[%0t] dict: len_1 CRC %h, the testbench computes %h", $time, crc, dict_crc(single));
  if (crc != dict_crc(single))
    report_error($sformatf("len_1 returned CRC %h, the testbench computes %h", crc, dict_crc(single)));

  // commit a short load over stale bytes
  altered = new;
  altered.name = "reset_dict inverted";
  altered.identifier = reset_dictionary.identifier;
  altered.length = reset_dictionary.length;
  foreach (reset_dictionary.data[index])
    altered.data.push_back(~reset_dictionary.data[index]);
  dict_open(1, altered.length);
  dict_load(1, altered, 256);
  dict_commit(1, altered.identifier, crc);
  $display("[%0t] dict: short load CRC %h, shadow image %h, full dictionary %h", $time, crc,
           shadow_image_crc(1, 4096), dict_crc(reset_dictionary));
  if (crc != shadow_image_crc(1, 4096) || crc == dict_crc(reset_dictionary) || crc == dict_crc(altered))
    report_error($sformatf("short load returned CRC %h, the shadow image gives %h", crc,
                           shadow_image_crc(1, 4096)));
  check_dict_status(1, 1, altered.identifier, 4096, -1, 0);
endtask

// four-stream rate with dictionaries loaded before the timed window
task automatic test_rate_dictionary(input string prefix, input string dictionary_prefix);
  VectorCase found[$];
  int        per_stream;
  longint    expected;
  realtime   start_time;
  realtime   end_time;
  real       total;
  real       aggregate;
  start_link();
  egress_buffers = 32;
  drain_min_ns = 0;
  drain_max_ns = 100;
  grant_spacing_ns = 40;
  retry_failed = 0;
  for (int stream = 0; stream < STREAMS; stream++)
    install_dictionary(stream, $sformatf("%s%0d", dictionary_prefix, stream));

  // queue block i on stream i mod 4
  select_cases(prefix, found);
  per_stream = found.size() / STREAMS;
  if (per_stream == 0) begin
    report_error($sformatf("%0d rate cases start with %s, at least %0d needed", found.size(),
                           prefix, STREAMS));
    return;
  end
  expected = 0;
  for (int index = 0; index < per_stream * STREAMS; index++) begin
    Block block;
    block = queue_dict_block(found[index], index % STREAMS);
    expected += found[index].declared;
  end
  $display("[%0t] rate: %0d blocks of %s queued, floor 750.0 MB/s", $time, per_stream * STREAMS, prefix);
  start_time = $realtime;
  wait_idle(time_limit_us);
  for (int step = 0; step < 10 && !rate_counted; step++)
    #100_000;

  // measure and check
  end_time = 0;
  total = 0;
  for (int stream = 0; stream < STREAMS; stream++) begin
    if (last_trailer_time[stream] > end_time)
      end_time = last_trailer_time[stream];
    total += bytes_good[stream];
  end
  aggregate = end_time > start_time ? total / ((end_time - start_time) * 1.0e-12) / 1.0e6 : 0.0;
  $display("rate: aggregate %0.0f bytes in %0.1f us, %0.1f MB/s", total,
           (end_time - start_time) * 1.0e-6, aggregate);
  for (int stream = 0; stream < STREAMS; stream++)
    check_shadow_runs(stream);
  if (total != expected)
    report_error($sformatf("rate: %0.0f good bytes, %0d queued", total, expected));
  if (!rate_counted)
    report_error("rate: the counters' window never closed");
  if (aggregate < 750.0)
    report_error($sformatf("rate: %0.1f MB/s is below the floor of 750.0 MB/s", aggregate));
  else
    $display("[%0t] rate: %0.1f MB/s meets the floor of 750.0 MB/s", $time, aggregate);
endtask

task automatic run_dict_tests(input string name, output bit found);
  found = 1;
  case (name)
    // Streams 0 and 1, then 2 and 3, in two tests that run side by side,
    // because the four 4 KB loads take 5.2 ms of SPI time in one test.
    "dict_basic": test_dict_basic(0, 1);
    "dict_basic_upper": test_dict_basic(2, 3);
    "dict_lengths": test_dict_lengths();
    "dict_after_long_block": test_dict_after_long_block();
    "dict_header_errors": test_dict_header_errors();
    "dict_reload_in_flight": test_dict_reload_in_flight();
    "dict_decode_reset": test_dict_decode_reset();
    "dict_mgmt_reset": test_dict_mgmt_reset();
    "dict_soft_reset": test_dict_soft_reset();
    "dict_parity": test_dict_parity();
    "dict_load_crc": test_dict_load_crc();
    "rate_dictionary": test_rate_dictionary("rate_dictionary/", "rdict_s");
    "rate_dictionary_copy": test_rate_dictionary("rate_dictionary_copy/", "rcopy_s");
    "rate_dictionary_small": test_rate_dictionary("rate_dictionary_small/", "rsmall_s");
    default: found = 0;
  endcase
endtask
