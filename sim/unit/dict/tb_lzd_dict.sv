// dictionary load unit testbench

`timescale 1ns/1ps

module tb_lzd_dict;

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] LENGTH  = 3'd1;
  localparam logic [2:0] ID      = 3'd2;
  localparam logic [2:0] DATA    = 3'd3;
  localparam logic [2:0] COUNT   = 3'd4;
  localparam logic [2:0] CRC     = 3'd5;
  localparam logic [2:0] STATUS  = 3'd6;

  // clocks and resets
  logic mgmt_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic mgmt_reset = 1'b1;
  logic dec_reset = 1'b1;

  always #10.0 mgmt_clk = !mgmt_clk;
  always #5.714 dec_clk = !dec_clk;

  // register side
  logic        write = 1'b0;
  logic        select = 1'b0;
  logic [2:0]  offset = '0;
  logic [31:0] write_data = '0;
  logic [31:0] read_value;

  // engine side
  logic        shadow_busy = 1'b0;
  logic        shadow_read_enable = 1'b0;
  logic [8:0]  shadow_read_row = '0;
  logic [71:0] shadow_read_data;
  logic        shadow_parity_error = 1'b0;

  logic        open_toggle;
  logic [12:0] open_length;
  logic        commit_toggle;
  logic [7:0]  commit_id;
  logic        open_ack;
  logic        commit_ack;
  logic [31:0] commit_crc;
  logic        shadow_write_enable;
  logic [9:0]  shadow_write_word;
  logic [35:0] shadow_write_data;
  logic        dict_valid;
  logic [12:0] dict_length;
  logic [7:0]  dict_id;
  logic        dict_parity_failure;
  logic        dict_request_pending;
  logic        dict_flag_clear;

  lzd_regs_dict registers (
    .clk(mgmt_clk), .reset(mgmt_reset),
    .write(write), .select(select), .offset(offset), .write_data(write_data),
    .read_value(read_value),
    .engine_valid(dict_valid), .engine_parity_failure(dict_parity_failure),
    .engine_history_flag(1'b1), .engine_id(dict_id), .engine_length(dict_length),
    .open_toggle(open_toggle), .open_length(open_length),
    .commit_toggle(commit_toggle), .commit_id(commit_id),
    .open_ack(open_ack), .commit_ack(commit_ack), .commit_crc(commit_crc),
    .shadow_write_enable(shadow_write_enable), .shadow_write_word(shadow_write_word),
    .shadow_write_data(shadow_write_data)
  );

  lzd_dict dict (
    .clk(dec_clk), .reset(dec_reset),
    .shadow_write_clk(mgmt_clk), .shadow_write_enable(shadow_write_enable),
    .shadow_write_word(shadow_write_word), .shadow_write_data(shadow_write_data),
    .dict_open_toggle(open_toggle), .dict_open_length(open_length),
    .dict_commit_toggle(commit_toggle), .dict_commit_id(commit_id),
    .dict_open_ack(open_ack), .dict_commit_ack(commit_ack), .dict_commit_crc(commit_crc),
    .dict_valid(dict_valid), .dict_length(dict_length), .dict_id(dict_id),
    .dict_parity_failure(dict_parity_failure), .dict_request_pending(dict_request_pending),
    .dict_flag_clear(dict_flag_clear), .shadow_busy(shadow_busy),
    .shadow_read_enable(shadow_read_enable), .shadow_read_row(shadow_read_row),
    .shadow_read_data(shadow_read_data), .shadow_parity_error(shadow_parity_error)
  );

  // error accounting
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_errors_at_start = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("  ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors_at_start = errors;
    $display("[dict] %s", name);
  endtask

  task automatic end_test();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("[dict] %s: passed", test_name);
    end else begin
      tests_failed++;
      $display("[dict] %s: FAILED (%0d errors)", test_name, errors - test_errors_at_start);
    end
  endtask

  // shadow as the register writes should leave it
  logic [7:0] shadow_model [4096];
  logic       parity_model [4096];

  initial
    for (int a = 0; a < 4096; a++) begin
      shadow_model[a] = 8'h00;
      parity_model[a] = 1'b0;
    end

  always @(posedge mgmt_clk)
    if (shadow_write_enable)
      for (int b = 0; b < 4; b++) begin
        shadow_model[4 * shadow_write_word + b] <= shadow_write_data[8*b +: 8];
        parity_model[4 * shadow_write_word + b] <= shadow_write_data[32 + b];
      end

  // count flag clear pulses
  int flag_clears = 0;

  always @(posedge dec_clk)
    if (dict_flag_clear)
      flag_clears++;

  // reference CRC-32 of shadow bytes first to 4,095
  function automatic logic [31:0] model_crc(input int first);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int a = first; a < 4096; a++) begin
      value = value ^ {24'd0, shadow_model[a]};
      for (int i = 0; i < 8; i++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : (value >> 1);
    end
    return ~value;
  endfunction

  // register access in the mgmt_clk domain
  task automatic register_write(input logic [2:0] at, input logic [31:0] value);
    @(posedge mgmt_clk);
    #1;
    write      = 1'b1;
    select     = 1'b1;
    offset     = at;
    write_data = value;
    @(posedge mgmt_clk);
    #1;
    write  = 1'b0;
    select = 1'b0;
  endtask

  task automatic register_read(input logic [2:0] at, output logic [31:0] value);
    @(posedge mgmt_clk);
    #1;
    offset = at;
    #1;
    value = read_value;
  endtask

  task automatic expect_register(input logic [2:0] at, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] seen;
    register_read(at, seen);
    if ((seen & mask) != (value & mask))
      fail($sformatf("%s: offset %0d reads %h, expected %h under mask %h", what, at, seen, value, mask));
  endtask

  task automatic wait_not_pending(input string what);
    logic [31:0] seen;
    for (int i = 0; i < 20000; i++) begin
      register_read(CONTROL, seen);
      if (!seen[2])
        return;
    end
    fail($sformatf("%s: request still pending", what));
  endtask

  task automatic open_load(input int length, input logic expect_refused, input string what);
    logic [31:0] seen;
    register_write(LENGTH, 32'(length));
    register_write(CONTROL, 32'h1);
    register_read(CONTROL, seen);
    if (seen[3] != expect_refused)
      fail($sformatf("%s: open of %0d bytes refused %0d", what, length, seen[3]));
  endtask

  // write whole words from the first one that holds a dictionary byte
  task automatic load_words(input int words, input int seed, input string what);
    logic [31:0] count_before;
    logic [31:0] count_after;
    for (int w = 0; w < words; w++) begin
      register_read(COUNT, count_before);
      register_write(DATA, 32'(seed * 32'h9E37_79B9 + w * 32'h0101_0101 + 32'h1234_5678) ^ 32'(w << 13));
      register_read(COUNT, count_after);
      if (count_after <= count_before)
        fail($sformatf("%s: data word %0d not taken, count %0d", what, w, count_after));
    end
  endtask

  function automatic int words_of(input int length);
    return (4096 / 4) - ((4096 - length) / 4);
  endfunction

  task automatic commit_load(input logic [7:0] identifier, input logic expect_refused,
                             input string what);
    logic [31:0] seen;
    register_write(ID, {24'd0, identifier});
    register_write(CONTROL, 32'h2);
    register_read(CONTROL, seen);
    if (seen[3] != expect_refused)
      fail($sformatf("%s: commit refused %0d", what, seen[3]));
  endtask

  task automatic check_engine(input logic valid, input int length, input logic [7:0] identifier,
                              input string what);
    if (dict_valid != valid)
      fail($sformatf("%s: engine valid %0d, expected %0d", what, dict_valid, valid));
    if (valid && (dict_length != 13'(length) || dict_id != identifier))
      fail($sformatf("%s: engine holds %0d bytes as %0d, expected %0d as %0d",
                     what, dict_length, dict_id, length, identifier));
  endtask

  // read the shadow through the copy port and compare with the model
  task automatic check_shadow(input int first, input string what);
    int mismatches;
    mismatches = 0;
    for (int row = first / 8; row < 512; row++) begin
      @(posedge dec_clk);
      #1;
      shadow_read_enable = 1'b1;
      shadow_read_row    = 9'(row);
      @(posedge dec_clk);
      #1;
      shadow_read_enable = 1'b0;
      for (int lane = 0; lane < 8; lane++)
        if (8 * row + lane >= first
            && (shadow_read_data[8*lane +: 8] != shadow_model[8 * row + lane]
                || shadow_read_data[64 + lane] != parity_model[8 * row + lane]))
          mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("%s: %0d shadow bytes differ from the writes", what, mismatches));
  endtask

  // a whole load: open, data, commit, then the CRC and the engine view
  task automatic full_load(input int length, input logic [7:0] identifier, input int seed,
                           input string what);
    int clears;
    open_load(length, 1'b0, what);
    wait_not_pending(what);
    expect_register(CONTROL, 32'h7, 32'h3, {what, ": open acknowledged"});
    load_words(words_of(length), seed, what);
    expect_register(COUNT, 32'hFFFF_FFFF, 32'(length), {what, ": count"});
    clears = flag_clears;
    commit_load(identifier, 1'b0, what);
    wait_not_pending(what);
    expect_register(CRC, 32'hFFFF_FFFF, model_crc(4096 - length), {what, ": CRC"});
    expect_register(CONTROL, 32'h7, 32'h0, {what, ": load closed"});
    check_engine(1'b1, length, identifier, what);
    if (flag_clears != clears + 1)
      fail($sformatf("%s: %0d flag clears at the commit", what, flag_clears - clears));
  endtask

  task automatic release_dec_reset();
    @(posedge dec_clk);
    #1 dec_reset = 1'b0;
  endtask

  task automatic release_mgmt_reset();
    @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b0;
  endtask

  initial begin
    logic [31:0] seen;
    logic [31:0] crc_before;
    int          lengths [5] = '{1, 5, 13, 4092, 4095};

    repeat (4) @(posedge mgmt_clk);
    release_mgmt_reset();
    release_dec_reset();
    repeat (4) @(posedge mgmt_clk);

    begin_test("a full 4 KB load returns the CRC of the shadow");
    full_load(4096, 8'h5A, 1, "4096 bytes");
    check_shadow(0, "4096 bytes");
    expect_register(STATUS, 32'hFFFF_FFFF, {3'd0, 13'd4096, 8'h5A, 5'd0, 3'b101}, "status");
    end_test();

    begin_test("lengths of 1, 5, 13, 4,092 and 4,095 bytes sit right-aligned");
    foreach (lengths[i]) begin
      int length;
      length = lengths[i];
      full_load(length, 8'(length), length + 7, $sformatf("%0d bytes", length));
      check_shadow(4096 - length, $sformatf("%0d bytes", length));
    end
    end_test();

    begin_test("refused opens, commits and data writes");
    open_load(0, 1'b1, "length 0");
    open_load(4097, 1'b1, "length 4,097");
    expect_register(CONTROL, 32'h1, 32'h0, "no load open after refusals");
    register_write(DATA, 32'h1111_1111);
    expect_register(CONTROL, 32'h8, 32'h8, "data without a load");
    commit_load(8'h01, 1'b1, "commit without a load");
    open_load(16, 1'b0, "open for the refusals");
    expect_register(CONTROL, 32'h8, 32'h0, "refused cleared by an accepted open");
    wait_not_pending("open for the refusals");
    register_write(CONTROL, 32'h3);
    expect_register(CONTROL, 32'h8, 32'h8, "open and commit in one write");
    load_words(4, 3, "16 bytes");
    register_write(DATA, 32'h2222_2222);
    expect_register(CONTROL, 32'h8, 32'h8, "data past the length");
    expect_register(COUNT, 32'hFFFF_FFFF, 32'd16, "count stays at the length");
    commit_load(8'h10, 1'b0, "commit after refusals");
    wait_not_pending("commit after refusals");
    check_engine(1'b1, 16, 8'h10, "after refusals");
    end_test();

    begin_test("a short load is committed, and its count and CRC tell");
    full_load(64, 8'h20, 11, "full 64 bytes");
    crc_before = model_crc(4096 - 64);
    open_load(64, 1'b0, "short load");
    wait_not_pending("short load");
    load_words(10, 12, "short load");
    expect_register(COUNT, 32'hFFFF_FFFF, 32'd40, "short count");
    commit_load(8'h21, 1'b0, "short load");
    wait_not_pending("short load commit");
    register_read(CRC, seen);
    if (seen != model_crc(4096 - 64))
      fail($sformatf("short load: CRC %h, shadow holds %h", seen, model_crc(4096 - 64)));
    if (seen == crc_before)
      fail("short load: CRC equals the CRC of the previous load");
    end_test();

    begin_test("requests during a decode reset are served after it");
    @(posedge dec_clk);
    #1 dec_reset = 1'b1;
    open_load(32, 1'b0, "open in reset");
    repeat (40) @(posedge mgmt_clk);
    expect_register(CONTROL, 32'h7, 32'h5, "open pending in reset");
    check_engine(1'b1, 64, 8'h21, "engine untouched in reset");
    register_write(DATA, 32'h3333_3333);
    expect_register(CONTROL, 32'h8, 32'h8, "data refused before the acknowledge");
    release_dec_reset();
    wait_not_pending("open after reset");
    check_engine(1'b0, 0, 8'h00, "open served after reset");
    load_words(8, 21, "load after reset");
    @(posedge dec_clk);
    #1 dec_reset = 1'b1;
    commit_load(8'h33, 1'b0, "commit in reset");
    repeat (40) @(posedge mgmt_clk);
    expect_register(CONTROL, 32'h4, 32'h4, "commit pending in reset");
    if (dict_valid)
      fail("commit served in reset");
    release_dec_reset();
    wait_not_pending("commit after reset");
    check_engine(1'b1, 32, 8'h33, "commit served after reset");
    expect_register(CRC, 32'hFFFF_FFFF, model_crc(4096 - 32), "CRC after reset");
    end_test();

    begin_test("a decode reset in the read-back restarts it");
    open_load(4096, 1'b0, "restart");
    wait_not_pending("restart");
    load_words(1024, 31, "restart");
    commit_load(8'h44, 1'b0, "restart");
    repeat (60) @(posedge dec_clk);
    if (int'(dict.state) == 0)
      fail("read-back not running when the reset comes");
    #1 dec_reset = 1'b1;
    repeat (3) @(posedge dec_clk);
    release_dec_reset();
    wait_not_pending("restart");
    check_engine(1'b1, 4096, 8'h44, "restart");
    expect_register(CRC, 32'hFFFF_FFFF, model_crc(0), "CRC after the restart");
    end_test();

    begin_test("the engine view survives a decode reset");
    @(posedge dec_clk);
    #1 dec_reset = 1'b1;
    repeat (5) @(posedge dec_clk);
    check_engine(1'b1, 4096, 8'h44, "in reset");
    release_dec_reset();
    check_engine(1'b1, 4096, 8'h44, "after reset");
    end_test();

    begin_test("a request released in the first cycle after a decode reset");
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          @(posedge dec_clk);
          #1 dec_reset = 1'b1;
          repeat (delay + 1) @(posedge mgmt_clk);
          @(posedge dec_clk);
          #1 dec_reset = 1'b0;
        end
        open_load(8, 1'b0, $sformatf("open %0d", delay));
      join
      wait_not_pending($sformatf("open %0d", delay));
      load_words(2, delay, $sformatf("load %0d", delay));
      fork
        begin
          @(posedge dec_clk);
          #1 dec_reset = 1'b1;
          repeat (delay + 1) @(posedge mgmt_clk);
          @(posedge dec_clk);
          #1 dec_reset = 1'b0;
        end
        commit_load(8'(delay), 1'b0, $sformatf("commit %0d", delay));
      join
      wait_not_pending($sformatf("commit %0d", delay));
      check_engine(1'b1, 8, 8'(delay), $sformatf("first cycle %0d", delay));
      expect_register(CRC, 32'hFFFF_FFFF, model_crc(4088), $sformatf("CRC %0d", delay));
    end
    end_test();

    begin_test("an open waits while the shadow is busy");
    shadow_busy = 1'b1;
    open_load(100, 1'b0, "busy");
    repeat (50) @(posedge mgmt_clk);
    expect_register(CONTROL, 32'h4, 32'h4, "open pending while busy");
    check_engine(1'b1, 8, 8'd5, "busy");
    if (!dict_request_pending)
      fail("request pending not shown to the sequencer");
    shadow_busy = 1'b0;
    wait_not_pending("busy");
    check_engine(1'b0, 0, 8'd0, "served once idle");
    load_words(words_of(100), 41, "busy");
    commit_load(8'h64, 1'b0, "busy");
    wait_not_pending("busy commit");
    expect_register(CRC, 32'hFFFF_FFFF, model_crc(3996), "busy CRC");
    end_test();

    begin_test("a management reset in a load leaves no valid dictionary");
    open_load(200, 1'b0, "reset in a load");
    wait_not_pending("reset in a load");
    load_words(20, 51, "reset in a load");
    @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b1;
    repeat (3) @(posedge mgmt_clk);
    release_mgmt_reset();
    expect_register(CONTROL, 32'h1F, 32'h0, "control after reset");
    expect_register(COUNT, 32'hFFFF_FFFF, 32'h0, "count after reset");
    expect_register(CRC, 32'hFFFF_FFFF, 32'h0, "CRC after reset");
    check_engine(1'b0, 0, 8'h00, "engine after a reset in a load");
    register_write(DATA, 32'h4444_4444);
    expect_register(CONTROL, 32'h8, 32'h8, "data after reset");
    end_test();

    begin_test("a management reset with no load open keeps the dictionary");
    full_load(300, 8'h77, 61, "before reset");
    @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b1;
    repeat (3) @(posedge mgmt_clk);
    release_mgmt_reset();
    repeat (10) @(posedge mgmt_clk);
    check_engine(1'b1, 300, 8'h77, "after reset");
    expect_register(STATUS, 32'hFFFF_FFFF, {3'd0, 13'd300, 8'h77, 5'd0, 3'b101}, "status after reset");
    end_test();

    begin_test("a commit in flight at a management reset is still served");
    open_load(40, 1'b0, "commit in flight");
    wait_not_pending("commit in flight");
    load_words(10, 71, "commit in flight");
    @(posedge dec_clk);
    #1 dec_reset = 1'b1;
    commit_load(8'h88, 1'b0, "commit in flight");
    @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b1;
    repeat (3) @(posedge mgmt_clk);
    release_mgmt_reset();
    expect_register(CONTROL, 32'h4, 32'h4, "pending across the reset");
    release_dec_reset();
    wait_not_pending("commit in flight");
    check_engine(1'b1, 40, 8'h88, "commit in flight");
    end_test();

    begin_test("parity inject and a copy parity error set the failure bit");
    register_write(CONTROL, 32'h10);
    expect_register(CONTROL, 32'h10, 32'h10, "inject kept");
    register_write(LENGTH, 32'd24);
    register_write(CONTROL, 32'h11);
    expect_register(CONTROL, 32'h19, 32'h11, "inject kept by an open");
    wait_not_pending("inject");
    load_words(6, 81, "inject");
    register_write(CONTROL, 32'h0);
    commit_load(8'h99, 1'b0, "inject");
    wait_not_pending("inject");
    if (!dict_parity_failure)
      fail("inverted parity not seen by the read-back");
    check_shadow(4072, "inject");
    open_load(24, 1'b0, "clear");
    wait_not_pending("clear");
    if (dict_parity_failure)
      fail("parity failure not cleared by the next open");
    load_words(6, 82, "clear");
    commit_load(8'h9A, 1'b0, "clear");
    wait_not_pending("clear");
    if (dict_parity_failure)
      fail("parity failure after a clean load");
    @(posedge dec_clk);
    #1 shadow_parity_error = 1'b1;
    @(posedge dec_clk);
    #1 shadow_parity_error = 1'b0;
    if (!dict_parity_failure)
      fail("copy parity error not kept");
    check_engine(1'b1, 24, 8'h9A, "after a copy parity error");
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("[dict] time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
