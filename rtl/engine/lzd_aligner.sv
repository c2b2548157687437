// Literal aligner

module lzd_aligner
  import lzd_pkg::*;
  import lzd_parser_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             record_valid,
  input  record_t          record,
  input  logic [3:0][63:0] window,
  output logic             entry_valid,
  output entry_t           entry
);

  // Read the window in the cycle after the parser chose the record. The
  // slots read cannot have been refilled yet, because the writer sees a
  // freed slot only in the cycle after the pointer left it.
  logic [1:0] slot;

  assign slot = record.position[4:3];

  // take seventeen bytes from the record's slot
  logic [16:0][7:0] span;
  record_t          held;
  logic [2:0]       shift;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      span[i]     <= window[slot][8*i +: 8];
      span[i + 8] <= window[slot + 2'd1][8*i +: 8];
    end
    span[16] <= window[slot + 2'd2][7:0];
    held     <= record;
    if (reset || flush)
      entry_valid <= 1'b0;
    else
      entry_valid <= record_valid;
  end

  assign shift = held.position[2:0];

  // shift by the byte index
  logic [13:0][7:0] shift1;
  logic [11:0][7:0] shift2;
  logic [7:0][7:0]  aligned;

  always_comb begin
    for (int i = 0; i < 14; i++)
      shift1[i] = shift[0] ? span[i + 1] : span[i];
    for (int i = 0; i < 12; i++)
      shift2[i] = shift[1] ? shift1[i + 2] : shift1[i];
    for (int i = 0; i < 8; i++)
      aligned[i] = shift[2] ? shift2[i + 4] : shift2[i];
  end

  // pick the offset beside the shifter
  logic [3:0]  offset_index;
  logic [15:0] offset;

  assign offset_index = {1'b0, shift} + held.lits;

  always_comb begin
    offset = '0;
    for (int i = 0; i < 16; i++)
      if (offset_index == 4'(i))
        offset = {span[i + 1], span[i]};
  end

  // read the header fields
  logic [31:0] declared;
  logic [16:0] length;

  assign declared = {span[7], span[6], span[5], span[4]};
  assign length   = declared > 32'd65536 ? 17'd0 : declared[16:0];

  // size the operations
  logic [17:0] total;

  assign total = {1'b0, held.match} + {14'd0, held.lits};

  always_comb begin
    entry              = '0;
    entry.kind         = held.kind;
    entry.status       = held.status;
    if (held.kind == REC_START) begin
      entry.offset       = {span[1], span[0]};
      entry.literal      = {16'd0, span[3], span[2], span[11], span[10], span[9], span[8]};
      entry.total        = {1'b0, length};
    end else begin
      entry.lits         = held.lits;
      entry.literal      = aligned;
      entry.run          = held.run;
      entry.offset_valid = held.offset;
      entry.offset       = offset;
      entry.total        = total;
      entry.first        = total > 18'd8 ? 4'd8 : total[3:0];
      entry.single       = total <= 18'd8;
    end
  end

endmodule
