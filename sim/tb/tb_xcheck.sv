// four-state check of the outputs after reset
`timescale 1ps/1ps

// The design is the Yosys elaboration of hornbeam_top, flattened down to the
// I/O cells, so cell instances carry escaped names such as \ingress_lane[0].delay.
module tb_xcheck;

  logic        osc_clk;
  logic        board_reset_n;
  logic        rx_clk_in;
  logic [7:0]  rx_data;
  logic        rx_frame;
  wire         tx_clk_out;
  wire  [15:0] tx_data;
  wire         tx_frame;
  logic        credit;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_wp_n;
  wire         flash_hold_n;
  wire  [7:0]  led;

  hornbeam_top dut (
    .osc_clk(osc_clk), .board_reset_n(board_reset_n),
    .rx_clk_in(rx_clk_in), .rx_data(rx_data), .rx_frame(rx_frame),
    .tx_clk_out(tx_clk_out), .tx_data(tx_data), .tx_frame(tx_frame), .credit(credit),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b0),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n), .led(led)
  );

  integer errors;
  integer samples;
  integer run_us;
  time    check_start;
  reg     checking;
  reg     inject;

  // clocks
  initial osc_clk = 1'b0;
  always #5000 osc_clk = !osc_clk;

  // training beats, centre-aligned: data at the bit start, clock in the middle
  integer bit_time;

  initial begin
    rx_clk_in = 1'b0;
    rx_data = 8'h00;
    rx_frame = 1'b0;
    bit_time = 0;
    #1000;
    forever begin
      rx_data = (bit_time < 2) ? 8'hFF : 8'h00;
      rx_frame = (bit_time < 2);
      #1000;
      rx_clk_in = !rx_clk_in;
      #1000;
      bit_time = (bit_time + 1) % 4;
    end
  end

  // grants every 2 us once the egress is up
  initial begin
    credit = 1'b0;
    #60_000_000;
    forever begin
      #2_000_000;
      credit = !credit;
    end
  end

  // one SPI transfer, mode 0, read data in spi_answer
  reg [31:0] spi_answer;

  task spi_transfer;
    input [7:0]  command;
    input [15:0] address;
    input [31:0] data;
    reg [63:0] bits;
    integer index;
    begin
      bits = {command, address, (command == 8'h02) ? {data, 8'h00} : 40'h0};
      spi_answer = 32'h0;
      spi_mosi = bits[63];
      spi_cs_n = 1'b0;
      #20000;
      for (index = 0; index < 64; index = index + 1) begin
        spi_sck = 1'b1;
        if (^spi_miso === 1'bx) begin
          errors = errors + 1;
          $display("ERROR %0t ps: spi_miso unknown during a transfer", $time);
        end
        if (command == 8'h03 && index >= 32)
          spi_answer = {spi_answer[30:0], spi_miso};
        #20000;
        spi_sck = 1'b0;
        if (index < 63)
          spi_mosi = bits[62 - index];
        #20000;
      end
      spi_cs_n = 1'b1;
      #40000;
    end
  endtask

  // the cell inputs that leave the fabric: DELAYF controls and the flash clock
  wire [8:0] delay_loadn = {dut.\ingress_lane[8].delay .LOADN, dut.\ingress_lane[7].delay .LOADN,
                            dut.\ingress_lane[6].delay .LOADN, dut.\ingress_lane[5].delay .LOADN,
                            dut.\ingress_lane[4].delay .LOADN, dut.\ingress_lane[3].delay .LOADN,
                            dut.\ingress_lane[2].delay .LOADN, dut.\ingress_lane[1].delay .LOADN,
                            dut.\ingress_lane[0].delay .LOADN};
  wire [8:0] delay_move = {dut.\ingress_lane[8].delay .MOVE, dut.\ingress_lane[7].delay .MOVE,
                           dut.\ingress_lane[6].delay .MOVE, dut.\ingress_lane[5].delay .MOVE,
                           dut.\ingress_lane[4].delay .MOVE, dut.\ingress_lane[3].delay .MOVE,
                           dut.\ingress_lane[2].delay .MOVE, dut.\ingress_lane[1].delay .MOVE,
                           dut.\ingress_lane[0].delay .MOVE};
  wire [8:0] delay_direction = {dut.\ingress_lane[8].delay .DIRECTION, dut.\ingress_lane[7].delay .DIRECTION,
                                dut.\ingress_lane[6].delay .DIRECTION, dut.\ingress_lane[5].delay .DIRECTION,
                                dut.\ingress_lane[4].delay .DIRECTION, dut.\ingress_lane[3].delay .DIRECTION,
                                dut.\ingress_lane[2].delay .DIRECTION, dut.\ingress_lane[1].delay .DIRECTION,
                                dut.\ingress_lane[0].delay .DIRECTION};
  wire flash_clock = dut.flash_clock.USRMCLKI;

  // every output and every cell control known once the resets are over
  task check_outputs;
    input [127:0] where;
    begin
      samples = samples + 1;
      if (^{tx_clk_out, tx_data, tx_frame, spi_miso, flash_cs_n, flash_mosi, flash_wp_n,
            flash_hold_n, led, delay_loadn, delay_move, delay_direction, flash_clock} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t ps: unknown output at %0s: tx_data %h tx_frame %b tx_clk_out %b spi_miso %b flash %b%b%b%b%b led %h delay %b %b %b",
                   $time, where, tx_data, tx_frame, tx_clk_out, spi_miso, flash_clock, flash_cs_n,
                   flash_mosi, flash_wp_n, flash_hold_n, led, delay_loadn, delay_move,
                   delay_direction);
      end
    end
  endtask

  always @(posedge osc_clk)
    if (checking)
      check_outputs("osc_clk");

  always @(posedge dut.tx_clk)
    if (checking)
      check_outputs("tx_clk");

  always @(posedge dut.rx_clk)
    if (checking)
      check_outputs("rx_clk");

  initial begin
    errors = 0;
    samples = 0;
    checking = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    if (!$value$plusargs("run_us=%d", run_us))
      run_us = 120;
    inject = $test$plusargs("inject_x");
    board_reset_n = 1'b0;
    #2_000_000;
    board_reset_n = 1'b1;
    $display("xcheck: board reset released at %0t ps", $time);

    // both PLLs locked, then time for every domain reset to end
    wait (dut.core_pll.LOCK === 1'b1 && dut.egress_pll.LOCK === 1'b1);
    #10_000_000;
    $display("xcheck: PLLs locked and every reset over at %0t ps, checking outputs", $time);
    checking = 1'b1;
    check_start = $time;

    // with +inject_x, one unknown beat must be caught
    if (inject) begin
      #5_000_000;
      force dut.\ingress_lane[3].delay .MOVE = 1'bx;
      #100_000;
      release dut.\ingress_lane[3].delay .MOVE;
    end
    #15_000_000;
    spi_transfer(8'h03, 16'h0001, 32'h0);
    $display("xcheck: SPI read done at %0t ps", $time);

    // read the egress error record, which must be clear after reset
    if (!inject) begin
      spi_transfer(8'h03, 16'h000B, 32'h0);
      $display("xcheck: EGRESS_ERRORS %h after reset at %0t ps", spi_answer, $time);
      if (spi_answer !== 32'h0) begin
        errors = errors + 1;
        $display("ERROR %0t ps: EGRESS_ERRORS not clear after reset", $time);
      end

      // Ask for a flip of bit 5 of the next word into output FIFO 1. The
      // drop of the test mode below writes an end-of-epoch marker there.
      spi_transfer(8'h02, 16'h000A, 32'h0000_0512);
    end

    // enter PRBS-7, change to the clock pattern, and leave the test mode
    if (!inject) begin
      spi_transfer(8'h02, 16'h0009, 32'h3);
      #10_000_000;
      spi_transfer(8'h03, 16'h0009, 32'h0);
      $display("xcheck: EGRESS_MODE %h in PRBS-7 at %0t ps", spi_answer, $time);
      if (spi_answer[8] !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0t ps: no pattern on the lanes in PRBS-7", $time);
      end
      spi_transfer(8'h02, 16'h0009, 32'h1);
      #5_000_000;
      spi_transfer(8'h02, 16'h0009, 32'h0);
      #10_000_000;
      spi_transfer(8'h03, 16'h0009, 32'h0);
      $display("xcheck: EGRESS_MODE %h after the test mode at %0t ps", spi_answer, $time);
      if (spi_answer[8] !== 1'b0) begin
        errors = errors + 1;
        $display("ERROR %0t ps: the pattern did not end with the test mode", $time);
      end

      // poison the next unit, then read the record of both injections
      spi_transfer(8'h02, 16'h000A, 32'h0000_0001);
      #5_000_000;
      spi_transfer(8'h03, 16'h000B, 32'h0);
      $display("xcheck: EGRESS_ERRORS %h after both injections at %0t ps", spi_answer, $time);
      if (spi_answer[0] !== 1'b1 || spi_answer[2:1] !== 2'd1 || spi_answer[15:8] === 8'd0
          || spi_answer[31:16] === 16'd0 || ^spi_answer === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0t ps: EGRESS_ERRORS does not show the flip in FIFO 1 and the poisoned units",
                 $time);
      end
    end
    while ($time < check_start + (run_us - 10) * 64'd1_000_000)
      #1_000_000;
    $display("xcheck: %0d samples", samples);
    if (samples < 1000) begin
      errors = errors + 1;
      $display("ERROR too few samples");
    end
    if (inject && errors > 0)
      $display("PASS xcheck_inject: the forced unknown was caught");
    else if (inject)
      $display("FAIL xcheck_inject: the forced unknown was not caught");
    else if (errors == 0)
      $display("PASS xcheck");
    else
      $display("FAIL xcheck: %0d errors", errors);
    $finish;
  end

  initial begin
    #400_000_000;
    $display("FAIL xcheck: time limit");
    $finish;
  end

endmodule
