// SPI register port shift register

module lzd_regs_spi (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  input  logic        answer_toggle,
  input  logic        alive,
  input  logic        reset_flag,
  output logic        reset_clear_toggle,
  input  logic        link_up,
  input  logic [31:0] answer_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;
  localparam logic [3:0] STATUS_MARK   = 4'b0101;

  // Bit positions in a transfer, counted in rising edges from spi_cs_n low
  localparam int COMMAND_LAST = 7;
  localparam int STATUS_LAST  = 15;
  localparam int ADDRESS_LAST = 23;
  localparam int READ_FIRST   = 32;

  // These flops survive spi_cs_n, so they carry state from one transfer to
  // the next. They have no reset and rely on their power-up value of zero.
  /* verilator lint_off PROCASSINIT */
  logic request_pending_toggle = 1'b0;
  logic write_dropped = 1'b0;
  logic clear_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign request_toggle     = request_pending_toggle;
  assign reset_clear_toggle = clear_toggle;

  // synchronize the management side
  // Cleared with the transfer, they read "not ready" until refreshed by the
  // first two clocks, well before the status byte goes out.
  (* async_reg = "true" *) logic [2:0] sync_stage;
  (* async_reg = "true" *) logic [2:0] sync_seen;
  logic answer_seen;
  logic alive_seen;
  logic link_seen;
  logic ready;

  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      sync_stage <= '0;
      sync_seen  <= '0;
    end else begin
      sync_stage <= {link_up, alive, answer_toggle};
      sync_seen  <= sync_stage;
    end
  end

  assign {link_seen, alive_seen, answer_seen} = sync_seen;
  assign ready = alive_seen && (answer_seen == request_pending_toggle);

  // synchronize the reset flag
  (* async_reg = "true" *) logic flag_stage;
  (* async_reg = "true" *) logic flag_seen;

  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      flag_stage <= 1'b0;
      flag_seen  <= 1'b0;
    end else begin
      flag_stage <= reset_flag;
      flag_seen  <= flag_stage;
    end
  end

  // shift in command, address and data
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic [15:0] address;
  logic        status_ready;
  logic        status_reset;
  logic        write_allowed;
  logic        read_requested;
  logic        data_phase;
  logic [4:0]  data_bit;
  logic        word_last;

  logic [31:0] word_in;
  assign word_in = {shift_in, spi_mosi};

  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count     <= '0;
      shift_in      <= '0;
      command       <= '0;
      address       <= '0;
      write_allowed  <= 1'b0;
      read_requested <= 1'b0;
      data_phase     <= 1'b0;
      data_bit       <= '0;
    end else begin
      shift_in <= word_in[30:0];
      if (!bit_count[6])
        bit_count <= bit_count + 1'b1;

      if (bit_count == 7'(COMMAND_LAST))
        command <= word_in[7:0];

      if (bit_count == 7'(ADDRESS_LAST)) begin
        address        <= word_in[15:0];
        write_allowed  <= (command == COMMAND_WRITE) && ready;
        read_requested <= (command == COMMAND_READ) && status_ready && ready;
        data_phase     <= 1'b1;
      end

      // count data bits modulo a word for burst writes
      if (data_phase)
        data_bit <= data_bit + 5'd1;

      // A dropped word ends the burst, so the words that follow it never
      // land at the wrong data address.
      if (word_last && command == COMMAND_WRITE && !ready)
        write_allowed <= 1'b0;
    end
  end

  assign word_last = data_phase && data_bit == 5'd31;

  // send requests to the management side
  // The request registers change only here, and only when the previous
  // request was answered, so they are stable while the other side reads them.
  // Every complete word of a write is one request to the same address. The
  // reset flag is cleared only once the master has clocked in a status byte
  // that showed it, so no reset goes unreported.
  always_ff @(posedge spi_sck) begin
    if (bit_count == 7'(STATUS_LAST) && status_reset)
      clear_toggle <= !clear_toggle;

    if (bit_count == 7'(ADDRESS_LAST) && command == COMMAND_READ
        && status_ready && ready) begin
      request_pending_toggle <= !request_pending_toggle;
      request_write          <= 1'b0;
      request_address        <= word_in[15:0];
    end

    if (word_last && command == COMMAND_WRITE) begin
      if (write_allowed && ready) begin
        request_pending_toggle <= !request_pending_toggle;
        request_write          <= 1'b1;
        request_address        <= address;
        request_data           <= word_in;
        write_dropped          <= 1'b0;
      end else begin
        write_dropped <= 1'b1;
      end
    end
  end

  // shift out status and read data on the falling edge
  logic [31:0] shift_out;
  logic        command_valid;

  assign command_valid = (command == COMMAND_WRITE) || (command == COMMAND_READ);
  assign spi_miso = shift_out[31];

  always_ff @(negedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      shift_out    <= '0;
      status_ready <= 1'b0;
      status_reset <= 1'b0;
    end else if (bit_count == 7'(COMMAND_LAST + 1) && command_valid) begin
      shift_out    <= {ready, link_seen, write_dropped, flag_seen, STATUS_MARK, 24'd0};
      status_ready <= ready;
      status_reset <= flag_seen;
    end else if (bit_count == 7'(READ_FIRST) && read_requested) begin
      shift_out <= ready ? answer_data : 32'd0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

endmodule
