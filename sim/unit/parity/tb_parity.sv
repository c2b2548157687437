// output FIFO parity testbench

`timescale 1ns/1ps

module tb_parity;

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_EOE     = 2'd2;
  localparam logic [7:0] ST_LINK = 8'd1;
  localparam logic [7:0] ST_CRC  = 8'd7;
  localparam int UNIT_RESYNC = 5;

  // clocks and resets
  logic tx_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic tx_reset = 1'b1;
  logic dec_reset = 1'b1;
  logic board_reset = 1'b1;

  always #4.0 tx_clk = !tx_clk;
  always #5.714 dec_clk = !dec_clk;

  // results
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int errors_at_start = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("  ERROR at %0t: %s", $time, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    errors_at_start = errors;
    $display("[parity] %s", name);
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      tests_passed++;
      $display("[parity] %s: passed", test_name);
    end else begin
      tests_failed++;
      $display("[parity] %s: FAILED (%0d errors)", test_name, errors - errors_at_start);
    end
  endtask

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] value);
    logic [15:0] result = '0;
    for (int i = 15; i >= 0; i--)
      result[i] = value[i] ^ ((i == 15) ? 1'b0 : result[i+1]);
    return result;
  endfunction

  function automatic logic [71:0] with_parity(input logic [70:0] word);
    return {^word, word};
  endfunction

  //--------------------------------------------------------------------------
  // retire stage: the parity generator
  //--------------------------------------------------------------------------

  logic        result_valid = 1'b0;
  logic [1:0]  result_kind = '0;
  logic [63:0] result_data = '0;
  logic [3:0]  result_count = '0;
  logic        result_first = 1'b0;
  logic        result_crc_bad = 1'b0;
  logic        retire_abort = 1'b0;
  logic        out_ready = 1'b0;
  logic        out_write;
  logic [71:0] retire_data;
  logic [15:0] retire_markers_gray;

  lzd_retire retire (
    .clk(dec_clk), .reset(dec_reset),
    .result_valid(result_valid), .result_kind(result_kind), .result_data(result_data),
    .result_count(result_count), .result_first(result_first), .result_crc_bad(result_crc_bad),
    .abort(retire_abort), .out_ready(out_ready), .out_write(out_write), .out_data(retire_data),
    .marker_count_gray(retire_markers_gray),
    .blocks_good(), .blocks_failed(), .last_tag(), .last_status(), .bytes_out()
  );

  // expected words, in order, without their parity and trailer status
  logic [70:0] retire_expected [$];
  int          retire_in_flight = 0;
  int          words_checked = 0;
  int          trailers_checked = 0;
  int          link_rewrites = 0;
  int          crc_rewrites = 0;
  int          markers_checked = 0;
  int          odd_status_trailers = 0;

  always @(posedge dec_clk) begin
    if (!dec_reset && out_write) begin
      logic [70:0] word;
      words_checked++;
      if (retire_data[71] != ^retire_data[70:0])
        fail($sformatf("retire wrote %h with bit 71 %0d, parity of bits 70 to 0 is %0d",
                       retire_data, retire_data[71], ^retire_data[70:0]));
      if (retire_expected.size() == 0)
        fail($sformatf("retire wrote %h with nothing queued", retire_data));
      else begin
        word = retire_expected.pop_front();
        retire_in_flight--;
        if (word[65:64] == KIND_TRAILER) begin
          trailers_checked++;
          if (retire_abort) begin
            word[23:16] = ST_LINK;
            link_rewrites++;
          end
          if (^word[23:16])
            odd_status_trailers++;
        end else if (word[65:64] == KIND_EOE)
          markers_checked++;
        if (retire_data[70:0] != word)
          fail($sformatf("retire wrote %h, expected %h", retire_data[70:0], word));
      end
    end
  end

  // one result a cycle at most, with no more in the queue than it holds
  task automatic retire_result(input logic [1:0] kind, input logic [63:0] data,
                               input logic [3:0] count, input logic first, input logic crc_bad);
    logic [70:0] word;
    while (retire_in_flight >= 28)
      @(negedge dec_clk);
    word = {count, first, kind, data};
    if (kind == KIND_TRAILER && crc_bad) begin
      word[23:16] = ST_CRC;
      crc_rewrites++;
    end
    retire_expected.push_back(word);
    retire_in_flight++;
    result_valid   = 1'b1;
    result_kind    = kind;
    result_data    = data;
    result_count   = count;
    result_first   = first;
    result_crc_bad = crc_bad;
    @(negedge dec_clk);
    result_valid   = 1'b0;
    result_crc_bad = 1'b0;
  endtask

  // output FIFO backpressure and abort, both changing at random
  bit retire_running = 1'b0;

  initial begin
    @(negedge dec_clk);
    forever begin
      @(negedge dec_clk);
      if (retire_running) begin
        out_ready    = $urandom_range(0, 3) != 0;
        if ($urandom_range(0, 40) == 0)
          retire_abort = !retire_abort;
      end else begin
        out_ready    = 1'b1;
        retire_abort = 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // egress read side: the parity checker
  //--------------------------------------------------------------------------

  logic       link_up = 1'b0;
  logic       link_flush = 1'b1;
  logic [7:0] epoch = 8'd1;
  logic       credit_in = 1'b0;
  logic       flush_seen;
  logic       pattern_active;

  logic [3:0]       fifo_write = '0;
  logic [3:0][71:0] fifo_write_data = '0;
  logic [3:0]       fifo_full;
  logic [3:0]       out_valid;
  logic [3:0][71:0] out_data;
  logic [3:0]       out_read;
  logic [3:0][9:0]  out_level;

  for (genvar n = 0; n < 4; n++) begin : output_fifo
    lzd_dcfifo #(.WIDTH(72), .ADDR_BITS(9)) fifo (
      .write_clk(dec_clk), .write_reset(dec_reset),
      .write(fifo_write[n]), .write_data(fifo_write_data[n]), .full(fifo_full[n]),
      .write_level(),
      .read_clk(tx_clk), .read_reset(tx_reset),
      .read(out_read[n]), .read_data(out_data[n]), .valid(out_valid[n]),
      .read_count(), .read_count_gray(), .read_level(out_level[n])
    );
  end

  logic [3:0][15:0] marker_count_gray = '0;
  logic [3:0][15:0] read_count_gray = '0;
  logic [63:0]      beat;
  logic [3:0]       frame;
  logic [15:0]      grant_count;
  logic [15:0]      data_unit_count;
  logic [3:0][7:0]  parity_errors_gray;
  logic [15:0]      poisoned_units_gray;

  lzd_tx transmitter (
    .clk(tx_clk), .reset(tx_reset), .board_reset(board_reset),
    .out_valid(out_valid), .out_data(out_data), .out_read(out_read), .out_level(out_level),
    .marker_count_gray(marker_count_gray), .read_count_gray(read_count_gray),
    .link_up(link_up), .link_flush(link_flush), .epoch(epoch), .link_abort(1'b0),
    .output_flush(1'b0), .credit_in(credit_in), .test_mode(1'b0), .test_prbs(1'b0),
    .inject_poison(1'b0), .flush_seen(flush_seen),
    .beat(beat), .frame(frame), .grant_count(grant_count), .data_unit_count(data_unit_count),
    .pattern_active(pattern_active), .parity_errors_gray(parity_errors_gray),
    .poisoned_units_gray(poisoned_units_gray)
  );

  // engine side of the output FIFOs
  logic [71:0] to_write [4][$];
  logic [15:0] markers_written [4];
  int          block_serial = 0;

  task automatic queue_block(input int stream, input int words);
    logic [15:0] tag = 16'(block_serial);
    block_serial++;
    for (int w = 0; w < words; w++)
      to_write[stream].push_back(with_parity({4'd8, w == 0, KIND_DATA, $urandom, $urandom}));
    to_write[stream].push_back(with_parity({4'd0, 1'b0, KIND_TRAILER, 32'(8 * words), 8'd0,
                                            8'($urandom_range(0, 7)), tag}));
  endtask

  always @(posedge dec_clk or posedge dec_reset) begin
    if (dec_reset) begin
      for (int n = 0; n < 4; n++) begin
        markers_written[n] = 16'd0;
        marker_count_gray[n] <= 16'd0;
      end
      fifo_write <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (fifo_write[n] && !fifo_full[n]) begin
          logic [71:0] word;
          word = to_write[n].pop_front();
          if (word[65:64] != KIND_DATA) begin
            markers_written[n] = markers_written[n] + 1'b1;
            marker_count_gray[n] <= to_gray(markers_written[n]);
          end
        end
        if (to_write[n].size() != 0 && $urandom_range(0, 4) != 0) begin
          fifo_write[n]      <= 1'b1;
          fifo_write_data[n] <= to_write[n][0];
        end else begin
          fifo_write[n] <= 1'b0;
        end
      end
    end
  end

  // grants every 8 cycles
  initial begin
    forever begin
      repeat (8) @(negedge tx_clk);
      credit_in = !credit_in;
    end
  end

  // reads of a word with bad parity
  longint cycle = 0;
  longint bad_read_cycle = -1;
  int     bad_reads [4];

  always @(posedge tx_clk) begin
    cycle++;
    for (int n = 0; n < 4; n++)
      if (!tx_reset && out_read[n] && out_valid[n] && ^out_data[n]) begin
        bad_reads[n]++;
        if (bad_read_cycle < 0)
          bad_read_cycle = cycle;
      end
  end

  // reference CRC-32 of the block format, reflected
  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [63:0] value,
                                              input int count);
    for (int b = 0; b < count; b++) begin
      crc = crc ^ {24'd0, value[8*b +: 8]};
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : (crc >> 1);
    end
    return crc;
  endfunction

  // unit monitor
  // A check beat within SETTLE cycles of the bad read may go either way,
  // because the read and the check stage are a few registers apart.
  localparam int SETTLE = 6;

  bit          in_unit = 1'b0;
  int          unit_type = 0;
  logic [63:0] unit_header;
  logic [63:0] unit_beats [$];
  longint      unit_header_cycle;
  int          units_good = 0;
  int          units_poisoned = 0;
  int          poisoned_since_reset = 0;
  int          late_good = 0;
  int          resync_units = 0;
  int          first_after_reset = 0;
  bit          expect_first = 1'b0;

  function automatic void finish_unit();
    logic [63:0] check;
    logic [31:0] crc;
    bit          poisoned;
    longint      check_cycle;
    if (!in_unit)
      return;
    in_unit = 1'b0;
    if (unit_beats.size() == 0) begin
      fail($sformatf("unit type %0d without a check beat", unit_type));
      return;
    end
    check = unit_beats.pop_back();
    check_cycle = cycle - 1;
    crc = crc32_bytes(32'hFFFF_FFFF, unit_header, 8);
    foreach (unit_beats[i])
      crc = crc32_bytes(crc, unit_beats[i], 8);
    crc = crc32_bytes(crc, {32'd0, check[63:32]}, 4) ^ 32'hFFFF_FFFF;
    if (check[63:40] != 24'd0 || int'(check[38:32]) != unit_beats.size())
      fail($sformatf("check beat %h after %0d payload beats", check, unit_beats.size()));
    if (check[31:0] == crc)
      poisoned = 1'b0;
    else if (check[31:0] == ~crc)
      poisoned = 1'b1;
    else begin
      fail($sformatf("check beat %h of unit type %0d: CRC field neither %h nor inverted", check,
                     unit_type, crc));
      return;
    end

    if (poisoned) begin
      units_poisoned++;
      poisoned_since_reset++;
      if (bad_read_cycle < 0 || check_cycle < bad_read_cycle)
        fail($sformatf("unit type %0d poisoned with no bad word read", unit_type));
    end else begin
      units_good++;
      if (bad_read_cycle >= 0 && check_cycle > bad_read_cycle + SETTLE)
        fail($sformatf("unit type %0d not poisoned %0d cycles after a bad word was read",
                       unit_type, check_cycle - bad_read_cycle));
      else if (bad_read_cycle >= 0)
        late_good++;
    end
    if (expect_first) begin
      expect_first = 1'b0;
      if (unit_type != UNIT_RESYNC)
        fail($sformatf("unit type %0d first after the reset", unit_type));
    end
    if (unit_type == UNIT_RESYNC)
      resync_units++;
  endfunction

  always @(posedge tx_clk) begin
    if (tx_reset) begin
      in_unit = 1'b0;
    end else begin
      case (frame)
        lzd_pkg::EGRESS_LANE_H: begin
          finish_unit();
          in_unit = 1'b1;
          unit_type = int'(beat[3:0]);
          unit_header = beat;
          unit_header_cycle = cycle;
          unit_beats = {};
        end
        lzd_pkg::EGRESS_LANE_P:
          if (in_unit)
            unit_beats.push_back(beat);
          else
            fail("payload beat outside a unit");
        default:
          finish_unit();
      endcase
    end
  end

  // counters move by at most one Gray step a cycle
  logic [3:0][7:0] parity_gray_before = '0;
  logic [15:0]     poisoned_gray_before = '0;

  always @(posedge tx_clk) begin
    for (int n = 0; n < 4 && !board_reset; n++)
      if ($countones(parity_errors_gray[n] ^ parity_gray_before[n]) > 1)
        fail($sformatf("parity error count %0d went from Gray %h to %h", n, parity_gray_before[n],
                       parity_errors_gray[n]));
    if (!board_reset && $countones(poisoned_units_gray ^ poisoned_gray_before) > 1)
      fail($sformatf("poisoned unit count went from Gray %h to %h", poisoned_gray_before,
                     poisoned_units_gray));
    parity_gray_before   = parity_errors_gray;
    poisoned_gray_before = poisoned_units_gray;
  end

  function automatic int parity_count(input int n);
    return int'(from_gray(16'(parity_errors_gray[n])));
  endfunction

  function automatic int poisoned_count();
    return int'(from_gray(poisoned_units_gray));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge tx_clk);
  endtask

  function automatic int words_waiting();
    int total = 0;
    for (int n = 0; n < 4; n++)
      total += to_write[n].size() + out_level[n];
    return total;
  endfunction

  // reset the egress alone, and forget what its reset flushed
  task automatic egress_reset();
    @(posedge tx_clk);
    tx_reset <= 1'b1;
    wait_cycles(2);
    for (int n = 0; n < 4; n++)
      to_write[n].delete();
    wait_cycles(10);
    bad_read_cycle = -1;
    poisoned_since_reset = 0;
    late_good = 0;
    expect_first = 1'b1;
    tx_reset <= 1'b0;
    wait_cycles(100);
  endtask

  // traffic with one word flipped in a FIFO, then an egress reset
  int total_poisoned = 0;

  task automatic flip_case(input string what, input int stream, input int kind, input int flip_bit);
    int          index;
    int          errors_before [4];
    int          units_before;
    logic [71:0] word;
    for (int n = 0; n < 4; n++)
      errors_before[n] = parity_count(n);
    units_before = units_poisoned;

    index = to_write[stream].size() + 41 + ((kind == 0) ? 7 : 20);
    for (int n = 0; n < 4; n++)
      queue_block(n, 40);
    queue_block(stream, 20);
    for (int n = 0; n < 4; n++)
      queue_block(n, 30);

    // flip a word of the stream's second block, or a marker behind it
    if (kind == 2) begin
      index++;
      to_write[stream].insert(index, with_parity({4'd0, 1'b0, KIND_EOE, 56'd0, 8'h2A}));
    end
    word = to_write[stream][index];
    $display("[parity] %s: bit %0d of word %h flipped in FIFO %0d", what, flip_bit, word, stream);
    word[flip_bit] = !word[flip_bit];
    to_write[stream][index] = word;

    begin
      int waited = 0;
      while ((words_waiting() != 0 || in_unit) && waited < 20000) begin
        wait_cycles(16);
        waited += 16;
      end
    end
    wait_cycles(200);

    if (bad_read_cycle < 0)
      fail("the flipped word was never read");
    for (int n = 0; n < 4; n++)
      if (parity_count(n) != errors_before[n] + int'(n == stream))
        fail($sformatf("parity errors of FIFO %0d went from %0d to %0d", n, errors_before[n],
                       parity_count(n)));
    if (poisoned_since_reset < 4)
      fail($sformatf("only %0d units poisoned after the bad read", poisoned_since_reset));
    total_poisoned += units_poisoned - units_before;
    if (poisoned_count() != total_poisoned)
      fail($sformatf("poisoned unit count %0d, %0d poisoned units on the lanes", poisoned_count(),
                     total_poisoned));
    $display("[parity] %s: %0d units poisoned after the read, %0d good in the first %0d cycles",
             what, poisoned_since_reset, late_good, SETTLE);

    // the egress reset ends the poisoning and keeps the counts
    egress_reset();
    for (int n = 0; n < 4; n++)
      queue_block(n, 10);
    wait_cycles(600);
    if (poisoned_since_reset != 0)
      fail($sformatf("%0d units poisoned after the egress reset", poisoned_since_reset));
    if (parity_count(stream) != errors_before[stream] + 1 || poisoned_count() != total_poisoned)
      fail($sformatf("counts %0d and %0d after the egress reset, expected %0d and %0d",
                     parity_count(stream), poisoned_count(), errors_before[stream] + 1,
                     total_poisoned));
  endtask

  // tests
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    wait_cycles(20);
    dec_reset = 1'b0;
    board_reset <= 1'b0;
    wait_cycles(4);
    tx_reset <= 1'b0;
    expect_first = 1'b1;
    #2000;
    link_flush = 1'b0;
    #2000;
    link_up = 1'b1;

    begin_test("retire: parity of data words, trailers and markers");
    retire_running = 1'b1;
    for (int b = 0; b < 400; b++) begin
      int words = $urandom_range(1, 20);
      int last = $urandom_range(1, 8);
      for (int w = 0; w < words; w++)
        retire_result(KIND_DATA, {$urandom, $urandom}, 4'((w == words - 1) ? last : 8), w == 0,
                      1'b0);
      retire_result(KIND_TRAILER, {32'(8 * (words - 1) + last), 8'd0, 8'($urandom_range(0, 7)),
                                   16'(b)}, 4'd0, 1'b0, $urandom_range(0, 3) == 0);
      if ($urandom_range(0, 9) == 0)
        retire_result(KIND_EOE, {56'd0, 8'($urandom)}, 4'd0, 1'b0, 1'b0);
    end
    while (retire_in_flight != 0)
      @(negedge dec_clk);
    retire_running = 1'b0;
    $display("[parity] retire: %0d words written, %0d trailers (%0d made LINK, %0d made CRC, %0d with an odd status byte), %0d markers",
             words_checked, trailers_checked, link_rewrites, crc_rewrites, odd_status_trailers,
             markers_checked);
    if (link_rewrites == 0 || crc_rewrites == 0 || markers_checked == 0 || odd_status_trailers == 0)
      fail("a kind of word was never written");
    end_test();

    begin_test("egress: clean traffic is never poisoned");
    wait_cycles(4200);
    for (int n = 0; n < 4; n++)
      queue_block(n, 70);
    wait_cycles(3000);
    if (units_good < 10 || units_poisoned != 0 || poisoned_count() != 0)
      fail($sformatf("%0d units passed, %0d poisoned, count %0d", units_good, units_poisoned,
                     poisoned_count()));
    for (int n = 0; n < 4; n++)
      if (parity_count(n) != 0)
        fail($sformatf("parity errors of FIFO %0d count %0d", n, parity_count(n)));
    end_test();

    begin_test("egress: a data word flip poisons every later unit until the egress reset");
    flip_case("data word", 2, 0, $urandom_range(0, 63));
    end_test();

    begin_test("egress: a flip of the parity bit itself");
    flip_case("parity bit", 0, 0, 71);
    end_test();

    begin_test("egress: a trailer flip");
    flip_case("trailer", 1, 1, $urandom_range(0, 63));
    end_test();

    begin_test("egress: an end-of-epoch marker flip");
    flip_case("end-of-epoch marker", 3, 2, $urandom_range(0, 7));
    end_test();

    begin_test("egress: the board reset clears the counts");
    if (resync_units != 5)
      fail($sformatf("%0d resync units after 5 resets", resync_units));
    @(posedge tx_clk);
    board_reset <= 1'b1;
    tx_reset <= 1'b1;
    wait_cycles(10);
    if (parity_errors_gray != '0 || poisoned_units_gray != '0)
      fail($sformatf("counts %h and %h in the board reset", parity_errors_gray,
                     poisoned_units_gray));
    board_reset <= 1'b0;
    tx_reset <= 1'b0;
    expect_first = 1'b1;
    wait_cycles(300);
    if (parity_errors_gray != '0 || poisoned_units_gray != '0)
      fail($sformatf("counts %h and %h after the board reset", parity_errors_gray,
                     poisoned_units_gray));
    end_test();

    $display("[parity] %0d units passed, %0d poisoned", units_good, units_poisoned);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("[parity] time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
