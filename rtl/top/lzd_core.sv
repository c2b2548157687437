// hornbeam-lzd core

module lzd_core #(
  parameter logic [31:0] IMAGE_ID = 32'h4C5A_0001
) (
  input  logic             osc_clk,
  input  logic             rx_clk,
  input  logic             dec_clk,
  input  logic             mgmt_clk,
  input  logic             tx_clk,
  input  logic             core_pll_lock,
  input  logic             tx_pll_lock,
  input  logic             board_reset_n,

  input  logic [8:0][3:0]  rx_nibble,
  output logic [8:0]       rx_delay_loadn,
  output logic [8:0]       rx_delay_move,
  output logic [8:0]       rx_delay_dir,

  output logic [63:0]      tx_beat,
  output logic [3:0]       tx_frame,
  input  logic             credit_in,

  input  logic             spi_sck,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,

  output logic             flash_sck,
  output logic             flash_cs_n,
  output logic             flash_mosi,
  input  logic             flash_miso,

  output logic [7:0]       led
);

  import lzd_pkg::*;

  // control from the register file
  logic       control_rx_reset;
  logic       control_dec_reset;
  logic       control_tx_reset;
  logic       control_retrain;
  logic [3:0] control_soft_reset;
  logic [3:0] control_parity_inject;
  logic       egress_test;
  logic       egress_prbs;
  logic       inject_poison;
  logic       inject_flip;
  logic [1:0] inject_fifo;
  logic [6:0] inject_bit;

  // domain resets
  logic board_reset;
  logic osc_reset;
  logic rx_domain_reset;
  logic dec_reset;
  logic mgmt_reset;
  logic tx_reset;
  logic tx_board_reset;
  logic link_flush;
  logic fifo_flush;
  logic rx_reset;

  assign board_reset = !board_reset_n;

  lzd_reset_sync osc_reset_sync (
    .clk(osc_clk), .async_reset(board_reset), .reset(osc_reset)
  );

  lzd_reset_sync rx_reset_sync (
    .clk(rx_clk), .async_reset(board_reset || control_rx_reset), .reset(rx_domain_reset)
  );

  lzd_reset_sync rx_flush_sync (
    .clk(rx_clk), .async_reset(rx_domain_reset || fifo_flush), .reset(rx_reset)
  );

  lzd_reset_sync dec_reset_sync (
    .clk(dec_clk), .async_reset(board_reset || !core_pll_lock || control_dec_reset),
    .reset(dec_reset)
  );

  lzd_reset_sync mgmt_reset_sync (
    .clk(mgmt_clk), .async_reset(board_reset || !core_pll_lock), .reset(mgmt_reset)
  );

  lzd_reset_sync tx_reset_sync (
    .clk(tx_clk), .async_reset(board_reset || !tx_pll_lock || control_tx_reset),
    .reset(tx_reset)
  );

  // The egress error counts outlive every egress reset but the board's.
  lzd_reset_sync tx_board_reset_sync (
    .clk(tx_clk), .async_reset(board_reset), .reset(tx_board_reset)
  );

  // forwarded clock activity
  logic [3:0] rx_activity_count;

  always_ff @(posedge rx_clk or posedge rx_domain_reset) begin
    if (rx_domain_reset)
      rx_activity_count <= '0;
    else
      rx_activity_count <= rx_activity_count + 1'b1;
  end

  // link supervisor
  logic       abort;
  logic [3:0] abort_ack;
  logic [7:0] epoch;
  logic [7:0] ended_epoch;
  logic       rx_clock_present;
  logic [15:0] drop_count;
  logic       framing_error_toggle;
  logic       stale_frame_toggle;
  logic       output_flush;
  logic       egress_flushed;

  lzd_supervisor supervisor (
    .clk(osc_clk),
    .reset(osc_reset),
    .rx_activity(rx_activity_count[3]),
    .framing_error(framing_error_toggle),
    .retrain(control_retrain),
    .test_mode(egress_test),
    .rx_in_reset(rx_domain_reset),
    .dec_in_reset(dec_reset),
    .tx_in_reset(tx_reset),
    .abort_ack(abort_ack),
    .egress_flushed(egress_flushed),
    .link_flush(link_flush),
    .stream_flush(fifo_flush),
    .abort(abort),
    .epoch(epoch),
    .ended_epoch(ended_epoch),
    .rx_clock_present(rx_clock_present),
    .drop_count(drop_count)
  );

  // Delay abort by four cycles so that the engines see the ended epoch
  // settled before they write their end-of-epoch words.
  logic [3:0] abort_delay;
  logic       engine_abort;
  logic [3:0] abort_age;

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      abort_delay <= '0;
      abort_age   <= '0;
    end else begin
      abort_delay <= {abort_delay[2:0], abort};
      if (!engine_abort)
        abort_age <= '0;
      else if (abort_age != 4'hF)
        abort_age <= abort_age + 1'b1;
    end
  end

  assign engine_abort = abort_delay[3];

  // Hold the output FIFOs flushed through a decode or egress reset, and
  // release them only once the engines have had abort for 15 cycles, so no
  // trailer of a block that lost words in the flush is written GOOD.
  logic dec_reset_seen;
  logic tx_reset_seen;

  lzd_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) flush_cause_sync (
    .clk(osc_clk), .reset(osc_reset),
    .async_in({dec_reset, tx_reset}), .sync_out({dec_reset_seen, tx_reset_seen})
  );

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset)
      output_flush <= 1'b1;
    else if (dec_reset_seen || tx_reset_seen)
      output_flush <= 1'b1;
    else if (abort_age == 4'hF || !link_flush)
      output_flush <= 1'b0;
  end

  // ingress
  logic                 rx_locked;
  logic [3:0]           stream_write;
  logic [3:0][71:0]     stream_write_data;
  logic [3:0]           stream_full;
  logic [8:0][6:0]      lane_tap;
  logic [8:0][1:0]      lane_rotation;
  logic [8:0][1:0]      lane_delay;
  logic [8:0]           lane_fault;
  logic [3:0]           training_fault;
  logic [7:0]           rx_epoch;

  lzd_sync #(.WIDTH(8)) rx_epoch_sync (
    .clk(rx_clk), .reset(1'b0), .async_in(epoch), .sync_out(rx_epoch)
  );

  // eye report of the last sweep, held in rx_clk without reset
  logic [8:0][127:0] eye_map;
  logic [8:0][6:0]   eye_first;
  logic [8:0][7:0]   eye_length;
  logic [15:0]       eye_sweeps;

  lzd_rx receiver (
    .clk(rx_clk),
    .reset(rx_reset),
    .rx_nibble(rx_nibble),
    .delay_loadn(rx_delay_loadn),
    .delay_move(rx_delay_move),
    .delay_dir(rx_delay_dir),
    .epoch(rx_epoch),
    .locked(rx_locked),
    .framing_error_toggle(framing_error_toggle),
    .stale_frame_toggle(stale_frame_toggle),
    .fifo_write(stream_write),
    .fifo_data(stream_write_data),
    .fifo_full(stream_full),
    .lane_tap(lane_tap),
    .lane_rotation(lane_rotation),
    .lane_delay(lane_delay),
    .lane_fault(lane_fault),
    .training_fault(training_fault),
    .eye_map(eye_map),
    .eye_first(eye_first),
    .eye_length(eye_length),
    .eye_sweeps(eye_sweeps)
  );

  // Copy the lane results before they go to the register port, so the
  // trainer's own flops are not pulled across the die toward it.
  logic [8:0][6:0] lane_tap_status;
  logic [8:0][1:0] lane_rotation_status;
  logic [8:0][1:0] lane_delay_status;
  logic [8:0]      lane_fault_status;
  logic [3:0]      training_fault_status;

  always_ff @(posedge rx_clk) begin
    lane_tap_status       <= lane_tap;
    lane_rotation_status  <= lane_rotation;
    lane_delay_status     <= lane_delay;
    lane_fault_status     <= lane_fault;
    training_fault_status <= training_fault;
  end

  // decode-side controls
  logic       dec_abort;
  logic [7:0] dec_epoch;
  logic [3:0] dec_soft_reset;
  logic [3:0] dec_parity_inject;

  lzd_sync dec_abort_sync (
    .clk(dec_clk), .reset(dec_reset), .async_in(engine_abort), .sync_out(dec_abort)
  );

  lzd_sync #(.WIDTH(16)) dec_control_sync (
    .clk(dec_clk), .reset(dec_reset),
    .async_in({ended_epoch, control_soft_reset, control_parity_inject}),
    .sync_out({dec_epoch, dec_soft_reset, dec_parity_inject})
  );

  // take flip requests in dec_clk
  // The compare flop follows the synchronized toggle in every cycle, so a
  // request that arrives during a reset is dropped. The FIFO and bit fields
  // have been still for a whole SPI write when the toggle gets here, so they
  // are sampled directly.
  logic       flip_seen;
  logic       flip_taken;
  logic       flip_request;
  logic       flip_armed;
  logic [1:0] flip_fifo;
  logic [6:0] flip_bit;

  lzd_sync flip_sync (
    .clk(dec_clk), .reset(1'b0), .async_in(inject_flip), .sync_out(flip_seen)
  );

  always_ff @(posedge dec_clk)
    flip_taken <= flip_seen;

  assign flip_request = !dec_reset && flip_seen != flip_taken;

  always_ff @(posedge dec_clk or posedge dec_reset) begin
    if (dec_reset)
      flip_armed <= 1'b0;
    else
      flip_armed <= flip_request;
  end

  always_ff @(posedge dec_clk) begin
    if (flip_request) begin
      flip_fifo <= inject_fifo;
      flip_bit  <= inject_bit;
    end
  end

  // streams: FIFO, engine, output FIFO
  logic [3:0][15:0] read_count_gray;
  logic [3:0][15:0] marker_count_gray;
  logic [3:0]       out_valid;
  logic [3:0][71:0] out_data;
  logic [3:0]       out_read;
  logic [3:0][9:0]  out_level;
  engine_status_t [3:0] engine_status;
  logic [3:0][15:0] words_read;
  logic             count_reset;

  // The words-read counts restart with the stream flush alone, which the
  // supervisor asserts only after the egress has taken the link down. A
  // decode or ingress reset clears the stream FIFO at once but leaves the
  // counts, because the egress may still report the link up.
  lzd_reset_sync count_reset_sync (
    .clk(dec_clk), .async_reset(fifo_flush), .reset(count_reset)
  );

  // dictionary loads from the register port
  logic [3:0]       dict_open_toggle;
  logic [3:0][12:0] dict_open_length;
  logic [3:0]       dict_commit_toggle;
  logic [3:0][7:0]  dict_commit_id;
  logic [3:0]       dict_open_ack;
  logic [3:0]       dict_commit_ack;
  logic [3:0][31:0] dict_commit_crc;
  logic [3:0]       shadow_write_enable;
  logic [3:0][9:0]  shadow_write_word;
  logic [3:0][35:0] shadow_write_data;

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic        in_valid;
    logic [71:0] in_data;
    logic        in_read;
    logic        out_ready;
    logic        out_write;
    logic [71:0] out_write_data;
    logic        out_full;
    logic        engine_abort_ack;

    // Give each engine its own copy of the decode reset, so that no reset
    // net runs from one flop to all four engines in a single cycle. The keep
    // attribute stops Yosys from merging the four copies into one.
    logic engine_reset;

    (* keep *)
    always_ff @(posedge dec_clk or posedge dec_reset) begin
      if (dec_reset)
        engine_reset <= 1'b1;
      else
        engine_reset <= 1'b0;
    end

    lzd_dcfifo #(.WIDTH(72), .ADDR_BITS(10)) stream_fifo (
      .write_clk(rx_clk),
      .write_reset(rx_reset),
      .write(stream_write[stream]),
      .write_data(stream_write_data[stream]),
      .full(stream_full[stream]),
      .write_level(),
      .read_clk(dec_clk),
      .read_reset(engine_reset || fifo_flush),
      .read(in_read),
      .read_data(in_data),
      .valid(in_valid),
      .read_count(),
      .read_count_gray(),
      .read_level()
    );

    // count the words read, a cycle late
    logic        read_taken;
    logic [15:0] read_total;
    logic [15:0] read_total_gray;

    always_ff @(posedge dec_clk or posedge count_reset) begin
      if (count_reset) begin
        read_taken      <= 1'b0;
        read_total      <= '0;
        read_total_gray <= '0;
      end else begin
        read_taken <= in_read && in_valid;
        if (read_taken) begin
          read_total      <= read_total + 1'b1;
          read_total_gray <= binary_to_gray(read_total + 1'b1);
        end
      end
    end

    assign words_read[stream]      = read_total;
    assign read_count_gray[stream] = read_total_gray;

    lzd_engine engine (
      .clk(dec_clk),
      .reset(engine_reset),
      .in_valid(in_valid),
      .in_data(in_data),
      .in_read(in_read),
      .out_ready(out_ready),
      .out_write(out_write),
      .out_data(out_write_data),
      .marker_count_gray(marker_count_gray[stream]),
      .abort(dec_abort),
      .abort_ack(engine_abort_ack),
      .epoch(dec_epoch),
      .soft_reset(dec_soft_reset[stream]),
      .parity_inject(dec_parity_inject[stream]),
      .shadow_write_clk(mgmt_clk),
      .shadow_write_enable(shadow_write_enable[stream]),
      .shadow_write_word(shadow_write_word[stream]),
      .shadow_write_data(shadow_write_data[stream]),
      .dict_open_toggle(dict_open_toggle[stream]),
      .dict_open_length(dict_open_length[stream]),
      .dict_commit_toggle(dict_commit_toggle[stream]),
      .dict_commit_id(dict_commit_id[stream]),
      .dict_open_ack(dict_open_ack[stream]),
      .dict_commit_ack(dict_commit_ack[stream]),
      .dict_commit_crc(dict_commit_crc[stream]),
      .status(engine_status[stream])
    );

    assign out_ready = !out_full;

    // register the acknowledge ahead of its synchronizer
    logic abort_ack_registered;

    always_ff @(posedge dec_clk or posedge engine_reset) begin
      if (engine_reset)
        abort_ack_registered <= 1'b0;
      else
        abort_ack_registered <= engine_abort_ack;
    end

    assign abort_ack[stream] = abort_ack_registered;

    // flip one bit of the next word the output FIFO accepts
    // The mask is one-hot, or zero for a bit index above 71, so each data
    // bit passes one XOR gate. A new request replaces a pending one.
    logic [71:0] flip_mask;
    logic        out_accepted;

    assign out_accepted = out_write && !out_full;

    always_ff @(posedge dec_clk or posedge engine_reset) begin
      if (engine_reset)
        flip_mask <= '0;
      else if (flip_armed) begin
        for (int position = 0; position < 72; position++)
          flip_mask[position] <= flip_fifo == 2'(stream) && flip_bit == 7'(position);
      end else if (out_accepted)
        flip_mask <= '0;
    end

    lzd_dcfifo #(.WIDTH(72), .ADDR_BITS(9)) output_fifo (
      .write_clk(dec_clk),
      .write_reset(engine_reset || output_flush),
      .write(out_write),
      .write_data(out_write_data ^ flip_mask),
      .full(out_full),
      .write_level(),
      .read_clk(tx_clk),
      .read_reset(tx_reset),
      .read(out_read[stream]),
      .read_data(out_data[stream]),
      .valid(out_valid[stream]),
      .read_count(),
      .read_count_gray(),
      .read_level(out_level[stream])
    );
  end

  // egress
  logic [15:0]     grant_count;
  logic [15:0]     data_units_sent;
  logic            pattern_active;
  logic [3:0][7:0] parity_errors_gray;
  logic [15:0]     poisoned_units_gray;

  lzd_tx transmitter (
    .clk(tx_clk),
    .reset(tx_reset),
    .board_reset(tx_board_reset),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_read(out_read),
    .out_level(out_level),
    .marker_count_gray(marker_count_gray),
    .read_count_gray(read_count_gray),
    .link_up(rx_locked),
    .link_flush(link_flush),
    .epoch(epoch),
    .link_abort(abort),
    .output_flush(output_flush),
    .credit_in(credit_in),
    .test_mode(egress_test),
    .test_prbs(egress_prbs),
    .inject_poison(inject_poison),
    .flush_seen(egress_flushed),
    .beat(tx_beat),
    .frame(tx_frame),
    .grant_count(grant_count),
    .data_unit_count(data_units_sent),
    .pattern_active(pattern_active),
    .parity_errors_gray(parity_errors_gray),
    .poisoned_units_gray(poisoned_units_gray)
  );

  // register port
  lzd_regs #(.IMAGE_ID(IMAGE_ID)) registers (
    .clk(mgmt_clk),
    .reset(mgmt_reset),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .control_rx_reset(control_rx_reset),
    .control_dec_reset(control_dec_reset),
    .control_tx_reset(control_tx_reset),
    .control_retrain(control_retrain),
    .control_soft_reset(control_soft_reset),
    .control_parity_inject(control_parity_inject),
    .egress_test(egress_test),
    .egress_prbs(egress_prbs),
    .inject_poison(inject_poison),
    .inject_flip(inject_flip),
    .inject_fifo(inject_fifo),
    .inject_bit(inject_bit),
    .core_pll_lock(core_pll_lock),
    .tx_pll_lock(tx_pll_lock),
    .link_up(rx_locked),
    .rx_clock_present(rx_clock_present),
    .osc_clk(osc_clk),
    .osc_reset(osc_reset),
    .epoch(epoch),
    .drop_count(drop_count),
    .rx_clk(rx_clk),
    .rx_reset(rx_reset),
    .lane_tap(lane_tap_status),
    .lane_rotation(lane_rotation_status),
    .lane_delay(lane_delay_status),
    .lane_fault(lane_fault_status),
    .training_fault(training_fault_status),
    .eye_map(eye_map),
    .eye_first(eye_first),
    .eye_length(eye_length),
    .eye_sweeps(eye_sweeps),
    .framing_error_toggle(framing_error_toggle),
    .stale_frame_toggle(stale_frame_toggle),
    .dec_clk(dec_clk),
    .dec_reset(dec_reset),
    .engine_status(engine_status),
    .words_read(words_read),
    .dict_open_toggle(dict_open_toggle),
    .dict_open_length(dict_open_length),
    .dict_commit_toggle(dict_commit_toggle),
    .dict_commit_id(dict_commit_id),
    .dict_open_ack(dict_open_ack),
    .dict_commit_ack(dict_commit_ack),
    .dict_commit_crc(dict_commit_crc),
    .shadow_write_enable(shadow_write_enable),
    .shadow_write_word(shadow_write_word),
    .shadow_write_data(shadow_write_data),
    .tx_clk(tx_clk),
    .tx_reset(tx_reset),
    .grant_count(grant_count),
    .data_unit_count(data_units_sent),
    .pattern_active(pattern_active),
    .parity_errors_gray(parity_errors_gray),
    .poisoned_units_gray(poisoned_units_gray),
    .led(led),
    .flash_sck(flash_sck),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

endmodule
