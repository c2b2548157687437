// tests of management port

// management reset from a short board reset pulse or a core PLL unlock
// The board reset leaves the PLLs running, so the management domain leaves
// reset two mgmt_clk cycles after the pin rises, while the transfer goes on.
// A core PLL unlock stops mgmt_clk until the PLL locks again.
localparam int SWEEP_PULSE_PS = 60_000;
localparam int SWEEP_LEAD_CYCLES = 2;
localparam int SWEEP_TAIL_CYCLES = 6;

logic [31:0] sweep_release;

task automatic management_reset_pulse(input int delay_ps, input bit through_pll);
  #(delay_ps);
  if (through_pll)
    core_pll_unlock(1);
  else
    board_reset_n = 1'b0;
  #(SWEEP_PULSE_PS);
  if (through_pll)
    core_pll_unlock(0);
  else
    board_reset_n = 1'b1;
endtask

// wait for READY with no management reset left to report
task automatic settle_register_port(input string what);
  logic [7:0] status;
  for (int attempt = 0; attempt < 40; attempt++) begin
    spi_poll_status(status);
    if (status[7] && !status[4])
      return;
    #200_000;
  end
  report_error($sformatf("%s: the register port never settled, status %h", what, status));
endtask

// one transfer with the reset starting offset mgmt_clk cycles after spi_cs_n falls
task automatic transfer_meeting_reset(input bit write, input int offset, input bit through_pll,
                                      input logic [31:0] pattern, output logic [7:0] status,
                                      output logic [31:0] data);
  @(posedge probe_mgmt_clk);
  #3_000;
  fork
    begin
      #(SWEEP_LEAD_CYCLES * 20_000);
      if (write)
        spi_write(REG_SCRATCH, pattern, status);
      else
        spi_read(REG_RELEASE, status, data);
    end
    management_reset_pulse((offset + SWEEP_LEAD_CYCLES) * 20_000 + 7_000, through_pll);
  join
  wait (board_reset_n === 1'b1 && probe_mgmt_reset === 1'b0);
  #200_000;
endtask

