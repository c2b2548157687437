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

task automatic run_frame_tests(input string name, output bit found);
  found = 1;
  case (name)
    "frame_lane_late_four_streams": test_frame_lane_late("four_streams");
    "frame_lane_late_short_frames": test_frame_lane_late("short_frames");
    "frame_lane_late_credit_stall": test_frame_lane_late("credit_stall");
    "frame_lane_reversed":          test_frame_lane_reversed();
    default: found = 0;
  endcase
endtask
