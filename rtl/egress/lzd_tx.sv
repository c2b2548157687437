// egress scheduler, framer, credit line and test patterns

module lzd_tx (
  input  logic             clk,
  input  logic             reset,
  input  logic             board_reset,

  input  logic [3:0]       out_valid,
  input  logic [3:0][71:0] out_data,
  output logic [3:0]       out_read,
  input  logic [3:0][9:0]  out_level,
  input  logic [3:0][15:0] marker_count_gray,
  input  logic [3:0][15:0] read_count_gray,

  input  logic             link_up,
  input  logic             link_flush,
  input  logic [7:0]       epoch,
  input  logic             link_abort,
  input  logic             output_flush,
  input  logic             credit_in,
  input  logic             test_mode,
  input  logic             test_prbs,
  input  logic             inject_poison,

  output logic             flush_seen,

  output logic [63:0]      beat,
  output logic [3:0]       frame,
  output logic [15:0]      grant_count,
  output logic [15:0]      data_unit_count,
  output logic             pattern_active,
  output logic [3:0][7:0]  parity_errors_gray,
  output logic [15:0]      poisoned_units_gray
);

  // synchronize the counts and link state
  // None of these synchronizers is reset, so the values loaded in reset
  // below are the live ones.
  logic [3:0][15:0] markers_gray;
  logic [3:0][15:0] reads_gray;
  logic             link_up_seen;
  logic             link_flush_seen;
  logic [7:0]       epoch_seen;

  lzd_sync #(.WIDTH(64)) marker_sync (
    .clk(clk), .reset(1'b0), .async_in(marker_count_gray), .sync_out(markers_gray)
  );

  lzd_sync #(.WIDTH(64)) read_sync (
    .clk(clk), .reset(1'b0), .async_in(read_count_gray), .sync_out(reads_gray)
  );

  lzd_sync #(.WIDTH(10)) link_sync (
    .clk(clk), .reset(1'b0),
    .async_in({epoch, link_flush, link_up}),
    .sync_out({epoch_seen, link_flush_seen, link_up_seen})
  );

  // synchronize the abort and the output flush
  logic abort_seen;
  logic output_flush_seen;

  lzd_sync abort_sync (
    .clk(clk), .reset(1'b0), .async_in(link_abort), .sync_out(abort_seen)
  );

  lzd_sync output_flush_sync (
    .clk(clk), .reset(1'b0), .async_in(output_flush), .sync_out(output_flush_seen)
  );

  // synchronize the test mode
  // The two bits cross on their own, so a change between the patterns is
  // never sampled as normal.
  logic test_seen;
  logic prbs_seen;

  lzd_sync test_sync (
    .clk(clk), .reset(1'b0), .async_in(test_mode), .sync_out(test_seen)
  );

  lzd_sync prbs_sync (
    .clk(clk), .reset(1'b0), .async_in(test_prbs), .sync_out(prbs_seen)
  );

  // detect poison requests
  // The last-seen flop follows the synchronized toggle in reset, so a
  // request that arrives during a reset is dropped.
  logic inject_seen;
  logic inject_before;
  logic inject_request;

  lzd_sync inject_sync (
    .clk(clk), .reset(1'b0), .async_in(inject_poison), .sync_out(inject_seen)
  );

  always_ff @(posedge clk) begin
    inject_before  <= inject_seen;
    inject_request <= !reset && (inject_seen != inject_before);
  end

  // convert the counts in one stage
  logic [3:0][15:0] markers_written;
  logic [3:0][15:0] words_read;
  logic             link_ok;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      markers_written[n] <= lzd_pkg::gray_to_binary(markers_gray[n]);
      words_read[n]      <= lzd_pkg::gray_to_binary(reads_gray[n]);
    end
    link_ok <= link_up_seen && !link_flush_seen;
  end

  // Acknowledge link_flush in the same cycle as link_ok falls. The stream
  // FIFOs and their read counts are flushed only after this reaches the
  // supervisor, so no credit unit that says link up carries a count from
  // after the flush.
  always_ff @(posedge clk)
    flush_seen <= link_flush_seen;

  // hold the epoch while the link is in use
  // The epoch bits are synchronized separately and may arrive a cycle apart
  // from link_flush, so the held epoch takes only a value seen twice in a
  // row, and only while the link is down, flushing or in reset.
  logic [7:0] epoch_previous;
  logic [7:0] epoch_held;

  always_ff @(posedge clk) begin
    epoch_previous <= epoch_seen;
    if ((reset || link_flush_seen || !link_up_seen) && epoch_seen == epoch_previous)
      epoch_held <= epoch_seen;
  end

  // hold the units in reset while the pattern is sent
  // The hold is a flop that a tx_clk reset also sets, so no two resets meet
  // in logic and the units leave a test mode as they leave a reset. After a
  // tx_clk reset it releases them one cycle later than the reset itself.
  logic pattern_next;
  logic unit_reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pattern_active <= 1'b0;
      unit_reset     <= 1'b1;
    end else begin
      pattern_active <= pattern_next;
      unit_reset     <= pattern_next;
    end
  end

  // prefetch from each output FIFO
  logic [3:0]       pop;
  logic [3:0][71:0] head;
  logic [3:0][1:0]  held;
  logic [3:0]       head_data;
  logic [3:0]       head_trailer;
  logic [3:0]       head_eoe;
  logic [3:0]       head_continues;
  logic [3:0]       parity_error;

  for (genvar n = 0; n < 4; n++) begin : stream
    lzd_tx_prefetch prefetch (
      .clk(clk), .reset(unit_reset),
      .fifo_valid(out_valid[n]), .fifo_data(out_data[n]), .fifo_read(out_read[n]),
      .pop(pop[n]), .head(head[n]), .held(held[n]),
      .head_data(head_data[n]), .head_trailer(head_trailer[n]), .head_eoe(head_eoe[n]),
      .head_continues(head_continues[n]), .parity_error(parity_error[n])
    );
  end

  // count grants on the credit line
  logic grant;
  logic resync_sent;

  lzd_tx_credit credit (
    .clk(clk), .reset(unit_reset), .credit_in(credit_in), .window_start(resync_sent),
    .grant(grant), .grant_count(grant_count)
  );

  // schedule the units
  logic        send_header;
  logic        send_payload;
  logic        send_check;
  logic        check_ride;
  logic [3:0]  unit_type;
  logic [1:0]  unit_stream;
  logic        unit_first;
  logic        unit_link_up;
  logic [7:0]  unit_epoch;
  logic [7:0]  unit_ended_epoch;
  logic [63:0] unit_payload;
  logic [3:0]  marker_sent;
  logic        unit_idle;

  lzd_tx_scheduler scheduler (
    .clk(clk), .reset(unit_reset),
    .head(head), .held(held), .head_data(head_data), .head_trailer(head_trailer),
    .head_eoe(head_eoe), .head_continues(head_continues), .pop(pop),
    .fifo_read(out_read), .fifo_level(out_level), .markers_written(markers_written),
    .words_read(words_read), .link_up(link_ok), .epoch(epoch_held),
    .drop_abort(abort_seen), .marker_rebase(output_flush_seen),
    .grant(grant), .grant_count(grant_count),
    .send_header(send_header), .send_payload(send_payload),
    .send_check(send_check), .check_ride(check_ride), .unit_type(unit_type),
    .unit_stream(unit_stream), .unit_first(unit_first),
    .unit_link_up(unit_link_up), .unit_epoch(unit_epoch),
    .unit_ended_epoch(unit_ended_epoch), .unit_payload(unit_payload),
    .data_unit_count(data_unit_count), .marker_sent(marker_sent), .unit_idle(unit_idle)
  );

  // frame the beats
  logic [63:0] framer_beat;
  logic [3:0]  framer_frame;
  logic        framer_check;

  lzd_tx_framer framer (
    .clk(clk), .reset(reset), .idle_hold(pattern_active),
    .send_header(send_header), .send_payload(send_payload),
    .send_check(send_check), .check_ride(check_ride), .unit_type(unit_type),
    .stream(unit_stream), .first(unit_first),
    .link_up(unit_link_up), .epoch(unit_epoch), .ended_epoch(unit_ended_epoch),
    .payload(unit_payload), .grant_count(grant_count),
    .beat(framer_beat), .frame(framer_frame), .check_beat(framer_check),
    .resync_sent(resync_sent)
  );

  // fill in the check beats
  // The stage runs on the domain reset alone, so the last check beat ahead
  // of a test pattern still leaves, and a poison request or a parity error
  // outlives the test mode.
  logic [63:0] checked_beat;
  logic [3:0]  checked_frame;
  logic        poisoned;

  lzd_tx_check check (
    .clk(clk), .reset(reset),
    .in_beat(framer_beat), .in_frame(framer_frame), .in_check(framer_check),
    .inject(inject_request), .parity_error(parity_error != 4'd0),
    .beat(checked_beat), .frame(checked_frame), .poisoned(poisoned)
  );

  // count parity errors and poisoned units
  // The counters keep their values through a tx_clk reset, so that the
  // register file still sees the errors that caused it. Each advances by at
  // most one a cycle and is copied out in Gray code from a register. A
  // poisoned unit counts once its check beat is on the lanes.
  logic [3:0][7:0] parity_errors;
  logic [15:0]     poisoned_units;
  logic            poison_shown;

  always_ff @(posedge clk or posedge board_reset) begin
    if (board_reset) begin
      parity_errors       <= '0;
      poisoned_units      <= '0;
      parity_errors_gray  <= '0;
      poisoned_units_gray <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (parity_error[n])
          parity_errors[n] <= parity_errors[n] + 1'b1;
        parity_errors_gray[n] <= 8'(lzd_pkg::binary_to_gray(16'(parity_errors[n])));
      end
      if (poison_shown)
        poisoned_units <= poisoned_units + 1'b1;
      poisoned_units_gray <= lzd_pkg::binary_to_gray(poisoned_units);
    end
  end

  // track the end-of-epoch markers owed
  // A tx_clk reset clears the previous abort level, so an abort that is
  // already high when the reset ends counts as a rise and the markers that
  // the reset asks for again are waited for.
  logic       abort_before;
  logic [3:0] marker_owed;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      abort_before <= 1'b0;
      marker_owed  <= '0;
    end else begin
      abort_before <= abort_seen;
      for (int n = 0; n < 4; n++) begin
        if (abort_seen && !abort_before)
          marker_owed[n] <= 1'b1;
        else if (marker_sent[n])
          marker_owed[n] <= 1'b0;
      end
    end
  end

  // count the cycles of link_flush in the test mode
  // Abort and link_flush rise together in osc_clk and cross through
  // synchronizers of equal depth, so after eight cycles any abort of the
  // drop has been seen.
  logic [3:0] flush_cycles;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      flush_cycles <= '0;
    else if (!test_seen || !link_flush_seen)
      flush_cycles <= '0;
    else if (!flush_cycles[3])
      flush_cycles <= flush_cycles + 1'b1;
  end

  // start the pattern at a unit boundary
  assign pattern_next = test_seen
                        && (pattern_active
                            || (flush_cycles[3] && marker_owed == 4'd0 && unit_idle));

  // generate the patterns
  // The generator starts a cycle after pattern_active, because the check
  // stage delays the beats by one, so the idle beat that pattern_active
  // follows still reaches the lanes ahead of the pattern.
  logic        pattern_run;
  logic [63:0] pattern_beat;
  logic [3:0]  pattern_frame;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      pattern_run <= 1'b0;
    else
      pattern_run <= pattern_active;
  end

  lzd_tx_pattern pattern (
    .clk(clk), .reset(reset), .run(pattern_run), .prbs(prbs_seen),
    .beat(pattern_beat), .frame(pattern_frame)
  );

  // register the lanes
  // The select lags pattern_run by a cycle to match the generator's
  // register, and both inputs of the multiplexer come from registers.
  logic pattern_shown;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pattern_shown <= 1'b0;
      poison_shown  <= 1'b0;
      beat          <= '0;
      frame         <= '0;
    end else begin
      pattern_shown <= pattern_run;
      poison_shown  <= poisoned && !pattern_shown;
      beat          <= pattern_shown ? pattern_beat : checked_beat;
      frame         <= pattern_shown ? pattern_frame : checked_frame;
    end
  end

endmodule
