// engine back end unit testbench

`timescale 1ns / 1ps

module tb_engine_back;
  import lzd_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5.714 clk = !clk;

  // device under test
  logic           op_valid = 1'b0;
  copy_op_t       op = '0;
  logic           op_ready;
  logic           abort = 1'b0;
  logic [7:0]     epoch = 8'd1;
  logic           parity_inject = 1'b0;
  logic           out_ready = 1'b1;
  logic           out_write;
  logic [71:0]    out_data;
  logic [15:0]    marker_count_gray;
  logic           idle;
  logic [31:0]    blocks_good;
  logic [31:0]    blocks_failed;
  logic [15:0]    last_tag;
  status_t        last_status;
  logic [31:0]    bytes_out;
  logic           shadow_read_enable;
  logic [8:0]     shadow_read_row;
  logic [71:0]    shadow_read_data;
  logic           shadow_parity_error;

  lzd_engine_back dut (
    .clk               (clk),
    .reset             (reset),
    .op_valid          (op_valid),
    .op                (op),
    .op_ready          (op_ready),
    .abort             (abort),
    .epoch             (epoch),
    .parity_inject     (parity_inject),
    .out_ready         (out_ready),
    .out_write         (out_write),
    .out_data          (out_data),
    .marker_count_gray (marker_count_gray),
    .idle              (idle),
    .blocks_good       (blocks_good),
    .blocks_failed     (blocks_failed),
    .last_tag          (last_tag),
    .last_status         (last_status),
    .bytes_out           (bytes_out),
    .shadow_read_enable  (shadow_read_enable),
    .shadow_read_row     (shadow_read_row),
    .shadow_read_data    (shadow_read_data),
    .shadow_parity_error (shadow_parity_error)
  );

  // dictionary shadow, read a cycle after the request
  logic [71:0] shadow [512];
  int          shadow_errors_seen = 0;

  always @(posedge clk) begin
    if (shadow_read_enable)
      shadow_read_data <= shadow[shadow_read_row];
    if (shadow_parity_error)
      shadow_errors_seen++;
  end

  // actions for the driver
  typedef enum int {DO_OP, DO_WAIT, DO_INJECT, DO_ABORT, DO_STALL, DO_DRAIN} action_kind_t;

  typedef struct packed {
    action_kind_t kind;
    copy_op_t     op;
    int           value;
  } action_t;

  typedef struct packed {
    logic [71:0] word;
    bit          check_data;
  } expect_t;

  action_t actions [$];
  expect_t expected [$];

  int errors = 0;
  int errors_at_start = 0;
  int passed = 0;
  int failed = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  int stall_hold = 0;
  int cycle = 0;
  int not_ready_cycles = 0;
  bit driver_busy = 1'b0;

  // reference counters
  longint model_good = 0;
  longint model_failed = 0;
  longint model_bytes = 0;
  longint model_markers = 0;
  logic [15:0] model_last_tag = '0;
  status_t model_last_status = ST_GOOD;

  // block reference, with the dictionary below position 0
  byte unsigned history [65536];
  byte unsigned dictionary [4096];

  function automatic void fail(string text);
    errors++;
    if (errors - errors_at_start < 10)
      $display("  error at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // queue operations
  function automatic void push_op(copy_op_t value);
    action_t a;
    a.kind  = DO_OP;
    a.op    = value;
    a.value = 0;
    actions.push_back(a);
  endfunction

  function automatic void push_action(action_kind_t kind, int value);
    action_t a;
    a.kind  = kind;
    a.op    = '0;
    a.value = value;
    actions.push_back(a);
  endfunction

  function automatic int start_op(logic [15:0] tag, logic [16:0] length, logic [31:0] crc);
    copy_op_t o;
    o        = '0;
    o.kind   = OP_START;
    o.tag    = tag;
    o.length = length;
    o.crc    = crc;
    push_op(o);
    return actions.size() - 1;
  endfunction

  function automatic void end_op(status_t status);
    copy_op_t o;
    o        = '0;
    o.kind   = OP_END;
    o.status = status;
    push_op(o);
  endfunction

  function automatic void eoe_op();
    copy_op_t o;
    o      = '0;
    o.kind = OP_EOE;
    push_op(o);
  endfunction

  // emit one word and apply it to the reference
  function automatic void word_op(int position, int lits, int match, int offset);
    copy_op_t o;
    o             = '0;
    o.kind        = OP_WORD;
    o.lits        = 4'(lits);
    o.match_bytes = 4'(match);
    o.offset      = 16'(offset);
    for (int i = 0; i < lits; i++) begin
      byte unsigned b;
      b = 8'($urandom);
      o.literal[8*i +: 8] = b;
      history[position + i] = b;
    end
    for (int m = 0; m < match; m++) begin
      int source;
      source = position + lits + m - offset;
      history[position + lits + m] = source >= 0 ? history[source] : dictionary[4096 + source];
    end
    push_op(o);
  endfunction

  // fill the shadow with a dictionary of the given length, good parity on every byte
  function automatic void load_dictionary(int length);
    for (int address = 0; address < 4096; address++) begin
      byte unsigned b;
      b = 8'($urandom);
      dictionary[address] = address >= 4096 - length ? b : 8'd0;
      shadow[address / 8][8*(address % 8) +: 8] = b;
      shadow[address / 8][64 + address % 8] = ^b;
    end
  endfunction

  // flip the stored parity of one shadow byte
  function automatic void break_shadow_parity(int address);
    shadow[address / 8][64 + address % 8] = !shadow[address / 8][64 + address % 8];
  endfunction

  // shadow words for rows first to 511, checking the bytes from the dictionary's first
  function automatic void shadow_ops(int first_row, int length);
    copy_op_t o;
    int       low;
    low = 4096 - length;
    for (int row = first_row; row < 512; row++) begin
      o              = '0;
      o.kind         = OP_WORD;
      o.lits         = 4'd8;
      o.literal      = 64'hDEADBEEF_0BAD_F00D;
      o.shadow       = 1'b1;
      o.shadow_row   = 9'(row);
      for (int lane = 0; lane < 8; lane++)
        o.shadow_check[lane] = 8 * row + lane >= low;
      push_op(o);
    end
  endfunction

  function automatic int copy_first_row(int length);
    return (4096 - length) / 8 < 504 ? (4096 - length) / 8 : 504;
  endfunction

  // expected output
  function automatic void expect_word(logic [71:0] word, bit check_data);
    expect_t e;
    e.word       = {^word[70:0], word[70:0]};
    e.check_data = check_data;
    expected.push_back(e);
  endfunction

  function automatic void expect_data(int first_byte, int count, bit first, bit check_data);
    logic [63:0] data;
    data = '0;
    for (int i = 0; i < count; i++)
      data[8*i +: 8] = history[first_byte + i];
    expect_word({1'b0, 4'(count), first, KIND_DATA, data}, check_data);
    model_bytes += count;
  endfunction

  function automatic void expect_trailer(logic [15:0] tag, status_t status, int bytes);
    expect_word({1'b0, 4'd0, 1'b0, KIND_TRAILER, 32'(bytes), 8'd0, 8'(status), tag}, 1'b1);
    if (status == ST_GOOD)
      model_good++;
    else
      model_failed++;
    model_markers++;
    model_last_tag = tag;
    model_last_status = status;
  endfunction

  function automatic void expect_eoe(logic [7:0] value);
    expect_word({1'b0, 4'd0, 1'b0, KIND_EOE, 56'd0, value}, 1'b1);
    model_markers++;
  endfunction

  function automatic logic [31:0] reference_crc(int length);
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++)
      value = crc32_update(value, {56'd0, history[i]}, 4'd1);
    return ~value;
  endfunction

  // bytes below position 0 that a match may reach
  int reach_base = 0;

  // word styles
  typedef enum int {STYLE_LITERAL, STYLE_SMALL, STYLE_MID, STYLE_FAR, STYLE_MIXED,
                    STYLE_FULL, STYLE_FIXED} style_t;

  function automatic int pick_offset(style_t style, int reach, int fixed_offset);
    int kind;
    case (style)
      STYLE_SMALL: return pick(1, reach < 7 ? reach : 7);
      STYLE_MID:   return pick(8, reach < 63 ? reach : 63);
      STYLE_FAR:   return pick(64, reach < 65535 ? reach : 65535);
      STYLE_FIXED: return fixed_offset;
      default: begin
        kind = pick(0, 9);
        if (kind < 3 || reach < 8)
          return pick(1, reach < 7 ? reach : 7);
        else if (kind < 6 || reach < 64)
          return pick(8, reach < 63 ? reach : 63);
        else if (kind < 7)
          return pick(64, reach < 72 ? reach : 72);
        else
          return pick(64, reach < 65535 ? reach : 65535);
      end
    endcase
  endfunction

  function automatic int minimum_reach(style_t style, int fixed_offset);
    case (style)
      STYLE_SMALL: return 1;
      STYLE_MID:   return 8;
      STYLE_FAR:   return 64;
      STYLE_FIXED: return fixed_offset;
      default:     return 1;
    endcase
  endfunction

  // Build the words of a block of the given length in the reference and the
  // operation queue. Matches are repeated in runs with one offset, so copies
  // overlap their own output.
  function automatic void block_words(int length, style_t style, int fixed_offset);
    block_words_at(0, length, style, fixed_offset);
  endfunction

  function automatic void block_words_at(int first, int length, style_t style, int fixed_offset);
    int position;
    int run_left;
    int run_offset;
    position = first;
    run_left = 0;
    run_offset = 1;
    while (position < length) begin
      int left;
      int lits;
      int match;
      left = length - position;
      if (run_left > 0) begin
        match = run_left < 8 ? run_left : 8;
        match = match < left ? match : left;
        if (style != STYLE_FULL && pick(0, 3) == 0)
          match = pick(1, match);
        word_op(position, 0, match, run_offset);
        position += match;
        run_left -= match;
      end else if (style == STYLE_LITERAL || position + reach_base < minimum_reach(style, fixed_offset)
                   || pick(0, 4) == 0) begin
        lits = (style == STYLE_FULL) ? 8 : pick(1, 8);
        lits = lits < left ? lits : left;
        word_op(position, lits, 0, 0);
        position += lits;
      end else begin
        lits = pick(0, 7);
        lits = lits < left - 1 ? lits : left - 1;
        match = (style == STYLE_FULL) ? 8 - lits : pick(1, 8 - lits);
        match = match < left - lits ? match : left - lits;
        run_offset = pick_offset(style, position + lits + reach_base, fixed_offset);
        if (run_offset > position + lits + reach_base)
          run_offset = position + lits + reach_base;
        word_op(position, lits, match, run_offset);
        position += lits + match;
        if (pick(0, 2) == 0)
          run_left = (style == STYLE_FULL) ? 8 * pick(1, 40) : pick(1, 300);
      end
    end
  endfunction

  function automatic void expect_block_data(int length);
    for (int i = 0; i < length; i += 8)
      expect_data(i, (length - i) < 8 ? (length - i) : 8, i == 0, 1'b1);
  endfunction

  // a complete block with its expected output
  function automatic void good_block(logic [15:0] tag, int length, style_t style, int fixed_offset);
    int index;
    index = start_op(tag, 17'(length), 32'd0);
    block_words(length, style, fixed_offset);
    actions[index].op.crc = reference_crc(length);
    end_op(ST_GOOD);
    expect_block_data(length);
    expect_trailer(tag, ST_GOOD, length);
  endfunction

  // driver
  bit accepted = 1'b0;

  int accepts = 0;
  int first_accept = 0;
  int last_accept = 0;

  always @(posedge clk) begin
    cycle++;
    accepted <= op_valid && op_ready;
    if (op_valid && op_ready) begin
      if (accepts == 0)
        first_accept = cycle;
      last_accept = cycle;
      accepts++;
    end
    if (!reset && driver_busy && !op_ready)
      not_ready_cycles++;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (accepted && op_valid) begin
        void'(actions.pop_front());
        op_valid = 1'b0;
      end
      if (stall_hold > 0) begin
        stall_hold--;
        out_ready = 1'b0;
      end else begin
        out_ready = (stall_percent == 0) || (pick(0, 99) >= stall_percent);
      end
      driver_busy = actions.size() > 0;
      while (!op_valid && actions.size() > 0 && actions[0].kind != DO_OP) begin
        case (actions[0].kind)
          DO_INJECT: parity_inject = actions[0].value != 0;
          DO_ABORT:  abort = actions[0].value != 0;
          DO_STALL:  stall_hold = actions[0].value;
          default: ;
        endcase
        if (actions[0].kind == DO_WAIT && actions[0].value > 0) begin
          actions[0].value--;
          break;
        end
        if (actions[0].kind == DO_DRAIN && !idle)
          break;
        void'(actions.pop_front());
      end
      if (!op_valid && actions.size() > 0 && actions[0].kind == DO_OP) begin
        if (gap_percent == 0 || pick(0, 99) >= gap_percent) begin
          op_valid = 1'b1;
          op = actions[0].op;
        end
      end
    end
  end

  // monitor
  always @(posedge clk) begin
    if (out_write) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", out_data));
      end else begin
        expect_t e;
        e = expected.pop_front();
        if (e.check_data ? (out_data !== e.word) : (out_data[70:64] !== e.word[70:64]))
          fail($sformatf("word %h, expected %h", out_data, e.word));
        if (out_data[71] !== ^out_data[70:0])
          fail($sformatf("word %h has bad parity", out_data));
      end
    end
  end

  // run the queued actions to the end and check the counters
  task automatic finish_test(string name, int limit);
    int waited;
    int errors_before;
    waited = 0;
    errors_before = errors;
    while ((actions.size() > 0 || expected.size() > 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (waited >= limit)
      fail($sformatf("timed out with %0d actions and %0d words left", actions.size(), expected.size()));
    if (blocks_good != 32'(model_good) || blocks_failed != 32'(model_failed))
      fail($sformatf("blocks good %0d failed %0d, expected %0d and %0d",
                     blocks_good, blocks_failed, model_good, model_failed));
    if (bytes_out != 32'(model_bytes))
      fail($sformatf("bytes out %0d, expected %0d", bytes_out, model_bytes));
    if (gray_to_binary(marker_count_gray) != 16'(model_markers))
      fail($sformatf("marker count %0d, expected %0d", gray_to_binary(marker_count_gray), model_markers));
    if (model_markers != 0 && (last_tag != model_last_tag || last_status != model_last_status))
      fail($sformatf("last tag %h status %0d, expected %h %0d", last_tag, last_status,
                     model_last_tag, model_last_status));
    actions.delete();
    expected.delete();
    errors_at_start = errors;
    if (errors == errors_before) begin
      passed++;
      $display("test %-28s passed", name);
    end else begin
      failed++;
      $display("test %-28s FAILED (%0d errors)", name, errors - errors_before);
    end
  endtask

  // count the shadow parity error pulses since the last check
  task automatic check_pulses(string name, int count);
    if (shadow_errors_seen == count) begin
      passed++;
      $display("test %-28s passed", name);
    end else begin
      failed++;
      $display("test %-28s FAILED (%0d pulses, expected %0d)", name, shadow_errors_seen, count);
    end
    shadow_errors_seen = 0;
  endtask

  // wait until everything written has come out
  task automatic drain();
    while (actions.size() > 0 || expected.size() > 0 || !idle)
      @(posedge clk);
  endtask

  // keep bad parity on the bytes of the words queued between the calls
  function automatic void inject_on();
    push_action(DO_DRAIN, 0);
    push_action(DO_INJECT, 1);
  endfunction

  function automatic void inject_off();
    push_action(DO_WAIT, 12);
    push_action(DO_INJECT, 0);
    push_action(DO_WAIT, 12);
  endfunction

  // tests
  initial begin
    int seed;
    int index;
    int lengths [9];
    int dictionary_lengths [6];
    lengths = '{1, 7, 8, 9, 15, 16, 17, 100, 1000};
    dictionary_lengths = '{4092, 4095, 1, 13, 60, 1000};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("engine back end testbench, seed %0d", seed);

    repeat (5) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    // literals only
    foreach (lengths[i])
      good_block(16'(16'h0100 + i), lengths[i], STYLE_LITERAL, 0);
    finish_test("literals", 5000);

    // every short offset
    for (int offset = 1; offset <= 7; offset++)
      good_block(16'(16'h0200 + offset), 300, STYLE_FIXED, offset);
    finish_test("offsets 1 to 7", 20000);

    // every window offset
    for (int offset = 8; offset <= 63; offset++)
      good_block(16'(16'h0300 + offset), 200, STYLE_FIXED, offset);
    finish_test("offsets 8 to 63", 50000);

    // history offsets next to the window
    for (int offset = 64; offset <= 80; offset++)
      good_block(16'(16'h0400 + offset), 400, STYLE_FIXED, offset);
    finish_test("offsets 64 to 80", 50000);

    // far offsets
    good_block(16'h0500, 3000, STYLE_FAR, 0);
    good_block(16'h0501, 20000, STYLE_FAR, 0);
    finish_test("offsets 64 to 20000", 100000);

    // largest block
    good_block(16'h0600, 65536, STYLE_FAR, 0);
    finish_test("block of 65536 bytes", 400000);

    // largest offsets at the end of the largest block
    index = start_op(16'h0601, 17'd65536, 32'd0);
    block_words(65520, STYLE_LITERAL, 0);
    word_op(65520, 0, 8, 65000);
    word_op(65528, 0, 7, 65528);
    word_op(65535, 0, 1, 65535);
    actions[index].op.crc = reference_crc(65536);
    end_op(ST_GOOD);
    expect_block_data(65536);
    expect_trailer(16'h0601, ST_GOOD, 65536);
    finish_test("offset 65535", 400000);

    // mixed words with gaps and stalls
    gap_percent = 30;
    stall_percent = 30;
    for (int i = 0; i < 40; i++)
      good_block(16'(16'h0700 + i), pick(1, 3000), STYLE_MIXED, 0);
    finish_test("mixed, gaps and stalls", 400000);

    // long output stalls back up the pipeline
    gap_percent = 0;
    stall_percent = 0;
    not_ready_cycles = 0;
    for (int i = 0; i < 6; i++) begin
      good_block(16'(16'h0800 + i), pick(200, 2000), STYLE_MIXED, 0);
      push_action(DO_STALL, 300);
    end
    finish_test("long stalls", 400000);
    $display("  op_ready was low for %0d cycles", not_ready_cycles);

    // back-to-back small blocks
    stall_percent = 20;
    for (int i = 0; i < 60; i++)
      good_block(16'(16'h0900 + i), pick(1, 12), STYLE_MIXED, 0);
    finish_test("small blocks", 100000);
    stall_percent = 0;

    // CRC error
    index = start_op(16'h0A00, 17'd500, 32'd0);
    block_words(500, STYLE_MIXED, 0);
    actions[index].op.crc = reference_crc(500) ^ 32'h00010000;
    end_op(ST_GOOD);
    expect_block_data(500);
    expect_trailer(16'h0A00, ST_CRC, 500);
    index = start_op(16'h0A01, 17'd13, 32'd0);
    block_words(13, STYLE_MIXED, 0);
    actions[index].op.crc = reference_crc(13) ^ 32'h80000000;
    end_op(ST_GOOD);
    expect_block_data(13);
    expect_trailer(16'h0A01, ST_CRC, 13);
    finish_test("crc error", 20000);

    // short, long and empty blocks
    void'(start_op(16'h0B00, 17'd300, 32'd0));
    block_words(297, STYLE_MIXED, 0);
    end_op(ST_GOOD);
    expect_block_data(297);
    expect_trailer(16'h0B00, ST_LENGTH, 297);
    void'(start_op(16'h0B01, 17'd40, 32'd0));
    block_words(41, STYLE_LITERAL, 0);
    end_op(ST_GOOD);
    expect_block_data(41);
    expect_trailer(16'h0B01, ST_LENGTH, 41);
    void'(start_op(16'h0B02, 17'd8, 32'd0));
    end_op(ST_GOOD);
    expect_trailer(16'h0B02, ST_LENGTH, 0);
    finish_test("length error", 20000);

    // front end statuses pass through
    void'(start_op(16'h0C00, 17'd100, 32'd0));
    block_words(61, STYLE_MIXED, 0);
    end_op(ST_OFFSET);
    expect_block_data(61);
    expect_trailer(16'h0C00, ST_OFFSET, 61);
    void'(start_op(16'h0C01, 17'd0, 32'd0));
    end_op(ST_HEADER);
    expect_trailer(16'h0C01, ST_HEADER, 0);
    void'(start_op(16'h0C02, 17'd64, 32'd0));
    block_words(64, STYLE_MIXED, 0);
    end_op(ST_ABORT);
    expect_block_data(64);
    expect_trailer(16'h0C02, ST_ABORT, 64);
    finish_test("front end status", 20000);

    // parity error on a far match
    inject_on();
    void'(start_op(16'h0D00, 17'd400, 32'd0));
    block_words(100, STYLE_LITERAL, 0);
    inject_off();
    for (int position = 100; position < 200; position += 4)
      word_op(position, 4, 0, 0);
    word_op(200, 2, 6, 150);
    word_op(208, 8, 0, 0);
    end_op(ST_GOOD);
    expect_block_data(200);
    expect_trailer(16'h0D00, ST_PARITY, 200);
    good_block(16'h0D01, 300, STYLE_MIXED, 0);
    finish_test("parity error", 20000);

    // bad bytes that the match reads but does not use
    index = start_op(16'h0D10, 17'd208, 32'd0);
    for (int position = 0; position < 64; position += 8)
      word_op(position, 8, 0, 0);
    inject_on();
    for (int position = 64; position < 128; position += 8)
      word_op(position, 8, 0, 0);
    inject_off();
    for (int position = 128; position < 200; position += 8)
      word_op(position, 8, 0, 0);
    word_op(200, 0, 4, 140);
    word_op(204, 4, 0, 0);
    actions[index].op.crc = reference_crc(208);
    end_op(ST_GOOD);
    expect_block_data(208);
    expect_trailer(16'h0D10, ST_GOOD, 208);
    finish_test("parity on unused bytes", 20000);

    // PARITY is earlier than the front end's own error
    inject_on();
    void'(start_op(16'h0D20, 17'd500, 32'd0));
    block_words(80, STYLE_LITERAL, 0);
    inject_off();
    word_op(80, 0, 8, 80);
    word_op(88, 8, 0, 0);
    end_op(ST_OFFSET);
    expect_block_data(80);
    expect_trailer(16'h0D20, ST_PARITY, 80);
    // ABORT comes ahead of PARITY
    inject_on();
    void'(start_op(16'h0D21, 17'd500, 32'd0));
    block_words(77, STYLE_LITERAL, 0);
    inject_off();
    word_op(77, 0, 8, 77);
    end_op(ST_ABORT);
    expect_block_data(72);
    expect_trailer(16'h0D21, ST_ABORT, 72);
    good_block(16'h0D22, 300, STYLE_MIXED, 0);
    finish_test("parity priority", 20000);

    // abort turns a pending trailer into LINK
    push_action(DO_DRAIN, 0);
    push_action(DO_STALL, 200);
    index = start_op(16'h0E00, 17'd90, 32'd0);
    block_words(90, STYLE_MIXED, 0);
    actions[index].op.crc = reference_crc(90);
    end_op(ST_GOOD);
    expect_block_data(90);
    expect_trailer(16'h0E00, ST_LINK, 90);
    push_action(DO_WAIT, 40);
    push_action(DO_ABORT, 1);
    // the front end ends its open block with LINK and writes the marker
    void'(start_op(16'h0E01, 17'd50, 32'd0));
    block_words(20, STYLE_LITERAL, 0);
    end_op(ST_LINK);
    expect_block_data(20);
    expect_trailer(16'h0E01, ST_LINK, 20);
    eoe_op();
    expect_eoe(8'd1);
    push_action(DO_DRAIN, 0);
    push_action(DO_ABORT, 0);
    good_block(16'h0E02, 33, STYLE_MIXED, 0);
    finish_test("link on abort", 20000);

    // end-of-epoch words
    epoch = 8'h5A;
    eoe_op();
    expect_eoe(8'h5A);
    eoe_op();
    expect_eoe(8'h5A);
    good_block(16'h0F00, 10, STYLE_LITERAL, 0);
    eoe_op();
    expect_eoe(8'h5A);
    finish_test("end of epoch", 20000);

    // operations outside a block are dropped
    word_op(0, 8, 0, 0);
    end_op(ST_GOOD);
    good_block(16'h1000, 24, STYLE_LITERAL, 0);
    end_op(ST_GOOD);
    word_op(0, 3, 0, 0);
    good_block(16'h1001, 5, STYLE_LITERAL, 0);
    finish_test("operations outside a block", 20000);

    // offsets the front end should have refused must not hang
    begin
      copy_op_t o;
      void'(start_op(16'h1100, 17'd64, 32'd0));
      word_op(0, 8, 0, 0);
      o = '0;
      o.kind = OP_WORD;
      o.match_bytes = 4'd8;
      o.offset = 16'd0;
      push_op(o);
      o.offset = 16'd100;
      push_op(o);
      o.offset = 16'd20;
      push_op(o);
      o.offset = 16'd3;
      o.lits = 4'd9;
      push_op(o);
      end_op(ST_GOOD);
      for (int i = 0; i < 5; i++)
        expect_word({1'b0, 4'd8, i == 0, KIND_DATA, 64'd0}, 1'b0);
      model_bytes += 40;
      expect_trailer(16'h1100, ST_LENGTH, 40);
      good_block(16'h1101, 700, STYLE_MIXED, 0);
    end
    finish_test("invalid offsets", 20000);

    // whole dictionary copied ahead of the block
    load_dictionary(4096);
    reach_base = 4096;
    for (int i = 0; i < 2; i++) begin
      index = start_op(16'(16'h1300 + i), 17'd3000, 32'd0);
      shadow_ops(0, 4096);
      block_words(3000, i == 0 ? STYLE_MIXED : STYLE_FAR, 0);
      actions[index].op.crc = reference_crc(3000);
      end_op(ST_GOOD);
      expect_block_data(3000);
      expect_trailer(16'(16'h1300 + i), ST_GOOD, 3000);
    end
    finish_test("dictionary copy", 100000);

    // Load the bypass window only, then match at every offset under 64 first.
    // The blocks in between leave their own bytes in the window.
    for (int offset = 1; offset <= 63; offset++) begin
      index = start_op(16'(16'h1400 + offset), 17'd200, 32'd0);
      shadow_ops(504, 4096);
      word_op(0, 0, 8, offset);
      block_words_at(8, 200, STYLE_MIXED, 0);
      actions[index].op.crc = reference_crc(200);
      end_op(ST_GOOD);
      expect_block_data(200);
      expect_trailer(16'(16'h1400 + offset), ST_GOOD, 200);
    end
    finish_test("bypass load, offsets 1 to 63", 200000);
    check_pulses("no parity error on a good shadow", 0);

    // dictionaries that do not fill their first row, with bad parity below them
    foreach (dictionary_lengths[i]) begin
      int length;
      length = dictionary_lengths[i];
      load_dictionary(length);
      for (int address = copy_first_row(length) * 8; address < 4096 - length; address++)
        break_shadow_parity(address);
        reach_base = length;
      index = start_op(16'(16'h1500 + i), 17'd600, 32'd0);
      shadow_ops(copy_first_row(length), length);
      word_op(0, 0, 8, length);
      block_words_at(8, 600, STYLE_MIXED, 0);
      actions[index].op.crc = reference_crc(600);
      end_op(ST_GOOD);
      expect_block_data(600);
      expect_trailer(16'(16'h1500 + i), ST_GOOD, 600);
      finish_test($sformatf("dictionary of %0d bytes", length), 20000);
    end
    check_pulses("no parity error below the dictionary", 0);

    // a bad shadow byte ends the block PARITY before any output
    load_dictionary(4096);
    reach_base = 4096;
    break_shadow_parity(4090);
    void'(start_op(16'h1600, 17'd300, 32'd0));
    shadow_ops(0, 4096);
    block_words(300, STYLE_MIXED, 0);
    end_op(ST_GOOD);
    expect_trailer(16'h1600, ST_PARITY, 0);
    void'(start_op(16'h1601, 17'd300, 32'd0));
    shadow_ops(504, 4096);
    block_words(300, STYLE_MIXED, 0);
    end_op(ST_GOOD);
    expect_trailer(16'h1601, ST_PARITY, 0);
    reach_base = 0;
    good_block(16'h1602, 300, STYLE_MIXED, 0);
    finish_test("shadow parity", 100000);
    check_pulses("shadow parity error pulses", 2);

    // an unchecked bad shadow byte keeps its parity in the history
    load_dictionary(4096);
    break_shadow_parity(100);
    void'(start_op(16'h1700, 17'd300, 32'd0));
    shadow_ops(0, 3000);
    block_words(200, STYLE_LITERAL, 0);
    word_op(200, 0, 8, 4196);
    word_op(208, 8, 0, 0);
    end_op(ST_GOOD);
    expect_block_data(200);
    expect_trailer(16'h1700, ST_PARITY, 200);
    index = start_op(16'h1701, 17'd216, 32'd0);
    block_words(200, STYLE_LITERAL, 0);
    word_op(200, 0, 8, 4195);
    word_op(208, 8, 0, 0);
    actions[index].op.crc = reference_crc(216);
    end_op(ST_GOOD);
    expect_block_data(216);
    expect_trailer(16'h1701, ST_GOOD, 216);
    finish_test("shadow parity in the history", 20000);
    check_pulses("unchecked shadow bytes", 0);

    // full rate: one 8-byte word a cycle
    drain();
    accepts = 0;
    not_ready_cycles = 0;
    good_block(16'h1200, 16000, STYLE_FULL, 0);
    good_block(16'h1201, 16000, STYLE_FULL, 0);
    index = actions.size();
    while (actions.size() > 0)
      @(posedge clk);
    if (accepts != index || last_accept - first_accept + 1 != index)
      fail($sformatf("%0d operations took %0d cycles", accepts, last_accept - first_accept + 1));
    if (not_ready_cycles != 0)
      fail($sformatf("op_ready low for %0d cycles", not_ready_cycles));
    $display("  full rate: %0d operations in %0d cycles", accepts, last_accept - first_accept + 1);
    finish_test("full rate", 20000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall limit
  initial begin
    #50ms;
    $display("testbench timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
