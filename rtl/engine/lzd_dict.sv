// dictionary shadow and load handshake

module lzd_dict
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        shadow_write_clk,
  input  logic        shadow_write_enable,
  input  logic [9:0]  shadow_write_word,
  input  logic [35:0] shadow_write_data,

  input  logic        dict_open_toggle,
  input  logic [12:0] dict_open_length,
  input  logic        dict_commit_toggle,
  input  logic [7:0]  dict_commit_id,
  output logic        dict_open_ack,
  output logic        dict_commit_ack,
  output logic [31:0] dict_commit_crc,

  output logic        dict_valid,
  output logic [12:0] dict_length,
  output logic [7:0]  dict_id,
  output logic        dict_parity_failure,
  output logic        dict_request_pending,
  output logic        dict_flag_clear,
  input  logic        shadow_busy,

  input  logic        shadow_read_enable,
  input  logic [8:0]  shadow_read_row,
  output logic [71:0] shadow_read_data,
  input  logic        shadow_parity_error
);

  // shadow memories, low and high half of each row
  // The engine never reads the shadow for a copy while a load is open, and
  // the read-back of a commit starts only after the last data write has
  // crossed, so the collision logic is left out.
  logic        read_enable;
  logic [8:0]  read_row;
  logic [35:0] low_data;
  logic [35:0] high_data;

  (* no_rw_check *) logic [35:0] low_memory [512];
  (* no_rw_check *) logic [35:0] high_memory [512];

  always_ff @(posedge shadow_write_clk) begin
    if (shadow_write_enable && !shadow_write_word[0])
      low_memory[shadow_write_word[9:1]] <= shadow_write_data;
    if (shadow_write_enable && shadow_write_word[0])
      high_memory[shadow_write_word[9:1]] <= shadow_write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      low_data  <= low_memory[read_row];
      high_data <= high_memory[read_row];
    end
  end

  assign shadow_read_data = {high_data[35:32], low_data[35:32], high_data[31:0], low_data[31:0]};

  // synchronize the request toggles
  // Toggles and their served copies have no reset, so a request that meets
  // a reset on either side is still served once, after the reset ends.
  logic open_seen;
  logic commit_seen;

  lzd_sync open_sync (
    .clk(clk), .reset(1'b0), .async_in(dict_open_toggle), .sync_out(open_seen)
  );

  lzd_sync commit_sync (
    .clk(clk), .reset(1'b0), .async_in(dict_commit_toggle), .sync_out(commit_seen)
  );

  /* verilator lint_off PROCASSINIT */
  logic        open_served = 1'b0;
  logic        commit_served = 1'b0;
  logic [31:0] commit_crc = '0;
  logic        valid = 1'b0;
  logic [12:0] length = '0;
  logic [7:0]  identifier = '0;
  logic        parity_failure = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic open_pending;
  logic commit_pending;
  logic serve_open;

  assign open_pending   = open_seen != open_served;
  assign commit_pending = commit_seen != commit_served;
  assign serve_open     = open_pending && !reset && !shadow_busy;

  // read back the committed bytes
  // One byte a cycle keeps the CRC small. A full 4 KB read-back takes
  // 5,120 cycles (59 us), which only delays the commit acknowledge.
  typedef enum logic [2:0] {
    READBACK_IDLE,
    READBACK_READ,
    READBACK_WAIT,
    READBACK_BYTES,
    READBACK_FINISH,
    READBACK_ACK
  } readback_state_t;

  readback_state_t state;
  logic [11:0] first_address;
  logic [8:0]  row;
  logic [2:0]  lane;
  logic [71:0] word;
  logic [31:0] crc;
  logic        readback_parity_bad;
  logic        readback_read;

  assign first_address = 12'(13'd4096 - length);
  assign readback_read = state == READBACK_READ;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state               <= READBACK_IDLE;
      row                 <= '0;
      lane                <= '0;
      word                <= '0;
      crc                 <= '1;
      readback_parity_bad <= 1'b0;
    end else begin
      case (state)
        READBACK_IDLE: begin
          crc                 <= '1;
          readback_parity_bad <= 1'b0;
          row                 <= first_address[11:3];
          lane                <= first_address[2:0];
          if (commit_pending && !open_pending && !shadow_busy)
            state <= READBACK_READ;
        end

        READBACK_READ:
          state <= READBACK_WAIT;

        READBACK_WAIT: begin
          word  <= shadow_read_data;
          state <= READBACK_BYTES;
        end

        READBACK_BYTES: begin
          crc <= crc32_update(crc, {56'd0, word[8*lane +: 8]}, 4'd1);
          if (^{word[7'd64 + 7'(lane)], word[8*lane +: 8]})
            readback_parity_bad <= 1'b1;
          lane <= lane + 3'd1;
          if (lane == 3'd7) begin
            row   <= row + 9'd1;
            state <= row == 9'd511 ? READBACK_FINISH : READBACK_READ;
          end
        end

        READBACK_FINISH:
          state <= READBACK_ACK;

        READBACK_ACK:
          state <= READBACK_IDLE;

        default:
          state <= READBACK_IDLE;
      endcase
    end
  end

  // share the read port with the copy unit
  // The read-back runs only while valid is low, when no copy can start.
  assign read_enable = readback_read || shadow_read_enable;
  assign read_row    = readback_read ? row : shadow_read_row;

  // serve requests and keep the engine view
  // The view has no reset, so it survives a dec_clk reset. The CRC is
  // written one cycle ahead of the acknowledge toggle.
  always_ff @(posedge clk) begin
    if (serve_open) begin
      open_served    <= open_seen;
      valid          <= 1'b0;
      parity_failure <= 1'b0;
      length         <= dict_open_length;
    end

    if (!reset && state == READBACK_FINISH) begin
      commit_crc <= ~crc;
      valid      <= 1'b1;
      identifier <= dict_commit_id;
      if (readback_parity_bad)
        parity_failure <= 1'b1;
    end

    if (!reset && state == READBACK_ACK)
      commit_served <= commit_seen;

    if (!reset && shadow_parity_error)
      parity_failure <= 1'b1;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      dict_flag_clear <= 1'b0;
    else
      dict_flag_clear <= state == READBACK_FINISH;
  end

  assign dict_open_ack        = open_served;
  assign dict_commit_ack      = commit_served;
  assign dict_commit_crc      = commit_crc;
  assign dict_valid           = valid;
  assign dict_length          = length;
  assign dict_id              = identifier;
  assign dict_parity_failure  = parity_failure;
  assign dict_request_pending = open_pending || commit_pending;

endmodule
