// lzd_tx unit testbench

`timescale 1ns/1ps

module tb_lzd_tx;

  localparam logic [63:0] IDLE_FIRST = 64'hFFFF_FFFF_0000_FFFF;
  localparam logic [63:0] IDLE_SECOND = 64'h0000_FFFF_0000_0000;
  localparam int UNIT_DATA    = 1;
  localparam int UNIT_TRAILER = 2;
  localparam int UNIT_CREDIT  = 3;
  localparam int UNIT_EOE     = 4;
  localparam int UNIT_RESYNC  = 5;
  localparam int WINDOW_CYCLES = 4096;
  localparam logic [63:0] CLOCK_BEAT = 64'hFFFF_0000_FFFF_0000;
  localparam logic [3:0]  CLOCK_FRAME = 4'hA;
  localparam int CREDIT_GAP_MAX = 162;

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
  logic       output_flush = 1'b0;
  logic       credit_in = 1'b0;
  logic       flush_seen;
  logic       test_mode = 1'b0;
  logic       test_prbs = 1'b0;
  logic       pattern_active;
  logic       inject_poison = 1'b0;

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
    .output_flush(output_flush), .credit_in(credit_in), .test_mode(test_mode),
    .test_prbs(test_prbs), .inject_poison(inject_poison), .flush_seen(flush_seen),
    .beat(beat), .frame(frame), .grant_count(grant_count), .data_unit_count(data_unit_count),
    .pattern_active(pattern_active), .parity_errors_gray(parity_errors_gray),
    .poisoned_units_gray(poisoned_units_gray)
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
      $display("  ERROR at %0t: %s", $time, message);
  endfunction

  // check the scheduler's grant flag against the grants held
  // The flag is registered with the cycle's grant and unit start applied,
  // so it must equal "grants held" in every cycle out of reset.
  always @(posedge tx_clk) begin
    if (!tx_reset && !dut.unit_reset
        && dut.scheduler.have_grant !== (dut.scheduler.grant_count != dut.scheduler.data_units))
      fail($sformatf("grant flag %b with %0d grants held", dut.scheduler.have_grant,
                     16'(dut.scheduler.grant_count - dut.scheduler.data_units)));
  end

  task automatic begin_test(string name);
    test_name = name;
    test_errors_at_start = errors;
    $display("[tx] %s", name);
  endtask

  task automatic end_test();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("[tx] %s: passed", test_name);
    end else begin
      tests_failed++;
      $display("[tx] %s: FAILED (%0d errors)", test_name, errors - test_errors_at_start);
    end
  endtask

  // reference CRC-8, bit serial, polynomial 0x07
  function automatic logic [7:0] crc8_bytes(input logic [7:0] bytes [], input int count);
    logic [7:0] crc = 8'd0;
    for (int b = 0; b < count; b++)
      for (int i = 7; i >= 0; i--) begin
        logic feedback = crc[7] ^ bytes[b][i];
        crc = {crc[6:0], 1'b0};
        if (feedback)
          crc = crc ^ 8'h07;
      end
    return crc;
  endfunction

  function automatic logic [7:0] header_crc(input logic [63:0] header);
    logic [7:0] bytes [] = new[7];
    for (int b = 0; b < 7; b++)
      bytes[b] = header[8*b +: 8];
    return crc8_bytes(bytes, 7);
  endfunction

  // reference CRC-32, bit serial, reflected polynomial 0xEDB88320
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [63:0] value,
                                              input int count);
    for (int b = 0; b < count; b++)
      crc = crc32_byte(crc, value[8*b +: 8]);
    return crc;
  endfunction

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] value);
    logic [15:0] result = '0;
    for (int i = 15; i >= 0; i--)
      result[i] = value[i] ^ ((i == 15) ? 1'b0 : result[i+1]);
    return result;
  endfunction

  // word builders
  // Bit 71 is the parity of bits 70 to 0, so every word has even parity.
  function automatic logic [71:0] with_parity(input logic [70:0] word);
    return {^word, word};
  endfunction

  function automatic logic [71:0] data_word(input logic first, input logic [63:0] value,
                                            input int count);
    return with_parity({4'(count), first, 2'd0, value});
  endfunction

  function automatic logic [71:0] trailer_word(input logic [15:0] tag, input logic [7:0] status,
                                               input logic [31:0] length);
    return with_parity({4'd0, 1'b0, 2'd1, length, 8'd0, status, tag});
  endfunction

  function automatic logic [71:0] eoe_word(input logic [7:0] ended);
    return with_parity({4'd0, 1'b0, 2'd2, 56'd0, ended});
  endfunction

  // engine model: writes queued words into the output FIFOs
  logic [71:0] to_write [4][$];
  logic [71:0] expected [4][$];
  logic [15:0] markers_written [4];
  int          write_stall_percent = 20;
  int          block_serial = 0;
  logic [3:0]  bad_written = '0;
  int          bad_words [4];

  task automatic queue_block(input int stream, input int words);
    logic [15:0] tag = 16'(block_serial);
    block_serial++;
    for (int w = 0; w < words; w++)
      to_write[stream].push_back(data_word(w == 0, {16'(stream), tag, 32'(w)},
                                           (w == words - 1) ? 5 : 8));
    to_write[stream].push_back(trailer_word(tag, 8'(block_serial % 8), 32'(words * 8 - 3)));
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
          expected[n].push_back(word);
          if (^word) begin
            bad_written[n] = 1'b1;
            bad_words[n]++;
          end
          if (word[65:64] != 2'd0) begin
            markers_written[n] = markers_written[n] + 1'b1;
            marker_count_gray[n] <= to_gray(markers_written[n]);
          end
        end
        if (to_write[n].size() != 0 && $urandom_range(99) >= write_stall_percent) begin
          fifo_write[n]      <= 1'b1;
          fifo_write_data[n] <= to_write[n][0];
        end else begin
          fifo_write[n] <= 1'b0;
        end
      end
    end
  end

  // stream FIFO read counts
  // The counts clear 100 cycles after link_flush rises, later than the stream
  // FIFOs would, so at least one credit unit of every drop sees stale counts
  // that the egress must replace with zeros.
  logic [15:0] words_read_model [4];
  int          flush_cycles = 0;

  always @(posedge dec_clk) begin
    flush_cycles = link_flush ? flush_cycles + 1 : 0;
    for (int n = 0; n < 4; n++) begin
      if (flush_cycles > 100)
        words_read_model[n] = 16'd0;
      else if (link_up && !link_flush && $urandom_range(3) == 0)
        words_read_model[n] = words_read_model[n] + 1'b1;
      read_count_gray[n] <= to_gray(words_read_model[n]);
    end
  end

  // history of what the egress may have sampled
  localparam int HISTORY = 16;
  logic [15:0] count_history [HISTORY][4];
  logic        link_history [HISTORY];
  logic [7:0]  epoch_history [HISTORY];
  longint      cycle = 0;

  always @(posedge tx_clk) begin
    cycle++;
    for (int h = HISTORY - 1; h > 0; h--) begin
      count_history[h] = count_history[h-1];
      link_history[h]  = link_history[h-1];
      epoch_history[h] = epoch_history[h-1];
    end
    for (int n = 0; n < 4; n++)
      count_history[0][n] = words_read_model[n];
    link_history[0]  = link_up && !link_flush;
    epoch_history[0] = epoch;
  end

  // controller model for the credit line
  logic   controller_auto = 1'b0;
  int     controller_buffers = 6;
  int     controller_to_grant = 0;
  realtime controller_hold_until = 0;
  int     grants_effective = 0;
  realtime toggle_times [$];
  realtime buffer_free_times [$];
  realtime last_toggle = 0;

  task automatic toggle_credit();
    credit_in = !credit_in;
    last_toggle = $realtime;
  endtask

  always #9.1 begin
    if (controller_auto) begin
      while (buffer_free_times.size() != 0 && buffer_free_times[0] <= $realtime) begin
        void'(buffer_free_times.pop_front());
        controller_to_grant++;
      end
      if ($realtime >= controller_hold_until && controller_to_grant > 0
          && $realtime - last_toggle >= 45.0) begin
        toggle_credit();
        controller_to_grant--;
        grants_effective++;
        toggle_times.push_back($realtime);
      end
    end
  end

  // FIFO reads seen, for trimming after an engine reset
  int reads_seen [4];
  int observed [4];

  always @(posedge tx_clk) begin
    for (int n = 0; n < 4; n++)
      if (out_read[n] && out_valid[n])
        reads_seen[n]++;
  end

  // beat monitor
  int      unit_type = 0;
  int      unit_stream = 0;
  int      unit_beats = 0;
  logic    unit_first = 1'b0;
  logic    unit_link = 1'b0;
  logic [7:0]  unit_epoch = '0;
  logic [15:0] unit_grants = '0;
  logic    in_unit = 1'b0;
  logic    expect_resync = 1'b1;
  int      resync_count = 0;
  realtime resync_time = 0;
  int      data_units_since_resync = 0;
  int      credit_units = 0;
  int      credit_units_up = 0;
  longint  last_credit_cycle = -1;
  longint  credit_gap_max = 0;
  int      data_unit_log [$];
  int      unit_counts [6];
  logic [3:0] engine_flushed = '0;
  logic [3:0] discarding = '0;
  logic [3:0] block_lost = '0;
  int         words_discarded = 0;
  logic [15:0] last_header_grants = '0;

  // unit check state
  // A P beat is held until the next beat shows whether it was the unit's
  // check beat.
  logic [31:0] unit_crc = '0;
  logic        held_valid = 1'b0;
  logic [63:0] held_value = '0;
  logic        unit_rode = 1'b0;
  logic        unit_bad = 1'b0;
  longint      unit_header_cycle = 0;
  int          trailers_rode = 0;
  int          trailers_alone = 0;
  int          trailers_after_dry = 0;
  int          checks_passed = 0;

  // poison expectations
  // A request poisons the first unit whose header reaches the lanes at
  // least INJECT_LATENCY cycles after the toggle, or one that comes a cycle
  // earlier.
  localparam int INJECT_LATENCY = 7;
  logic   inject_pending = 1'b0;
  longint inject_cycle = 0;
  int     injected_hits = 0;
  logic   parity_poisoning = 1'b0;
  int     poisoned_seen = 0;
  int     parity_poisoned_seen = 0;
  int     last_poisoned_type = 0;
  int     inject_delay_min = 1000;
  int     inject_delay_max = 0;

  task automatic check_beat(input logic [63:0] value);
    logic [31:0] crc;
    logic        poisoned;
    crc = crc32_bytes(unit_crc, {32'd0, value[63:32]}, 4) ^ 32'hFFFF_FFFF;
    if (value[63:40] != 24'd0)
      fail($sformatf("check beat %h of unit type %0d has bits 63 to 40 set", value, unit_type));
    if (int'(value[38:32]) != unit_beats)
      fail($sformatf("check beat %h of unit type %0d counts %0d payload beats, %0d sent", value,
                     unit_type, value[38:32], unit_beats));
    if (value[39] != unit_rode)
      fail($sformatf("check beat %h of unit type %0d says trailer rides %0d, sent %0d", value,
                     unit_type, value[39], unit_rode));
    poisoned = 1'b0;
    if (value[31:0] == ~crc)
      poisoned = 1'b1;
    else if (value[31:0] != crc)
      fail($sformatf("check beat %h of unit type %0d carries CRC %h, expected %h", value,
                     unit_type, value[31:0], crc));
    else
      checks_passed++;

    if (poisoned) begin
      poisoned_seen++;
      last_poisoned_type = unit_type;
      if (parity_poisoning || bad_written != 4'd0) begin
        parity_poisoning = 1'b1;
        parity_poisoned_seen++;
      end else if (inject_pending) begin
        if (unit_header_cycle < inject_cycle + INJECT_LATENCY - 1)
          fail($sformatf("unit with header %0d cycles after the poison request is poisoned",
                         unit_header_cycle - inject_cycle));
        inject_pending = 1'b0;
        injected_hits++;
        if (unit_header_cycle - inject_cycle < inject_delay_min)
          inject_delay_min = int'(unit_header_cycle - inject_cycle);
        if (unit_header_cycle - inject_cycle > inject_delay_max)
          inject_delay_max = int'(unit_header_cycle - inject_cycle);
      end else
        fail($sformatf("unit type %0d poisoned with no request and no parity error", unit_type));
    end else begin
      if (parity_poisoning)
        fail($sformatf("unit type %0d not poisoned after a parity error", unit_type));
      if (unit_bad)
        fail($sformatf("unit type %0d carries a word with a parity error and is not poisoned",
                       unit_type));
      if (inject_pending && unit_header_cycle >= inject_cycle + INJECT_LATENCY)
        fail($sformatf("unit with header %0d cycles after the poison request is not poisoned",
                       unit_header_cycle - inject_cycle));
    end
  endtask

  task automatic finish_unit();
    int data_beats;
    if (!in_unit)
      return;
    in_unit = 1'b0;
    if (!held_valid)
      fail($sformatf("unit type %0d of stream %0d has no check beat", unit_type, unit_stream));
    else
      check_beat(held_value);
    held_valid = 1'b0;
    data_beats = unit_beats - int'(unit_rode);
    case (unit_type)
      UNIT_DATA: begin
        if (data_beats == 0)
          fail($sformatf("data unit of stream %0d without data", unit_stream));
        if (data_beats < 64 && !unit_rode && !engine_flushed[unit_stream]) begin
          if (expected[unit_stream].size() == 0
              || expected[unit_stream][0][65:64] == 2'd0)
            fail($sformatf("data unit of stream %0d stopped at %0d beats before a data word",
                           unit_stream, data_beats));
          else if (expected[unit_stream][0][65:64] == 2'd1)
            trailers_after_dry++;
        end
        data_unit_log.push_back(unit_stream);
      end
      UNIT_TRAILER, UNIT_CREDIT:
        if (unit_beats != 1)
          fail($sformatf("unit type %0d with %0d payload beats", unit_type, unit_beats));
      default:
        if (unit_beats != 0)
          fail($sformatf("unit type %0d with %0d payload beats", unit_type, unit_beats));
    endcase
  endtask

  task automatic start_unit(input logic [63:0] header);
    logic [7:0] check;
    int type_code = int'(header[3:0]);
    unit_stream = int'(header[5:4]);
    unit_first  = header[6];
    unit_link   = header[7];
    unit_epoch  = header[15:8];
    unit_grants = header[31:16];
    unit_beats  = 0;
    unit_type   = type_code;
    in_unit     = 1'b1;
    unit_crc    = crc32_bytes(32'hFFFF_FFFF, header, 8);
    held_valid  = 1'b0;
    unit_rode   = 1'b0;
    unit_bad    = 1'b0;
    unit_header_cycle = cycle;

    check = header_crc(header);
    if (check != header[63:56])
      fail($sformatf("header %h carries CRC %h, expected %h", header, header[63:56], check));
    if (header[55:40] != 16'd0)
      fail($sformatf("header %h has reserved bits set", header));
    if (type_code < UNIT_DATA || type_code > UNIT_RESYNC) begin
      fail($sformatf("header %h has unit type %0d", header, type_code));
      in_unit = 1'b0;
      return;
    end
    unit_counts[type_code]++;
    if (type_code != UNIT_EOE && header[39:32] != 8'd0)
      fail($sformatf("header %h has an ended epoch outside end-of-epoch", header));
    if (type_code != UNIT_DATA && unit_first)
      fail($sformatf("header %h has first-of-block outside a data unit", header));
    if ((type_code == UNIT_CREDIT || type_code == UNIT_RESYNC) && unit_stream != 0)
      fail($sformatf("header %h has a stream on a link unit", header));

    if (expect_resync && type_code != UNIT_RESYNC)
      fail($sformatf("unit type %0d sent before the resync unit", type_code));
    if (!expect_resync && type_code == UNIT_RESYNC)
      fail("resync unit sent without a reset");

    // grant count against the controller
    if (controller_auto && type_code != UNIT_RESYNC) begin
      int old_toggles = 0;
      foreach (toggle_times[i])
        if (toggle_times[i] < $realtime - 100.0)
          old_toggles++;
      if (int'(unit_grants) > grants_effective)
        fail($sformatf("header counts %0d grants, controller sent %0d", unit_grants,
                       grants_effective));
      if (int'(unit_grants) < old_toggles)
        fail($sformatf("header counts %0d grants, %0d were sent long before", unit_grants,
                       old_toggles));
    end
    last_header_grants = unit_grants;

    // link state against its recent history
    begin
      logic link_stable = 1'b1;
      for (int h = 1; h < HISTORY; h++)
        if (link_history[h] != link_history[0] || epoch_history[h] != epoch_history[0])
          link_stable = 1'b0;
      if (link_stable && unit_link != link_history[0])
        fail($sformatf("header link bit %0d, link state %0d", unit_link, link_history[0]));
      if (link_stable && unit_link && unit_epoch != epoch_history[0])
        fail($sformatf("header epoch %0d, link epoch %0d", unit_epoch, epoch_history[0]));
    end

    case (type_code)
      UNIT_RESYNC: begin
        expect_resync = 1'b0;
        resync_count++;
        resync_time = $realtime;
        data_units_since_resync = 0;
        if (unit_grants != 16'd0)
          fail($sformatf("resync unit counts %0d grants", unit_grants));
        if (controller_auto) begin
          controller_to_grant = 0;
          buffer_free_times.delete();
          toggle_times.delete();
          grants_effective = 0;
          controller_hold_until = $realtime + 40000.0;
          controller_to_grant = controller_buffers;
        end
      end
      UNIT_CREDIT: begin
        if (last_credit_cycle >= 0) begin
          longint gap = cycle - last_credit_cycle;
          if (gap > credit_gap_max)
            credit_gap_max = gap;
          if (gap > CREDIT_GAP_MAX || gap < 96)
            fail($sformatf("credit units %0d beats apart", gap));
        end
        last_credit_cycle = cycle;
        credit_units++;
        if (unit_link)
          credit_units_up++;
      end
      UNIT_DATA: begin
        data_units_since_resync++;
        if (controller_auto && data_units_since_resync > grants_effective)
          fail($sformatf("data unit %0d sent on %0d grants", data_units_since_resync,
                         grants_effective));
        if (controller_auto)
          buffer_free_times.push_back($realtime + 300.0);
      end
      UNIT_EOE: begin
        if (discarding[unit_stream]) begin
          while (expected[unit_stream].size() != 0 && expected[unit_stream][0][65:64] != 2'd2) begin
            void'(expected[unit_stream].pop_front());
            observed[unit_stream]++;
            words_discarded++;
          end
          discarding[unit_stream] = 1'b0;
        end
        block_lost[unit_stream] = 1'b0;
        if (expected[unit_stream].size() == 0)
          fail($sformatf("end-of-epoch unit on stream %0d with nothing written", unit_stream));
        else begin
          logic [71:0] word = expected[unit_stream].pop_front();
          observed[unit_stream]++;
          if (^word)
            unit_bad = 1'b1;
          if (word[65:64] != 2'd2)
            fail($sformatf("end-of-epoch unit on stream %0d, expected word %h", unit_stream, word));
          else if (header[39:32] != word[7:0])
            fail($sformatf("end-of-epoch unit ends epoch %0d, expected %0d", header[39:32],
                           word[7:0]));
          engine_flushed[unit_stream] = 1'b0;
        end
      end
      default: ;
    endcase
  endtask

  // drop the words that the egress discarded ahead of a beat
  task automatic skip_discarded(input int stream, input logic [63:0] value, input bit trailer);
    while (discarding[stream] && expected[stream].size() != 0
           && expected[stream][0][65:64] == 2'd0
           && (trailer || expected[stream][0][63:0] != value)) begin
      void'(expected[stream].pop_front());
      observed[stream]++;
      words_discarded++;
      block_lost[stream] = 1'b1;
    end
  endtask

  task automatic take_trailer(input logic [63:0] value);
    skip_discarded(unit_stream, value, 1'b1);
    if (expected[unit_stream].size() == 0)
      fail($sformatf("trailer on stream %0d with nothing written", unit_stream));
    else begin
      if (block_lost[unit_stream] && value[23:16] == 8'd1)
        value[23:16] = expected[unit_stream][0][23:16];
      else if (block_lost[unit_stream])
        fail($sformatf("trailer %h on stream %0d after discarded data is not LINK", value,
                       unit_stream));
      begin
        logic [71:0] word = expected[unit_stream].pop_front();
        observed[unit_stream]++;
        if (^word)
          unit_bad = 1'b1;
        if (word[65:64] != 2'd1 || word[63:0] != value)
          fail($sformatf("trailer %h on stream %0d, expected word %h", value, unit_stream, word));
      end
      engine_flushed[unit_stream] = 1'b0;
      block_lost[unit_stream] = 1'b0;
    end
  endtask

  task automatic payload_beat(input logic [63:0] value);
    unit_beats++;
    unit_crc = crc32_bytes(unit_crc, value, 8);
    case (unit_type)
      UNIT_DATA: begin
        if (unit_rode)
          fail($sformatf("data unit of stream %0d goes on after its trailer", unit_stream));
        else if (unit_beats > 64 && (expected[unit_stream].size() == 0
                                      || expected[unit_stream][0][65:64] != 2'd1))
          fail($sformatf("data unit of stream %0d longer than 64 data beats", unit_stream));
        skip_discarded(unit_stream, value, 1'b0);
        if (expected[unit_stream].size() == 0)
          fail($sformatf("data beat %h on stream %0d with nothing written", value, unit_stream));
        else if (expected[unit_stream][0][65:64] == 2'd1 && unit_beats > 1) begin
          unit_rode = 1'b1;
          trailers_rode++;
          take_trailer(value);
        end else begin
          logic [71:0] word = expected[unit_stream].pop_front();
          observed[unit_stream]++;
          if (^word)
            unit_bad = 1'b1;
          if (word[65:64] != 2'd0)
            fail($sformatf("data beat on stream %0d, expected marker %h", unit_stream, word));
          else if (word[63:0] != value)
            fail($sformatf("data beat %h on stream %0d, expected %h", value, unit_stream,
                           word[63:0]));
          if (unit_beats == 1 && word[66] != unit_first)
            fail($sformatf("first-of-block %0d on stream %0d, first word flag %0d", unit_first,
                           unit_stream, word[66]));
          if (unit_beats > 1 && word[66])
            fail($sformatf("data unit of stream %0d runs into the next block", unit_stream));
        end
      end
      UNIT_TRAILER: begin
        trailers_alone++;
        take_trailer(value);
      end
      UNIT_CREDIT: begin
        for (int n = 0; n < 4; n++) begin
          logic [15:0] count = value[16*n +: 16];
          if (!unit_link && count != 16'd0)
            fail($sformatf("credit unit with link down counts %0d on stream %0d", count, n));
          if (unit_link) begin
            if (count > count_history[0][n] || count < count_history[HISTORY-1][n])
              fail($sformatf("credit count %0d on stream %0d outside %0d to %0d", count, n,
                             count_history[HISTORY-1][n], count_history[0][n]));
          end
        end
      end
      default:
        fail($sformatf("payload beat in unit type %0d", unit_type));
    endcase
  endtask

  // PRBS-7 written out from its recurrence, s[0] to s[6] set
  logic prbs_sequence [254];

  function automatic void make_sequence();
    for (int n = 0; n < 254; n++)
      prbs_sequence[n] = (n < 7) ? 1'b1 : prbs_sequence[n-6] ^ prbs_sequence[n-7];
  endfunction

  function automatic logic lane_bit(input int lane, input int m, input int t);
    return prbs_sequence[(4 * m + t + 8 * lane) % 127];
  endfunction

  // pattern monitor
  // A beat is a pattern beat when pattern_active was set four cycles
  // before the monitor sees it. Clock beats and PRBS-7 beats may follow each
  // other, and PRBS-7 must start from m = 0 after every clock beat.
  logic [2:0] active_history = '0;
  logic [3:0] last_frame = lzd_pkg::EGRESS_LANE_T;
  logic       pattern_on = 1'b0;
  int         pattern_starts = 0;
  int         pattern_ends = 0;
  int         clock_beats = 0;
  int         prbs_beats = 0;
  int         prbs_starts = 0;
  int         prbs_index = -1;
  int         last_kind = -1;
  longint     kind_change_cycle = 0;
  longint     pattern_start_cycle = 0;
  int         resyncs_at_pattern = 0;
  int         markers_at_pattern = 0;
  int         outstanding_at_pattern = 0;

  task automatic pattern_beat(input logic [63:0] value, input logic [3:0] lanes);
    int kind;
    if (!pattern_on) begin
      pattern_on = 1'b1;
      pattern_starts++;
      pattern_start_cycle = cycle;
      resyncs_at_pattern = resync_count;
      markers_at_pattern = unit_counts[UNIT_EOE];
      outstanding_at_pattern = words_outstanding();
      if (in_unit)
        fail($sformatf("pattern started inside a unit of type %0d after %0d payload beats",
                       unit_type, unit_beats));
      if (last_frame != lzd_pkg::EGRESS_LANE_T)
        fail($sformatf("pattern follows frame code %h, not an idle beat", last_frame));
      in_unit = 1'b0;
      held_valid = 1'b0;
      expect_resync = 1'b1;
      last_credit_cycle = -1;
    end

    if (value == CLOCK_BEAT && lanes == CLOCK_FRAME) begin
      kind = 0;
      clock_beats++;
      prbs_index = -1;
    end else begin
      int m = prbs_index + 1;
      kind = 1;
      for (int k = 0; k < 17; k++)
        for (int t = 0; t < 4; t++) begin
          logic got = (k < 16) ? value[16*t + k] : lanes[t];
          if (got != lane_bit(k, m, t)) begin
            fail($sformatf("PRBS-7 beat %0d: lane %0d bit time %0d is %0d (beat %h, frame %h)",
                           m, k, t, got, value, lanes));
            k = 17;
            break;
          end
        end
      if (m == 0)
        prbs_starts++;
      prbs_index = m;
      prbs_beats++;
    end
    if (kind != last_kind)
      kind_change_cycle = cycle;
    last_kind = kind;
  endtask

  // idle order and reset beats
  // The lanes are 0 in every cycle of a tx_clk reset. After it the output
  // pipeline refills with beats of frame code 0x0, which carry no data and
  // end at the first idle beat. That beat carries 0xD, and from then on the
  // idle beats alternate 0xD and 0x4 whatever comes between them, a test
  // pattern included. The monitor can see the reset at the edge that
  // asserts it, ahead of the output register, so the lanes are checked from
  // the second cycle of a reset.
  logic        reset_before = 1'b1;
  logic [63:0] idle_next = IDLE_FIRST;
  logic        reset_beats_allowed = 1'b1;
  logic        first_idle_pending = 1'b1;
  logic        idle_after_pattern = 1'b0;
  int          idle_checks = 0;
  int          idle_checks_after_reset = 0;
  int          idle_checks_after_pattern = 0;
  int          reset_beats_seen = 0;

  task automatic idle_beat(input logic [63:0] value);
    if (value != IDLE_FIRST && value != IDLE_SECOND) begin
      fail($sformatf("idle beat carries %h", value));
      return;
    end
    if (value != idle_next && first_idle_pending)
      fail($sformatf("idle beat %h first after a reset, where the alternation calls for %h", value,
                     idle_next));
    else if (value != idle_next && idle_after_pattern)
      fail($sformatf("idle beat %h first after a pattern, where the alternation calls for %h", value,
                     idle_next));
    else if (value != idle_next)
      fail($sformatf("idle beat %h where the alternation calls for %h", value, idle_next));
    idle_checks++;
    if (first_idle_pending)
      idle_checks_after_reset++;
    if (idle_after_pattern)
      idle_checks_after_pattern++;
    idle_next = (value == IDLE_FIRST) ? IDLE_SECOND : IDLE_FIRST;
    reset_beats_allowed = 1'b0;
    first_idle_pending = 1'b0;
    idle_after_pattern = 1'b0;
  endtask

  task automatic reset_beat(input logic [63:0] value);
    reset_beats_seen++;
    if (!reset_beats_allowed)
      fail("frame lane carries 0 after the first idle beat since the reset");
    else if (value != 64'd0)
      fail($sformatf("beat of frame code 0 carries %h", value));
  endtask

  always @(posedge tx_clk) begin
    if (tx_reset) begin
      if (reset_before && (beat !== 64'd0 || frame !== 4'd0))
        fail($sformatf("lanes carry frame %h and beat %h in reset", frame, beat));
      reset_beats_allowed = 1'b1;
      first_idle_pending = 1'b1;
      idle_after_pattern = 1'b0;
      idle_next = IDLE_FIRST;
      in_unit = 1'b0;
      held_valid = 1'b0;
      parity_poisoning = 1'b0;
      bad_written = '0;
      last_frame = lzd_pkg::EGRESS_LANE_T;
      expect_resync = 1'b1;
      last_credit_cycle = -1;
      if (pattern_on)
        pattern_ends++;
      active_history = '0;
      pattern_on = 1'b0;
      prbs_index = -1;
      last_kind = -1;
    end else if (active_history[2]) begin
      pattern_beat(beat, frame);
      active_history = {active_history[1:0], pattern_active};
    end else begin
      if (pattern_on) begin
        pattern_on = 1'b0;
        pattern_ends++;
        prbs_index = -1;
        last_kind = -1;
        idle_after_pattern = 1'b1;
      end
      active_history = {active_history[1:0], pattern_active};
      last_frame = frame;
      if (frame[0] != frame[1] || frame[2] != frame[3])
        fail($sformatf("frame lane %h changes inside a bit pair", frame));
      case (frame)
        lzd_pkg::EGRESS_LANE_T: begin
          idle_beat(beat);
          finish_unit();
        end
        4'h0: begin
          reset_beat(beat);
          finish_unit();
        end
        lzd_pkg::EGRESS_LANE_H: begin
          finish_unit();
          start_unit(beat);
        end
        lzd_pkg::EGRESS_LANE_P: begin
          if (!in_unit)
            fail("payload beat outside a unit");
          else begin
            if (held_valid)
              payload_beat(held_value);
            held_value = beat;
            held_valid = 1'b1;
          end
        end
        default:
          fail($sformatf("frame lane carries %h", frame));
      endcase
    end
    reset_before = tx_reset;
  end

  // error counters
  // Every counter must move by at most one step of its Gray code a cycle.
  logic [3:0][7:0] parity_gray_previous = '0;
  logic [15:0]     poisoned_gray_previous = '0;

  function automatic int bits_set(input logic [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(value[i]);
    return count;
  endfunction

  always @(posedge tx_clk) begin
    if (!board_reset) begin
      for (int n = 0; n < 4; n++) begin
        logic [15:0] step;
        step = from_gray(16'(parity_errors_gray[n])) - from_gray(16'(parity_gray_previous[n]));
        if (bits_set(16'(parity_errors_gray[n] ^ parity_gray_previous[n])) > 1 || step[15:8] != 0
            || step[7:0] > 1)
          fail($sformatf("parity error count of FIFO %0d went from Gray %h to %h", n,
                         parity_gray_previous[n], parity_errors_gray[n]));
      end
      if (bits_set(poisoned_units_gray ^ poisoned_gray_previous) > 1
          || from_gray(poisoned_units_gray) - from_gray(poisoned_gray_previous) > 1)
        fail($sformatf("poisoned unit count went from Gray %h to %h", poisoned_gray_previous,
                       poisoned_units_gray));
    end
    parity_gray_previous   = parity_errors_gray;
    poisoned_gray_previous = poisoned_units_gray;
  end

  function automatic int parity_count(input int n);
    return int'(from_gray(16'(parity_errors_gray[n])));
  endfunction

  function automatic int poisoned_count();
    return int'(from_gray(poisoned_units_gray));
  endfunction

  task automatic request_poison();
    @(posedge tx_clk);
    inject_poison = !inject_poison;
    inject_pending = 1'b1;
    inject_cycle = cycle;
  endtask

  // wait and count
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

  task automatic reset_egress(input int cycles);
    @(posedge tx_clk);
    tx_reset <= 1'b1;
    wait_cycles(2);
    for (int n = 0; n < 4; n++) begin
      expected[n].delete();
      observed[n] = 0;
      reads_seen[n] = 0;
    end
    wait_cycles(cycles);
    tx_reset <= 1'b0;
  endtask

  function automatic int words_outstanding();
    int total = 0;
    for (int n = 0; n < 4; n++)
      total += to_write[n].size() + expected[n].size();
    return total;
  endfunction

  task automatic wait_resync();
    int waited = 0;
    int count_before = resync_count;
    while (resync_count == count_before && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (resync_count == count_before)
      fail("no resync unit after the reset");
  endtask

  task automatic link_drop();
    logic [7:0] old_epoch = epoch;
    link_flush = 1'b1;
    link_up = 1'b0;
    #3;
    epoch = (epoch == 8'd255) ? 8'd1 : epoch + 1'b1;
    for (int n = 0; n < 4; n++)
      to_write[n].push_back(eoe_word(old_epoch));
  endtask

  task automatic select_mode(input logic test, input logic prbs);
    @(posedge tx_clk);
    test_mode <= test;
    test_prbs <= prbs;
  endtask

  task automatic wait_pattern(input int limit_cycles);
    int waited = 0;
    while (!pattern_on && waited < limit_cycles) begin
      wait_cycles(1);
      waited++;
    end
    if (!pattern_on)
      fail($sformatf("no pattern %0d cycles into the test mode", limit_cycles));
  endtask

  task automatic link_restore();
    #1000;
    link_flush = 1'b0;
    #2000;
    link_up = 1'b1;
  endtask

  // tests
  initial begin
    int previous;
    longint drop_cycle;
    logic [15:0] grants_before;

    $timeformat(-9, 1, " ns", 12);
    $display("[tx] checking the reference CRC-8");
    begin
      logic [7:0] check_bytes [] = new[9];
      logic [7:0] header_bytes [] = '{8'h25, 8'h03, 8'h10, 8'h20, 8'h00, 8'h00, 8'h00};
      for (int i = 0; i < 9; i++)
        check_bytes[i] = 8'(8'h31 + i);
      if (crc8_bytes(check_bytes, 9) != 8'hF4 || crc8_bytes(header_bytes, 7) != 8'h8C) begin
        $display("[tx] reference CRC-8 is wrong");
        $display("0 passed, 1 failed");
        $finish;
      end
    end

    $display("[tx] checking the reference CRC-32");
    if ((crc32_bytes(crc32_bytes(32'hFFFF_FFFF, 64'h3837_3635_3433_3231, 8), 64'h39, 1)
         ^ 32'hFFFF_FFFF) != 32'hCBF4_3926) begin
      $display("[tx] reference CRC-32 is wrong");
      $display("0 passed, 1 failed");
      $finish;
    end

    $display("[tx] checking the reference PRBS-7");
    make_sequence();
    begin
      bit           good = 1'b1;
      int           ones = 0;
      logic [127:0] states_seen = '0;
      for (int n = 0; n < 127; n++) begin
        logic [6:0] state;
        for (int i = 0; i < 7; i++)
          state[i] = prbs_sequence[n + i];
        if (state == 7'd0 || states_seen[state] || prbs_sequence[n + 127] != prbs_sequence[n])
          good = 1'b0;
        states_seen[state] = 1'b1;
        ones += int'(prbs_sequence[n]);
      end
      for (int n = 7; n < 13; n++)
        if (prbs_sequence[n])
          good = 1'b0;
      if (ones != 64 || !prbs_sequence[13])
        good = 1'b0;

      // compare beats 0, 1, 2 and 126 with pattern_beat() of model/lzdmodel/prbs.py
      for (int i = 0; i < 4; i++) begin
        int          m;
        logic [67:0] model_beat;
        logic [67:0] bench_beat;
        m = (i == 3) ? 126 : i;
        model_beat = (i == 0) ? {4'hF, 64'h8DED_6C91_C2F9_5CD1}
                   : (i == 1) ? {4'h3, 64'h9E28_6081_FD53_3BA5}
                   : (i == 2) ? {4'h0, 64'hC6F6_B648_E17C_AE68}
                   :            {4'hA, 64'h3C50_C103_FAA6_774B};
        for (int t = 0; t < 4; t++) begin
          for (int k = 0; k < 16; k++)
            bench_beat[16*t + k] = lane_bit(k, m, t);
          bench_beat[64 + t] = lane_bit(16, m, t);
        end
        if (bench_beat != model_beat)
          good = 1'b0;
      end
      if (!good) begin
        $display("[tx] reference PRBS-7 is wrong");
        $display("0 passed, 1 failed");
        $finish;
      end
    end

    wait_cycles(20);
    dec_reset = 1'b0;
    board_reset <= 1'b0;
    wait_cycles(4);
    tx_reset <= 1'b0;

    begin_test("resync first, then idle credit units with the link down");
    wait_resync();
    wait_cycles(400);
    if (credit_units < 5)
      fail($sformatf("only %0d credit units in 400 cycles", credit_units));
    if (unit_counts[UNIT_RESYNC] != 1)
      fail($sformatf("%0d resync units", unit_counts[UNIT_RESYNC]));
    end_test();

    begin_test("credit units follow the link and the read counts");
    link_restore();
    previous = credit_units_up;
    wait_cycles(1000);
    if (credit_units_up - previous < 10)
      fail($sformatf("only %0d credit units with the link up", credit_units_up - previous));
    end_test();

    begin_test("small blocks on every stream with grants");
    controller_auto = 1'b1;
    controller_hold_until = resync_time + 40000.0;
    controller_to_grant = controller_buffers;
    queue_block(0, 1);
    queue_block(1, 5);
    queue_block(2, 8);
    queue_block(3, 63);
    queue_block(0, 64);
    queue_block(1, 65);
    queue_block(2, 2);
    queue_block(3, 130);
    wait_drained(20000);
    end_test();

    begin_test("trailers ride in the unit with the block's last data");
    reset_egress(10);
    wait_resync();
    begin
      int rode_before;
      int alone_before;
      int sizes [8] = '{1, 5, 12, 63, 64, 65, 128, 130};
      rode_before = trailers_rode;
      alone_before = trailers_alone;
      for (int n = 0; n < 4; n++) begin
        queue_block(n, sizes[n]);
        queue_block(n, sizes[7 - n]);
      end
      wait_drained(40000 / 8 + 20000);
      $display("[tx] %0d trailers rode, %0d went alone", trailers_rode - rode_before,
               trailers_alone - alone_before);
      if (trailers_rode - rode_before != 8 || trailers_alone != alone_before)
        fail($sformatf("%0d of 8 trailers rode with the blocks' data in the FIFOs",
                       trailers_rode - rode_before));
    end
    end_test();

    begin_test("round robin over four backlogged streams");
    reset_egress(10);
    wait_resync();
    for (int n = 0; n < 4; n++)
      queue_block(n, 256);
    wait_drained(40000 / 8 + 20000);
    if (data_unit_log.size() < 16)
      fail($sformatf("only %0d data units", data_unit_log.size()));
    else
      for (int i = 0; i < 16; i++)
        if (data_unit_log[data_unit_log.size() - 16 + i] != i % 4)
          fail($sformatf("data unit %0d went to stream %0d", i,
                         data_unit_log[data_unit_log.size() - 16 + i]));
    end_test();

    begin_test("end-of-epoch unit needs no grant, data waits for one");
    reset_egress(10);
    wait_resync();
    previous = unit_counts[UNIT_DATA];
    to_write[2].push_back(eoe_word(8'h5A));
    queue_block(1, 3);
    wait_cycles(2000);
    if (expected[2].size() != 0 || to_write[2].size() != 0)
      fail("end-of-epoch word still queued without grants");
    if (unit_counts[UNIT_DATA] != previous)
      fail("data unit sent without a grant");
    wait_drained(40000 / 8 + 2000);
    end_test();

    begin_test("trailer after the last grant, next block waits");
    controller_auto = 1'b0;
    wait_cycles(200);
    reset_egress(10);
    wait_resync();
    wait_cycles(WINDOW_CYCLES + 20);
    toggle_credit();
    wait_cycles(20);
    if (grant_count != 16'd1)
      fail($sformatf("grant count %0d after one toggle", grant_count));
    queue_block(0, 10);
    queue_block(0, 3);
    wait_cycles(1000);
    if (expected[0].size() != 4 || to_write[0].size() != 0)
      fail($sformatf("%0d words left on stream 0, expected the 4 of the second block",
                     expected[0].size() + to_write[0].size()));
    toggle_credit();
    wait_drained(1000);
    end_test();

    begin_test("glitches on the credit line count nothing");
    grants_before = grant_count;
    #2.3 credit_in = !credit_in;
    #5 credit_in = !credit_in;
    wait_cycles(30);
    if (grant_count != grants_before)
      fail($sformatf("glitch counted: %0d grants, %0d previous", grant_count, grants_before));
    toggle_credit();
    wait_cycles(30);
    if (grant_count != grants_before + 1)
      fail($sformatf("toggle counted as %0d grants", grant_count - grants_before));
    #3.1 credit_in = !credit_in;
    #6 credit_in = !credit_in;
    wait_cycles(30);
    if (grant_count != grants_before + 1)
      fail("glitch on the high level counted");
    end_test();

    begin_test("no phantom grant at reset with the line high");
    if (!credit_in)
      toggle_credit();
    wait_cycles(30);
    reset_egress(20);
    if (grant_count != 16'd0)
      fail($sformatf("grant count %0d after reset", grant_count));
    wait_resync();
    wait_cycles(WINDOW_CYCLES + 100);
    if (grant_count != 16'd0)
      fail($sformatf("phantom grant: count %0d with the line held high", grant_count));
    toggle_credit();
    wait_cycles(20);
    if (grant_count != 16'd1)
      fail($sformatf("grant count %0d after the first toggle", grant_count));
    end_test();

    begin_test("credit line ignored for 4,096 cycles after the resync unit");
    reset_egress(10);
    wait_resync();
    wait_cycles(50);
    for (int i = 0; i < 3; i++) begin
      toggle_credit();
      wait_cycles(10);
    end
    wait_cycles(WINDOW_CYCLES - 200);
    if (grant_count != 16'd0)
      fail($sformatf("%0d grants counted inside the window", grant_count));
    wait_cycles(300);
    if (grant_count != 16'd0)
      fail($sformatf("%0d grants counted at the end of the window", grant_count));
    toggle_credit();
    wait_cycles(20);
    if (grant_count != 16'd1)
      fail($sformatf("grant count %0d after the window", grant_count));
    // toggle at the edge of the window: 4,090 cycles after the resync beat
    reset_egress(10);
    wait_resync();
    wait_cycles(WINDOW_CYCLES - 12);
    toggle_credit();
    wait_cycles(40);
    if (grant_count != 16'd0)
      fail($sformatf("toggle just inside the window counted as %0d", grant_count));
    end_test();

    begin_test("link drop: end-of-epoch units, zero counts, new epoch");
    reset_egress(10);
    controller_auto = 1'b1;
    wait_resync();
    for (int n = 0; n < 4; n++)
      queue_block(n, 20 + 30 * n);
    wait_cycles(200);
    link_drop();
    previous = credit_units;
    wait_cycles(600);
    if (credit_units - previous < 5)
      fail("credit units stopped during the drop");
    link_restore();
    previous = credit_units_up;
    wait_drained(40000 / 8 + 4000);
    wait_cycles(500);
    if (credit_units_up - previous < 3)
      fail("no credit units with the link up in the new epoch");
    end_test();

    begin_test("drop with full output FIFOs and no grants");
    controller_auto = 1'b0;
    for (int n = 0; n < 4; n++) begin
      queue_block(n, 600);
      queue_block(n, 600);
    end
    wait_cycles(6000);
    if (fifo_full != 4'hF)
      fail($sformatf("output FIFOs %b not all full without grants", fifo_full));
    previous = unit_counts[UNIT_DATA];
    engine_flushed = 4'hF;
    discarding = 4'hF;
    words_discarded = 0;
    abort = 1'b1;
    link_drop();
    wait_drained(3000);
    $display("[tx] %0d words discarded, %0d data units sent in the drop", words_discarded,
             unit_counts[UNIT_DATA] - previous);
    if (unit_counts[UNIT_DATA] != previous)
      fail("data unit sent without a grant in the drop");
    if (words_discarded < 4 * 512)
      fail($sformatf("only %0d words discarded", words_discarded));
    abort = 1'b0;
    link_restore();
    controller_auto = 1'b1;
    end_test();

    begin_test("egress reset in mid-traffic");
    for (int n = 0; n < 4; n++)
      for (int b = 0; b < 6; b++)
        queue_block(n, 1 + $urandom_range(150));
    wait_cycles(1500);
    reset_egress(10);
    wait_resync();
    wait_drained(40000 / 8 + 30000);
    end_test();

    begin_test("engine reset in mid-traffic");
    for (int n = 0; n < 4; n++)
      for (int b = 0; b < 6; b++)
        queue_block(n, 1 + $urandom_range(150));
    wait_cycles(800);
    @(posedge dec_clk);
    dec_reset = 1'b1;
    wait_cycles(3);
    for (int n = 0; n < 4; n++) begin
      int keep;
      keep = reads_seen[n] - observed[n];
      to_write[n].delete();
      while (expected[n].size() > keep)
        void'(expected[n].pop_back());
      engine_flushed[n] = 1'b1;
      to_write[n].push_back(eoe_word(epoch));
    end
    repeat (5) @(posedge dec_clk);
    dec_reset = 1'b0;
    for (int n = 0; n < 4; n++)
      for (int b = 0; b < 3; b++)
        queue_block(n, 1 + $urandom_range(40));
    wait_drained(30000);
    end_test();

    begin_test("random traffic with stalls");
    write_stall_percent = 50;
    for (int n = 0; n < 4; n++)
      for (int b = 0; b < 25; b++)
        queue_block(n, 1 + $urandom_range(200));
    wait_drained(200000);
    end_test();

    begin_test("pattern after 8 cycles of link_flush, no marker owed without abort");
    controller_auto = 1'b0;
    write_stall_percent = 20;
    reset_egress(10);
    wait_resync();
    wait_cycles(WINDOW_CYCLES + 20);
    for (int i = 0; i < 3; i++) begin
      toggle_credit();
      wait_cycles(10);
    end
    queue_block(0, 10);
    wait_drained(2000);
    if (grant_count != 16'd3 || data_unit_count != 16'd1)
      fail($sformatf("%0d grants and %0d data units before the test mode", grant_count,
                     data_unit_count));
    select_mode(1'b1, 1'b0);
    wait_cycles(300);
    if (pattern_active || pattern_on)
      fail("pattern with link_flush low");
    @(posedge tx_clk);
    link_flush <= 1'b1;
    wait_cycles(5);
    link_flush <= 1'b0;
    wait_cycles(100);
    if (pattern_active || pattern_on)
      fail("pattern after 5 cycles of link_flush");
    @(posedge tx_clk);
    link_flush <= 1'b1;
    link_up    <= 1'b0;
    begin
      int waited;
      waited = 0;
      while (!pattern_active && waited < 200) begin
        @(posedge tx_clk);
        waited++;
      end
      $display("[tx] pattern_active %0d cycles after link_flush", waited);
      if (waited < 11)
        fail($sformatf("pattern_active %0d cycles after link_flush, 11 at the earliest", waited));
      if (!pattern_active)
        fail("no pattern 200 cycles after link_flush");
    end
    wait_cycles(200);
    if (clock_beats < 190 || prbs_beats != 0)
      fail($sformatf("%0d clock beats and %0d PRBS-7 beats in 200 cycles", clock_beats,
                     prbs_beats));
    if (grant_count != 16'd0 || data_unit_count != 16'd0)
      fail($sformatf("%0d grants and %0d data units during the pattern", grant_count,
                     data_unit_count));
    end_test();

    begin_test("both patterns on all 17 lanes, switched at the next beat");
    begin
      longint written;
      int     starts_before;
      int     clock_before;
      starts_before = prbs_starts;
      select_mode(1'b1, 1'b1);
      written = cycle;
      wait_cycles(400);
      $display("[tx] PRBS-7 on the lanes %0d cycles after the write", kind_change_cycle - written);
      if (kind_change_cycle - written > 6)
        fail($sformatf("PRBS-7 %0d cycles after the write", kind_change_cycle - written));
      if (prbs_beats < 390)
        fail($sformatf("only %0d PRBS-7 beats in 400 cycles", prbs_beats));
      clock_before = clock_beats;
      select_mode(1'b1, 1'b0);
      written = cycle;
      wait_cycles(50);
      if (kind_change_cycle - written > 6 || clock_beats - clock_before < 40)
        fail($sformatf("clock pattern %0d cycles after the write, %0d clock beats",
                       kind_change_cycle - written, clock_beats - clock_before));
      select_mode(1'b1, 1'b1);
      wait_cycles(200);
      if (prbs_starts != starts_before + 2)
        fail($sformatf("PRBS-7 started %0d times from m = 0, expected 2",
                       prbs_starts - starts_before));
    end
    end_test();

    begin_test("leaving a test mode: resync first, counts from zero, window");
    select_mode(1'b0, 1'b0);
    wait_resync();
    if (pattern_on || pattern_active)
      fail("pattern after the test mode ended");
    if (grant_count != 16'd0 || data_unit_count != 16'd0)
      fail($sformatf("%0d grants and %0d data units after the test mode", grant_count,
                     data_unit_count));
    wait_cycles(50);
    for (int i = 0; i < 3; i++) begin
      toggle_credit();
      wait_cycles(10);
    end
    wait_cycles(WINDOW_CYCLES - 200);
    if (grant_count != 16'd0)
      fail($sformatf("%0d grants counted inside the window after the test mode", grant_count));
    wait_cycles(300);
    toggle_credit();
    wait_cycles(20);
    if (grant_count != 16'd1)
      fail($sformatf("grant count %0d after the window", grant_count));
    link_restore();
    end_test();

    begin_test("pattern only after every end-of-epoch unit of the drop");
    reset_egress(10);
    controller_auto = 1'b1;
    wait_resync();
    for (int n = 0; n < 4; n++) begin
      queue_block(n, 150);
      queue_block(n, 40);
    end
    wait_cycles(40000 / 8 + 300);
    previous = unit_counts[UNIT_EOE];
    if (words_outstanding() < 200)
      fail($sformatf("only %0d words left when the test mode starts", words_outstanding()));
    @(posedge tx_clk);
    drop_cycle = cycle;
    abort = 1'b1;
    discarding = 4'hF;
    link_drop();
    test_mode = 1'b1;
    test_prbs = 1'b1;
    wait_pattern(20000);
    $display("[tx] pattern %0d cycles after the drop", pattern_start_cycle - drop_cycle);
    if (outstanding_at_pattern != 0)
      fail($sformatf("pattern started with %0d words not sent", outstanding_at_pattern));
    if (markers_at_pattern != previous + 4)
      fail($sformatf("pattern started after %0d end-of-epoch units, expected 4",
                     markers_at_pattern - previous));
    wait_cycles(300);
    test_mode = 1'b0;
    test_prbs = 1'b0;
    abort = 1'b0;
    discarding = 4'h0;
    wait_resync();
    link_restore();
    for (int n = 0; n < 4; n++)
      queue_block(n, 30);
    wait_drained(40000 / 8 + 4000);
    end_test();

    begin_test("egress reset in the pattern: resync, markers again, pattern again");
    @(posedge tx_clk);
    abort = 1'b1;
    link_drop();
    test_mode = 1'b1;
    wait_pattern(3000);
    wait_cycles(100);
    begin
      int resyncs_before;
      int markers_before;
      int starts_before;
      resyncs_before = resync_count;
      markers_before = unit_counts[UNIT_EOE];
      starts_before = pattern_starts;
      reset_egress(10);
      if (pattern_active)
        fail("pattern_active after the reset");
      wait_resync();
      wait_cycles(300);
      if (pattern_on || pattern_active)
        fail("pattern before the end-of-epoch units that the reset asks for");
      for (int n = 0; n < 4; n++)
        to_write[n].push_back(eoe_word(epoch - 8'd1));
      wait_pattern(3000);
      if (pattern_starts != starts_before + 1 || resyncs_at_pattern != resyncs_before + 1)
        fail($sformatf("%0d pattern starts and %0d resync units before it",
                       pattern_starts - starts_before, resyncs_at_pattern - resyncs_before));
      if (markers_at_pattern != markers_before + 4 || outstanding_at_pattern != 0)
        fail($sformatf("pattern after %0d end-of-epoch units with %0d words not sent",
                       markers_at_pattern - markers_before, outstanding_at_pattern));
    end
    test_mode = 1'b0;
    abort = 1'b0;
    wait_resync();
    link_restore();
    end_test();

    begin_test("pattern starts at a unit boundary after the resync unit, also after a reset");
    controller_auto = 1'b0;
    reset_egress(10);
    wait_resync();
    link_flush = 1'b1;
    link_up = 1'b0;
    select_mode(1'b1, 1'b0);
    wait_pattern(200);
    for (int delay = 0; delay < 90; delay++) begin
      int resyncs_before;
      int ends_before;
      resyncs_before = resync_count;
      ends_before = pattern_ends;
      select_mode(1'b0, 1'b0);
      wait_cycles(delay);
      select_mode(1'b1, 1'(delay % 2));
      while (pattern_ends == ends_before)
        wait_cycles(1);
      wait_pattern(400);
      if (resyncs_at_pattern != resyncs_before + 1)
        fail($sformatf("pattern %0d cycles into the test mode after %0d resync units",
                       delay, resyncs_at_pattern - resyncs_before));
      wait_cycles(10);
    end
    for (int length = 2; length < 6; length++) begin
      int resyncs_before;
      resyncs_before = resync_count;
      reset_egress(length);
      wait_pattern(400);
      if (resyncs_at_pattern != resyncs_before + 1)
        fail($sformatf("pattern after a reset of %0d cycles and %0d resync units", length + 2,
                       resyncs_at_pattern - resyncs_before));
      wait_cycles(10);
    end
    $display("[tx] %0d pattern starts, %0d clock and %0d PRBS-7 beats in all", pattern_starts,
             clock_beats, prbs_beats);
    select_mode(1'b0, 1'b0);
    wait_resync();
    link_restore();
    end_test();

    begin_test("idle beats alternate across test patterns and start at 0xD after a tx_clk reset");
    begin
      int after_reset_before;
      int after_pattern_before;
      int reset_beats_before;
      after_reset_before = idle_checks_after_reset;
      after_pattern_before = idle_checks_after_pattern;
      reset_beats_before = reset_beats_seen;
      link_flush = 1'b1;
      link_up = 1'b0;

      // vary the pattern, its length and the gaps around the reset
      for (int round = 0; round < 6; round++) begin
        select_mode(1'b1, 1'(round % 2));
        wait_pattern(400);
        wait_cycles(20 + round);
        select_mode(1'b0, 1'b0);
        wait_resync();
        wait_cycles(30 + 7 * round);
        reset_egress(round);
        wait_resync();
        wait_cycles(17 + round);
      end
      $display("[tx] %0d first idle beats after a pattern and %0d after a reset checked, %0d reset beats",
               idle_checks_after_pattern - after_pattern_before,
               idle_checks_after_reset - after_reset_before, reset_beats_seen - reset_beats_before);
      if (idle_checks_after_pattern - after_pattern_before != 6)
        fail($sformatf("%0d first idle beats after 6 patterns",
                       idle_checks_after_pattern - after_pattern_before));
      if (idle_checks_after_reset - after_reset_before != 6)
        fail($sformatf("%0d first idle beats after 6 resets",
                       idle_checks_after_reset - after_reset_before));
      if (reset_beats_seen - reset_beats_before < 6)
        fail($sformatf("%0d beats of frame code 0 after 6 resets",
                       reset_beats_seen - reset_beats_before));
      link_restore();
    end
    end_test();

    begin_test("trailer rides as LINK after the drop discarded part of its block");
    controller_auto = 1'b0;
    reset_egress(10);
    wait_resync();
    wait_cycles(WINDOW_CYCLES + 20);
    begin
      int rode_before;
      int discarded_before;
      rode_before = trailers_rode;
      discarded_before = words_discarded;
      queue_block(2, 300);
      to_write[2][to_write[2].size() - 1] = trailer_word(16'(block_serial - 1), 8'd0,
                                                         32'(300 * 8 - 3));
      wait_cycles(1000);
      @(posedge tx_clk);
      abort = 1'b1;
      discarding = 4'hF;
      link_drop();
      wait_cycles(100);
      for (int i = 0; i < 6; i++) begin
        toggle_credit();
        wait_cycles(10);
      end
      wait_drained(4000);
      $display("[tx] %0d words discarded, %0d trailers rode", words_discarded - discarded_before,
               trailers_rode - rode_before);
      if (words_discarded == discarded_before || trailers_rode != rode_before + 1)
        fail($sformatf("%0d words discarded and %0d trailers rode",
                       words_discarded - discarded_before, trailers_rode - rode_before));
    end
    abort = 1'b0;
    discarding = 4'h0;
    link_restore();
    end_test();

    begin_test("poison request marks the check beat of the next unit");
    begin
      int hits_before;
      int count_before;
      int seen_before;
      hits_before = injected_hits;
      count_before = poisoned_count();
      seen_before = poisoned_seen;
      for (int i = 0; i < 12; i++) begin
        wait_cycles($urandom_range(70));
        request_poison();
        wait_cycles(300);
        if (inject_pending)
          fail("poison request never reached a unit");
        inject_pending = 1'b0;
      end
      $display("[tx] %0d units poisoned, headers %0d to %0d cycles after the request",
               injected_hits - hits_before, inject_delay_min, inject_delay_max);
      if (injected_hits != hits_before + 12)
        fail($sformatf("%0d poisoned units for 12 requests", injected_hits - hits_before));
      if (poisoned_count() - count_before != poisoned_seen - seen_before)
        fail($sformatf("poisoned unit count rose by %0d, %0d seen",
                       poisoned_count() - count_before, poisoned_seen - seen_before));
    end
    end_test();

    begin_test("poison request waits through a test mode and hits the resync");
    link_flush = 1'b1;
    link_up = 1'b0;
    select_mode(1'b1, 1'b1);
    wait_pattern(400);
    wait_cycles(50);
    begin
      int hits_before;
      hits_before = injected_hits;
      request_poison();
      wait_cycles(3);
      request_poison();
      wait_cycles(100);
      select_mode(1'b0, 1'b0);
      wait_resync();
      wait_cycles(400);
      if (injected_hits != hits_before + 1 || last_poisoned_type != UNIT_RESYNC)
        fail($sformatf("%0d poisoned units after two requests in the test mode, last type %0d",
                       injected_hits - hits_before, last_poisoned_type));
    end
    end_test();

    begin_test("a tx_clk reset drops a pending poison request and one seen in reset");
    select_mode(1'b1, 1'b0);
    wait_pattern(400);
    begin
      int seen_before;
      seen_before = poisoned_seen;
      request_poison();
      wait_cycles(20);
      inject_pending = 1'b0;
      reset_egress(10);
      wait_resync();
      wait_pattern(400);
      // The toggle reaches the synchronized level a cycle before the release.
      @(posedge tx_clk);
      tx_reset <= 1'b1;
      wait_cycles(10);
      inject_poison = !inject_poison;
      wait_cycles(3);
      tx_reset <= 1'b0;
      wait_resync();
      wait_pattern(400);
      if (poisoned_seen != seen_before)
        fail($sformatf("%0d units poisoned after dropped requests", poisoned_seen - seen_before));

      // A toggle made as the reset ends reaches the resync.
      @(posedge tx_clk);
      tx_reset <= 1'b1;
      wait_cycles(10);
      tx_reset <= 1'b0;
      inject_poison = !inject_poison;
      inject_pending = 1'b1;
      inject_cycle = cycle;
      wait_resync();
      wait_pattern(400);
      if (inject_pending || last_poisoned_type != UNIT_RESYNC)
        fail("toggle made as the reset ended did not poison the resync");
      inject_pending = 1'b0;
    end
    select_mode(1'b0, 1'b0);
    wait_resync();
    link_restore();
    end_test();

    begin_test("parity error poisons every later unit until a tx_clk reset");
    controller_auto = 1'b1;
    reset_egress(10);
    wait_resync();
    begin
      int parity_before [4];
      int count_before;
      int seen_before;
      int parity_seen_before;
      for (int n = 0; n < 4; n++)
        parity_before[n] = parity_count(n);
      count_before = poisoned_count();
      seen_before = poisoned_seen;
      parity_seen_before = parity_poisoned_seen;
      for (int n = 0; n < 4; n++)
        queue_block(n, 40);
      to_write[1][20][71] = !to_write[1][20][71];
      wait_drained(40000 / 8 + 4000);
      wait_cycles(300);
      if (!parity_poisoning)
        fail("no unit poisoned after the parity error");
      for (int n = 0; n < 4; n++)
        if (parity_count(n) != parity_before[n] + ((n == 1) ? 1 : 0))
          fail($sformatf("parity error count of FIFO %0d rose by %0d", n,
                         parity_count(n) - parity_before[n]));
      if (poisoned_count() - count_before != poisoned_seen - seen_before)
        fail($sformatf("poisoned unit count rose by %0d, %0d seen",
                       poisoned_count() - count_before, poisoned_seen - seen_before));
      $display("[tx] %0d units poisoned after the parity error",
               parity_poisoned_seen - parity_seen_before);

      // the tx_clk reset ends the poisoning and keeps the counts
      for (int n = 0; n < 4; n++)
        parity_before[n] = parity_count(n);
      count_before = poisoned_count();
      reset_egress(10);
      wait_resync();
      for (int n = 0; n < 4; n++)
        queue_block(n, 20);
      wait_drained(40000 / 8 + 4000);
      wait_cycles(300);
      for (int n = 0; n < 4; n++)
        if (parity_count(n) != parity_before[n])
          fail($sformatf("parity error count of FIFO %0d changed across the tx_clk reset", n));
      if (poisoned_count() != count_before)
        fail("poisoned unit count changed across the tx_clk reset");

      // a discarded word is checked too
      parity_before[3] = parity_count(3);
      controller_auto = 1'b0;
      reset_egress(10);
      wait_resync();
      queue_block(3, 30);
      to_write[3][10][3] = !to_write[3][10][3];
      wait_cycles(500);
      @(posedge tx_clk);
      abort = 1'b1;
      discarding = 4'hF;
      link_drop();
      wait_drained(3000);
      wait_cycles(300);
      if (parity_count(3) != parity_before[3] + 1)
        fail($sformatf("parity error count of FIFO 3 rose by %0d for a discarded word",
                       parity_count(3) - parity_before[3]));
      abort = 1'b0;
      discarding = 4'h0;
      link_restore();
    end
    end_test();

    begin_test("board reset clears the error counters");
    @(posedge tx_clk);
    board_reset <= 1'b1;
    tx_reset <= 1'b1;
    wait_cycles(10);
    for (int n = 0; n < 4; n++)
      if (parity_errors_gray[n] != 8'd0)
        fail($sformatf("parity error count of FIFO %0d is %0d in board reset", n, parity_count(n)));
    if (poisoned_units_gray != 16'd0)
      fail($sformatf("poisoned unit count is %0d in board reset", poisoned_count()));
    for (int n = 0; n < 4; n++) begin
      expected[n].delete();
      observed[n] = 0;
      reads_seen[n] = 0;
    end
    board_reset <= 1'b0;
    tx_reset <= 1'b0;
    wait_resync();
    wait_cycles(300);
    if (poisoned_count() != 0)
      fail($sformatf("poisoned unit count %0d after the board reset", poisoned_count()));
    end_test();

    $display("[tx] %0d checks passed, %0d units poisoned, %0d trailers rode, %0d alone, %0d after a dry prefetch",
             checks_passed, poisoned_seen, trailers_rode, trailers_alone, trailers_after_dry);
    $display("[tx] credit units at most %0d beats apart", credit_gap_max);
    $display("[tx] %0d idle beats in order, %0d of them first after a reset and %0d first after a pattern, %0d reset beats",
             idle_checks, idle_checks_after_reset, idle_checks_after_pattern, reset_beats_seen);
    $display("[tx] units seen: %0d data, %0d trailer, %0d credit, %0d end-of-epoch, %0d resync",
             unit_counts[UNIT_DATA], unit_counts[UNIT_TRAILER], unit_counts[UNIT_CREDIT],
             unit_counts[UNIT_EOE], unit_counts[UNIT_RESYNC]);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("[tx] time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
