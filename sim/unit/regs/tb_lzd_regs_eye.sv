// lzd_regs_eye unit testbench

`timescale 1ns/1ps

module tb_lzd_regs_eye;

  localparam logic [15:0] EYE_CONTROL = 16'h0200;
  localparam logic [15:0] EYE_STATUS  = 16'h0201;
  localparam logic [15:0] EYE_LANE    = 16'h0210;
  localparam logic [15:0] EYE_MAP     = 16'h0220;
  localparam int          WORDS       = 45;

  // clocks and resets
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic reset = 1'b1;
  logic rx_reset = 1'b0;
  logic rx_clock_running = 1'b1;

  always #10.0 clk = !clk;
  always #4.1 if (rx_clock_running) rx_clk = !rx_clk;

  // held report as the receiver presents it
  logic [8:0][127:0] eye_map = '0;
  logic [8:0][6:0]   eye_first = '0;
  logic [8:0][7:0]   eye_length = '0;
  logic [15:0]       eye_sweeps = '0;

  // register port
  logic        write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  logic        hit;
  logic [31:0] read_value;

  lzd_regs_eye dut (
    .clk(clk), .reset(reset),
    .write(write), .address(address), .write_data(write_data),
    .hit(hit), .read_value(read_value),
    .rx_clk(rx_clk), .rx_reset(rx_reset),
    .eye_map(eye_map), .eye_first(eye_first), .eye_length(eye_length), .eye_sweeps(eye_sweeps)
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
    $display("[eye] %s", name);
  endtask

  task automatic end_test();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("[eye] %s: passed", test_name);
    end else begin
      tests_failed++;
      $display("[eye] %s: FAILED (%0d errors)", test_name, errors - test_errors_at_start);
    end
  endtask

  // every report the receiver has held, by sweep count
  logic [31:0] report_history [int][WORDS];

  function automatic logic [31:0] held_word(input int index);
    if (index < 36)
      return eye_map[index / 4][32 * (index % 4) +: 32];
    return {16'd0, eye_length[index - 36], 1'b0, eye_first[index - 36]};
  endfunction

  // end a sweep on an rx_clk edge with a fresh random report
  task automatic end_sweep();
    @(posedge rx_clk);
    #0.5;
    for (int lane = 0; lane < 9; lane++) begin
      eye_map[lane]    = {$urandom, $urandom, $urandom, $urandom};
      eye_first[lane]  = 7'($urandom);
      eye_length[lane] = 8'($urandom_range(0, 128));
    end
    eye_sweeps = eye_sweeps + 16'd1;
    for (int index = 0; index < WORDS; index++)
      report_history[int'(eye_sweeps)][index] = held_word(index);
  endtask

  // register access from the mgmt_clk side, as the register file gives it
  task automatic write_register(input logic [15:0] at, input logic [31:0] value);
    @(negedge clk);
    write      = 1'b1;
    address    = at;
    write_data = value;
    @(negedge clk);
    write      = 1'b0;
    write_data = '0;
  endtask

  task automatic read_register(input logic [15:0] at, output logic [31:0] value);
    @(negedge clk);
    address = at;
    #1;
    if (!hit)
      fail($sformatf("no hit at %h", at));
    value = read_value;
  endtask

  function automatic logic [15:0] word_address(input int index);
    return (index < 36) ? EYE_MAP + 16'(index) : EYE_LANE + 16'(index - 36);
  endfunction

  task automatic wait_status(input int bit_index, input logic value, input int limit_ns,
                             input string what, output int waited_ns);
    logic [31:0] status;
    waited_ns = 0;
    read_register(EYE_STATUS, status);
    while (status[bit_index] !== value && waited_ns < limit_ns) begin
      #100;
      waited_ns += 100;
      read_register(EYE_STATUS, status);
    end
    if (status[bit_index] !== value)
      fail($sformatf("%s: EYE_STATUS %h, bit %0d not %0d after %0d ns", what, status, bit_index,
                     value, waited_ns));
  endtask

  // read every word and compare it with the report of one sweep
  task automatic expect_report(input int sweep, input string what);
    logic [31:0] value;
    int          wrong;
    wrong = 0;
    for (int index = 0; index < WORDS; index++) begin
      read_register(word_address(index), value);
      if (value !== report_history[sweep][index]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: word %0d at %h reads %h, sweep %0d held %h", what, index,
                         word_address(index), value, sweep, report_history[sweep][index]));
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d words wrong", what, wrong));
  endtask

  task automatic expect_zero_report(input string what);
    logic [31:0] value;
    for (int index = 0; index < WORDS; index++) begin
      read_register(word_address(index), value);
      if (value !== 32'd0) begin
        fail($sformatf("%s: word %0d reads %h, expected 0", what, index, value));
        break;
      end
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_register(EYE_STATUS, status);
    if (status !== expected)
      fail($sformatf("%s: EYE_STATUS %h, expected %h", what, status, expected));
  endtask

  function automatic logic [31:0] status_word(input int sweep, input logic running,
                                              input logic complete, input logic frozen);
    return {16'(sweep), 13'd0, running, complete, frozen};
  endfunction

  task automatic pulse_reset();
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;
  endtask

  // read the report as the interface document tells software to
  task automatic frozen_read(input string what);
    logic [31:0] status_before;
    logic [31:0] status_after;
    int          waited;
    write_register(EYE_CONTROL, 32'h1);
    wait_status(0, 1'b1, 20000, what, waited);
    read_register(EYE_STATUS, status_before);
    expect_report(int'(status_before[31:16]), what);
    read_register(EYE_STATUS, status_after);
    if (status_after[31:16] != status_before[31:16] || !status_after[0])
      fail($sformatf("%s: EYE_STATUS %h after the read, %h before it", what, status_after,
                     status_before));
    write_register(EYE_CONTROL, 32'h0);
  endtask

  int          waited;
  logic [31:0] value;
  int          sweep_seen;
  logic [15:0] outside [7] = '{16'h0202, 16'h020F, 16'h0219, 16'h021F, 16'h0244, 16'h0000, 16'h0A20};

  initial begin
    $timeformat(-9, 1, " ns", 12);
    for (int index = 0; index < WORDS; index++)
      report_history[0][index] = 32'd0;

    // power-up report of sweep 0 is not taken
    #200;
    @(posedge clk);
    #1 reset = 1'b0;

    begin_test("first cycle after reset: status 0, control writable");
    read_register(EYE_STATUS, value);
    if (value !== 32'd0)
      fail($sformatf("EYE_STATUS %h in the first cycle after reset", value));
    read_register(EYE_CONTROL, value);
    if (value !== 32'd0)
      fail($sformatf("EYE_CONTROL %h after reset", value));
    write_register(EYE_CONTROL, 32'hFFFF_FFFF);
    read_register(EYE_CONTROL, value);
    if (value !== 32'h1)
      fail($sformatf("EYE_CONTROL reads %h after writing all ones", value));
    write_register(EYE_CONTROL, 32'h0);
    end_test();

    begin_test("addresses outside the eye registers miss");
    foreach (outside[i]) begin
      logic [15:0] at;
      at = outside[i];
      @(negedge clk);
      address = at;
      #1;
      if (hit || read_value !== 32'd0)
        fail($sformatf("address %h hits, reads %h", at, read_value));
    end
    end_test();

    begin_test("report of no sweep is not taken, the ingress shows as running");
    #20000;
    expect_status(status_word(0, 1'b1, 1'b0, 1'b0), "status_before any sweep");
    expect_zero_report("status_before any sweep");
    end_test();

    begin_test("a sweep is copied in full within 10 us");
    end_sweep();
    wait_status(1, 1'b1, 10000, "first sweep", waited);
    $display("  complete %0d ns after the sweep", waited);
    expect_status(status_word(1, 1'b1, 1'b1, 1'b0), "first sweep");
    expect_report(1, "first sweep");
    end_test();

    begin_test("each later sweep replaces the copy");
    for (int i = 0; i < 6; i++) begin
      end_sweep();
      #($urandom_range(0, 3000));
      if (i % 2 == 1)
        end_sweep();
      wait_status(1, 1'b0, 400, "refresh starts", waited);
      wait_status(1, 1'b1, 10000, "refresh ends", waited);
      expect_status(status_word(eye_sweeps, 1'b1, 1'b1, 1'b0), "refresh");
      expect_report(eye_sweeps, "refresh");
    end
    end_test();

    begin_test("freeze on a complete copy holds it across two sweeps");
    sweep_seen = eye_sweeps;
    write_register(EYE_CONTROL, 32'h1);
    expect_status(status_word(sweep_seen, 1'b1, 1'b1, 1'b1), "frozen at once");
    end_sweep();
    #12000;
    end_sweep();
    #12000;
    expect_status(status_word(sweep_seen, 1'b1, 1'b1, 1'b1), "frozen after two sweeps");
    expect_report(sweep_seen, "frozen after two sweeps");
    write_register(EYE_CONTROL, 32'h0);
    wait_status(1, 1'b0, 400, "refresh after freeze", waited);
    wait_status(1, 1'b1, 10000, "after freeze", waited);
    expect_status(status_word(eye_sweeps, 1'b1, 1'b1, 1'b0), "after freeze");
    expect_report(eye_sweeps, "after freeze");
    end_test();

    begin_test("freeze during a refresh lets it finish, then holds");
    end_sweep();
    wait_status(1, 1'b0, 400, "refresh starts", waited);
    write_register(EYE_CONTROL, 32'h1);
    read_register(EYE_STATUS, value);
    if (value[0] || value[1])
      fail($sformatf("EYE_STATUS %h just after freeze in a refresh", value));
    wait_status(0, 1'b1, 10000, "refresh under freeze", waited);
    sweep_seen = eye_sweeps;
    expect_status(status_word(sweep_seen, 1'b1, 1'b1, 1'b1), "refresh under freeze");
    end_sweep();
    #12000;
    expect_report(sweep_seen, "refresh under freeze");
    write_register(EYE_CONTROL, 32'h0);
    end_test();

    begin_test("frozen reads are consistent while sweeps end at random");
    for (int i = 0; i < 8; i++) begin
      fork
        frozen_read($sformatf("frozen read %0d", i));
        begin
          #($urandom_range(0, 6000));
          end_sweep();
          #($urandom_range(0, 6000));
          end_sweep();
        end
      join
    end
    end_test();

    begin_test("reads are answered with rx_clk stopped, and running falls");
    wait_status(1, 1'b1, 10000, "status_before the stop", waited);
    sweep_seen = eye_sweeps;
    rx_clock_running = 1'b0;
    wait_status(2, 1'b0, 256 * 20 + 200, "rx_clk stopped", waited);
    $display("  running fell %0d ns after the stop", waited);
    expect_status(status_word(sweep_seen, 1'b0, 1'b1, 1'b0), "rx_clk stopped");
    expect_report(sweep_seen, "rx_clk stopped");
    write_register(EYE_CONTROL, 32'h1);
    expect_status(status_word(sweep_seen, 1'b0, 1'b1, 1'b1), "frozen with rx_clk stopped");
    write_register(EYE_CONTROL, 32'h0);
    rx_clock_running = 1'b1;
    wait_status(2, 1'b1, 400, "rx_clk back", waited);
    end_test();

    begin_test("a receiver reset keeps the report and shows no running ingress");
    end_sweep();
    #300;
    @(posedge rx_clk);
    #0.5 rx_reset = 1'b1;
    wait_status(2, 1'b0, 256 * 20 + 400, "rx_reset held", waited);
    wait_status(1, 1'b1, 10000, "sweep copied during rx_reset", waited);
    expect_status(status_word(eye_sweeps, 1'b0, 1'b1, 1'b0), "rx_reset held");
    expect_report(eye_sweeps, "rx_reset held");
    @(posedge rx_clk);
    #0.5 rx_reset = 1'b0;
    wait_status(2, 1'b1, 400, "rx_reset released", waited);
    end_test();

    begin_test("management reset clears the copy and skips the sweep it held");
    write_register(EYE_CONTROL, 32'h1);
    wait_status(0, 1'b1, 10000, "frozen status_before the reset", waited);
    pulse_reset();
    expect_status(32'd0, "first cycle after the reset");
    read_register(EYE_CONTROL, value);
    if (value !== 32'd0)
      fail($sformatf("EYE_CONTROL reads %h after the reset", value));
    expect_zero_report("after the reset");
    #20000;
    expect_status(status_word(0, 1'b1, 1'b0, 1'b0), "20 us after the reset");
    expect_zero_report("20 us after the reset");
    end_sweep();
    wait_status(1, 1'b1, 10000, "sweep after the reset", waited);
    expect_status(status_word(eye_sweeps, 1'b1, 1'b1, 1'b0), "sweep after the reset");
    expect_report(eye_sweeps, "sweep after the reset");
    end_test();

    begin_test("management reset in the middle of a refresh");
    end_sweep();
    #1500;
    pulse_reset();
    #20000;
    read_register(EYE_STATUS, value);
    if (value[1])
      fail($sformatf("EYE_STATUS %h: a sweep that ended status_before the reset was taken", value));
    end_sweep();
    wait_status(1, 1'b1, 10000, "sweep after a reset in a refresh", waited);
    expect_report(eye_sweeps, "sweep after a reset in a refresh");
    end_test();

    begin_test("management reset with rx_clk stopped, then a sweep");
    rx_clock_running = 1'b0;
    #1000;
    pulse_reset();
    expect_zero_report("reset with rx_clk stopped");
    expect_status(32'd0, "reset with rx_clk stopped");
    end_sweep_stopped();
    rx_clock_running = 1'b1;
    wait_status(1, 1'b1, 10000, "sweep taken after the clock came back", waited);
    expect_report(eye_sweeps, "sweep taken after the clock came back");
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // a sweep that ended just status_before the clock stopped
  task automatic end_sweep_stopped();
    for (int lane = 0; lane < 9; lane++)
      eye_map[lane] = {$urandom, $urandom, $urandom, $urandom};
    eye_sweeps = eye_sweeps + 16'd1;
    for (int index = 0; index < WORDS; index++)
      report_history[int'(eye_sweeps)][index] = held_word(index);
  endtask

  initial begin
    #20ms;
    $display("[eye] time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
