// tests of the egress frame lane

// run a scenario with the frame lane read as a late lane gives it
task automatic test_frame_lane_late(input string scenario);
  frame_lane_late = 1;
  $display("[%0t] setup: egress frame lane late, bits 0 and 2 random", $time);
  case (scenario)
    "four_streams": test_four_streams(0);
    "short_frames": test_short_frames();
    "credit_stall": test_credit_stall();
    default: report_error($sformatf("no scenario %s for a late frame lane", scenario));
  endcase
endtask

// every egress serializer sends D3 first
task automatic test_frame_lane_reversed();
  reversal_expected = 1;
`ifndef NO_INCLUDES
  dut.egress_lane[0].serialize.reverse_order = 1'b1;
  dut.egress_lane[1].serialize.reverse_order = 1'b1;
  dut.egress_lane[2].serialize.reverse_order = 1'b1;
  dut.egress_lane[3].serialize.reverse_order = 1'b1;
  dut.egress_lane[4].serialize.reverse_order = 1'b1;
  dut.egress_lane[5].serialize.reverse_order = 1'b1;
  dut.egress_lane[6].serialize.reverse_order = 1'b1;
  dut.egress_lane[7].serialize.reverse_order = 1'b1;
  dut.egress_lane[8].serialize.reverse_order = 1'b1;
  dut.egress_lane[9].serialize.reverse_order = 1'b1;
  dut.egress_lane[10].serialize.reverse_order = 1'b1;
  dut.egress_lane[11].serialize.reverse_order = 1'b1;
  dut.egress_lane[12].serialize.reverse_order = 1'b1;
  dut.egress_lane[13].serialize.reverse_order = 1'b1;
  dut.egress_lane[14].serialize.reverse_order = 1'b1;
  dut.egress_lane[15].serialize.reverse_order = 1'b1;
  dut.frame_serialize.reverse_order = 1'b1;
  dut.tx_clock_serialize.reverse_order = 1'b1;
`else
  report_error("the netlist has no serializer-order switch, so frame_lane_reversed cannot run");
`endif
  $display("[%0t] setup: every egress serializer in reverse bit order", $time);
  power_up();
  `WAIT_FOR(egress_reversed, 200, "the receiver to see a reversed bit order")
  #50_000_000;
  if (egress_trained)
    report_error("the receiver trained on a reversed egress link");
  if (units_received.sum() != 0)
    report_error($sformatf("%0d egress units taken from a reversed link", units_received.sum()));
endtask

// CONTROL bit 2 held for 10 us in traffic
// The output pipeline takes 3 beats to refill after the release, and the
// reset's edges can fall anywhere in a beat, so the run of reset beats is up
// to 4 beats longer than the reset.
localparam realtime LANE_RESET_PS = 10_000_000.0;
localparam int LANE_RESET_FILL = 4;

task automatic test_egress_reset_lanes();
  int      runs_before;
  int      in_reset_before;
  int      checks_before;
  int      resyncs_before;
  int      epoch_before;
  int      eoe_before[STREAMS];
  realtime rise;
  realtime fall;
  int      reset_length;
  start_link();
  traffic_on_every_stream("incompressible/incompressible_4096");
  `WAIT_FOR(units_received[UNIT_DATA] > 4, 200, "data units on the egress")
  runs_before = reset_runs;
  in_reset_before = beats_in_reset;
  resyncs_before = resync_units;
  epoch_before = link_epoch;
  eoe_before = eoe_count;

  // hold the egress in reset with units on the wire
  note_disturbance("egress held in reset for 10 us through CONTROL bit 2");
  set_control(32'h4);
  #(LANE_RESET_PS);
  set_control(32'h0);
  `WAIT_FOR(reset_runs > runs_before && !reset_run && idles_since_reset >= 32, 10,
            "32 idle beats after the reset")
  checks_before = idle_order_checks;

  // find the reset in the probe's record
  rise = -1.0;
  fall = -1.0;
  foreach (tx_reset_times[index])
    if (tx_reset_levels[index])
      rise = tx_reset_times[index];
    else
      fall = tx_reset_times[index];
  reset_length = int'((fall - rise) / 8000.0);
  $display("[%0t] scenario: tx_clk reset for %0.0f ns (%0d beats), %0d beats checked in it, %0d reset beats in one run, then %s first of %0d idle beats",
           $time, (fall - rise) / 1000.0, reset_length, beats_in_reset - in_reset_before,
           reset_run_beats, idle_text(idle_after_reset), idles_since_reset);
  if (reset_runs != runs_before + 1)
    report_error($sformatf("%0d runs of reset beats for one reset", reset_runs - runs_before));
  if (fall < rise || (fall - rise) < LANE_RESET_PS)
    report_error($sformatf("the tx_clk reset probe shows %0.0f ns, not the 10 us held",
                           (fall - rise) / 1000.0));
  if (reset_run_beats < reset_length || reset_run_beats > reset_length + LANE_RESET_FILL)
    report_error($sformatf("%0d reset beats for a tx_clk reset of %0d beats", reset_run_beats,
                           reset_length));
  if (idle_after_reset != IDLE_FIRST)
    report_error($sformatf("the first idle beat after the reset carries %s, not 0xD",
                           idle_text(idle_after_reset)));

  // expect a resync, the markers of the drop, the link in a new epoch and the cut blocks sent again
  `WAIT_FOR(resync_hold == 0 && link_known_up && !disturb_open, 200, "the egress to resync")
  if (resync_units == resyncs_before || last_resync_header_time < fall)
    report_error("no resync unit after the egress reset");
  for (int stream = 0; stream < STREAMS; stream++)
    if (eoe_count[stream] == eoe_before[stream])
      report_error($sformatf("stream %0d: no end-of-epoch record after the egress reset", stream));
  if (link_epoch == epoch_before)
    report_error($sformatf("the link came back in epoch %0d, the epoch before the reset",
                           link_epoch));
  traffic_on_every_stream("basic/match_273");
  wait_idle(400);
  $display("[%0t] scenario: %0d more idle beats alternated, %0d blocks retried, epoch %0d before the reset and %0d after",
           $time, idle_order_checks - checks_before, blocks_retried, epoch_before, link_epoch);
endtask

task automatic run_frame_tests(input string name, output bit found);
  found = 1;
  case (name)
    "frame_lane_late_four_streams": test_frame_lane_late("four_streams");
    "frame_lane_late_short_frames": test_frame_lane_late("short_frames");
    "frame_lane_late_credit_stall": test_frame_lane_late("credit_stall");
    "frame_lane_reversed":          test_frame_lane_reversed();
    "egress_reset_lanes":           test_egress_reset_lanes();
    default: found = 0;
  endcase
endtask
