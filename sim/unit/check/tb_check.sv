// egress unit check testbench

`timescale 1ns/1ps

module tb_check;

  localparam int UNIT_DATA    = 1;
  localparam int UNIT_TRAILER = 2;
  localparam int UNIT_CREDIT  = 3;
  localparam int UNIT_EOE     = 4;
  localparam int UNIT_RESYNC  = 5;
  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_EOE     = 2'd2;
  localparam int ST_LINK = 1;

  // clocks and resets
  logic tx_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic tx_reset = 1'b1;
  logic dec_reset = 1'b1;
  logic board_reset = 1'b1;

  always #4.0 tx_clk = !tx_clk;
  always #5.714 dec_clk = !dec_clk;

  // link state and credit line
  logic       link_up = 1'b0;
  logic       link_flush = 1'b1;
  logic [7:0] epoch = 8'd1;
  logic       abort = 1'b0;
  logic       credit_in = 1'b0;
  logic       flush_seen;
  logic       pattern_active;

  // output FIFOs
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

  // device under test
  logic [3:0][15:0] marker_count_gray = '0;
  logic [3:0][15:0] read_count_gray = '0;
  logic [63:0]      beat;
  logic [3:0]       frame;
  logic [15:0]      grant_count;
  logic [15:0]      data_unit_count;
  logic [3:0][7:0]  parity_errors_gray;
  logic [15:0]      poisoned_units_gray;

  lzd_tx dut (
    .clk(tx_clk), .reset(tx_reset), .board_reset(board_reset),
    .out_valid(out_valid), .out_data(out_data), .out_read(out_read), .out_level(out_level),
    .marker_count_gray(marker_count_gray), .read_count_gray(read_count_gray),
    .link_up(link_up), .link_flush(link_flush), .epoch(epoch), .link_abort(abort),
    .output_flush(1'b0), .credit_in(credit_in), .test_mode(1'b0), .test_prbs(1'b0),
    .inject_poison(1'b0), .flush_seen(flush_seen),
    .beat(beat), .frame(frame), .grant_count(grant_count), .data_unit_count(data_unit_count),
    .pattern_active(pattern_active), .parity_errors_gray(parity_errors_gray),
    .poisoned_units_gray(poisoned_units_gray)
  );

  // results
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int errors_at_start = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("  ERROR at %0t: %s", $time, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    errors_at_start = errors;
    $display("[check] %s", name);
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      tests_passed++;
      $display("[check] %s: passed", test_name);
    end else begin
      tests_failed++;
      $display("[check] %s: FAILED (%0d errors)", test_name, errors - errors_at_start);
    end
  endtask

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // output FIFO words, bit 71 the even parity of bits 70 to 0
  function automatic logic [71:0] with_parity(input logic [70:0] word);
    return {^word, word};
  endfunction

  function automatic logic [71:0] data_word(input logic first, input logic [63:0] value,
                                            input int count);
    return with_parity({4'(count), first, KIND_DATA, value});
  endfunction

  function automatic logic [71:0] trailer_word(input logic [15:0] tag, input logic [7:0] status,
                                               input logic [31:0] length);
    return with_parity({4'd0, 1'b0, KIND_TRAILER, length, 8'd0, status, tag});
  endfunction

  function automatic logic [71:0] eoe_word(input logic [7:0] ended);
    return with_parity({4'd0, 1'b0, KIND_EOE, 56'd0, ended});
  endfunction

  // engine side: random blocks into the output FIFOs
  logic [71:0] to_write [4][$];
  int          hold_before [4][$];
  logic [71:0] expected [4][$];
  logic [15:0] markers_written [4];
  int          stall_percent = 20;
  int          block_serial = 0;
  int          data_written = 0;
  int          trailers_written = 0;
  int          markers_put = 0;

  task automatic queue_block(input int stream, input int words);
    logic [15:0] tag;
    int          last_bytes;
    tag = 16'(block_serial);
    block_serial++;
    last_bytes = $urandom_range(1, 8);
    for (int w = 0; w < words; w++) begin
      to_write[stream].push_back(data_word(w == 0, {$urandom, $urandom},
                                           (w == words - 1) ? last_bytes : 8));
      hold_before[stream].push_back(0);
    end

    // Hold some trailers back, so that the block's last data can leave
    // without them and they go in trailer units of their own.
    to_write[stream].push_back(trailer_word(tag, 8'($urandom_range(0, 7)),
                                            32'(8 * (words - 1) + last_bytes)));
    hold_before[stream].push_back(($urandom_range(0, 3) == 0) ? $urandom_range(50, 400) : 0);
    data_written += words;
    trailers_written++;
  endtask

  function automatic int random_block_words();
    case ($urandom_range(0, 9))
      0:       return 64;
      1:       return 65;
      2:       return $urandom_range(120, 200);
      3, 4:    return $urandom_range(1, 4);
      default: return $urandom_range(5, 63);
    endcase
  endfunction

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
          void'(hold_before[n].pop_front());
          expected[n].push_back(word);
          if (word[65:64] != KIND_DATA) begin
            markers_written[n] = markers_written[n] + 1'b1;
            marker_count_gray[n] <= to_gray(markers_written[n]);
          end
        end
        if (to_write[n].size() != 0 && hold_before[n][0] > 0 && !(fifo_write[n] && !fifo_full[n])) begin
          hold_before[n][0]--;
          fifo_write[n] <= 1'b0;
        end else if (to_write[n].size() != 0 && hold_before[n][0] == 0
                     && $urandom_range(99) >= stall_percent) begin
          fifo_write[n]      <= 1'b1;
          fifo_write_data[n] <= to_write[n][0];
        end else begin
          fifo_write[n] <= 1'b0;
        end
      end
    end
  end

  // stream FIFO read counts, cleared while the link is flushed
  logic [15:0] words_read_model [4];

  always @(posedge dec_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (link_flush)
        words_read_model[n] = 16'd0;
      else if (link_up && $urandom_range(3) == 0)
        words_read_model[n] = words_read_model[n] + 1'b1;
      read_count_gray[n] <= to_gray(words_read_model[n]);
    end
  end

  // credit line: random grants at least five cycles apart, in bursts and pauses
  int grant_gap_min = 5;
  int grant_gap_max = 60;
  int grants_sent = 0;
  bit granting = 1'b0;

  initial begin
    forever begin
      repeat ($urandom_range(grant_gap_min, grant_gap_max)) @(negedge tx_clk);
      if (granting) begin
        credit_in = !credit_in;
        grants_sent++;
      end
    end
  end

  initial begin
    forever begin
      #($urandom_range(2000, 20000));
      case ($urandom_range(0, 3))
        0: begin grant_gap_min = 5; grant_gap_max = 12; end
        1: begin grant_gap_min = 100; grant_gap_max = 400; end
        default: begin grant_gap_min = 5; grant_gap_max = 60; end
      endcase
    end
  end

  // capture every beat for the model's checker
  int    beat_file = 0;
  int    beats_captured = 0;
  string beat_path;

  always @(posedge tx_clk) begin
    if (beat_file != 0 && !tx_reset) begin
      $fwrite(beat_file, "%h %h\n", frame, beat);
      beats_captured++;
    end
  end

  // unit monitor: match what leaves against what was written
  int          unit_type = 0;
  int          unit_stream = 0;
  logic        unit_first = 1'b0;
  logic [7:0]  unit_ended = '0;
  logic [63:0] unit_beats [$];
  bit          in_unit = 1'b0;
  int          unit_counts [6];
  int          data_sent = 0;
  int          data_discarded = 0;
  int          trailers_sent = 0;
  int          trailers_rode = 0;
  int          markers_sent = 0;
  bit          discarding [4];
  bit          block_lost [4];

  // drop the data words that the egress discarded ahead of this word
  function automatic void skip_discarded(input int stream, input bit any_data,
                                         input logic [63:0] value);
    while (discarding[stream] && expected[stream].size() != 0
           && expected[stream][0][65:64] == KIND_DATA
           && (any_data || expected[stream][0][63:0] != value)) begin
      void'(expected[stream].pop_front());
      data_discarded++;
      block_lost[stream] = 1'b1;
    end
  endfunction

  function automatic void take_data(input int stream, input logic [63:0] value, input int index,
                                    input bit first);
    logic [71:0] word;
    skip_discarded(stream, 1'b0, value);
    if (expected[stream].size() == 0) begin
      fail($sformatf("data beat %h on stream %0d with nothing written", value, stream));
      return;
    end
    word = expected[stream].pop_front();
    if (word[65:64] != KIND_DATA || word[63:0] != value)
      fail($sformatf("data beat %h on stream %0d, expected word %h", value, stream, word));
    else if (index == 0 && word[66] != first)
      fail($sformatf("stream %0d unit first flag %0d, word first flag %0d", stream, first,
                     word[66]));
    else if (index != 0 && word[66])
      fail($sformatf("data unit of stream %0d runs into the next block", stream));
    data_sent++;
  endfunction

  function automatic void take_trailer(input int stream, input logic [63:0] value);
    logic [71:0] word;
    skip_discarded(stream, 1'b1, 64'd0);
    if (expected[stream].size() == 0) begin
      fail($sformatf("trailer %h on stream %0d with nothing written", value, stream));
      return;
    end
    word = expected[stream].pop_front();
    if (word[65:64] != KIND_TRAILER)
      fail($sformatf("trailer %h on stream %0d, expected word %h", value, stream, word));
    else if (value[63:24] != word[63:24] || value[15:0] != word[15:0]
             || (value[23:16] != word[23:16] && !(block_lost[stream] && value[23:16] == ST_LINK)))
      fail($sformatf("trailer %h on stream %0d, written %h", value, stream, word[63:0]));
    block_lost[stream] = 1'b0;
    trailers_sent++;
  endfunction

  function automatic void take_marker(input int stream, input logic [7:0] ended);
    logic [71:0] word;
    skip_discarded(stream, 1'b1, 64'd0);
    discarding[stream] = 1'b0;
    block_lost[stream] = 1'b0;
    if (expected[stream].size() == 0) begin
      fail($sformatf("end-of-epoch unit on stream %0d with nothing written", stream));
      return;
    end
    word = expected[stream].pop_front();
    if (word[65:64] != KIND_EOE || word[7:0] != ended)
      fail($sformatf("end-of-epoch unit of epoch %0d on stream %0d, expected word %h", ended,
                     stream, word));
    markers_sent++;
  endfunction

  // A unit is judged at its end, when its last P beat is known to be the
  // check beat. Only the count and the trailer bit of the check beat are
  // read here, because the model's checker judges the CRC.
  function automatic void finish_unit();
    logic [63:0] check;
    int          payload;
    bit          rides;
    if (!in_unit)
      return;
    in_unit = 1'b0;
    if (unit_beats.size() == 0) begin
      fail($sformatf("unit type %0d without a check beat", unit_type));
      return;
    end
    check = unit_beats.pop_back();
    payload = unit_beats.size();
    rides = check[39];
    if (int'(check[38:32]) != payload)
      fail($sformatf("check beat %h counts %0d payload beats, %0d sent", check, check[38:32],
                     payload));
    if (unit_type < UNIT_DATA || unit_type > UNIT_RESYNC) begin
      fail($sformatf("unit type %0d", unit_type));
      return;
    end
    unit_counts[unit_type]++;
    case (unit_type)
      UNIT_DATA: begin
        if (payload - int'(rides) < 1 || payload - int'(rides) > 64)
          fail($sformatf("data unit of %0d data beats", payload - int'(rides)));
        for (int i = 0; i < payload - int'(rides); i++)
          take_data(unit_stream, unit_beats[i], i, unit_first);
        if (rides) begin
          take_trailer(unit_stream, unit_beats[payload - 1]);
          trailers_rode++;
        end
      end
      UNIT_TRAILER:
        if (payload != 1 || rides)
          fail($sformatf("trailer unit of %0d payload beats, trailer bit %0d", payload, rides));
        else
          take_trailer(unit_stream, unit_beats[0]);
      UNIT_EOE:
        if (payload != 0 || rides)
          fail($sformatf("end-of-epoch unit of %0d payload beats", payload));
        else
          take_marker(unit_stream, unit_ended);
      UNIT_CREDIT:
        if (payload != 1 || rides)
          fail($sformatf("credit unit of %0d payload beats", payload));
      default:
        if (payload != 0 || rides)
          fail($sformatf("resync unit of %0d payload beats", payload));
    endcase
  endfunction

  always @(posedge tx_clk) begin
    if (tx_reset) begin
      in_unit = 1'b0;
    end else begin
      case (frame)
        lzd_pkg::EGRESS_LANE_T:
          finish_unit();
        lzd_pkg::EGRESS_LANE_H: begin
          finish_unit();
          in_unit     = 1'b1;
          unit_type   = int'(beat[3:0]);
          unit_stream = int'(beat[5:4]);
          unit_first  = beat[6];
          unit_ended  = beat[39:32];
          unit_beats  = {};
        end
        lzd_pkg::EGRESS_LANE_P:
          if (!in_unit)
            fail("payload beat outside a unit");
          else
            unit_beats.push_back(beat);
        default:
          fail($sformatf("frame lane carries %h", frame));
      endcase
    end
  end

  // link drops
  task automatic link_drop();
    logic [7:0] old_epoch;
    old_epoch = epoch;
    @(negedge dec_clk);
    abort = 1'b1;
    link_flush = 1'b1;
    link_up = 1'b0;
    for (int n = 0; n < 4; n++) begin
      discarding[n] = 1'b1;
      to_write[n].push_back(eoe_word(old_epoch));
      hold_before[n].push_back(0);
      markers_put++;
    end
    #3;
    epoch = (epoch == 8'd255) ? 8'd1 : epoch + 1'b1;
    $display("[check] link drop at %0t ends epoch %0d", $time, old_epoch);
  endtask

  task automatic link_restore();
    #2000;
    abort = 1'b0;
    link_flush = 1'b0;
    #2000;
    link_up = 1'b1;
  endtask

  function automatic int words_outstanding();
    int total = 0;
    for (int n = 0; n < 4; n++)
      total += to_write[n].size() + expected[n].size();
    return total;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic wait_drained(input int limit_cycles);
    int waited = 0;
    while (words_outstanding() != 0 && waited < limit_cycles) begin
      wait_cycles(16);
      waited += 16;
    end
    if (words_outstanding() != 0)
      fail($sformatf("%0d words still outstanding after %0d cycles", words_outstanding(),
                     limit_cycles));
  endtask

  // tests
  initial begin
    int seed;
    int blocks;
    int drops;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("beats=%s", beat_path))
      beat_path = "beats.txt";
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 800;
    beat_file = $fopen(beat_path, "w");
    if (beat_file == 0) begin
      $display("[check] cannot write %s", beat_path);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("[check] seed %0d, %0d blocks, beats to %s", seed, blocks, beat_path);

    // leave reset with the link down, then bring it up
    wait_cycles(20);
    dec_reset = 1'b0;
    board_reset <= 1'b0;
    wait_cycles(4);
    tx_reset <= 1'b0;
    link_restore();
    granting = 1'b1;

    begin_test("random blocks with random grants and link drops");
    drops = 0;
    for (int b = 0; b < blocks; b++) begin
      queue_block($urandom_range(0, 3), random_block_words());
      if ($urandom_range(0, 7) == 0) begin
        stall_percent = $urandom_range(0, 1) ? 5 : 70;
        wait_cycles($urandom_range(50, 600));
      end
      if (b % (blocks / 4) == blocks / 8 && b > 0) begin
        wait_cycles($urandom_range(100, 1500));
        link_drop();
        drops++;
        link_restore();
      end
    end
    wait_drained(400_000);
    wait_cycles(400);
    end_test();

    begin_test("units and data words against what was written");
    for (int n = 0; n < 4; n++)
      if (expected[n].size() != 0 || to_write[n].size() != 0)
        fail($sformatf("stream %0d: %0d words not sent", n,
                       expected[n].size() + to_write[n].size()));
    if (data_sent + data_discarded != data_written)
      fail($sformatf("%0d data words sent and %0d discarded, %0d written", data_sent,
                     data_discarded, data_written));
    if (trailers_sent != trailers_written)
      fail($sformatf("%0d trailers sent, %0d written", trailers_sent, trailers_written));
    if (markers_sent != markers_put || unit_counts[UNIT_EOE] != markers_put)
      fail($sformatf("%0d end-of-epoch units, %0d markers written", unit_counts[UNIT_EOE],
                     markers_put));
    if (unit_counts[UNIT_RESYNC] != 1)
      fail($sformatf("%0d resync units after one reset", unit_counts[UNIT_RESYNC]));
    if (trailers_rode == 0 || unit_counts[UNIT_TRAILER] == 0)
      fail($sformatf("%0d trailers rode and %0d went alone, both kinds expected", trailers_rode,
                     unit_counts[UNIT_TRAILER]));
    if (drops == 0 || unit_counts[UNIT_CREDIT] < 10)
      fail($sformatf("%0d drops and %0d credit units", drops, unit_counts[UNIT_CREDIT]));
    $display("[check] written: %0d data words, %0d trailers, %0d markers in %0d drops",
             data_written, trailers_written, markers_put, drops);
    $display("[check] sent: %0d data words (%0d discarded), %0d trailers (%0d riding)",
             data_sent, data_discarded, trailers_sent, trailers_rode);
    $display("[check] units: %0d data, %0d trailer, %0d credit, %0d end-of-epoch, %0d resync",
             unit_counts[UNIT_DATA], unit_counts[UNIT_TRAILER], unit_counts[UNIT_CREDIT],
             unit_counts[UNIT_EOE], unit_counts[UNIT_RESYNC]);
    end_test();

    $fclose(beat_file);
    beat_file = 0;
    $display("[check] %0d beats captured, %0d grants sent", beats_captured, grants_sent);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("[check] time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
