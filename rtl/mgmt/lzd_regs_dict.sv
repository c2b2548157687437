// dictionary load registers of one stream

module lzd_regs_dict (
  input  logic        clk,
  input  logic        reset,

  input  logic        write,
  input  logic        select,
  input  logic [2:0]  offset,
  input  logic [31:0] write_data,
  output logic [31:0] read_value,

  input  logic        engine_valid,
  input  logic        engine_parity_failure,
  input  logic        engine_history_flag,
  input  logic [7:0]  engine_id,
  input  logic [12:0] engine_length,

  output logic        open_toggle,
  output logic [12:0] open_length,
  output logic        commit_toggle,
  output logic [7:0]  commit_id,
  input  logic        open_ack,
  input  logic        commit_ack,
  input  logic [31:0] commit_crc,

  output logic        shadow_write_enable,
  output logic [9:0]  shadow_write_word,
  output logic [35:0] shadow_write_data
);

  localparam logic [2:0] OFFSET_CONTROL = 3'd0;
  localparam logic [2:0] OFFSET_LENGTH  = 3'd1;
  localparam logic [2:0] OFFSET_ID      = 3'd2;
  localparam logic [2:0] OFFSET_DATA    = 3'd3;
  localparam logic [2:0] OFFSET_COUNT   = 3'd4;
  localparam logic [2:0] OFFSET_CRC     = 3'd5;
  localparam logic [2:0] OFFSET_STATUS  = 3'd6;

  // synchronize the acknowledges
  logic open_ack_seen;
  logic commit_ack_seen;

  lzd_sync open_ack_sync (
    .clk(clk), .reset(1'b0), .async_in(open_ack), .sync_out(open_ack_seen)
  );

  lzd_sync commit_ack_sync (
    .clk(clk), .reset(1'b0), .async_in(commit_ack), .sync_out(commit_ack_seen)
  );

  // The toggles and their payloads have no reset, so a request in flight
  // at a management reset is still served and the payload stays put while
  // the engine may read it.
  /* verilator lint_off PROCASSINIT */
  logic        open_request = 1'b0;
  logic        commit_request = 1'b0;
  logic [12:0] open_payload = '0;
  logic [7:0]  commit_payload = '0;
  logic        commit_ack_taken = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic pending;
  logic open_acknowledged;

  assign pending = (open_request != open_ack_seen) || (commit_request != commit_ack_seen);

  // decode the write
  logic        load_open;
  logic        refused;
  logic        parity_inject;
  logic [12:0] length;
  logic [7:0]  identifier;
  logic [12:0] count;
  logic [9:0]  address;
  logic [31:0] crc;
  logic        control_write;
  logic        data_write;
  logic        open_wanted;
  logic        commit_wanted;
  logic        open_allowed;
  logic        commit_allowed;
  logic        data_allowed;

  assign open_acknowledged = load_open && !pending;
  assign control_write     = write && select && offset == OFFSET_CONTROL;
  assign data_write        = write && select && offset == OFFSET_DATA;
  assign open_wanted       = control_write && write_data[0];
  assign commit_wanted     = control_write && write_data[1];
  assign open_allowed      = !pending && length != 13'd0 && length <= 13'd4096;
  assign commit_allowed    = open_acknowledged;
  assign data_allowed      = open_acknowledged && count < open_payload;

  // send the requests
  // A write that asks for both an open and a commit is refused whole,
  // because the commit could never follow an open that is not yet
  // acknowledged.
  always_ff @(posedge clk) begin
    if (!reset && open_wanted && !commit_wanted && open_allowed) begin
      open_request <= !open_request;
      open_payload <= length;
    end
    if (!reset && commit_wanted && !open_wanted && commit_allowed) begin
      commit_request <= !commit_request;
      commit_payload <= identifier;
    end
  end

  assign open_toggle   = open_request;
  assign open_length   = open_payload;
  assign commit_toggle = commit_request;
  assign commit_id     = commit_payload;

  // keep the load state
  logic [10:0] next_address;

  assign next_address = 11'(address) + 11'd1;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      load_open     <= 1'b0;
      refused       <= 1'b0;
      parity_inject <= 1'b0;
      length        <= '0;
      identifier    <= '0;
      count         <= '0;
      address       <= '0;
    end else begin
      if (write && select && offset == OFFSET_LENGTH)
        length <= write_data[12:0];
      if (write && select && offset == OFFSET_ID)
        identifier <= write_data[7:0];

      if (control_write)
        parity_inject <= write_data[4];

      if (open_wanted && commit_wanted)
        refused <= 1'b1;
      else if (open_wanted) begin
        if (open_allowed) begin
          load_open <= 1'b1;
          refused   <= 1'b0;
          count     <= '0;
          address   <= 10'((13'd4096 - length) >> 2);
        end else
          refused <= 1'b1;
      end else if (commit_wanted) begin
        if (commit_allowed) begin
          load_open <= 1'b0;
          refused   <= 1'b0;
        end else
          refused <= 1'b1;
      end

      // Count is the dictionary bytes up to the end of this word, so the
      // first word of an unaligned load adds only its high bytes.
      if (data_write) begin
        if (data_allowed) begin
          address <= address + 10'd1;
          count   <= {next_address, 2'b00} + open_payload - 13'd4096;
        end else
          refused <= 1'b1;
      end
    end
  end

  // write the shadow
  logic [3:0] parity;

  always_comb
    for (int b = 0; b < 4; b++)
      parity[b] = ^write_data[8*b +: 8] ^ parity_inject;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      shadow_write_enable <= 1'b0;
    else
      shadow_write_enable <= data_write && data_allowed;
  end

  always_ff @(posedge clk) begin
    if (data_write && data_allowed) begin
      shadow_write_word <= address;
      shadow_write_data <= {parity, write_data};
    end
  end

  // take the CRC with the commit acknowledge
  // The compare flop follows the acknowledge in reset, so an acknowledge
  // that arrives during a reset leaves DICT_CRC at zero.
  always_ff @(posedge clk)
    commit_ack_taken <= commit_ack_seen;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      crc <= '0;
    else if (commit_ack_seen != commit_ack_taken)
      crc <= commit_crc;
  end

  // read the registers
  always_comb begin
    read_value = '0;
    case (offset)
      OFFSET_CONTROL: read_value = {27'd0, parity_inject, refused, pending, open_acknowledged, load_open};
      OFFSET_LENGTH:  read_value = {19'd0, length};
      OFFSET_ID:      read_value = {24'd0, identifier};
      OFFSET_COUNT:   read_value = {19'd0, count};
      OFFSET_CRC:     read_value = crc;
      OFFSET_STATUS:  read_value = {3'd0, engine_length, engine_id, 5'd0, engine_history_flag,
                                    engine_parity_failure, engine_valid};
      default: ;
    endcase
  end

endmodule
