// link supervisor testbench

`timescale 1ns / 1ps

module tb_lzd_supervisor;

  localparam realtime OSC_PERIOD = 10.0;
  localparam realtime DEC_PERIOD = 11.428;
  localparam realtime TX_PERIOD = 8.0;
  localparam realtime ACTIVITY_STEP = 64.0;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        rx_activity = 1'b0;
  logic        framing_error = 1'b0;
  logic        retrain = 1'b0;
  logic        test_mode = 1'b0;
  logic        rx_in_reset = 1'b1;
  logic        dec_in_reset = 1'b1;
  logic        tx_in_reset = 1'b1;
  logic [3:0]  abort_ack;
  logic        egress_flushed = 1'b1;
  logic        link_flush;
  logic        stream_flush;
  logic        abort;
  logic [7:0]  epoch;
  logic [7:0]  ended_epoch;
  logic        rx_clock_present;
  logic [15:0] drop_count;

  lzd_supervisor dut (
    .clk, .reset, .rx_activity, .framing_error, .retrain, .test_mode,
    .rx_in_reset, .dec_in_reset, .tx_in_reset, .abort_ack, .egress_flushed,
    .link_flush, .stream_flush, .abort, .epoch, .ended_epoch, .rx_clock_present, .drop_count
  );

  always #(OSC_PERIOD / 2) clk = !clk;

  int      errors = 0;
  int      passed = 0;
  int      failed = 0;
  string   test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("  error at %0t in %s: %s", $realtime, test_name, message);
  endtask

  // forwarded-clock activity, toggling every 8 rx_clk cycles while it runs
  bit      rx_running = 1'b0;
  realtime last_activity = 0;

  initial begin
    #3.3;
    forever begin
      #(ACTIVITY_STEP);
      if (rx_running) begin
        rx_activity = !rx_activity;
        last_activity = $realtime;
      end
    end
  end

  // engines: acknowledge a few dec_clk cycles after abort, both ways
  logic    dec_clk = 1'b0;
  int      rise_delay [4];
  int      fall_delay [4];

  always #(DEC_PERIOD / 2) dec_clk = !dec_clk;

  for (genvar engine = 0; engine < 4; engine++) begin : engines
    logic [1:0] abort_sync = 2'b00;
    int         wait_count = 0;
    logic       ack = 1'b0;

    always @(posedge dec_clk or posedge dec_in_reset) begin
      if (dec_in_reset) begin
        abort_sync <= 2'b00;
        wait_count <= 0;
        ack        <= 1'b0;
      end else begin
        abort_sync <= {abort_sync[0], abort};
        if (abort_sync[1] != ack) begin
          if (wait_count >= (abort_sync[1] ? rise_delay[engine] : fall_delay[engine])) begin
            ack        <= abort_sync[1];
            wait_count <= 0;
          end else begin
            wait_count <= wait_count + 1;
          end
        end else begin
          wait_count <= 0;
        end
      end
    end

    assign abort_ack[engine] = ack;
  end

  // egress: acknowledge link_flush after two tx_clk flops and a register,
  // unless a test stalls it
  logic       tx_clk = 1'b0;
  logic [1:0] egress_sync = 2'b11;
  bit         egress_stalled = 1'b0;

  always #(TX_PERIOD / 2) tx_clk = !tx_clk;

  always @(posedge tx_clk) begin
    egress_sync <= {egress_sync[0], link_flush};
    if (!egress_stalled)
      egress_flushed <= egress_sync[1];
  end

  // Every release must follow 64 cycles in which nothing held the link
  // down; two synchronizer stages and a cycle of slack are allowed.
  realtime last_hold = 0;
  bit      in_drop = 1'b0;

  always @(posedge clk) begin
    if (retrain || test_mode || rx_in_reset || dec_in_reset || tx_in_reset || !rx_running
        || (in_drop && abort_ack != 4'hF))
      last_hold = $realtime;
  end

  // sequence rules
  logic [7:0]  epoch_before = 8'd1;
  logic        flush_before = 1'b1;
  logic        stream_flush_before = 1'b1;
  logic [15:0] count_before = 16'd0;
  int          flush_age = 0;
  int          drops = 0;
  int          releases = 0;
  realtime     flush_time = 0;
  realtime     release_time = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (^{link_flush, abort, epoch, rx_clock_present, drop_count} === 1'bx)
        fail("unknown output");
      if (epoch == 8'd0)
        fail("epoch 0");
      if (abort && !link_flush)
        fail("abort without flush");
      if (epoch != epoch_before && !(link_flush && flush_before && flush_age >= 2))
        fail("epoch changed outside the flush");
      if (epoch != epoch_before && !stream_flush)
        fail("epoch changed before the stream flush");
      if (stream_flush && !stream_flush_before && !egress_flushed)
        fail("stream flush before the egress acknowledged link_flush");
      if (stream_flush && !link_flush)
        fail("stream flush without link_flush");
      if (drop_count != count_before && drop_count != count_before + 16'd1)
        fail("drop count jumped");
      if (link_flush && !flush_before) begin
        drops++;
        $display("  drop at %0t", $realtime);
        flush_time = $realtime;
        in_drop = 1'b1;
        if (!abort)
          fail("flush without abort");
        if (abort_ack != 4'd0)
          fail("drop before every engine dropped its acknowledge");
        if (drop_count != count_before + 16'd1)
          fail("drop not counted");
      end
      if (!link_flush && flush_before) begin
        releases++;
        release_time = $realtime;
        in_drop = 1'b0;
        if ($realtime - last_hold < 61 * OSC_PERIOD)
          fail($sformatf("released %0t after the last hold", $realtime - last_hold));
        if (abort)
          fail("abort held after the release");
      end
      if (!link_flush && drop_count != count_before)
        fail("drop counted without a flush");
    end
    flush_age = link_flush ? flush_age + 1 : 0;
    epoch_before <= epoch;
    flush_before <= link_flush;
    stream_flush_before <= stream_flush;
    count_before <= drop_count;
  end

  task automatic start_test(input string name);
    test_name = name;
    errors = 0;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("  pass");
    end else begin
      failed++;
      $display("  FAIL (%0d errors)", errors);
    end
  endtask

  task automatic wait_ns(input realtime delay);
    #(delay);
  endtask

  task automatic wait_up(input realtime limit);
    realtime start;
    start = $realtime;
    while ((link_flush || abort_ack != 4'd0) && $realtime - start < limit)
      @(posedge clk);
    if (link_flush || abort_ack != 4'd0)
      fail("link not released");
  endtask

  task automatic expect_state(input logic [7:0] want_epoch, input logic [15:0] want_drops);
    if (epoch != want_epoch)
      fail($sformatf("epoch %0d, expected %0d", epoch, want_epoch));
    if (drop_count != want_drops)
      fail($sformatf("drop count %0d, expected %0d", drop_count, want_drops));
  endtask

  task automatic toggle_error();
    #(1.7);
    framing_error = !framing_error;
  endtask

  task automatic board_reset();
    reset = 1'b1;
    in_drop = 1'b0;
    rx_in_reset = 1'b1;
    dec_in_reset = 1'b1;
    tx_in_reset = 1'b1;
    #(10 * OSC_PERIOD);
    reset = 1'b0;
    #(2 * OSC_PERIOD);
    rx_in_reset = 1'b0;
    dec_in_reset = 1'b0;
    tx_in_reset = 1'b0;
  endtask

  // a level that holds the link down drops it once and keeps it flushed
  task automatic level_cause(input string name, input int which, input realtime length);
    logic [7:0]  start_epoch;
    logic [15:0] start_count;
    int          start_drops;
    start_test(name);
    start_epoch = epoch;
    start_count = drop_count;
    start_drops = drops;
    #(3.1);
    case (which)
      0: retrain = 1'b1;
      1: rx_in_reset = 1'b1;
      2: dec_in_reset = 1'b1;
      3: tx_in_reset = 1'b1;
      4: test_mode = 1'b1;
      default: ;
    endcase
    #(length);
    if (length > 100 && !link_flush)
      fail("link not flushed while the cause holds");
    case (which)
      0: retrain = 1'b0;
      4: test_mode = 1'b0;
      1: rx_in_reset = 1'b0;
      2: dec_in_reset = 1'b0;
      3: tx_in_reset = 1'b0;
      default: ;
    endcase
    wait_ns(100);
    wait_up(5us);
    if (drops != start_drops + 1)
      fail($sformatf("%0d drops, expected 1", drops - start_drops));
    expect_state((start_epoch == 8'd255) ? 8'd1 : start_epoch + 8'd1, start_count + 16'd1);
    end_test();
  endtask

  int          abort_rises = 0;

  always @(posedge abort)
    abort_rises++;

  realtime     moment;
  int          start_drops;
  int          start_releases;
  logic [7:0]  start_epoch;

  initial begin
    for (int engine = 0; engine < 4; engine++) begin
      rise_delay[engine] = 2 + 3 * engine;
      fall_delay[engine] = 1 + engine;
    end

    start_test("power_up_without_forwarded_clock");
    board_reset();
    wait_ns(5us);
    if (!link_flush || rx_clock_present)
      fail("link released without a forwarded clock");
    if (abort)
      fail("abort at power-up");
    rx_running = 1'b1;
    moment = $realtime;
    wait_up(5us);
    $display("  released %0t after the clock started", $realtime - moment);
    expect_state(8'd1, 16'd0);
    if (!rx_clock_present)
      fail("clock not present");
    if (drops != 0)
      fail("power-up counted as a drop");
    end_test();

    start_test("power_up_with_clock");
    board_reset();
    moment = $realtime;
    wait_up(5us);
    $display("  released %0t after reset", $realtime - moment);
    expect_state(8'd1, 16'd0);
    end_test();

    start_test("framing_error");
    wait_ns(1us);
    toggle_error();
    moment = $realtime;
    wait_ns(100);
    if (!link_flush || !abort)
      fail("no drop");
    wait_up(5us);
    if (flush_time - moment > 4 * OSC_PERIOD)
      fail($sformatf("drop %0t after the error", flush_time - moment));
    expect_state(8'd2, 16'd1);
    end_test();

    start_test("framing_error_back");
    wait_ns(1us);
    toggle_error();
    wait_ns(100);
    wait_up(5us);
    expect_state(8'd3, 16'd2);
    end_test();

    start_test("framing_errors_in_flush");
    start_drops = drops;
    toggle_error();
    wait_ns(200);
    toggle_error();
    wait_up(5us);
    wait_ns(1us);
    if (drops != start_drops + 1)
      fail($sformatf("%0d drops, expected 1", drops - start_drops));
    expect_state(8'd4, 16'd3);
    end_test();

    level_cause("retrain_held", 0, 10us);
    level_cause("rx_reset_pulse", 1, 30);
    level_cause("rx_reset_held", 1, 3us);
    level_cause("dec_reset_held", 2, 3us);
    level_cause("dec_reset_pulse", 2, 20);
    level_cause("tx_reset_held", 3, 3us);
    level_cause("tx_reset_pulse", 3, 20);
    level_cause("test_mode_held", 4, 10us);

    // A test mode drops the link within the synchronizer delay and keeps
    // link_flush and abort asserted, with no second drop, until it ends.
    start_test("test_mode_holds_the_flush");
    start_drops = drops;
    start_epoch = epoch;
    start_releases = abort_rises;
    wait_ns(1us);
    #(2.3);
    test_mode = 1'b1;
    moment = $realtime;
    while (!link_flush && $realtime - moment < 100)
      @(posedge clk);
    if (!link_flush)
      fail("no drop 100 ns after the test mode");
    $display("  drop %0t after the test mode", $realtime - moment);
    if ($realtime - moment > 4 * OSC_PERIOD)
      fail($sformatf("drop %0t after the test mode", $realtime - moment));
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk);
      if (!link_flush || !abort) begin
        fail($sformatf("link_flush %0d and abort %0d in cycle %0d of the test", link_flush,
                       abort, cycle));
        break;
      end
    end
    test_mode = 1'b0;
    moment = $realtime;
    wait_up(5us);
    $display("  released %0t after the test mode ended", release_time - moment);
    if (release_time - moment < 64 * OSC_PERIOD)
      fail("released less than 64 cycles after the test mode ended");
    if (drops != start_drops + 1 || abort_rises != start_releases + 1)
      fail($sformatf("%0d drops and %0d abort rises, expected 1 each", drops - start_drops,
                     abort_rises - start_releases));
    expect_state(start_epoch + 8'd1, drop_count);
    end_test();

    // A test mode selected in a drop that already runs keeps that drop.
    start_test("test_mode_in_a_drop");
    start_drops = drops;
    start_epoch = epoch;
    retrain = 1'b1;
    wait_ns(500);
    test_mode = 1'b1;
    wait_ns(200);
    retrain = 1'b0;
    wait_ns(5us);
    if (!link_flush)
      fail("released while the test mode holds");
    test_mode = 1'b0;
    wait_up(5us);
    if (drops != start_drops + 1)
      fail($sformatf("%0d drops, expected 1", drops - start_drops));
    expect_state(start_epoch + 8'd1, drop_count);
    end_test();

    start_test("forwarded_clock_lost");
    start_drops = drops;
    start_epoch = epoch;
    wait_ns(1us);
    rx_running = 1'b0;
    while (rx_clock_present)
      @(posedge clk);
    $display("  clock lost %0t after its last toggle", $realtime - last_activity);
    if ($realtime - last_activity < 1000 || $realtime - last_activity > 1000 + 5 * OSC_PERIOD)
      fail("loss of clock detected at the wrong time");
    wait_ns(5us);
    if (!link_flush || drops != start_drops + 1)
      fail("link not held down without a clock");
    rx_running = 1'b1;
    wait_up(5us);
    if (drops != start_drops + 1)
      fail($sformatf("%0d drops, expected 1", drops - start_drops));
    expect_state(start_epoch + 8'd1, drop_count);
    end_test();

    start_test("forwarded_clock_gap");
    start_drops = drops;
    rx_running = 1'b0;
    wait_ns(700);
    rx_running = 1'b1;
    wait_ns(2us);
    if (drops != start_drops || !rx_clock_present)
      fail("short gap dropped the link");
    end_test();

    start_test("slow_engine");
    start_drops = drops;
    rise_delay[2] = 300;
    toggle_error();
    wait_ns(2us);
    if (!link_flush)
      fail("released before every engine acknowledged");
    wait_up(10us);
    if ($realtime - flush_time < 300 * DEC_PERIOD)
      fail("release did not wait for the slow engine");
    rise_delay[2] = 8;
    end_test();

    start_test("egress_slow_to_acknowledge");
    start_epoch = epoch;
    egress_stalled = 1'b1;
    toggle_error();
    wait_ns(2us);
    if (!link_flush || stream_flush)
      fail("stream flush without the egress acknowledge");
    if (epoch != start_epoch)
      fail("epoch moved without the egress acknowledge");
    egress_stalled = 1'b0;
    wait_up(10us);
    expect_state(start_epoch + 8'd1, drop_count);
    end_test();

    start_test("egress_reset_after_acknowledge");
    start_drops = drops;
    start_releases = abort_rises;
    rise_delay[2] = 300;
    toggle_error();
    while (abort_ack != 4'hF)
      @(posedge clk);
    tx_in_reset = 1'b1;
    wait_ns(300);
    if (!abort)
      fail("abort withdrawn before the egress reset ends");
    tx_in_reset = 1'b0;
    wait_up(20us);
    if (abort_rises != start_releases + 2)
      fail($sformatf("abort rose %0d times in the drop, expected 2", abort_rises - start_releases));
    if (drops != start_drops + 1)
      fail($sformatf("%0d drops, expected 1", drops - start_drops));
    rise_delay[2] = 8;
    end_test();

    // An engine leaving a decode reset must not find the old abort still
    // high, or it answers it and then the repeated one: two markers.
    start_test("decode_reset_in_a_drop");
    start_drops = drops;
    start_releases = abort_rises;
    toggle_error();
    while (abort_ack != 4'hF)
      @(posedge clk);
    dec_in_reset = 1'b1;
    wait_ns(300);
    if (abort)
      fail("abort still high as the decode reset ends");
    dec_in_reset = 1'b0;
    wait_up(20us);
    if (abort_rises != start_releases + 2)
      fail($sformatf("abort rose %0d times in the drop, expected 2", abort_rises - start_releases));
    if (drops != start_drops + 1)
      fail($sformatf("%0d drops, expected 1", drops - start_drops));
    end_test();

    start_test("drop_while_acknowledges_fall");
    start_drops = drops;
    start_epoch = epoch;
    fall_delay[1] = 200;
    start_releases = releases;
    toggle_error();
    while (releases == start_releases)
      @(posedge clk);
    toggle_error();
    wait_ns(100);
    if (link_flush)
      fail("flushed again before the acknowledges fell");
    wait_up(20us);
    while (drops < start_drops + 2)
      @(posedge clk);
    wait_up(10us);
    if (drops != start_drops + 2)
      fail($sformatf("%0d drops, expected 2", drops - start_drops));
    expect_state(start_epoch + 8'd2, drop_count);
    fall_delay[1] = 2;
    end_test();

    start_test("reset_pulse_while_acknowledges_fall");
    start_drops = drops;
    start_epoch = epoch;
    fall_delay[3] = 200;
    start_releases = releases;
    toggle_error();
    while (releases == start_releases)
      @(posedge clk);
    wait_ns(100);
    tx_in_reset = 1'b1;
    wait_ns(30);
    tx_in_reset = 1'b0;
    wait_ns(100);
    if (link_flush)
      fail("flushed again before the acknowledges fell");
    while (drops < start_drops + 2 && $realtime - release_time < 10us)
      @(posedge clk);
    wait_up(10us);
    if (drops != start_drops + 2)
      fail($sformatf("%0d drops, expected 2", drops - start_drops));
    expect_state(start_epoch + 8'd2, drop_count);
    fall_delay[3] = 4;
    end_test();

    start_test("epoch_wraps_past_zero");
    start_drops = drops;
    for (int i = 0; i < 300; i++) begin
      toggle_error();
      wait_ns(100);
      wait_up(5us);
      if (epoch == 8'd255)
        moment = $realtime;
    end
    if (drops != start_drops + 300)
      fail($sformatf("%0d drops, expected 300", drops - start_drops));
    if (drop_count != 16'(drops))
      fail($sformatf("drop count %0d, %0d drops seen", drop_count, drops));
    $display("  epoch %0d after %0d drops", epoch, drops);
    if (epoch != 8'((drops % 255) + 1))
      fail("epoch does not skip 0");
    end_test();

    start_test("board_reset_in_flush");
    toggle_error();
    wait_ns(200);
    board_reset();
    drops = 0;
    wait_up(5us);
    expect_state(8'd1, 16'd0);
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
