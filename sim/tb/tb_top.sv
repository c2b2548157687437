// hornbeam-lzd top-level testbench
`timescale 1ps/1ps

module tb;

  // pins
  logic        osc_clk;
  logic        board_reset_n;
  logic        rx_clk_in;
  logic [7:0]  rx_data;
  logic        rx_frame;
  logic        tx_clk_out;
  logic [15:0] tx_data;
  logic        tx_frame;
  logic        credit;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso;
  logic        flash_wp_n;
  logic        flash_hold_n;
  logic [7:0]  led;

  hornbeam_top dut (
    .osc_clk(osc_clk),
    .board_reset_n(board_reset_n),
    .rx_clk_in(rx_clk_in),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .tx_clk_out(tx_clk_out),
    .tx_data(tx_data),
    .tx_frame(tx_frame),
    .credit(credit),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso),
    .flash_wp_n(flash_wp_n),
    .flash_hold_n(flash_hold_n),
    .led(led)
  );

  spi_flash flash (
    .sck(dut.flash_clock.mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n)
  );

  `include "tb_vectors.svh"
  `include "tb_checker.svh"
  `include "tb_ingress.svh"
  `include "tb_egress.svh"
  `include "tb_spi.svh"
  `include "tb_probes.svh"

  // board oscillator, 100 MHz plus its own small offset
  real osc_half_ps = 5000.0;

  initial begin : oscillator
    real edge_time;
    osc_clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + osc_half_ps;
      #(edge_time - $realtime);
      osc_clk = !osc_clk;
    end
  end

  // progress and time limit
  string   test_name;
  int      time_limit_us;
  int      seed;
  realtime wall_start;

  initial begin : progress
    forever begin
      #100_000_000;
      $display("[%0t] progress: %0d frames sent, %0d good, %0d failed, %0d covered, %0d errors",
               $time, frames_sent, blocks_good, blocks_failed, blocks_covered, errors);
    end
  end

  initial begin : time_limit
    if (!$value$plusargs("limit_us=%d", time_limit_us))
      time_limit_us = 2000;
    #(time_limit_us * 1_000_000.0);
    report_error($sformatf("simulated time limit of %0d us reached", time_limit_us));
    finish_test();
  end

  // wait for a condition with a limit, in steps of 100 ns
  `define WAIT_FOR(condition, limit_us, what) \
    begin \
      realtime wait_start; \
      wait_start = $realtime; \
      while (!(condition) && $realtime - wait_start < (limit_us) * 1_000_000.0) \
        #100_000; \
      if (!(condition)) \
        report_error($sformatf("timed out after %0d us waiting for %s", limit_us, what)); \
    end

  // defaults, then the lane skews and drift from the seed
  task automatic set_defaults();
    frame_size = 0;
    frame_gap_beats = 0;
    egress_buffers = 8;
    drain_min_ns = 0;
    drain_max_ns = 400;
    grant_spacing_ns = 40;
    retry_failed = 1;
    ingress_clock_run = 1;
    ppm_offset = $urandom_range(0, 300) - 150.0;
    ppm_wander = 50.0;
    wander_period_ps = 40_000_000.0;
    clock_offset = 1000.0;
    for (int lane = 0; lane < 9; lane++)
      lane_offset[lane] = $urandom_range(0, 1500);
    sort_lanes();
    for (int stream = 0; stream < STREAMS; stream++)
      next_tag[stream] = 16'h1000 * (stream + 1);
    $display("[%0t] setup: forwarded clock %0.1f ppm with 50 ppm wander, lane offsets %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ps",
             $time, ppm_offset, lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3],
             lane_offset[4], lane_offset[5], lane_offset[6], lane_offset[7], lane_offset[8]);
  endtask

  task automatic power_up();
    board_reset_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    #2_000_000;
    board_reset_n = 1'b1;
    $display("[%0t] setup: board reset released", $time);
  endtask

  task automatic wait_link_up(input int limit_us);
    `WAIT_FOR(link_known_up && !disturb_open, limit_us, "the link to come up")
  endtask

  // every block ended, every credit back
  task automatic wait_idle(input int limit_us);
    `WAIT_FOR(streams_idle() && link_known_up && credits_returned(), limit_us,
              "every block to end and every credit to return")
    if (!streams_idle())
      for (int stream = 0; stream < STREAMS; stream++)
        $display("  stream %0d: %0d to send, %0d open, %0d words sent, %0d read", stream,
                 send_queue[stream].size(), expect_queue[stream].size(), sent_words[stream],
                 read_words[stream]);
  endtask

  task automatic queue_cases(input string prefix, input int first_stream, input int stream_count);
    VectorCase found[$];
    select_cases(prefix, found);
    if (found.size() == 0)
      report_error($sformatf("no vector case starts with %s", prefix));
    foreach (found[index])
      queue_block(found[index], (first_stream + index) % stream_count);
  endtask

  `include "tb_scenarios.svh"

  // end of a test: final checks and the result line
  task automatic finish_test();
    logic [31:0] value;
    $display("[%0t] summary: %0d frames, %0d blocks good, %0d failed, %0d covered by end-of-epoch, %0d retried",
             $time, frames_sent, blocks_good, blocks_failed, blocks_covered, blocks_retried);
    $display("[%0t] summary: units data %0d trailer %0d credit %0d end-of-epoch %0d resync %0d",
             $time, units_received[1], units_received[2], units_received[3], units_received[4],
             units_received[5]);
    $display("[%0t] summary: trailers riding %0d alone %0d withheld %0d, units failed %0d (%0d across a reset, %0d poisoned), recoveries %0d, resets %0d, resync time-outs %0d, test-mode time-outs %0d",
             $time, trailers_riding, trailers_alone, trailers_withheld, check_failures,
             check_failures_ignored, poisoned_units_seen, recoveries_started, recovery_resets,
             resync_timeouts, test_mode_timeouts);
    check_completion();
    if (margin_samples > 0)
      $display("[%0t] summary: egress data edges at least %0.0f ps from a clock edge", $time,
               worst_margin);
    if (margin_samples > 0 && worst_margin < 400.0)
      report_error($sformatf("egress data edge %0.0f ps from the forwarded clock", worst_margin));
    $display("[%0t] finish: %0.1f us simulated", $time, $realtime / 1.0e6);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin : main
    int vectors_loaded;
    string vector_file;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("[%0t] test %s, seed %0d", $time, test_name, seed);
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "build/tb/vectors/all.vec";
    vectors_loaded = load_vectors(vector_file);
    if (vectors_loaded <= 0) begin
      report_error($sformatf("no vectors from %s", vector_file));
      finish_test();
    end
    $display("[%0t] setup: %0d vector cases from %s", $time, vectors_loaded, vector_file);
    self_check();
    set_defaults();
    run_scenario(test_name);
    finish_test();
  end

endmodule
