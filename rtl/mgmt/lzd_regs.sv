// register port, counters and image control

module lzd_regs #(
  parameter logic [31:0] IMAGE_ID              = 32'h0000_0000,
  parameter logic [31:0] FLASH_BYTES           = 32'h0100_0000,
  parameter logic [31:0] GOLDEN_ADDRESS        = 32'h0080_0000,
  parameter logic [31:0] GOLDEN_BYTES          = 32'h007F_F000,
  parameter int          FLASH_POLL_LIMIT_BITS = 21
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          spi_sck,
  input  logic                          spi_cs_n,
  input  logic                          spi_mosi,
  output logic                          spi_miso,

  output logic                          control_rx_reset,
  output logic                          control_dec_reset,
  output logic                          control_tx_reset,
  output logic                          control_retrain,
  output logic [3:0]                    control_soft_reset,
  output logic [3:0]                    control_parity_inject,
  output logic                          egress_test,
  output logic                          egress_prbs,
  output logic                          inject_poison,
  output logic                          inject_flip,
  output logic [1:0]                    inject_fifo,
  output logic [6:0]                    inject_bit,

  input  logic                          core_pll_lock,
  input  logic                          tx_pll_lock,
  input  logic                          link_up,
  input  logic                          rx_clock_present,

  input  logic                          osc_clk,
  input  logic                          osc_reset,
  input  logic [7:0]                    epoch,
  input  logic [15:0]                   drop_count,

  input  logic                          rx_clk,
  input  logic                          rx_reset,
  input  logic [8:0][6:0]               lane_tap,
  input  logic [8:0][1:0]               lane_rotation,
  input  logic [8:0][1:0]               lane_delay,
  input  logic [8:0]                    lane_fault,
  input  logic [3:0]                    training_fault,
  input  logic [8:0][127:0]             eye_map,
  input  logic [8:0][6:0]               eye_first,
  input  logic [8:0][7:0]               eye_length,
  input  logic [15:0]                   eye_sweeps,
  input  logic                          framing_error_toggle,
  input  logic                          stale_frame_toggle,

  input  logic                          dec_clk,
  input  logic                          dec_reset,
  input  lzd_pkg::engine_status_t [3:0] engine_status,
  input  logic [3:0][15:0]              words_read,

  output logic [3:0]                    dict_open_toggle,
  output logic [3:0][12:0]              dict_open_length,
  output logic [3:0]                    dict_commit_toggle,
  output logic [3:0][7:0]               dict_commit_id,
  input  logic [3:0]                    dict_open_ack,
  input  logic [3:0]                    dict_commit_ack,
  input  logic [3:0][31:0]              dict_commit_crc,
  output logic [3:0]                    shadow_write_enable,
  output logic [3:0][9:0]               shadow_write_word,
  output logic [3:0][35:0]              shadow_write_data,

  input  logic                          tx_clk,
  input  logic                          tx_reset,
  input  logic [15:0]                   grant_count,
  input  logic [15:0]                   data_unit_count,
  input  logic                          pattern_active,
  input  logic [3:0][7:0]               parity_errors_gray,
  input  logic [15:0]                   poisoned_units_gray,

  output logic [7:0]                    led,

  output logic                          flash_sck,
  output logic                          flash_cs_n,
  output logic                          flash_mosi,
  input  logic                          flash_miso
);

  localparam logic [31:0] RELEASE = 32'h0000_0431;

  localparam logic [15:0] ADDRESS_IMAGE_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_RELEASE       = 16'h0001;
  localparam logic [15:0] ADDRESS_SCRATCH       = 16'h0002;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0003;
  localparam logic [15:0] ADDRESS_LINK_STATUS   = 16'h0004;
  localparam logic [15:0] ADDRESS_FRAME_ERRORS  = 16'h0005;
  localparam logic [15:0] ADDRESS_STALE_FRAMES  = 16'h0006;
  localparam logic [15:0] ADDRESS_EGRESS_STATUS = 16'h0007;
  localparam logic [15:0] ADDRESS_LED           = 16'h0008;
  localparam logic [15:0] ADDRESS_EGRESS_MODE   = 16'h0009;
  localparam logic [15:0] ADDRESS_EGRESS_INJECT = 16'h000A;
  localparam logic [15:0] ADDRESS_EGRESS_ERRORS = 16'h000B;
  localparam logic [15:0] ADDRESS_LANE_FIRST    = 16'h0010;
  localparam logic [15:0] ADDRESS_STREAM_FIRST  = 16'h0020;
  localparam logic [15:0] ADDRESS_DICT_FIRST    = 16'h0100;

  // take snapshots from the other domains
  logic [7:0]                    epoch_seen;
  // LINK_STATUS shows the low 12 bits of the drop count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                   drops_seen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0][6:0]               taps_seen;
  logic [8:0][1:0]               rotations_seen;
  logic [8:0][1:0]               delays_seen;
  logic [8:0]                    lane_faults_seen;
  logic [3:0]                    training_fault_seen;
  lzd_pkg::engine_status_t [3:0] engines_seen;
  logic [3:0][15:0]              words_read_seen;
  logic [15:0]                   grants_seen;
  logic [15:0]                   units_seen;
  logic                          pattern_seen;

  // The word strobes of the status snapshots stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  lzd_snapshot #(.WIDTH(24)) supervisor_snapshot (
    .source_clk(osc_clk), .source_reset(osc_reset), .source_data({drop_count, epoch}),
    .dest_clk(clk), .dest_reset(reset), .dest_data({drops_seen, epoch_seen}),
    .source_capture(), .dest_update()
  );

  lzd_snapshot #(.WIDTH(112)) lane_snapshot (
    .source_clk(rx_clk), .source_reset(rx_reset),
    .source_data({training_fault, lane_fault, lane_delay, lane_rotation, lane_tap}),
    .dest_clk(clk), .dest_reset(reset),
    .dest_data({training_fault_seen, lane_faults_seen, delays_seen, rotations_seen, taps_seen}),
    .source_capture(), .dest_update()
  );

  lzd_snapshot #(.WIDTH($bits(engine_status) + 64)) engine_snapshot (
    .source_clk(dec_clk), .source_reset(dec_reset), .source_data({words_read, engine_status}),
    .dest_clk(clk), .dest_reset(reset), .dest_data({words_read_seen, engines_seen}),
    .source_capture(), .dest_update()
  );

  lzd_snapshot #(.WIDTH(33)) egress_snapshot (
    .source_clk(tx_clk), .source_reset(tx_reset),
    .source_data({pattern_active, data_unit_count, grant_count}),
    .dest_clk(clk), .dest_reset(reset), .dest_data({pattern_seen, units_seen, grants_seen}),
    .source_capture(), .dest_update()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // synchronize the status levels
  logic core_lock_seen;
  logic tx_lock_seen;
  logic link_up_seen;
  logic clock_present_seen;

  lzd_sync #(.WIDTH(4)) level_sync (
    .clk(clk), .reset(reset),
    .async_in({core_pll_lock, tx_pll_lock, link_up, rx_clock_present}),
    .sync_out({core_lock_seen, tx_lock_seen, link_up_seen, clock_present_seen})
  );

  // count framing errors and stale frames
  // Each change of a toggle is one event. The ingress never resets its
  // toggles, so every change counts, including one that comes with a link
  // drop. The synchronizers are not reset, and the compare flops follow them
  // in reset, so a toggle left high is not counted again after a management
  // reset.
  logic [1:0]  toggles_seen;
  logic [1:0]  toggles_counted;
  logic [31:0] frame_errors;
  logic [31:0] stale_frames;

  lzd_sync #(.WIDTH(2)) toggle_sync (
    .clk(clk), .reset(1'b0),
    .async_in({stale_frame_toggle, framing_error_toggle}),
    .sync_out(toggles_seen)
  );

  always_ff @(posedge clk)
    toggles_counted <= toggles_seen;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frame_errors <= '0;
      stale_frames <= '0;
    end else begin
      if (toggles_seen[0] != toggles_counted[0])
        frame_errors <= frame_errors + 1'b1;
      if (toggles_seen[1] != toggles_counted[1])
        stale_frames <= stale_frames + 1'b1;
    end
  end

  // take requests from the SPI port
  // The compare flop follows the synchronized toggle while in reset, so a
  // request that arrived during the reset is dropped, never replayed.
  logic        request_toggle;
  logic        request_toggle_seen;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_done;
  logic        alive;
  logic        serve;

  lzd_sync request_sync (
    .clk(clk), .reset(1'b0), .async_in(request_toggle), .sync_out(request_toggle_seen)
  );

  always_ff @(posedge clk)
    if (reset || serve)
      request_done <= request_toggle_seen;

  assign serve = !reset && (request_toggle_seen != request_done);

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      alive <= 1'b0;
    else
      alive <= 1'b1;
  end

  // flag every management reset until the SPI port has reported it
  // A clear that arrives during a reset is dropped like a request, so the
  // flag stays set for that reset.
  logic reset_flag;
  logic reset_clear_toggle;
  logic reset_clear_seen;
  /* verilator lint_off PROCASSINIT */
  logic reset_clear_done = 1'b0;
  /* verilator lint_on PROCASSINIT */

  lzd_sync reset_clear_sync (
    .clk(clk), .reset(1'b0), .async_in(reset_clear_toggle), .sync_out(reset_clear_seen)
  );

  always_ff @(posedge clk)
    reset_clear_done <= reset_clear_seen;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      reset_flag <= 1'b1;
    else if (reset_clear_seen != reset_clear_done)
      reset_flag <= 1'b0;
  end

  // A read answer has no reset, so a reset never changes it while the SPI
  // port loads it.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] answer_data = '0;
  /* verilator lint_on PROCASSINIT */

  lzd_regs_spi spi (
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .request_toggle(request_toggle), .request_write(request_write),
    .request_address(request_address), .request_data(request_data),
    .answer_toggle(request_done), .alive(alive), .reset_flag(reset_flag),
    .reset_clear_toggle(reset_clear_toggle), .link_up(link_up_seen),
    .answer_data(answer_data)
  );

  // write the registers
  logic [31:0] scratch;
  logic [11:0] control;
  logic [8:0]  led_register;
  logic [1:0]  egress_mode;
  logic        write;

  assign write = serve && request_write;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      scratch      <= '0;
      control      <= '0;
      led_register <= '0;
      egress_mode  <= '0;
    end else if (write) begin
      case (request_address)
        ADDRESS_SCRATCH:     scratch      <= request_data;
        ADDRESS_CONTROL:     control      <= request_data[11:0];
        ADDRESS_LED:         led_register <= request_data[8:0];
        ADDRESS_EGRESS_MODE: egress_mode  <= request_data[1:0];
        default: ;
      endcase
    end
  end

  assign control_rx_reset      = control[0];
  assign control_dec_reset     = control[1];
  assign control_tx_reset      = control[2];
  assign control_retrain       = control[3];
  assign control_soft_reset    = control[7:4];
  assign control_parity_inject = control[11:8];

  // The egress takes the pattern bit only while the test bit is set, so both
  // leave as plain register bits for their synchronizers.
  assign egress_test = egress_mode[0];
  assign egress_prbs = egress_mode[1];

  // send the injection requests
  // The toggles and the flip fields have no reset, so a management reset
  // makes no edge on the way to tx_clk or dec_clk. The fields change only
  // with their toggle, one SPI write apart.
  /* verilator lint_off PROCASSINIT */
  logic       inject_poison_toggle = 1'b0;
  logic       inject_flip_toggle = 1'b0;
  logic [1:0] inject_flip_fifo = '0;
  logic [6:0] inject_flip_bit = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (write && request_address == ADDRESS_EGRESS_INJECT) begin
      if (request_data[0])
        inject_poison_toggle <= !inject_poison_toggle;
      if (request_data[1]) begin
        inject_flip_toggle <= !inject_flip_toggle;
        inject_flip_fifo   <= request_data[5:4];
        inject_flip_bit    <= request_data[14:8];
      end
    end
  end

  assign inject_poison = inject_poison_toggle;
  assign inject_flip   = inject_flip_toggle;
  assign inject_fifo   = inject_flip_fifo;
  assign inject_bit    = inject_flip_bit;

  // follow the egress error counts
  // The egress keeps them in Gray code and resets them only with the board.
  // The last-seen copies follow in every cycle, a management reset
  // included, so the register adds only what changed since the cycle before
  // and counts nothing from before the reset.
  logic [3:0][7:0] parity_errors_sync;
  logic [15:0]     poisoned_units_sync;
  logic [3:0][7:0] parity_errors_now;
  logic [3:0][7:0] parity_errors_last;
  logic [15:0]     poisoned_units_now;
  logic [15:0]     poisoned_units_last;

  lzd_sync #(.WIDTH(48)) egress_error_sync (
    .clk(clk), .reset(1'b0),
    .async_in({poisoned_units_gray, parity_errors_gray}),
    .sync_out({poisoned_units_sync, parity_errors_sync})
  );

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++)
      parity_errors_now[n] <= 8'(lzd_pkg::gray_to_binary({8'd0, parity_errors_sync[n]}));
    poisoned_units_now  <= lzd_pkg::gray_to_binary(poisoned_units_sync);
    parity_errors_last  <= parity_errors_now;
    poisoned_units_last <= poisoned_units_now;
  end

  // add the new events, saturating
  logic [3:0][7:0] parity_errors_new;
  logic [15:0]     poisoned_units_new;
  logic [10:0]     parity_errors_sum;
  logic [16:0]     poisoned_units_sum;
  logic [1:0]      failing_fifo;
  logic            errors_clear;

  // EGRESS_ERRORS fields
  logic        errors_parity_seen;
  logic [1:0]  errors_first_fifo;
  logic [7:0]  errors_parity;
  logic [15:0] errors_poisoned;

  always_comb begin
    parity_errors_sum = 11'(errors_parity);
    failing_fifo      = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      parity_errors_new[n] = parity_errors_now[n] - parity_errors_last[n];
      parity_errors_sum    = parity_errors_sum + 11'(parity_errors_new[n]);
      if (parity_errors_new[n] != 8'd0)
        failing_fifo = 2'(n);
    end
    poisoned_units_new = poisoned_units_now - poisoned_units_last;
    poisoned_units_sum = 17'(errors_poisoned) + 17'(poisoned_units_new);
  end

  assign errors_clear = write && request_address == ADDRESS_EGRESS_ERRORS;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      errors_parity_seen <= 1'b0;
      errors_first_fifo  <= '0;
      errors_parity      <= '0;
      errors_poisoned    <= '0;
    end else if (errors_clear) begin
      errors_parity_seen <= 1'b0;
      errors_first_fifo  <= '0;
      errors_parity      <= '0;
      errors_poisoned    <= '0;
    end else begin
      if (!errors_parity_seen && parity_errors_new != '0) begin
        errors_parity_seen <= 1'b1;
        errors_first_fifo  <= failing_fifo;
      end
      errors_parity   <= parity_errors_sum > 11'd255 ? 8'hFF : 8'(parity_errors_sum);
      errors_poisoned <= poisoned_units_sum[16] ? 16'hFFFF : 16'(poisoned_units_sum);
    end
  end

  // run image control
  logic        flash_hit;
  logic [31:0] flash_value;

  lzd_regs_flash #(
    .FLASH_BYTES(FLASH_BYTES), .GOLDEN_ADDRESS(GOLDEN_ADDRESS), .GOLDEN_BYTES(GOLDEN_BYTES),
    .POLL_LIMIT_BITS(FLASH_POLL_LIMIT_BITS)
  ) flash (
    .clk(clk), .reset(reset),
    .write(write), .address(request_address), .write_data(request_data),
    .hit(flash_hit), .read_value(flash_value),
    .flash_sck(flash_sck), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // load the dictionaries
  logic [3:0][31:0] dict_value;

  for (genvar n = 0; n < 4; n++) begin : g_dict
    lzd_regs_dict dict (
      .clk(clk), .reset(reset),
      .write(write),
      .select(request_address[15:3] == ADDRESS_DICT_FIRST[15:3] + 13'(n)),
      .offset(request_address[2:0]),
      .write_data(request_data),
      .read_value(dict_value[n]),
      .engine_valid(engines_seen[n].dict_valid),
      .engine_parity_failure(engines_seen[n].dict_parity_failure),
      .engine_history_flag(engines_seen[n].dict_history_flag),
      .engine_id(engines_seen[n].dict_id),
      .engine_length(engines_seen[n].dict_length),
      .open_toggle(dict_open_toggle[n]),
      .open_length(dict_open_length[n]),
      .commit_toggle(dict_commit_toggle[n]),
      .commit_id(dict_commit_id[n]),
      .open_ack(dict_open_ack[n]),
      .commit_ack(dict_commit_ack[n]),
      .commit_crc(dict_commit_crc[n]),
      .shadow_write_enable(shadow_write_enable[n]),
      .shadow_write_word(shadow_write_word[n]),
      .shadow_write_data(shadow_write_data[n])
    );
  end

  // serve the eye report
  logic        eye_hit;
  logic [31:0] eye_value;

  lzd_regs_eye eye (
    .clk(clk), .reset(reset),
    .write(write), .address(request_address), .write_data(request_data),
    .hit(eye_hit), .read_value(eye_value),
    .rx_clk(rx_clk), .rx_reset(rx_reset),
    .eye_map(eye_map), .eye_first(eye_first), .eye_length(eye_length), .eye_sweeps(eye_sweeps)
  );

  // read the registers
  // name the lowest lane that training blames
  logic [3:0] fault_lane;

  always_comb begin
    fault_lane = 4'hF;
    for (int lane = 8; lane >= 0; lane--)
      if (lane_faults_seen[lane])
        fault_lane = 4'(lane);
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = flash_hit ? flash_value : eye_hit ? eye_value : '0;
    case (request_address)
      ADDRESS_IMAGE_ID:      read_value = IMAGE_ID;
      ADDRESS_RELEASE:       read_value = RELEASE;
      ADDRESS_SCRATCH:       read_value = scratch;
      ADDRESS_CONTROL:       read_value = {20'd0, control};
      ADDRESS_LINK_STATUS:   read_value = {drops_seen[11:0], fault_lane, epoch_seen, training_fault_seen,
                                           tx_lock_seen, core_lock_seen, clock_present_seen,
                                           link_up_seen};
      ADDRESS_FRAME_ERRORS:  read_value = frame_errors;
      ADDRESS_STALE_FRAMES:  read_value = stale_frames;
      ADDRESS_EGRESS_STATUS: read_value = {units_seen, grants_seen};
      ADDRESS_LED:           read_value = {23'd0, led_register};
      ADDRESS_EGRESS_MODE:   read_value = {23'd0, pattern_seen, 6'd0, egress_mode};
      ADDRESS_EGRESS_INJECT: read_value = '0;
      ADDRESS_EGRESS_ERRORS: read_value = {errors_poisoned, errors_parity, 5'd0, errors_first_fifo,
                                           errors_parity_seen};
      default: ;
    endcase

    for (int lane = 0; lane < 9; lane++)
      if (request_address == ADDRESS_LANE_FIRST + 16'(lane))
        read_value = {19'd0, lane_faults_seen[lane], delays_seen[lane], rotations_seen[lane],
                      1'b0, taps_seen[lane]};

    for (int n = 0; n < 4; n++) begin
      if (request_address[15:3] == ADDRESS_STREAM_FIRST[15:3] + 13'(n)) begin
        case (request_address[2:0])
          3'd0: read_value = {engines_seen[n].last_tag, 4'd0, engines_seen[n].last_status,
                              6'd0, engines_seen[n].discarding, engines_seen[n].block_open};
          3'd1: read_value = engines_seen[n].blocks_good;
          3'd2: read_value = engines_seen[n].blocks_failed;
          3'd3: read_value = engines_seen[n].bytes_out;
          3'd4: read_value = {16'd0, words_read_seen[n]};
          default: ;
        endcase
      end
      if (request_address[15:3] == ADDRESS_DICT_FIRST[15:3] + 13'(n))
        read_value = dict_value[n];
    end
  end

  always_ff @(posedge clk)
    if (serve && !request_write)
      answer_data <= read_value;

  // drive the LEDs
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      led <= '0;
    else if (led_register[8])
      led <= led_register[7:0];
    else
      led <= {engines_seen[3].block_open, engines_seen[2].block_open,
              engines_seen[1].block_open, engines_seen[0].block_open,
              tx_lock_seen, core_lock_seen, clock_present_seen, link_up_seen};
  end

endmodule
