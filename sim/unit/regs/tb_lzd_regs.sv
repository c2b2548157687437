// lzd_regs unit testbench

`timescale 1ns/1ps

module tb_lzd_regs;

  localparam logic [31:0] IMAGE_ID = 32'hC0DE_1234;
  localparam logic [7:0]  WRITE = 8'h02;
  localparam logic [7:0]  READ  = 8'h03;
  localparam real         SPI_HALF = 20.0;
  localparam logic [31:0] FLASH_BYTES = 32'h0100_0000;
  // The golden image is placed off the 64 KB grid here, so that aligned
  // blocks can reach into it from either side.
  localparam logic [31:0] GOLDEN_ADDRESS = 32'h0020_1000;
  localparam logic [31:0] GOLDEN_BYTES = 32'h0012_2000;
  localparam logic [15:0] FLASH_ADDRESS = 16'h0040;
  localparam logic [15:0] FLASH_COMMAND = 16'h0041;
  localparam logic [15:0] FLASH_STATUS = 16'h0042;
  localparam logic [15:0] FLASH_DATA = 16'h0043;
  localparam logic [15:0] FLASH_PAGE = 16'h0080;

  // clocks and resets
  logic mgmt_clk = 1'b0;
  logic osc_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic mgmt_reset = 1'b1;
  logic osc_reset = 1'b1;
  logic rx_reset = 1'b1;
  logic dec_reset = 1'b1;
  logic tx_reset = 1'b1;

  logic mgmt_clock_running = 1'b1;

  always #10.0 if (mgmt_clock_running) mgmt_clk = !mgmt_clk;
  always #5.0 osc_clk = !osc_clk;
  logic rx_clock_running = 1'b1;

  always #4.1 if (rx_clock_running) rx_clk = !rx_clk;
  always #5.714 dec_clk = !dec_clk;
  always #4.0 tx_clk = !tx_clk;

  // SPI pins
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  // status sources
  logic                          core_pll_lock = 1'b1;
  logic                          tx_pll_lock = 1'b1;
  logic                          link_up = 1'b0;
  logic                          rx_clock_present = 1'b1;
  logic [7:0]                    epoch = 8'd1;
  logic [15:0]                   drop_count = 16'd0;
  logic [8:0][6:0]               lane_tap = '0;
  logic [8:0][1:0]               lane_rotation = '0;
  logic                          framing_error_toggle = 1'b0;
  logic                          stale_frame_toggle = 1'b0;
  lzd_pkg::engine_status_t [3:0] engine_status = '0;
  logic [3:0][15:0]              words_read = '0;
  logic [15:0]                   grant_count = '0;
  logic [15:0]                   data_unit_count = '0;
  logic                          pattern_active = 1'b0;
  logic [8:0][127:0]             eye_map = '0;
  logic [8:0][6:0]               eye_first = '0;
  logic [8:0][7:0]               eye_length = '0;
  logic [15:0]                   eye_sweeps = '0;

  // egress error counters, Gray-coded in tx_clk as the egress keeps them
  int                            parity_errors_total [4] = '{0, 0, 0, 0};
  int                            poisoned_units_total = 0;
  logic [3:0][7:0]               parity_errors_gray = '0;
  logic [15:0]                   poisoned_units_gray = '0;

  // dictionary handshakes, acknowledged by a loopback in dec_clk
  logic [3:0]       dict_open_toggle;
  logic [3:0][12:0] dict_open_length;
  logic [3:0]       dict_commit_toggle;
  logic [3:0][7:0]  dict_commit_id;
  logic [3:0]       dict_open_ack = '0;
  logic [3:0]       dict_commit_ack = '0;
  logic [3:0][31:0] dict_commit_crc;
  logic [3:0]       shadow_write_enable;
  logic [3:0][9:0]  shadow_write_word;
  logic [3:0][35:0] shadow_write_data;
  logic [31:0]      shadow_words [4][1024];

  always @(posedge dec_clk)
    if (!dec_reset) begin
      dict_open_ack   <= dict_open_toggle;
      dict_commit_ack <= dict_commit_toggle;
    end

  for (genvar n = 0; n < 4; n++) begin : g_loopback
    assign dict_commit_crc[n] = 32'hC0C0_0000 + n;

    always @(posedge mgmt_clk)
      if (shadow_write_enable[n])
        shadow_words[n][shadow_write_word[n]] <= shadow_write_data[n][31:0];
  end

  // outputs
  logic       control_rx_reset;
  logic       control_dec_reset;
  logic       control_tx_reset;
  logic       control_retrain;
  logic [3:0] control_soft_reset;
  logic [3:0] control_parity_inject;
  logic       egress_test;
  logic       egress_prbs;
  logic       inject_poison;
  logic       inject_flip;
  logic [1:0] inject_fifo;
  logic [6:0] inject_bit;
  logic [7:0] led;
  logic       flash_sck;
  logic       flash_cs_n;
  logic       flash_mosi;
  logic       flash_miso;

  lzd_regs #(
    .IMAGE_ID(IMAGE_ID), .FLASH_BYTES(FLASH_BYTES), .GOLDEN_ADDRESS(GOLDEN_ADDRESS),
    .GOLDEN_BYTES(GOLDEN_BYTES), .FLASH_POLL_LIMIT_BITS(8)
  ) dut (
    .clk(mgmt_clk), .reset(mgmt_reset),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .control_rx_reset(control_rx_reset), .control_dec_reset(control_dec_reset),
    .control_tx_reset(control_tx_reset), .control_retrain(control_retrain),
    .control_soft_reset(control_soft_reset), .control_parity_inject(control_parity_inject),
    .egress_test(egress_test), .egress_prbs(egress_prbs),
    .inject_poison(inject_poison), .inject_flip(inject_flip), .inject_fifo(inject_fifo),
    .inject_bit(inject_bit),
    .core_pll_lock(core_pll_lock), .tx_pll_lock(tx_pll_lock), .link_up(link_up),
    .rx_clock_present(rx_clock_present),
    .osc_clk(osc_clk), .osc_reset(osc_reset), .epoch(epoch), .drop_count(drop_count),
    .rx_clk(rx_clk), .rx_reset(rx_reset), .lane_tap(lane_tap), .lane_rotation(lane_rotation),
    .eye_map(eye_map), .eye_first(eye_first), .eye_length(eye_length), .eye_sweeps(eye_sweeps),
    .framing_error_toggle(framing_error_toggle), .stale_frame_toggle(stale_frame_toggle),
    .dec_clk(dec_clk), .dec_reset(dec_reset), .engine_status(engine_status),
    .words_read(words_read),
    .dict_open_toggle(dict_open_toggle), .dict_open_length(dict_open_length),
    .dict_commit_toggle(dict_commit_toggle), .dict_commit_id(dict_commit_id),
    .dict_open_ack(dict_open_ack), .dict_commit_ack(dict_commit_ack),
    .dict_commit_crc(dict_commit_crc),
    .shadow_write_enable(shadow_write_enable), .shadow_write_word(shadow_write_word),
    .shadow_write_data(shadow_write_data),
    .tx_clk(tx_clk), .tx_reset(tx_reset), .grant_count(grant_count),
    .data_unit_count(data_unit_count), .pattern_active(pattern_active),
    .parity_errors_gray(parity_errors_gray), .poisoned_units_gray(poisoned_units_gray),
    .led(led),
    .flash_sck(flash_sck), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // SPI flash model: mode 0, status, read, page program, three erase sizes
  logic [7:0]  flash_memory [int];
  logic        flash_write_enabled = 1'b0;
  logic        flash_stuck_busy = 1'b0;
  realtime     flash_busy_until = 0;
  int          flash_bits = 0;
  int          flash_selects = 0;
  int          flash_operations = 0;
  logic [7:0]  flash_shift = '0;
  logic [7:0]  flash_opcode = '0;
  logic [23:0] flash_target = '0;
  logic [7:0]  flash_program [$];
  logic        flash_out = 1'b0;
  string       flash_last_operation = "";

  assign flash_miso = flash_out;

  function automatic logic [7:0] flash_byte(input int at);
    return flash_memory.exists(at) ? flash_memory[at] : 8'hFF;
  endfunction

  function automatic logic flash_in_progress();
    return flash_stuck_busy || ($realtime < flash_busy_until);
  endfunction

  always @(negedge flash_cs_n) begin
    flash_bits = 0;
    flash_selects++;
    flash_program.delete();
    flash_out = 1'b0;
  end

  always @(posedge flash_sck) begin
    if (!flash_cs_n) begin
      flash_shift = {flash_shift[6:0], flash_mosi};
      flash_bits++;
      if (flash_bits == 8)
        flash_opcode = flash_shift;
      if (flash_bits > 8 && flash_bits <= 32)
        flash_target = {flash_target[22:0], flash_mosi};
      if (flash_opcode == 8'h02 && flash_bits > 32 && flash_bits % 8 == 0)
        flash_program.push_back(flash_shift);
    end
  end

  always @(negedge flash_sck) begin
    if (!flash_cs_n) begin
      flash_out = 1'b0;
      if (flash_opcode == 8'h05 && flash_bits >= 8)
        flash_out = 1'(({6'd0, flash_write_enabled, flash_in_progress()} >> (7 - (flash_bits - 8) % 8)) & 1);
      if (flash_opcode == 8'h03 && flash_bits >= 32 && !flash_in_progress())
        flash_out = flash_byte(int'(flash_target) + (flash_bits - 32) / 8)[7 - (flash_bits - 32) % 8];
    end
  end

  always @(posedge flash_cs_n) begin
    if (!flash_in_progress()) begin
      case (flash_opcode)
        8'h06:
          if (flash_bits == 8)
            flash_write_enabled = 1'b1;
        8'h20, 8'h52, 8'hD8:
          if (flash_bits == 32 && flash_write_enabled) begin
            int size;
            int base;
            size = (flash_opcode == 8'h20) ? 4096 : (flash_opcode == 8'h52) ? 32768 : 65536;
            base = int'(flash_target) & ~(size - 1);
            for (int a = base; a < base + size; a++)
              if (flash_memory.exists(a))
                flash_memory.delete(a);
            flash_write_enabled = 1'b0;
            flash_busy_until = $realtime + 20000.0;
            flash_operations++;
            flash_last_operation = $sformatf("erase %0d at %h", size, base);
          end
        8'h02:
          if (flash_bits >= 40 && flash_bits % 8 == 0 && flash_write_enabled) begin
            int base;
            base = int'(flash_target) & ~255;
            foreach (flash_program[i]) begin
              int at;
              at = base + ((int'(flash_target[7:0]) + i) & 255);
              flash_memory[at] = flash_byte(at) & flash_program[i];
            end
            flash_write_enabled = 1'b0;
            flash_busy_until = $realtime + 10000.0;
            flash_operations++;
            flash_last_operation = $sformatf("program %0d at %h", flash_program.size(), base);
          end
        default: ;
      endcase
    end
  end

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
    $display("[regs] %s", name);
  endtask

  task automatic end_test();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("[regs] %s: passed", test_name);
    end else begin
      tests_failed++;
      $display("[regs] %s: FAILED (%0d errors)", test_name, errors - test_errors_at_start);
    end
  endtask

  // MISO may change only while SCK is low
  always @(spi_miso)
    if (spi_sck && !spi_cs_n && $realtime > 0)
      fail("spi_miso changed while spi_sck was high");

  // SPI master, mode 0, one bit per 40 ns
  logic [7:0]  last_status;
  logic [31:0] last_data;
  logic        stray_miso;

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] write_data, input int abort_after = 0);
    logic [63:0] bits;
    logic [63:0] captured;
    int total;
    total = (command == READ) ? 64 : 56;
    bits = (command == READ) ? {command, address, 8'd0, 32'd0}
                             : {command, address, write_data, 8'd0};
    captured = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int c = 0; c < total; c++) begin
      if (abort_after != 0 && c == abort_after)
        break;
      spi_mosi = bits[63 - c];
      #(SPI_HALF);
      captured[63 - c] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_HALF * 2);

    last_status = captured[55:48];
    last_data   = captured[31:0];
    if (command == READ || command == WRITE) begin
      stray_miso = (captured[63:56] != 8'd0) || (captured[47:40] != 8'd0);
      if (command == READ && captured[39:32] != 8'd0)
        stray_miso = 1'b1;
      if (command == WRITE && captured[39:8] != 32'd0)
        stray_miso = 1'b1;
    end else begin
      stray_miso = (captured != 64'd0);
    end
    if (stray_miso && abort_after == 0)
      fail($sformatf("spi_miso high outside the status byte and read data: %h", captured));
  endtask

  // stop mgmt_clk for 2 us after a given clock edge of a transfer
  int   sck_edges = 0;
  int   clock_stop_edge = 0;
  event clock_stop;

  always @(posedge spi_sck) begin
    sck_edges++;
    if (clock_stop_edge != 0 && sck_edges == clock_stop_edge) begin
      clock_stop_edge = 0;
      -> clock_stop;
    end
  end

  always @(clock_stop) begin
    #5 mgmt_clock_running = 1'b0;
    #2000 mgmt_clock_running = 1'b1;
  end

  // write transfer with several data words

  task automatic spi_burst(input logic [15:0] address, input logic [31:0] words [$]);
    logic bits [$];
    logic [15:0] captured;
    for (int b = 7; b >= 0; b--)
      bits.push_back(WRITE[b]);
    for (int b = 15; b >= 0; b--)
      bits.push_back(address[b]);
    foreach (words[w])
      for (int b = 31; b >= 0; b--)
        bits.push_back(words[w][b]);
    captured = '0;
    spi_cs_n = 1'b0;
    sck_edges = 0;
    #(SPI_HALF);
    foreach (bits[c]) begin
      spi_mosi = bits[c];
      #(SPI_HALF);
      if (c >= 8 && c < 24)
        captured[23 - c] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_HALF * 2);
    last_status = captured[15:8];
  endtask

  task automatic random_phase();
    #($urandom_range(0, 399) / 10.0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    random_phase();
    spi_transfer(READ, address, 32'd0);
    value = last_data;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    random_phase();
    spi_transfer(WRITE, address, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] seen;
    read_register(address, seen);
    if (last_status[7] != 1'b1)
      fail($sformatf("%s: READY low in the status byte %h", what, last_status));
    if (seen != value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, seen, value));
  endtask

  task automatic expect_status(input logic ready, input logic dropped, input string what);
    if (last_status[3:0] != 4'b0101)
      fail($sformatf("%s: status byte %h lacks the 0b0101 mark", what, last_status));
    if (last_status[7] != ready)
      fail($sformatf("%s: READY %0d, expected %0d", what, last_status[7], ready));
    if (last_status[5] != dropped)
      fail($sformatf("%s: WRITE_DROPPED %0d, expected %0d", what, last_status[5], dropped));
  endtask

  task automatic release_mgmt_reset();
    @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b0;
  endtask

  task automatic toggle_in_rx(input logic stale, input int count);
    for (int i = 0; i < count; i++) begin
      repeat (10) @(posedge rx_clk);
      #0.5;
      if (stale)
        stale_frame_toggle = !stale_frame_toggle;
      else
        framing_error_toggle = !framing_error_toggle;
    end
  endtask

  task automatic flash_wait(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(FLASH_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0])
      fail($sformatf("%s: image control still busy", what));
  endtask

  task automatic flash_command(input logic [23:0] at, input logic [3:0] command,
                               input logic expect_refused, input string what);
    logic [31:0] status;
    int selects;
    int operations;
    selects = flash_selects;
    operations = flash_operations;
    write_register(FLASH_ADDRESS, {8'd0, at});
    write_register(FLASH_COMMAND, {28'd0, command});
    flash_wait(what);
    read_register(FLASH_STATUS, status);
    if (status[1] != expect_refused)
      fail($sformatf("%s at %h: refused %0d", what, at, status[1]));
    if (expect_refused && flash_selects != selects)
      fail($sformatf("%s at %h: refused, yet the flash was selected", what, at));
    if (!expect_refused && command != 4'd1 && flash_operations != operations + 1)
      fail($sformatf("%s at %h: %0d flash operations", what, at, flash_operations - operations));
  endtask

  task automatic fill_flash(input int first, input int count);
    for (int a = first; a < first + count; a++)
      flash_memory[a] = 8'(a * 7 + 3);
  endtask

  task automatic expect_flash(input int at, input logic [7:0] value, input string what);
    if (flash_byte(at) != value)
      fail($sformatf("%s: flash byte %h is %h, expected %h", what, at, flash_byte(at), value));
  endtask

  task automatic expect_erased(input int base, input int size, input string what);
    expect_flash(base - 1, 8'((base - 1) * 7 + 3), what);
    expect_flash(base, 8'hFF, what);
    expect_flash(base + size / 2, 8'hFF, what);
    expect_flash(base + size - 1, 8'hFF, what);
    expect_flash(base + size, 8'((base + size) * 7 + 3), what);
  endtask

  // dictionary registers through the SPI port
  // The tests run in a process of their own, because Verilator 5.046 splits
  // a long initial block so that a fork loses its join.
  event dictionary_start;
  event dictionary_done;

  initial begin
    @(dictionary_start);
    dictionary_tests();
    -> dictionary_done;
  end

  task automatic dictionary_tests();
    begin_test("dictionary registers take burst writes word by word");
    write_register(16'h0109, 32'd4096);
    write_register(16'h0108, 32'h1);
    #400;
    expect_register(16'h0108, 32'h3, "DICT_CONTROL after the open");
    begin
      logic [31:0] words [$];
      for (int w = 0; w < 8; w++)
        words.push_back($urandom);
      random_phase();
      spi_burst(16'h010B, words);
      poll_status();
      expect_status(1'b1, 1'b0, "status after a burst");
      expect_register(16'h010C, 32'd32, "DICT_COUNT after an 8-word burst");
      for (int w = 0; w < 8; w++)
        if (shadow_words[1][w] != words[w])
          fail($sformatf("burst word %0d stored as %h, sent %h", w, shadow_words[1][w], words[w]));

      // stop mgmt_clk after the third word, so the fourth finds READY low
      words.delete();
      for (int w = 0; w < 8; w++)
        words.push_back($urandom);
      random_phase();
      clock_stop_edge = 24 + 3 * 32;
      spi_burst(16'h010B, words);
      #2000;
      poll_status();
      expect_status(1'b1, 1'b1, "status after a burst with a word dropped");
      expect_register(16'h010C, 32'd44, "DICT_COUNT after a burst cut at its fourth word");
      for (int w = 0; w < 3; w++)
        if (shadow_words[1][8 + w] != words[w])
          fail($sformatf("burst word %0d stored as %h, sent %h", w, shadow_words[1][8 + w], words[w]));
    end
    write_register(16'h010A, 32'h5C);
    write_register(16'h0108, 32'h2);
    #400;
    expect_register(16'h010D, 32'hC0C0_0001, "DICT_CRC after the commit");
    expect_register(16'h0108, 32'h0, "DICT_CONTROL after the commit");
    spi_burst(16'h0002, '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333});
    expect_register(16'h0002, 32'h3333_3333, "SCRATCH after a burst");
    end_test();

    begin_test("DICT_STATUS shows the engine view of each stream");
    for (int n = 0; n < 4; n++) begin
      engine_status[n].dict_valid          = n[0];
      engine_status[n].dict_parity_failure = n[1];
      engine_status[n].dict_history_flag   = !n[0];
      engine_status[n].dict_id             = 8'h30 + 8'(n);
      engine_status[n].dict_length         = 13'd4096 - 13'(n);
    end
    #3000;
    for (int n = 0; n < 4; n++)
      expect_register(16'h0106 + 16'(8 * n),
                      {3'd0, 13'd4096 - 13'(n), 8'h30 + 8'(n), 5'd0, !n[0], n[1], n[0]},
                      $sformatf("DICT_STATUS of stream %0d", n));
    end_test();
  endtask

  // status poll: a read ended after the status byte
  task automatic poll_status();
    random_phase();
    spi_transfer(READ, 16'h0000, 32'h0, 16);
  endtask

  task automatic settle_port(input string what);
    for (int attempt = 0; attempt < 20; attempt++) begin
      poll_status();
      if (last_status[7] && !last_status[4])
        return;
      #200;
    end
    fail($sformatf("%s: port not settled, status %h", what, last_status));
  endtask

  // one transfer with a management reset at a given time from spi_cs_n falling
  // Counts: reads served, flagged, not READY, then writes applied, flagged,
  // dropped. A write needs READY only at the end of its address phase and at
  // its last bit, so WRITE_DROPPED and not its own status byte tells.
  int sweep_counts [6] = '{0, 0, 0, 0, 0, 0};

  task automatic reset_across_transfer(input logic write, input realtime at, input realtime pulse);
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] value;
    settle_port("sweep");
    pattern = $urandom | 32'h1;
    #50;
    fork
      begin
        #50;
        spi_transfer(write ? WRITE : READ, write ? 16'h0002 : 16'h0000, pattern);
      end
      begin
        #(50.0 + at);
        mgmt_reset = 1'b1;
        #(pulse);
        release_mgmt_reset();
      end
    join
    status = last_status;
    data = last_data;
    #300;
    poll_status();
    if (!status[4] && !last_status[4])
      fail($sformatf("reset at %0.1f ns, %0.1f ns long, never reported (status %h then %h)",
                     at, pulse, status, last_status));
    if (!write) begin
      if (!status[7]) begin
        sweep_counts[2]++;
        if (data != 32'h0)
          fail($sformatf("read without READY returned %h", data));
      end else if (!last_status[4]) begin
        sweep_counts[0]++;
        if (data != IMAGE_ID)
          fail($sformatf("reset at %0.1f ns, %0.1f ns long: unflagged read returned %h",
                         at, pulse, data));
      end else begin
        sweep_counts[1]++;
        if (data != IMAGE_ID && data != 32'h0)
          fail($sformatf("reset at %0.1f ns: flagged read returned a mix, %h", at, data));
      end
    end else begin
      logic [7:0] next_status;
      next_status = last_status;
      spi_transfer(READ, 16'h0002, 32'h0);
      value = last_data;
      poll_status();
      if (last_status[4])
        fail("reset reported on a read of SCRATCH with no reset");
      if (next_status[5]) begin
        sweep_counts[5]++;
        if (value != 32'h0)
          fail($sformatf("reset at %0.1f ns: dropped write left SCRATCH %h", at, value));
      end else if (!next_status[4]) begin
        sweep_counts[3]++;
        if (value != pattern)
          fail($sformatf("reset at %0.1f ns, %0.1f ns long: SCRATCH %h after an acknowledged write of %h",
                         at, pulse, value, pattern));
      end else begin
        sweep_counts[4]++;
        if (value != pattern && value != 32'h0)
          fail($sformatf("reset at %0.1f ns: SCRATCH %h after a flagged write of %h", at, value, pattern));
      end
    end
  endtask

  // count egress errors in tx_clk, at most one a counter a cycle
  task automatic count_egress_errors(input logic [3:0] fifos, input int cycles, input bit poison);
    for (int c = 0; c < cycles; c++) begin
      @(posedge tx_clk);
      #0.5;
      for (int n = 0; n < 4; n++)
        if (fifos[n]) begin
          parity_errors_total[n]++;
          parity_errors_gray[n] = 8'(lzd_pkg::binary_to_gray(16'(parity_errors_total[n] % 256)));
        end
      if (poison) begin
        poisoned_units_total++;
        poisoned_units_gray = lzd_pkg::binary_to_gray(16'(poisoned_units_total % 65536));
      end
    end
  endtask

  // clear the egress counters, as the board reset does
  task automatic clear_egress_errors();
    @(posedge tx_clk);
    #0.5;
    parity_errors_total  = '{0, 0, 0, 0};
    poisoned_units_total = 0;
    parity_errors_gray   = '0;
    poisoned_units_gray  = '0;
  endtask

  function automatic logic [31:0] egress_errors(input int parity, input int poisoned,
                                                input int first_fifo);
    return {16'(poisoned), 8'(parity), 5'd0, first_fifo < 0 ? 2'd0 : 2'(first_fifo), first_fifo >= 0};
  endfunction

  // check the injection outputs against the toggles expected
  task automatic expect_inject(input logic poison, input logic flip, input logic [1:0] fifo,
                               input logic [6:0] bit_index, input string what);
    if (inject_poison !== poison || inject_flip !== flip)
      fail($sformatf("%s: poison toggle %b, flip toggle %b, expected %b and %b", what,
                     inject_poison, inject_flip, poison, flip));
    if (inject_fifo !== fifo || inject_bit !== bit_index)
      fail($sformatf("%s: flip FIFO %0d bit %0d, expected FIFO %0d bit %0d", what, inject_fifo,
                     inject_bit, fifo, bit_index));
  endtask

  // tests
  initial begin
    logic [31:0] value;
    logic [31:0] first_value;

    $timeformat(-9, 1, " ns", 12);
    #100;
    osc_reset = 1'b0;
    rx_reset = 1'b0;
    dec_reset = 1'b0;
    tx_reset = 1'b0;
    release_mgmt_reset();
    #500;

    begin_test("identifier, release and status byte");
    expect_register(16'h0000, IMAGE_ID, "IMAGE_ID");
    expect_status(1'b1, 1'b0, "first read");
    if (last_status[6] != 1'b0)
      fail("LINK_UP set with the link down");
    if (last_status[4] != 1'b1)
      fail("RESET_SEEN clear in the first transfer after the power-up reset");
    expect_register(16'h0000, IMAGE_ID, "IMAGE_ID again");
    if (last_status[4] != 1'b0)
      fail("RESET_SEEN still set after it was reported");
    expect_register(16'h0001, 32'h0000_0431, "RELEASE");
    expect_register(16'h0002, 32'h0, "SCRATCH after reset");
    expect_register(16'h0005, 32'h0, "FRAME_ERRORS after reset");
    expect_register(16'h00FF, 32'h0, "unmapped address");
    end_test();

    begin_test("writes and reads of SCRATCH");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern;
      pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0001 : (i == 2) ? 32'h8000_0000
                : $urandom;
      write_register(16'h0002, pattern);
      expect_status(1'b1, 1'b0, "write");
      expect_register(16'h0002, pattern, "SCRATCH");
      expect_register(16'h0002, pattern, "SCRATCH read twice");
    end
    end_test();

    begin_test("CONTROL bits drive their outputs");
    write_register(16'h0003, 32'hFFFF_FFFF);
    expect_register(16'h0003, 32'h0000_0FFF, "CONTROL all ones");
    if ({control_parity_inject, control_soft_reset, control_retrain, control_tx_reset,
         control_dec_reset, control_rx_reset} != 12'hFFF)
      fail("CONTROL outputs not all set");
    write_register(16'h0003, 32'h0000_0A52);
    expect_register(16'h0003, 32'h0000_0A52, "CONTROL pattern");
    if ({control_parity_inject, control_soft_reset, control_retrain, control_tx_reset,
         control_dec_reset, control_rx_reset} != 12'hA52)
      fail($sformatf("CONTROL outputs %h", {control_parity_inject, control_soft_reset,
           control_retrain, control_tx_reset, control_dec_reset, control_rx_reset}));
    write_register(16'h0003, 32'h0);
    end_test();

    begin_test("an unknown command is ignored and leaves spi_miso low");
    write_register(16'h0002, 32'h1234_5678);
    random_phase();
    spi_transfer(8'h0B, 16'h0002, 32'hDEAD_BEEF);
    spi_transfer(8'h82, 16'h0002, 32'hDEAD_BEEF);
    expect_register(16'h0002, 32'h1234_5678, "SCRATCH after unknown commands");
    end_test();

    begin_test("an aborted transfer leaves no trace");
    random_phase();
    spi_transfer(WRITE, 16'h0002, 32'hAAAA_5555, 30);
    expect_register(16'h0002, 32'h1234_5678, "SCRATCH after an aborted write");
    random_phase();
    spi_transfer(READ, 16'h0002, 32'h0, 12);
    expect_register(16'h0001, 32'h0000_0431, "read after an aborted read");
    end_test();

    begin_test("status from every domain");
    link_up = 1'b1;
    epoch = 8'h5C;
    drop_count = 16'h0102;
    grant_count = 16'h3344;
    data_unit_count = 16'h5566;
    for (int lane = 0; lane < 9; lane++) begin
      lane_tap[lane] = 7'(lane * 13 + 5);
      lane_rotation[lane] = 2'(lane);
    end
    for (int n = 0; n < 4; n++) begin
      engine_status[n].block_open    = n[0];
      engine_status[n].discarding    = n[1];
      engine_status[n].blocks_good   = 32'h1000_0000 + n;
      engine_status[n].blocks_failed = 32'h2000_0000 + n;
      engine_status[n].last_tag      = 16'hA000 + 16'(n);
      engine_status[n].last_status   = lzd_pkg::status_t'(n + 4);
      engine_status[n].bytes_out     = 32'h3000_0000 + n;
      words_read[n] = 16'h4000 + 16'(n);
    end
    #2000;
    expect_register(16'h0004, {12'h102, 4'hF, 8'h5C, 8'h0F}, "LINK_STATUS");
    if (last_status[6] != 1'b1)
      fail("LINK_UP clear with the link up");
    expect_register(16'h0007, 32'h5566_3344, "EGRESS_STATUS");
    for (int lane = 0; lane < 9; lane++)
      expect_register(16'h0010 + 16'(lane), {22'd0, 2'(lane), 1'b0, 7'(lane * 13 + 5)},
                      "LANE");
    for (int n = 0; n < 4; n++) begin
      logic [15:0] base;
      base = 16'h0020 + 16'(8 * n);
      expect_register(base, {16'hA000 + 16'(n), 4'd0, 4'(n + 4), 6'd0, n[1], n[0]},
                      "STREAM_STATUS");
      expect_register(base + 16'd1, 32'h1000_0000 + n, "BLOCKS_GOOD");
      expect_register(base + 16'd2, 32'h2000_0000 + n, "BLOCKS_FAILED");
      expect_register(base + 16'd3, 32'h3000_0000 + n, "BYTES_OUT");
      expect_register(base + 16'd4, 32'h4000 + n, "WORDS_READ");
      expect_register(base + 16'd5, 32'h0, "beyond WORDS_READ");
    end
    tx_pll_lock = 1'b0;
    #2000;
    expect_register(16'h0004, {12'h102, 4'hF, 8'h5C, 8'h07}, "LINK_STATUS with the egress PLL unlocked");
    tx_pll_lock = 1'b1;
    end_test();

    begin_test("LEDs show status, then the software value");
    #1000;
    if (led != 8'b1010_1111)
      fail($sformatf("LEDs %b, expected 10101111", led));
    write_register(16'h0008, 32'h0000_015A);
    expect_register(16'h0008, 32'h0000_015A, "LED");
    #200;
    if (led != 8'h5A)
      fail($sformatf("LEDs %h under software control", led));
    write_register(16'h0008, 32'h0000_005A);
    #200;
    if (led != 8'b1010_1111)
      fail($sformatf("LEDs %b after software control ends", led));
    tx_pll_lock = 1'b0;
    rx_clock_present = 1'b0;
    #200;
    if (led != 8'b1010_0101)
      fail($sformatf("LEDs %b with the egress PLL unlocked and no forwarded clock", led));
    tx_pll_lock = 1'b1;
    rx_clock_present = 1'b1;
    end_test();

    begin_test("framing errors and stale frames are counted per toggle");
    toggle_in_rx(1'b0, 5);
    toggle_in_rx(1'b1, 9);
    #1000;
    expect_register(16'h0005, 32'd5, "FRAME_ERRORS");
    expect_register(16'h0006, 32'd9, "STALE_FRAMES");
    // a framing error drops the link, so the ingress reset follows at once
    @(posedge rx_clk);
    #0.5 framing_error_toggle = !framing_error_toggle;
    #20 rx_reset = 1'b1;
    #400;
    @(posedge rx_clk);
    #0.5 rx_reset = 1'b0;
    #1000;
    expect_register(16'h0005, 32'd6, "FRAME_ERRORS after an error that drops the link");
    expect_register(16'h0006, 32'd9, "STALE_FRAMES after an ingress reset");
    first_value = last_data;
    expect_register(16'h0006, first_value, "STALE_FRAMES read twice");
    end_test();

    begin_test("read and write during a management reset");
    write_register(16'h0002, 32'hCAFE_0001);
    toggle_in_rx(1'b0, 1);
    #500;
    mgmt_reset = 1'b1;
    #300;
    random_phase();
    spi_transfer(READ, 16'h0001, 32'h0);
    expect_status(1'b0, 1'b0, "read in reset");
    if (last_data != 32'h0)
      fail($sformatf("read in reset returned %h", last_data));
    random_phase();
    spi_transfer(WRITE, 16'h0002, 32'hBAD0_0001);
    expect_status(1'b0, 1'b0, "write in reset");
    random_phase();
    spi_transfer(READ, 16'h0002, 32'h0);
    expect_status(1'b0, 1'b1, "read after a dropped write");
    if (last_data != 32'h0)
      fail($sformatf("read in reset returned %h", last_data));
    release_mgmt_reset();
    #1000;
    expect_register(16'h0002, 32'h0, "SCRATCH after the reset");
    expect_status(1'b1, 1'b1, "first read after the reset");
    expect_register(16'h0005, 32'h0, "FRAME_ERRORS after a management reset with the toggle high");
    write_register(16'h0002, 32'hCAFE_0002);
    expect_register(16'h0002, 32'hCAFE_0002, "SCRATCH");
    expect_status(1'b1, 1'b0, "after a served write");
    end_test();

    begin_test("reset in the data phase of a write drops it");
    fork
      begin
        random_phase();
        spi_transfer(WRITE, 16'h0002, 32'hBAD0_0002);
      end
      begin
        #(SPI_HALF * 2 * 30);
        mgmt_reset = 1'b1;
      end
    join
    if (last_status[7] != 1'b1)
      fail("READY low before the reset");
    #200;
    release_mgmt_reset();
    #500;
    expect_register(16'h0002, 32'h0, "SCRATCH after a write cut by a reset");
    expect_status(1'b1, 1'b1, "status after a write cut by a reset");
    end_test();

    begin_test("a request caught by a reset is not replayed");
    // The reset clears SCRATCH, so whether the write landed before the reset
    // or was dropped, the register must read zero afterwards.
    for (int i = 0; i < 12; i++) begin
      fork
        spi_transfer(WRITE, 16'h0002, 32'h1111_0000 + i);
        begin
          #(SPI_HALF * (1 + 2 * 55) - 60 + 15 * i);
          mgmt_reset = 1'b1;
        end
      join
      #(20 + 7 * i);
      release_mgmt_reset();
      #600;
      read_register(16'h0002, value);
      if (value != 32'h0)
        fail($sformatf("SCRATCH %h after a write racing a reset", value));
    end
    end_test();

    begin_test("an unanswered read returns zero and holds READY low");
    write_register(16'h0002, 32'h5EED_0001);
    expect_register(16'h0002, 32'h5EED_0001, "SCRATCH before the clock stops");
    @(posedge mgmt_clk);
    #2 mgmt_clock_running = 1'b0;
    read_register(16'h0001, value);
    expect_status(1'b1, 1'b0, "read sent with the clock stopped");
    if (value != 32'h0)
      fail($sformatf("unanswered read returned %h", value));
    read_register(16'h0001, value);
    expect_status(1'b0, 1'b0, "read behind an unanswered request");
    if (value != 32'h0)
      fail($sformatf("read behind an unanswered request returned %h", value));
    random_phase();
    spi_transfer(WRITE, 16'h0002, 32'hBAD0_0003);
    mgmt_clock_running = 1'b1;
    #500;
    expect_register(16'h0001, 32'h0000_0431, "RELEASE once the clock runs");
    expect_status(1'b1, 1'b1, "after the clock runs again");
    expect_register(16'h0002, 32'h5EED_0001, "SCRATCH after a write behind an unanswered request");
    write_register(16'h0002, 32'h5EED_0002);
    expect_register(16'h0002, 32'h5EED_0002, "SCRATCH");
    expect_status(1'b1, 1'b0, "after a served write");
    end_test();

    begin_test("transfers in the first cycle after a reset ends");
    mgmt_reset = 1'b1;
    #500;
    @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b0;
    spi_transfer(READ, 16'h0000, 32'h0);
    expect_status(1'b1, 1'b0, "read in the first cycle after reset");
    if (last_data != IMAGE_ID)
      fail($sformatf("IMAGE_ID read as %h in the first cycle after reset", last_data));
    mgmt_reset = 1'b1;
    #500;
    @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b0;
    spi_transfer(WRITE, 16'h0002, 32'h600D_0001);
    expect_status(1'b1, 1'b0, "write in the first cycle after reset");
    expect_register(16'h0002, 32'h600D_0001, "SCRATCH written in the first cycle after reset");
    end_test();

    begin_test("back-to-back transfers at many phases");
    for (int i = 0; i < 40; i++) begin
      logic [31:0] pattern;
      pattern = $urandom;
      #(i * 0.5);
      spi_transfer(WRITE, 16'h0002, pattern);
      spi_transfer(READ, 16'h0002, 32'h0);
      expect_status(1'b1, 1'b0, "back-to-back");
      if (last_data != pattern)
        fail($sformatf("back-to-back read %h, expected %h", last_data, pattern));
    end
    end_test();

    begin_test("RESET_SEEN reports a reset between transfers and after a status poll");
    settle_port("before the reset");
    mgmt_reset = 1'b1;
    #100;
    release_mgmt_reset();
    #300;
    poll_status();
    if (!last_status[7] || !last_status[4])
      fail($sformatf("status %h after a reset between transfers, expected READY and RESET_SEEN",
                     last_status));
    poll_status();
    if (last_status[4] != 1'b0)
      fail($sformatf("status %h, RESET_SEEN not cleared by a poll that showed it", last_status));
    mgmt_reset = 1'b1;
    #100;
    release_mgmt_reset();
    #300;
    random_phase();
    spi_transfer(READ, 16'h0001, 32'h0, 12);
    poll_status();
    if (last_status[4] != 1'b1)
      fail("RESET_SEEN lost to a transfer that ended inside the status byte");
    end_test();

    begin_test("a reset swept across a read and a write is served or flagged");
    for (int length = 0; length < 3; length++) begin
      realtime pulse;
      pulse = (length == 0) ? 15.0 : (length == 1) ? 90.0 : 1500.0;
      for (int step = 0; step < 280; step++)
        reset_across_transfer(1'b0, -40.0 + 10.0 * step, pulse);
      for (int step = 0; step < 250; step++)
        reset_across_transfer(1'b1, -40.0 + 10.0 * step, pulse);
    end
    $display("[regs] reads: %0d served, %0d flagged, %0d not READY", sweep_counts[0],
             sweep_counts[1], sweep_counts[2]);
    $display("[regs] writes: %0d applied, %0d flagged, %0d dropped", sweep_counts[3],
             sweep_counts[4], sweep_counts[5]);
    foreach (sweep_counts[i])
      if (sweep_counts[i] == 0)
        fail($sformatf("outcome %0d of the sweep was never reached", i));
    end_test();

    -> dictionary_start;
    @(dictionary_done);

    begin_test("image control reads a word");
    fill_flash(32'h0001_2300, 64);
    flash_command(24'h01_2311, 4'd1, 1'b0, "read");
    expect_register(FLASH_DATA, {8'(32'h12314 * 7 + 3), 8'(32'h12313 * 7 + 3),
                                 8'(32'h12312 * 7 + 3), 8'(32'h12311 * 7 + 3)}, "FLASH_DATA");
    end_test();

    begin_test("image control programs a page");
    for (int w = 0; w < 64; w++)
      write_register(FLASH_PAGE + 16'(w), {8'(4 * w + 3), 8'(4 * w + 2), 8'(4 * w + 1), 8'(4 * w)} ^ 32'h5A5A_5A5A);
    expect_register(FLASH_PAGE + 16'd17, {8'd71, 8'd70, 8'd69, 8'd68} ^ 32'h5A5A_5A5A, "FLASH_PAGE");
    flash_command(24'h01_0080, 4'd2, 1'b0, "program");
    for (int b = 0; b < 256; b++)
      expect_flash(32'h0001_0000 + b, 8'(b) ^ 8'h5A, "programmed page");
    expect_flash(32'h0001_0100, 8'hFF, "byte after the page");
    flash_command(24'h01_00FC, 4'd1, 1'b0, "read back");
    expect_register(FLASH_DATA, {8'hFF, 8'hFE, 8'hFD, 8'hFC} ^ 32'h5A5A_5A5A, "FLASH_DATA");
    end_test();

    begin_test("image control erases 4 KB, 32 KB and 64 KB blocks");
    fill_flash(32'h0003_0000 - 1, 32'h3_0000 + 2);
    flash_command(24'h03_1234, 4'd3, 1'b0, "erase 4 KB");
    expect_erased(32'h0003_1000, 4096, "erase 4 KB");
    fill_flash(32'h0003_0000 - 1, 32'h3_0000 + 2);
    flash_command(24'h04_9000, 4'd4, 1'b0, "erase 32 KB");
    expect_erased(32'h0004_8000, 32768, "erase 32 KB");
    fill_flash(32'h0003_0000 - 1, 32'h3_0000 + 2);
    flash_command(24'h05_FFFF, 4'd5, 1'b0, "erase 64 KB");
    expect_erased(32'h0005_0000, 65536, "erase 64 KB");
    end_test();

    begin_test("image control refuses the golden image and the jump sector");
    flash_command(24'h20_1000, 4'd3, 1'b1, "erase 4 KB at the golden start");
    flash_command(24'h20_0000, 4'd3, 1'b0, "erase 4 KB below the golden image");
    flash_command(24'h1F_8000, 4'd4, 1'b0, "erase 32 KB below the golden image");
    flash_command(24'h1F_FFFF, 4'd5, 1'b0, "erase 64 KB below the golden image");
    flash_command(24'h20_0000, 4'd4, 1'b1, "erase 32 KB reaching forward into the golden image");
    flash_command(24'h20_0000, 4'd5, 1'b1, "erase 64 KB reaching forward into the golden image");
    flash_command(24'h20_8000, 4'd4, 1'b1, "erase 32 KB inside the golden image");
    flash_command(24'h32_3000, 4'd3, 1'b0, "erase 4 KB after the golden image");
    flash_command(24'h32_3000, 4'd4, 1'b1, "erase 32 KB reaching back into the golden image");
    flash_command(24'h32_8000, 4'd4, 1'b0, "erase 32 KB after the golden image");
    flash_command(24'h32_3000, 4'd5, 1'b1, "erase 64 KB reaching back into the golden image");
    flash_command(24'h20_0F00, 4'd2, 1'b0, "program the page below the golden image");
    flash_command(24'h20_1000, 4'd2, 1'b1, "program the first golden page");
    flash_command(24'h32_2F80, 4'd2, 1'b1, "program the last golden page");
    flash_command(24'h32_3000, 4'd2, 1'b0, "program the page after the golden image");
    flash_command(24'hFF_E000, 4'd3, 1'b0, "erase 4 KB below the jump sector");
    flash_command(24'hFF_F000, 4'd3, 1'b1, "erase 4 KB of the jump sector");
    flash_command(24'hFF_8000, 4'd4, 1'b1, "erase 32 KB holding the jump sector");
    flash_command(24'hFF_0000, 4'd5, 1'b1, "erase 64 KB holding the jump sector");
    flash_command(24'hFF_FF00, 4'd2, 1'b1, "program the jump record");
    flash_command(24'hFF_F000, 4'd2, 1'b1, "program the jump sector");
    flash_command(24'hFF_EF00, 4'd2, 1'b0, "program below the jump sector");
    flash_command(24'h00_0000, 4'd7, 1'b1, "unknown command");
    end_test();

    begin_test("image control rejects a command while busy, then recovers from a reset");
    fill_flash(32'h0006_0000 - 1, 32'h2002);
    write_register(FLASH_ADDRESS, 32'h0006_0000);
    write_register(FLASH_COMMAND, 32'd3);
    write_register(FLASH_ADDRESS, 32'h0006_1000);
    write_register(FLASH_COMMAND, 32'd3);
    expect_register(FLASH_ADDRESS, 32'h0006_0000, "FLASH_ADDRESS written while busy");
    read_register(FLASH_STATUS, value);
    if (value[2:0] != 3'b101)
      fail($sformatf("FLASH_STATUS %h after a command while busy", value));
    flash_wait("erase");
    expect_flash(32'h0006_0000, 8'hFF, "first erase");
    expect_flash(32'h0006_1000, 8'(32'h61000 * 7 + 3), "rejected erase");
    // reset during an erase: the flash stays busy, and the next read waits for it
    flash_command(24'h06_1000, 4'd1, 1'b0, "read before the erase");
    write_register(FLASH_ADDRESS, 32'h0006_1000);
    write_register(FLASH_COMMAND, 32'd3);
    fork
      wait (flash_in_progress());
      #20000;
    join_any
    disable fork;
    #2000;
    mgmt_reset = 1'b1;
    #200;
    release_mgmt_reset();
    if (!flash_in_progress())
      fail("the flash finished the erase before the reset test could use it");
    flash_command(24'h06_1000, 4'd1, 1'b0, "read after a reset mid-erase");
    expect_register(FLASH_DATA, 32'hFFFF_FFFF, "FLASH_DATA after the erase");
    end_test();

    begin_test("image control gives up on a flash that stays busy");
    flash_stuck_busy = 1'b1;
    write_register(FLASH_ADDRESS, 32'h0007_0000);
    write_register(FLASH_COMMAND, 32'd1);
    #500000;
    read_register(FLASH_STATUS, value);
    if (value[3:0] != 4'b1000)
      fail($sformatf("FLASH_STATUS %h with the flash stuck busy", value));
    flash_stuck_busy = 1'b0;
    flash_command(24'h01_2311, 4'd1, 1'b0, "read after a time-out");
    read_register(FLASH_STATUS, value);
    if (value[3] != 1'b0)
      fail("time-out bit still set after a good command");
    end_test();

    begin_test("EGRESS_MODE drives the test bits and shows the pattern");
    expect_register(16'h0009, 32'h0, "EGRESS_MODE at reset");
    if (egress_test || egress_prbs)
      fail("egress test outputs set at reset");
    write_register(16'h0009, 32'hFFFF_FFFF);
    expect_register(16'h0009, 32'h0000_0003, "EGRESS_MODE after writing all ones");
    if (!egress_test || !egress_prbs)
      fail("egress test outputs clear with EGRESS_MODE 0x3");
    write_register(16'h0009, 32'h0000_0001);
    if (!egress_test || egress_prbs)
      fail("egress test outputs wrong with EGRESS_MODE 0x1");
    @(posedge tx_clk);
    #0.5 pattern_active = 1'b1;
    #2000;
    expect_register(16'h0009, 32'h0000_0101, "EGRESS_MODE with the pattern on the lanes");
    @(posedge tx_clk);
    #0.5 pattern_active = 1'b0;
    mgmt_reset = 1'b1;
    #100;
    release_mgmt_reset();
    expect_register(16'h0009, 32'h0, "EGRESS_MODE after a management reset");
    if (egress_test || egress_prbs)
      fail("egress test outputs set after a management reset");
    end_test();

    begin_test("EGRESS_INJECT toggles its requests and holds the flip fields");
    expect_inject(1'b0, 1'b0, 2'd0, 7'd0, "at power-up");
    write_register(16'h000A, 32'h0000_0001);
    expect_inject(1'b1, 1'b0, 2'd0, 7'd0, "after a poison request");
    expect_register(16'h000A, 32'h0, "EGRESS_INJECT reads 0");
    write_register(16'h000A, 32'h0000_4732);
    expect_inject(1'b1, 1'b1, 2'd3, 7'd71, "after a flip of bit 71 in FIFO 3");
    write_register(16'h000A, 32'h0000_1C11);
    expect_inject(1'b0, 1'b1, 2'd3, 7'd71, "after a poison request with flip fields but no flip");
    write_register(16'h000A, 32'h0000_7F23);
    expect_inject(1'b1, 1'b0, 2'd2, 7'd127, "after both requests in one write");
    write_register(16'h000A, 32'hFFFF_80CC);
    expect_inject(1'b1, 1'b0, 2'd2, 7'd127, "after a write that asks for nothing");
    expect_register(16'h000A, 32'h0, "EGRESS_INJECT after writes");
    mgmt_reset = 1'b1;
    #200;
    expect_inject(1'b1, 1'b0, 2'd2, 7'd127, "in a management reset");
    random_phase();
    spi_transfer(WRITE, 16'h000A, 32'h0000_0003);
    release_mgmt_reset();
    #200;
    expect_inject(1'b1, 1'b0, 2'd2, 7'd127, "after a request written in reset");
    expect_register(16'h0002, 32'h0, "SCRATCH after the reset");
    end_test();

    begin_test("EGRESS_ERRORS counts parity errors and poisoned units");
    expect_register(16'h000B, 32'h0, "EGRESS_ERRORS at reset");
    count_egress_errors(4'b0100, 3, 1'b0);
    #400;
    expect_register(16'h000B, egress_errors(3, 0, 2), "after 3 parity errors in FIFO 2");
    count_egress_errors(4'b0010, 2, 1'b1);
    count_egress_errors(4'b0000, 3, 1'b1);
    #400;
    expect_register(16'h000B, egress_errors(5, 5, 2), "first FIFO kept after errors in FIFO 1");
    write_register(16'h000B, 32'h0);
    expect_register(16'h000B, 32'h0, "after a write of 0");
    count_egress_errors(4'b1010, 1, 1'b0);
    #400;
    expect_register(16'h000B, egress_errors(2, 0, 1), "FIFO 1 and 3 in one sample name FIFO 1");
    write_register(16'h000B, 32'hFFFF_FFFF);
    expect_register(16'h000B, 32'h0, "after a write of all ones");
    count_egress_errors(4'b0001, 1, 1'b1);
    #400;
    expect_register(16'h000B, egress_errors(1, 1, 0), "FIFO 0 after the clear");
    end_test();

    begin_test("EGRESS_ERRORS survives an egress reset");
    tx_reset = 1'b1;
    #500;
    count_egress_errors(4'b1000, 1, 1'b1);
    #500;
    @(posedge tx_clk);
    #0.5 tx_reset = 1'b0;
    #400;
    expect_register(16'h000B, egress_errors(2, 2, 0), "after a tx_clk reset");
    end_test();

    begin_test("a management reset clears EGRESS_ERRORS and counts nothing from before it");
    count_egress_errors(4'b0100, 4, 1'b1);
    mgmt_reset = 1'b1;
    count_egress_errors(4'b0011, 6, 1'b1);
    #300;
    release_mgmt_reset();
    #400;
    expect_register(16'h000B, 32'h0, "after a management reset");
    count_egress_errors(4'b1000, 2, 1'b0);
    #400;
    expect_register(16'h000B, egress_errors(2, 0, 3), "errors after the management reset");
    // a board reset clears the egress counters together with the register
    mgmt_reset = 1'b1;
    clear_egress_errors();
    #300;
    release_mgmt_reset();
    #400;
    expect_register(16'h000B, 32'h0, "after a board reset");
    count_egress_errors(4'b0010, 1, 1'b1);
    #400;
    expect_register(16'h000B, egress_errors(1, 1, 1), "errors after the board reset");
    end_test();

    begin_test("EGRESS_ERRORS counts saturate");
    write_register(16'h000B, 32'h0);
    count_egress_errors(4'b1111, 80, 1'b0);
    #400;
    expect_register(16'h000B, egress_errors(255, 0, 0), "parity errors past 255");
    count_egress_errors(4'b0000, 65_540, 1'b1);
    #400;
    expect_register(16'h000B, egress_errors(255, 65_535, 0), "poisoned units past 65,535");
    write_register(16'h000B, 32'h0);
    count_egress_errors(4'b0000, 7, 1'b1);
    #400;
    expect_register(16'h000B, egress_errors(0, 7, -1), "after the clear, with counters wrapped");
    end_test();

    begin_test("eye report over SPI, then with rx_clk stopped");
    expect_register(16'h0201, 32'h0000_0004, "EYE_STATUS before any sweep");
    @(posedge rx_clk);
    #0.5;
    for (int lane = 0; lane < 9; lane++) begin
      eye_map[lane]    = {$urandom, $urandom, $urandom, $urandom};
      eye_first[lane]  = 7'(lane * 11 + 3);
      eye_length[lane] = 8'(lane * 5 + 40);
    end
    eye_sweeps = 16'h1234;
    #12000;
    expect_register(16'h0201, 32'h1234_0006, "EYE_STATUS after a sweep");
    rx_clock_running = 1'b0;
    #6000;
    expect_register(16'h0201, 32'h1234_0002, "EYE_STATUS with rx_clk stopped");
    for (int lane = 0; lane < 9; lane++) begin
      for (int w = 0; w < 4; w++)
        expect_register(16'h0220 + 16'(4 * lane + w), eye_map[lane][32 * w +: 32], "EYE_MAP");
      expect_register(16'h0210 + 16'(lane), {16'd0, eye_length[lane], 1'b0, eye_first[lane]},
                      "EYE_LANE");
    end
    write_register(16'h0003, 32'h0000_0008);
    expect_status(1'b1, 1'b0, "CONTROL write after the eye reads");
    expect_register(16'h0003, 32'h0000_0008, "CONTROL with rx_clk stopped");
    write_register(16'h0003, 32'h0);
    rx_clock_running = 1'b1;
    #2000;
    expect_register(16'h0201, 32'h1234_0006, "EYE_STATUS with rx_clk back");
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("[regs] time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