task automatic sweep_read(input int cycles, input int step, input bit through_pll);
  logic [7:0]  status;
  logic [7:0]  next_status;
  logic [31:0] data;
  int          served;
  int          flagged;
  int          not_ready;
  string       outcome;
  served = 0;
  flagged = 0;
  not_ready = 0;
  for (int offset = -SWEEP_LEAD_CYCLES; offset < cycles + SWEEP_TAIL_CYCLES; offset += step) begin
    settle_register_port("read sweep");
    transfer_meeting_reset(0, offset, through_pll, 32'h0, status, data);
    spi_poll_status(next_status);

    // classify against the status bytes
    if (!status[4] && !next_status[4])
      report_error($sformatf("read sweep offset %0d: the management reset was never reported", offset));
    if (!status[7]) begin
      outcome = "not READY";
      not_ready++;
    end else if (!next_status[4]) begin
      outcome = "served";
      served++;
      if (data != sweep_release)
        report_error($sformatf("read sweep offset %0d: RELEASE read as %h with no reset reported",
                               offset, data));
    end else begin
      outcome = "RESET_SEEN next";
      flagged++;
      if (data != sweep_release && data != 32'h0)
        report_error($sformatf("read sweep offset %0d: flagged read returned a mix, %h", offset, data));
    end
    $display("[%0t] mgmt_reset_sweep: read, reset at cycle %0d: status %h then %h, data %h, %s",
             $time, offset, status, next_status, data, outcome);
  end
  $display("[%0t] mgmt_reset_sweep: read sweep %0d served, %0d flagged by RESET_SEEN, %0d not READY",
           $time, served, flagged, not_ready);
  if (!through_pll && (served == 0 || flagged == 0 || not_ready == 0))
    report_error("read sweep: an outcome was never reached, so the sweep missed the race");
endtask

task automatic sweep_write(input int cycles, input int step, input bit through_pll);
  logic [7:0]  status;
  logic [7:0]  next_status;
  logic [31:0] pattern;
  logic [31:0] value;
  logic [31:0] unused;
  int          applied;
  int          flagged;
  int          dropped;
  string       outcome;
  applied = 0;
  flagged = 0;
  dropped = 0;
  for (int offset = -SWEEP_LEAD_CYCLES; offset < cycles + SWEEP_TAIL_CYCLES; offset += step) begin
    pattern = {4'h5, 3'd0, through_pll, 24'(offset + SWEEP_LEAD_CYCLES)};
    settle_register_port("write sweep");
    transfer_meeting_reset(1, offset, through_pll, pattern, status, unused);
    spi_poll_status(next_status);
    read_register(REG_SCRATCH, value);

    // classify against the status bytes
    if (!status[4] && !next_status[4])
      report_error($sformatf("write sweep offset %0d: the management reset was never reported", offset));
    if (next_status[5]) begin
      outcome = "WRITE_DROPPED";
      dropped++;
      if (value != 32'h0)
        report_error($sformatf("write sweep offset %0d: dropped write left SCRATCH %h", offset, value));
    end else if (!next_status[4]) begin
      outcome = "applied";
      applied++;
      if (value != pattern)
        report_error($sformatf("write sweep offset %0d: SCRATCH %h after an acknowledged write of %h",
                               offset, value, pattern));
    end else begin
      outcome = "RESET_SEEN next";
      flagged++;
      if (value != pattern && value != 32'h0)
        report_error($sformatf("write sweep offset %0d: SCRATCH %h after a flagged write of %h",
                               offset, value, pattern));
    end
    $display("[%0t] mgmt_reset_sweep: write, reset at cycle %0d: status %h then %h, SCRATCH %h, %s",
             $time, offset, status, next_status, value, outcome);
  end
  $display("[%0t] mgmt_reset_sweep: write sweep %0d applied, %0d flagged by RESET_SEEN, %0d dropped",
           $time, applied, flagged, dropped);
  if (!through_pll && (applied == 0 || flagged == 0 || dropped == 0))
    report_error("write sweep: an outcome was never reached, so the sweep missed the race");
endtask

// a management reset in every mgmt_clk cycle of a read and of a write
// Keep the link down and the egress PLL unlocked, so that no board reset can
// cut an egress unit short. A read transfer spans 131 mgmt_clk cycles, a
// write 115. The core PLL model locks again after 1 us instead of its usual
// 5 us, to keep the test short.
task automatic test_mgmt_reset_sweep();
  ingress_clock_run = 0;
  egress_quiet_ok = 1;
  egress_pll_unlock(1);
  power_up();
  settle_register_port("after power-up");

  // take RELEASE as the value that a served read must return
  read_register(REG_RELEASE, sweep_release);
  $display("[%0t] mgmt_reset_sweep: RELEASE %h", $time, sweep_release);
  if (sweep_release != RELEASE_VALUE)
    report_error($sformatf("RELEASE %h, expected %h", sweep_release, RELEASE_VALUE));

  $display("[%0t] mgmt_reset_sweep: board reset pulses", $time);
  sweep_read(131, 1, 0);
  sweep_write(115, 1, 0);

  $display("[%0t] mgmt_reset_sweep: core PLL unlocks", $time);
`ifndef NO_INCLUDES
  dut.core_pll.lock_delay = 1_000_000.0;
`else
  dut.netlist.core_pll.lock_delay = 1_000_000.0;
`endif
  sweep_read(131, 1, 1);
  sweep_write(115, 1, 1);
endtask

// EGRESS_STATUS against the controller's own counts at a quiet egress
// The register is a snapshot up to 2 us old, so wait 3 us before reading.
task automatic check_egress_status(input string when, input int least_units);
  logic [31:0] status;
  int          units;
  int          grants;
  #3_000_000;
  read_register(REG_EGRESS_STATUS, status);
  units = (units_received[UNIT_DATA] - data_units_at_resync) & 16'hFFFF;
  grants = grants_since_resync & 16'hFFFF;
  $display("[%0t] egress_status_counts: %s: EGRESS_STATUS %h, %0d data units and %0d grants, the controller counts %0d and %0d since its last resync",
           $time, when, status, status[31:16], status[15:0], units, grants);
  if (status[31:16] != units)
    report_error($sformatf("%s: EGRESS_STATUS counts %0d data units sent, the controller received %0d since its last resync",
                           when, status[31:16], units));
  if (status[15:0] != grants)
    report_error($sformatf("%s: EGRESS_STATUS counts %0d grants, the controller sent %0d since its last resync",
                           when, status[15:0], grants));
  if (units < least_units)
    report_error($sformatf("%s: %0d data units since the resync, at least %0d expected", when,
                           units, least_units));
endtask

task automatic queue_status_traffic();
  for (int stream = 0; stream < STREAMS; stream++) begin
    queue_cases("compress_2to1/compress_2to1_4096", stream, 4);
    queue_cases("basic/match_2", stream, 4);
  end
endtask

// data units sent, before and after egress resets
task automatic test_egress_status_counts();
  start_link();
  check_egress_status("after the first resync", 0);

  // count a run of blocks on every stream
  queue_status_traffic();
  wait_idle(1000);
  check_egress_status("after traffic", 8);

  // reset the egress while it is quiet
  egress_reset_pulse("egress reset with the egress quiet");
  check_egress_status("after an egress reset with no traffic", 0);
  queue_status_traffic();
  wait_idle(1000);
  check_egress_status("after traffic that followed the quiet reset", 8);

  // reset the egress while data units of long blocks are on the wire
  // Keep short blocks out of this step. The reset can lose a queued GOOD
  // trailer and send the next block's LINK trailer before the end-of-epoch
  // record, which the specification allows and the checker reports as a tag
  // error.
  for (int stream = 0; stream < STREAMS; stream++)
    queue_cases("incompressible/incompressible_4096", stream, 4);
  `WAIT_FOR((units_received[UNIT_DATA] - data_units_at_resync) > 4, 200, "data units on the egress")
  egress_reset_pulse("egress reset in mid-traffic");
  wait_idle(1000);
  check_egress_status("after an egress reset in mid-traffic", 1);
  check_frame_errors(0, 0);
endtask

task automatic run_mgmt_tests(input string name, output bit found);
  found = 1;
  case (name)
    "mgmt_reset_sweep": test_mgmt_reset_sweep();
    "egress_status_counts": test_egress_status_counts();
    default: found = 0;
  endcase
endtask
