// ingress link supervisor

module lzd_supervisor (
  input  logic        clk,
  input  logic        reset,

  input  logic        rx_activity,
  input  logic        framing_error,
  input  logic        retrain,
  input  logic        test_mode,
  input  logic        rx_in_reset,
  input  logic        dec_in_reset,
  input  logic        tx_in_reset,
  input  logic [3:0]  abort_ack,
  input  logic        egress_flushed,

  output logic        link_flush,
  output logic        stream_flush,
  /* verilator lint_off SYMRSVDWORD */
  output logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic [7:0]  epoch,
  output logic [7:0]  ended_epoch,
  output logic        rx_clock_present,
  output logic [15:0] drop_count
);

  localparam logic [6:0] QUIET_LIMIT = 7'd100;
  localparam logic [5:0] LAST_SETTLE_CYCLE = 6'd63;
  localparam logic [2:0] EPOCH_DELAY = 3'd4;

  // synchronize every input
  logic       activity_sync;
  logic       error_sync;
  logic       retrain_sync;
  logic       test_sync;
  logic       rx_reset_sync;
  logic       dec_reset_sync;
  logic       tx_reset_sync;
  logic [3:0] ack_sync;
  logic       egress_sync;

  // Domains count as in reset until their level arrives.
  lzd_sync #(.WIDTH(12), .RESET_VALUE(12'b0_0000_111_0000)) input_sync (
    .clk, .reset,
    .async_in({egress_flushed, abort_ack, tx_in_reset, dec_in_reset, rx_in_reset,
               test_mode, retrain, framing_error, rx_activity}),
    .sync_out({egress_sync, ack_sync, tx_reset_sync, dec_reset_sync, rx_reset_sync,
                test_sync, retrain_sync, error_sync, activity_sync})
  );

  // watch the forwarded clock
  logic       activity_seen;
  logic [6:0] quiet;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      activity_seen <= 1'b0;
      quiet         <= QUIET_LIMIT;
    end else begin
      activity_seen <= activity_sync;
      if (activity_sync != activity_seen)
        quiet <= '0;
      else if (quiet != QUIET_LIMIT)
        quiet <= quiet + 1'b1;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      rx_clock_present <= 1'b0;
    else
      rx_clock_present <= quiet != QUIET_LIMIT;
  end

  // gather the drop causes
  logic error_seen;
  logic error_event;
  logic held_down;
  logic all_ack;
  logic no_ack;

  assign error_event = error_sync != error_seen;
  assign held_down   = !rx_clock_present || retrain_sync || test_sync
                       || rx_reset_sync || dec_reset_sync || tx_reset_sync;
  assign all_ack     = &ack_sync;
  assign no_ack      = ~|ack_sync;

  // run the drop sequence
  typedef enum logic [2:0] {START, UP, FLUSH, RELEASE, REARM} state_t;

  state_t     state;
  logic [5:0] settle;
  logic [2:0] epoch_wait;
  logic       epoch_due;
  logic       cause_pending;
  logic       ready;
  logic       output_reset;
  logic       output_reset_seen;
  logic       rearm_due;

  assign output_reset = dec_reset_sync || tx_reset_sync;

  assign ready = state == START ? (!held_down && no_ack)
                                : (!held_down && all_ack && !epoch_due);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= START;
      link_flush    <= 1'b1;
      stream_flush  <= 1'b1;
      abort         <= 1'b0;
      epoch         <= 8'd1;
      ended_epoch   <= 8'd0;
      drop_count    <= '0;
      error_seen    <= 1'b0;
      settle        <= '0;
      epoch_wait    <= '0;
      epoch_due     <= 1'b0;
      cause_pending <= 1'b0;
      output_reset_seen <= 1'b1;
      rearm_due     <= 1'b0;
    end else begin
      output_reset_seen <= output_reset;
      case (state)
        START, FLUSH: begin
          error_seen <= error_sync;

          // Flush the stream FIFOs, and with them the words-read counts,
          // only once the egress has taken the link down. An egress whose
          // clock has stopped is waited for, because the drop cannot end
          // before that domain is out of reset anyway.
          if (egress_sync)
            stream_flush <= 1'b1;

          // A decode or egress reset that starts during a drop flushes the
          // output FIFOs, and with them any end-of-epoch word already
          // written, so the engines are asked again once it is over. For a
          // decode reset abort is withdrawn as soon as the reset is seen,
          // so that an engine leaving the reset does not answer the old
          // abort as well as the new one and send its marker twice. For an
          // egress reset it stays high until the reset is over, so that the
          // egress finds it high when it leaves the reset and waits for the
          // markers before it starts a test pattern.
          if (state == FLUSH && output_reset && !output_reset_seen) begin
            rearm_due <= 1'b1;
            if (dec_reset_sync)
              abort <= 1'b0;
          end
          if (state == FLUSH && rearm_due && !output_reset) begin
            abort     <= 1'b0;
            rearm_due <= 1'b0;
            state     <= REARM;
          end

          // Change the epoch a few cycles after the stream flush, so that
          // no domain can take the new epoch while it still sees the link up.
          if (epoch_due && stream_flush) begin
            epoch_wait <= epoch_wait + 1'b1;
            if (epoch_wait == EPOCH_DELAY) begin
              epoch     <= (epoch == 8'd255) ? 8'd1 : epoch + 1'b1;
              epoch_due <= 1'b0;
            end
          end

          if (!ready || rearm_due) begin
            settle <= '0;
          end else if (settle != LAST_SETTLE_CYCLE) begin
            settle <= settle + 1'b1;
          end else begin
            link_flush   <= 1'b0;
            stream_flush <= 1'b0;
            abort        <= 1'b0;
            state        <= RELEASE;
          end
        end

        REARM: begin
          settle <= '0;
          if (no_ack) begin
            abort <= 1'b1;
            state <= FLUSH;
          end
        end

        // Remember a short cause seen before every acknowledge has fallen,
        // and wait for the egress to see the release, so that its
        // acknowledge of the next drop is a fresh one.
        RELEASE: begin
          if (held_down)
            cause_pending <= 1'b1;
          if (no_ack && !egress_sync)
            state <= UP;
        end

        UP:
          if (held_down || error_event || cause_pending) begin
            state         <= FLUSH;
            link_flush    <= 1'b1;
            abort         <= 1'b1;
            drop_count    <= drop_count + 1'b1;
            ended_epoch   <= epoch;
            error_seen    <= error_sync;
            settle        <= '0;
            epoch_wait    <= '0;
            epoch_due     <= 1'b1;
            cause_pending <= 1'b0;
          end

        default:
          state <= START;
      endcase
    end
  end

endmodule
