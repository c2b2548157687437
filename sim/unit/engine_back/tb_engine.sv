// engine testbench, front end and back end together

`timescale 1ns / 1ps

module tb_engine;
  import lzd_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5.714 clk = !clk;

  logic mgmt_clk = 1'b0;

  always #10 mgmt_clk = !mgmt_clk;

  // device under test
  logic           in_valid;
  logic [71:0]    in_data;
  logic           in_read;
  logic           out_ready = 1'b1;
  logic           out_write;
  logic [71:0]    out_data;
  logic [15:0]    marker_count_gray;
  logic           abort = 1'b0;
  logic           abort_ack;
  logic           soft_reset = 1'b0;
  engine_status_t status;

  logic        shadow_write_enable = 1'b0;
  logic [9:0]  shadow_write_word = '0;
  logic [35:0] shadow_write_data = '0;
  logic        dict_open_toggle = 1'b0;
  logic [12:0] dict_open_length = '0;
  logic        dict_commit_toggle = 1'b0;
  logic [7:0]  dict_commit_id = '0;
  logic        dict_open_ack;
  logic        dict_commit_ack;
  logic [31:0] dict_commit_crc;

  lzd_engine dut (
    .clk               (clk),
    .reset             (reset),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_read           (in_read),
    .out_ready         (out_ready),
    .out_write         (out_write),
    .out_data          (out_data),
    .marker_count_gray (marker_count_gray),
    .abort             (abort),
    .abort_ack         (abort_ack),
    .epoch             (8'd1),
    .soft_reset        (soft_reset),
    .parity_inject       (1'b0),
    .shadow_write_clk    (mgmt_clk),
    .shadow_write_enable (shadow_write_enable),
    .shadow_write_word   (shadow_write_word),
    .shadow_write_data   (shadow_write_data),
    .dict_open_toggle    (dict_open_toggle),
    .dict_open_length    (dict_open_length),
    .dict_commit_toggle  (dict_commit_toggle),
    .dict_commit_id      (dict_commit_id),
    .dict_open_ack       (dict_open_ack),
    .dict_commit_ack     (dict_commit_ack),
    .dict_commit_crc     (dict_commit_crc),
    .status              (status)
  );

  // stream FIFO and expected output
  logic [71:0] stream [$];
  logic [71:0] expected [$];
  byte unsigned block [65536];
  byte unsigned packed_block [$];

  int errors = 0;
  int shown = 0;
  int passed = 0;
  int failed = 0;
  int stall_percent = 0;
  int word_index = 0;
  int loose_beats = 0;
  int dictionary_lengths [3] = '{1, 4092, 13};

  `include "tb_vectors.svh"

  assign in_valid = stream.size() > 0;
  assign in_data  = in_valid ? stream[0] : 72'd0;

  function automatic void fail(string text);
    errors++;
    if (shown++ < 8)
      $display("  error: %s", text);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // dictionary of the next blocks, right-aligned below position 0
  byte unsigned dictionary [4096];
  int           dictionary_length = 0;
  bit           block_dict = 1'b0;
  logic [7:0]   block_dict_id = '0;
  logic [7:0]   header_byte_3 = '0;
  int           first_offset = 0;

  function automatic byte unsigned byte_at(int position);
    return position >= 0 ? block[position] : dictionary[4096 + position];
  endfunction

  function automatic int reach(int position);
    return position + (block_dict ? dictionary_length : 0);
  endfunction

  // fill the block with literal runs and copies
  function automatic void make_block(int length);
    int position;
    position = 0;
    // open with a copy at a chosen offset
    if (first_offset > 0) begin
      for (int i = 0; i < 24 && position < length; i++) begin
        block[position] = byte_at(position - first_offset);
        position++;
      end
    end
    while (position < length) begin
      int run;
      int offset;
      if (reach(position) < 4 || pick(0, 2) == 0) begin
        run = pick(1, 20);
        for (int i = 0; i < run && position < length; i++)
          block[position++] = 8'($urandom);
      end else begin
        case (pick(0, 3))
          0:       offset = pick(1, 7);
          1:       offset = pick(8, 63);
          2:       offset = pick(64, 300);
          default: offset = pick(64, 65535);
        endcase
        if (offset > reach(position))
          offset = reach(position);
        run = pick(4, 100);
        for (int i = 0; i < run && position < length; i++) begin
          block[position] = byte_at(position - offset);
          position++;
        end
      end
    end
  endfunction

  function automatic void put_length(int value);
    while (value >= 255) begin
      packed_block.push_back(8'd255);
      value -= 255;
    end
    packed_block.push_back(8'(value));
  endfunction

  function automatic void put_token(int literal_start, int lits, int match, int offset);
    int literal_nibble;
    int match_nibble;
    literal_nibble = lits < 15 ? lits : 15;
    match_nibble = match == 0 ? 0 : ((match - 4) < 15 ? match - 4 : 15);
    packed_block.push_back(8'((literal_nibble << 4) | match_nibble));
    if (literal_nibble == 15)
      put_length(lits - 15);
    for (int i = 0; i < lits; i++)
      packed_block.push_back(block[literal_start + i]);
    if (match != 0) begin
      packed_block.push_back(8'(offset));
      packed_block.push_back(8'(offset >> 8));
      if (match_nibble == 15)
        put_length(match - 19);
    end
  endfunction

  // greedy encoder over a few offset classes, last token literals only
  function automatic void encode(int length);
    int position;
    int anchor;
    int offsets [$];
    position = 0;
    anchor = 0;
    while (position < length - 1) begin
      int best_length;
      int best_offset;
      best_length = 0;
      best_offset = 0;
      offsets = {};
      if (position == 0 && first_offset > 0)
        offsets.push_back(first_offset);
      for (int offset = 1; offset <= 80 && offset <= reach(position); offset++)
        offsets.push_back(offset);
      for (int i = 0; i < 6; i++)
        if (reach(position) > 81)
          offsets.push_back(pick(81, reach(position) < 65535 ? reach(position) : 65535));
      foreach (offsets[k]) begin
        int count;
        count = 0;
        while (position + count < length - 1
               && block[position + count] == byte_at(position + count - offsets[k]))
          count++;
        if (count > best_length) begin
          best_length = count;
          best_offset = offsets[k];
        end
      end
      if (best_length >= 4) begin
        put_token(anchor, position - anchor, best_length, best_offset);
        position += best_length;
        anchor = position;
      end else begin
        position++;
      end
    end
    put_token(anchor, length - anchor, 0, 0);
  endfunction

  function automatic logic [31:0] reference_crc(int length);
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++)
      value = crc32_update(value, {56'd0, block[i]}, 4'd1);
    return ~value;
  endfunction

  // frame a block into stream FIFO words and list the output it must give
  function automatic void send_block(logic [15:0] tag, int length, logic [31:0] crc_flip,
                                     status_t status);
    logic [31:0] crc;
    int          count;
    make_block(length);
    crc = reference_crc(length) ^ crc_flip;
    packed_block = {};
    packed_block.push_back(tag[7:0]);
    packed_block.push_back(tag[15:8]);
    packed_block.push_back({7'd0, block_dict});
    packed_block.push_back(block_dict ? block_dict_id : header_byte_3);
    for (int i = 0; i < 4; i++)
      packed_block.push_back(8'(length >> (8 * i)));
    for (int i = 0; i < 4; i++)
      packed_block.push_back(crc[8*i +: 8]);
    encode(length);

    for (int i = 0; i < packed_block.size(); i += 8) begin
      logic [71:0] word;
      count = (packed_block.size() - i) < 8 ? packed_block.size() - i : 8;
      word = '0;
      for (int b = 0; b < count; b++)
        word[8*b +: 8] = packed_block[i + b];
      word[IN_COUNT_LSB +: 4] = 4'(count);
      word[IN_SOB] = i == 0;
      word[IN_EOB] = i + 8 >= packed_block.size();
      stream.push_back(word);
    end

    for (int i = 0; i < length; i += 8) begin
      logic [63:0] data;
      count = (length - i) < 8 ? length - i : 8;
      data = '0;
      for (int b = 0; b < count; b++)
        data[8*b +: 8] = block[i + b];
      expected.push_back({1'b0, 4'(count), i == 0, KIND_DATA, data});
    end
    expected.push_back({1'b0, 4'd0, 1'b0, KIND_TRAILER, 32'(length), 8'd0, 8'(status), tag});
  endfunction

  // frame a vector case and list its output
  function automatic void send_case(VectorCase source);
    int count;

    for (int i = 0; i < source.compressed.size(); i += 8) begin
      logic [71:0] word;
      count = (source.compressed.size() - i) < 8 ? source.compressed.size() - i : 8;
      word = '0;
      for (int b = 0; b < count; b++)
        word[8*b +: 8] = source.compressed[i + b];
      word[IN_COUNT_LSB +: 4] = 4'(count);
      word[IN_SOB] = i == 0;
      word[IN_EOB] = i + 8 >= source.compressed.size();
      stream.push_back(word);
    end

    // A failing case carries no output bytes, so its trailer is queued with
    // bit 71 set and the monitor only counts the data words ahead of it. Bit
    // 71 of the output is the parity, which the monitor checks on its own.
    if (source.status != ST_GOOD) begin
      expected.push_back({1'b1, 4'd0, 1'b0, KIND_TRAILER, 32'd0, 8'd0, 8'(source.status),
                          16'(source.tag)});
      return;
    end
    for (int i = 0; i < source.declared; i += 8) begin
      logic [63:0] data;
      count = (source.declared - i) < 8 ? source.declared - i : 8;
      data = '0;
      for (int b = 0; b < count; b++)
        data[8*b +: 8] = source.expected[i + b];
      expected.push_back({1'b0, 4'(count), i == 0, KIND_DATA, data});
    end
    expected.push_back({1'b0, 4'd0, 1'b0, KIND_TRAILER, 32'(source.declared), 8'd0, 8'(ST_GOOD),
                        16'(source.tag)});
  endfunction

  // check a trailer against a failing case
  function automatic void check_loose_trailer(logic [71:0] word, logic [71:0] reference);
    int written;
    written = int'(word[63:32]);
    if (word[OUT_KIND_LSB +: 2] != KIND_TRAILER || word[70:64] !== reference[70:64])
      fail($sformatf("word %0d is %h, expected a trailer", word_index, word));
    else if (word[31:0] !== reference[31:0])
      fail($sformatf("trailer tag %0d status %0d, expected tag %0d status %0d",
                     word[15:0], word[23:16], reference[15:0], reference[23:16]));
    else if (loose_beats != (written + 7) / 8)
      fail($sformatf("trailer says %0d bytes, %0d data words arrived", written, loose_beats));
  endfunction

  // stream FIFO read side and output monitor
  always @(posedge clk) begin
    if (in_valid && in_read)
      void'(stream.pop_front());
    if (out_write) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected word %h", out_data));
      else if (expected[0][71] && out_data[OUT_KIND_LSB +: 2] == KIND_DATA)
        loose_beats++;
      else if (expected[0][71])
        check_loose_trailer(out_data, expected[0]);
      else if (out_data[70:0] !== expected[0][70:0])
        fail($sformatf("word %0d is %h, expected %h", word_index, out_data, expected[0]));
      if (out_data[71] !== ^out_data[70:0])
        fail($sformatf("word %0d is %h, parity bit wrong", word_index, out_data));

      if (expected.size() > 0 && !(expected[0][71] && out_data[OUT_KIND_LSB +: 2] == KIND_DATA))
        void'(expected.pop_front());
      word_index++;
      if (out_data[OUT_KIND_LSB +: 2] != KIND_DATA) begin
        word_index = 0;
        loose_beats = 0;
      end
    end
  end

  bit hold_output = 1'b0;

  always @(negedge clk)
    out_ready = !hold_output && ((stall_percent == 0) || (pick(0, 99) >= stall_percent));

  // abort while blocks are done: their pending trailers turn into LINK, then
  // the end-of-epoch word, then the acknowledge
  task automatic abort_cycle(int wait_before, string name);
    int waited;
    int errors_before;
    errors_before = errors;
    repeat (wait_before) @(posedge clk);
    abort = 1'b1;
    repeat (30) @(posedge clk);
    hold_output = 1'b0;
    waited = 0;
    while (!abort_ack && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!abort_ack)
      fail("no abort acknowledge");
    if (expected.size() != 0)
      fail($sformatf("acknowledged with %0d words still to come", expected.size()));
    abort = 1'b0;
    repeat (3) @(posedge clk);
    if (abort_ack)
      fail("abort acknowledge stayed high");
    shown = 0;
    if (errors == errors_before) begin
      passed++;
      $display("test %-28s passed", name);
    end else begin
      failed++;
      $display("test %-28s FAILED (%0d errors)", name, errors - errors_before);
    end
  endtask

  task automatic finish_test(string name, int limit);
    int waited;
    int errors_before;
    errors_before = errors;
    waited = 0;
    while ((stream.size() > 0 || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("timed out with %0d input words and %0d output words left",
                     stream.size(), expected.size()));
    stream.delete();
    expected.delete();
    shown = 0;
    if (errors == errors_before) begin
      passed++;
      $display("test %-28s passed (%0d cycles)", name, waited);
    end else begin
      failed++;
      $display("test %-28s FAILED (%0d errors)", name, errors - errors_before);
    end
  endtask

  // frame a block that must fail, its output is the trailer alone
  function automatic void send_failing_block(logic [15:0] tag, int length, status_t status);
    int kept;
    kept = expected.size();
    send_block(tag, length, 32'd0, ST_GOOD);
    while (expected.size() > kept)
      void'(expected.pop_back());
    expected.push_back({1'b1, 4'd0, 1'b0, KIND_TRAILER, 32'd0, 8'd0, 8'(status), tag});
  endfunction

  // dictionary load through the engine's mgmt_clk ports
  int dict_errors = 0;

  task automatic wait_ack(ref logic ack, input logic value, input string name);
    int waited;
    waited = 0;
    while (ack !== value && waited < 20000) begin
      @(posedge mgmt_clk);
      waited++;
    end
    if (ack !== value) begin
      dict_errors++;
      $display("  error: no %s acknowledge", name);
    end
  endtask

  task automatic dict_open(int length);
    @(posedge mgmt_clk);
    dict_open_length <= 13'(length);
    @(posedge mgmt_clk);
    dict_open_toggle <= !dict_open_toggle;
    @(posedge mgmt_clk);
    wait_ack(dict_open_ack, dict_open_toggle, "open");
  endtask

  // write the shadow from the word that holds the first byte, one bad parity bit if asked
  task automatic dict_write(int length, int bad_address);
    for (int address = 0; address < 4096; address++)
      dictionary[address] = address >= 4096 - length ? 8'($urandom) : 8'd0;
    for (int word = (4096 - length) / 4; word < 1024; word++) begin
      logic [35:0] data;
      for (int b = 0; b < 4; b++) begin
        data[8*b +: 8] = dictionary[4 * word + b];
        data[32 + b]   = (^dictionary[4 * word + b]) ^ (4 * word + b == bad_address);
      end
      @(posedge mgmt_clk);
      shadow_write_enable <= 1'b1;
      shadow_write_word   <= 10'(word);
      shadow_write_data   <= data;
    end
    @(posedge mgmt_clk);
    shadow_write_enable <= 1'b0;
  endtask

  task automatic dict_commit(int length, logic [7:0] identifier);
    logic [31:0] crc;
    @(posedge mgmt_clk);
    dict_commit_id <= identifier;
    @(posedge mgmt_clk);
    dict_commit_toggle <= !dict_commit_toggle;
    @(posedge mgmt_clk);
    wait_ack(dict_commit_ack, dict_commit_toggle, "commit");
    dictionary_length = length;
    crc = 32'hFFFFFFFF;
    for (int address = 4096 - length; address < 4096; address++)
      crc = crc32_update(crc, {56'd0, dictionary[address]}, 4'd1);
    if (dict_commit_crc !== ~crc) begin
      dict_errors++;
      $display("  error: commit CRC %h, expected %h", dict_commit_crc, ~crc);
    end
  endtask

  task automatic load_dictionary(int length, logic [7:0] identifier, int bad_address);
    dict_open(length);
    dict_write(length, bad_address);
    dict_commit(length, identifier);
  endtask

  // compare the engine's dictionary state
  task automatic check_state(string name, bit valid, bit flag, bit parity_failure);
    repeat (4) @(posedge clk);
    if (status.dict_valid !== valid || status.dict_history_flag !== flag
        || status.dict_parity_failure !== parity_failure || dict_errors != 0) begin
      failed++;
      $display("test %-28s FAILED (valid %b flag %b parity %b, expected %b %b %b, %0d load errors)",
               name, status.dict_valid, status.dict_history_flag, status.dict_parity_failure,
               valid, flag, parity_failure, dict_errors);
    end else begin
      passed++;
      $display("test %-28s passed", name);
    end
    dict_errors = 0;
  endtask

  // no open is served while shadow words are being issued
  bit open_ack_seen = 1'b0;
  bit open_ack_during_copy = 1'b0;

  always @(posedge clk) begin
    if (dut.shadow_busy && dict_open_ack != open_ack_seen)
      open_ack_during_copy <= 1'b1;
    open_ack_seen <= dict_open_ack;
  end

  task automatic wait_copy();
    int waited;
    waited = 0;
    while (!dut.shadow_busy && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic dictionary_tests();
    // no valid dictionary, then an identifier without the flag
    block_dict = 1'b1;
    block_dict_id = 8'h05;
    send_failing_block(16'h2000, 300, ST_HEADER);
    block_dict = 1'b0;
    header_byte_3 = 8'h09;
    send_failing_block(16'h2001, 300, ST_HEADER);
    header_byte_3 = 8'h00;
    send_block(16'h2002, 300, 32'd0, ST_GOOD);
    finish_test("dictionary header errors", 50000);

    // whole dictionary, the first block copies and the rest load the window
    load_dictionary(4096, 8'h21, -1);
    check_state("load of 4096 bytes", 1'b1, 1'b0, 1'b0);
    block_dict = 1'b1;
    block_dict_id = 8'h21;
    for (int i = 0; i < 6; i++)
      send_block(16'(16'h2100 + i), pick(1, 3000), 32'd0, ST_GOOD);
    finish_test("dictionary blocks", 200000);
    check_state("history flag after a copy", 1'b1, 1'b1, 1'b0);

    block_dict_id = 8'h22;
    send_failing_block(16'h2110, 200, ST_HEADER);
    block_dict_id = 8'h21;
    send_block(16'h2111, 200, 32'd0, ST_GOOD);
    finish_test("wrong identifier", 50000);

    // first matches under 64 bytes back, from the bypass window
    for (int offset = 1; offset <= 63; offset++) begin
      first_offset = offset;
      send_block(16'(16'h2200 + offset), pick(30, 200), 32'd0, ST_GOOD);
    end
    first_offset = 0;
    finish_test("first offsets 1 to 63", 200000);

    // lengths that leave the first row part empty
    foreach (dictionary_lengths[i]) begin
      load_dictionary(dictionary_lengths[i], 8'(8'h30 + i), -1);
      block_dict_id = 8'(8'h30 + i);
      first_offset = dictionary_lengths[i];
      send_block(16'(16'h2300 + 4 * i), pick(30, 500), 32'd0, ST_GOOD);
      first_offset = pick(1, dictionary_lengths[i] < 63 ? dictionary_lengths[i] : 63);
      send_block(16'(16'h2301 + 4 * i), pick(30, 500), 32'd0, ST_GOOD);
      first_offset = 0;
      send_block(16'(16'h2302 + 4 * i), pick(30, 2000), 32'd0, ST_GOOD);
      finish_test($sformatf("dictionary of %0d bytes", dictionary_lengths[i]), 200000);
    end

    // a long block overwrites the dictionary's first bytes
    load_dictionary(4096, 8'h40, -1);
    block_dict_id = 8'h40;
    send_block(16'h2400, 100, 32'd0, ST_GOOD);
    block_dict = 1'b0;
    send_block(16'h2401, 61448, 32'd0, ST_GOOD);
    block_dict = 1'b1;
    first_offset = 4096;
    send_block(16'h2402, 100, 32'd0, ST_GOOD);
    finish_test("dictionary after a long block", 400000);
    check_state("flag set again", 1'b1, 1'b1, 1'b0);
    first_offset = 0;
    send_block(16'h2403, 61448, 32'd0, ST_GOOD);
    finish_test("long dictionary block", 400000);
    check_state("flag cleared by a long block", 1'b1, 1'b0, 1'b0);
    first_offset = 4096;
    send_block(16'h2404, 100, 32'd0, ST_GOOD);
    finish_test("copy after a long dictionary block", 100000);
    first_offset = 0;

    // bad parity near the dictionary's end
    load_dictionary(4096, 8'h50, 4090);
    check_state("shadow parity at the commit", 1'b1, 1'b0, 1'b1);
    block_dict_id = 8'h50;
    send_failing_block(16'h2500, 500, ST_PARITY);
    finish_test("shadow parity", 100000);
    load_dictionary(4096, 8'h51, -1);
    block_dict_id = 8'h51;
    send_block(16'h2501, 500, 32'd0, ST_GOOD);
    finish_test("good dictionary after parity", 100000);
    check_state("parity failure cleared", 1'b1, 1'b1, 1'b0);

    // a decode reset clears the flag and keeps the dictionary
    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    repeat (20) @(posedge clk);
    check_state("flag after a decode reset", 1'b1, 1'b0, 1'b0);

    // soft reset in the middle of a copy
    send_failing_block(16'h2600, 3000, ST_ABORT);
    wait_copy();
    repeat (100) @(posedge clk);
    soft_reset = 1'b1;
    @(posedge clk);
    soft_reset = 1'b0;
    finish_test("soft reset during a copy", 100000);
    check_state("flag after a stopped copy", 1'b1, 1'b0, 1'b0);
    send_block(16'h2601, 1000, 32'd0, ST_GOOD);
    finish_test("copy after a soft reset", 100000);

    // an open waits for the copy, then dictionary blocks fail until the commit
    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    repeat (20) @(posedge clk);
    send_block(16'h2700, 1000, 32'd0, ST_GOOD);
    wait_copy();
    repeat (50) @(posedge clk);
    open_ack_during_copy = 1'b0;
    dict_open(4096);
    finish_test("open during a copy", 100000);
    send_failing_block(16'h2701, 300, ST_HEADER);
    finish_test("dictionary block while open", 100000);
    dict_write(4096, -1);
    dict_commit(4096, 8'h60);
    block_dict_id = 8'h60;
    send_block(16'h2702, 1000, 32'd0, ST_GOOD);
    finish_test("dictionary block after the commit", 100000);
    if (open_ack_during_copy)
      dict_errors++;
    check_state("open held off during the copy", 1'b1, 1'b1, 1'b0);
    block_dict = 1'b0;
  endtask

  // run the cases of a vector file, free running and with output stalls
  task automatic run_vector_cases(string path, string prefix, string suite);
    VectorCase found[$];
    int        loaded;

    loaded = load_vectors(path);
    if (loaded < 0) begin
      failed++;
      $display("test %-28s FAILED (cannot read %s)", suite, path);
      return;
    end
    select_cases(prefix, found);
    $display("%s: %0d cases of %0d in %s", suite, found.size(), loaded, path);
    if (found.size() == 0) begin
      failed++;
      $display("test %-28s FAILED (no case starts with '%s')", suite, prefix);
      return;
    end

    foreach (found[i]) begin
      send_case(found[i]);
      finish_test({suite, "/", found[i].name}, 200000);
    end

    stall_percent = 40;
    foreach (found[i]) begin
      send_case(found[i]);
      finish_test({suite, "/", found[i].name, " stalled"}, 400000);
    end
    stall_percent = 0;
  endtask

  initial begin
    int    seed;
    string vector_path;
    string prefix;
    string suite;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("engine testbench, seed %0d", seed);

    repeat (5) @(posedge clk);
    reset = 1'b0;
    repeat (20) @(posedge clk);

    // vector cases only, in place of the smoke tests
    if ($value$plusargs("vectors=%s", vector_path)) begin
      if (!$value$plusargs("cases=%s", prefix))
        prefix = "";
      if (!$value$plusargs("suite=%s", suite))
        suite = "vectors";
      run_vector_cases(vector_path, prefix, suite);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    send_block(16'h0001, 1, 32'd0, ST_GOOD);
    send_block(16'h0002, 40, 32'd0, ST_GOOD);
    send_block(16'h0003, 1000, 32'd0, ST_GOOD);
    finish_test("small blocks", 20000);

    for (int i = 0; i < 20; i++)
      send_block(16'(16'h0100 + i), pick(1, 3000), 32'd0, ST_GOOD);
    finish_test("random blocks", 200000);

    stall_percent = 40;
    for (int i = 0; i < 10; i++)
      send_block(16'(16'h0200 + i), pick(100, 2000), 32'd0, ST_GOOD);
    finish_test("output stalls", 200000);
    stall_percent = 0;

    send_block(16'h0300, 500, 32'h00000100, ST_CRC);
    send_block(16'h0301, 64, 32'd0, ST_GOOD);
    finish_test("crc error", 20000);

    send_block(16'h0400, 65536, 32'd0, ST_GOOD);
    finish_test("block of 65536 bytes", 400000);

    // abort with nothing open
    expected.push_back({1'b0, 4'd0, 1'b0, KIND_EOE, 56'd0, 8'd1});
    abort_cycle(0, "abort while idle");

    // abort with finished blocks whose trailers wait for the output FIFO
    hold_output = 1'b1;
    send_block(16'h0500, 100, 32'd0, ST_LINK);
    send_block(16'h0501, 37, 32'd0, ST_LINK);
    expected.push_back({1'b0, 4'd0, 1'b0, KIND_EOE, 56'd0, 8'd1});
    abort_cycle(200, "abort with trailers pending");

    send_block(16'h0600, 300, 32'd0, ST_GOOD);
    finish_test("block after abort", 20000);

    dictionary_tests();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("testbench timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
