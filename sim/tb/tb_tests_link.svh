// tests of link training and deskew

localparam logic [3:0] FAULT_SKEW = 4'd2;
localparam logic [3:0] FAULT_REVERSED = 4'd3;
localparam int TRAINING_FAULT_US = 600;

// read every lane register and return the beat delays and the named lanes
task automatic read_lanes(output int delay[9], output bit [8:0] named);
  logic [31:0] data;
  for (int lane = 0; lane < 9; lane++) begin
    read_register(REG_LANE_0 + lane, data);
    delay[lane] = int'(data[11:10]);
    named[lane] = data[12];
    $display("[%0t] registers: LANE_%0d %h, tap %0d, rotation %0d, beat delay %0d%s", $time,
             lane, data, data[6:0], data[9:8], data[11:10], data[12] ? ", named by the fault" : "");
  end
endtask

// poll LINK_STATUS until the training fault shows, then make sure the link stays down
task automatic expect_training_fault(input logic [3:0] code, input int lane);
  logic [31:0] status;
  int          delay[9];
  bit [8:0]    named;
  realtime     start;

  start = $realtime;
  status = '0;
  while (status[7:4] != code && $realtime - start < TRAINING_FAULT_US * 1_000_000.0) begin
    #20_000_000;
    read_register(REG_LINK_STATUS, status);
  end
  $display("[%0t] registers: LINK_STATUS %h, training fault %0d", $time, status, status[7:4]);
  if (status[7:4] != code)
    report_error($sformatf("training fault %0d after %0d us, expected %0d", status[7:4],
                           TRAINING_FAULT_US, code));

  // one more sweep, then the link must still be down
  #150_000_000;
  read_register(REG_LINK_STATUS, status);
  if (status[0] || link_known_up || probe_locked)
    report_error($sformatf("LINK_STATUS %h: the link came up", status));
  if (status[7:4] != code)
    report_error($sformatf("LINK_STATUS %h: training fault changed to %0d", status, status[7:4]));
  if (status[19:16] != 4'(lane))
    report_error($sformatf("LINK_STATUS %h names lane %0d, expected lane %0d", status, status[19:16],
                           lane));
  read_lanes(delay, named);
  if (named != 9'(1 << lane))
    report_error($sformatf("the lane registers name lanes %b, expected lane %0d", named, lane));
endtask

// no block may end GOOD while the link is down
task automatic expect_no_good_block();
  logic [31:0] good;
  for (int stream = 0; stream < STREAMS; stream++) begin
    read_register(REG_STREAM_0 + 8 * stream + 1, good);
    if (good != 0)
      report_error($sformatf("stream %0d counts %0d good blocks", stream, good));
  end
  if (blocks_good != 0 || frames_sent != 0)
    report_error($sformatf("%0d frames sent and %0d blocks good on a link that never came up",
                           frames_sent, blocks_good));
endtask

// One lane 1.8 ns late centres on the neighbouring eye and samples the bit
// before the one that the other lanes sample. That is a beat off only where
// the beat boundary falls between the two bits, so slip the transmitter one
// bit time and retrain until it does.
task automatic test_lane_beat_skew();
  int       delay[9];
  bit [8:0] named;
  int       lane;
  int       retrains;

  lane = 3;
  for (int index = 0; index < 9; index++)
    lane_offset[index] = (index == lane) ? 1900.0 : 100.0;
  sort_lanes();
  $display("[%0t] setup: lane %0d at 1900 ps, the other lanes at 100 ps", $time, lane);
  start_link();
  read_lanes(delay, named);
  retrains = 0;
  while (delay[lane] == delay[0] && retrains < 3) begin
    write_register(REG_CONTROL, 32'h8);
    `WAIT_FOR(!link_known_up, 100, "the link to drop")
    slip_bits = 1;
    write_register(REG_CONTROL, 32'h0);
    retrains++;
    wait_link_up(LINK_UP_US);
    read_lanes(delay, named);
  end
  $display("[%0t] link: lane %0d beat delay %0d, lane 0 beat delay %0d after %0d retrains", $time,
           lane, delay[lane], delay[0], retrains);
  check_link_status(retrains);
  if (named != 0)
    report_error($sformatf("the lane registers name lanes %b on a locked link", named));
  if (delay[lane] == delay[0])
    report_error($sformatf("lane %0d has the beat delay of lane 0 at every bit phase", lane));

  queue_cases("basic/", 0, 4);
  queue_cases("sizes/size_4096", 1, 4);
  queue_cases("compress_2to1/compress_2to1_1000", 2, 4);
  wait_idle(1200);
  check_stream_status();
  check_frame_errors(0, 0);
endtask

// one lane four beats late, past the two beats that the receiver can take up
task automatic test_lane_skew_out_of_range();
  int lane;
  lane = 5;
  lane_lag[lane] = 4;
  $display("[%0t] setup: lane %0d sent %0d beats late", $time, lane, lane_lag[lane]);
  queue_cases("basic/literals_3_", 0, 1);
  queue_cases("basic/match_18", 1, 2);

  // The link never comes up, so the blocks stay queued.
  completion_expected = 0;
  power_up();
  expect_training_fault(FAULT_SKEW, lane);
  expect_no_good_block();
endtask

// one capture cell hands its bits over in reverse order
task automatic test_reversed_lane();
  int lane;
  lane = 2;
  // Only the gate-level build defines NO_INCLUDES, and its netlist keeps
  // no capture hierarchy to reach.
`ifndef NO_INCLUDES
  dut.ingress_lane[2].capture.reverse_order = 1'b1;
`else
  report_error("the netlist has no capture-order switch, so reversed_lane cannot run");
`endif
  $display("[%0t] setup: lane %0d captured in reverse bit order", $time, lane);
  queue_cases("basic/literals_3_", 0, 1);
  queue_cases("basic/match_18", 1, 2);
  completion_expected = 0;
  power_up();
  expect_training_fault(FAULT_REVERSED, lane);
  expect_no_good_block();
endtask

task automatic run_link_tests(input string name, output bit found);
  found = 1;
  case (name)
    "lane_beat_skew":         test_lane_beat_skew();
    "lane_skew_out_of_range": test_lane_skew_out_of_range();
    "reversed_lane":          test_reversed_lane();
    default: found = 0;
  endcase
endtask
