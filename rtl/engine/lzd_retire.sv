// retire stage and output queue

module lzd_retire
  import lzd_pkg::*;
#(
  parameter int QUEUE_BITS = 5
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        result_valid,
  input  logic [1:0]  result_kind,
  input  logic [63:0] result_data,
  input  logic [3:0]  result_count,
  input  logic        result_first,
  input  logic        result_crc_bad,

  input  logic        abort,

  input  logic        out_ready,
  output logic        out_write,
  output logic [71:0] out_data,
  output logic [15:0] marker_count_gray,

  output logic [31:0] blocks_good,
  output logic [31:0] blocks_failed,
  output logic [15:0] last_tag,
  output status_t     last_status,
  output logic [31:0] bytes_out
);

  typedef struct packed {
    logic        parity;
    logic        status_parity;
    logic [3:0]  count;
    logic        first;
    logic [1:0]  kind;
    logic [63:0] data;
  } entry_t;

  // register the result beside the queue
  // The block CRC unit can sit far from the output FIFO, so its nets end in
  // flops here and the parity tree below stays local to the queue.
  logic        taken_valid;
  logic [1:0]  taken_kind;
  logic [63:0] taken_data;
  logic [3:0]  taken_count;
  logic        taken_first;
  logic        taken_crc_bad;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      taken_valid <= 1'b0;
    else
      taken_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    taken_kind    <= result_kind;
    taken_data    <= result_data;
    taken_count   <= result_count;
    taken_first   <= result_first;
    taken_crc_bad <= result_crc_bad;
  end

  // mark a CRC mismatch and make the parity
  // Bit 71 of the word is the even parity of bits 70:0. The status byte's
  // own parity is kept apart so that a later status change can correct
  // bit 71 with one gate.
  entry_t entry;
  logic   rest_parity;
  logic   status_parity;

  assign rest_parity   = ^{taken_count, taken_first, taken_kind, taken_data[63:24], taken_data[15:0]};
  assign status_parity = ^taken_data[23:16];

  always_comb begin
    entry.count         = taken_count;
    entry.first         = taken_first;
    entry.kind          = taken_kind;
    entry.data          = taken_data;
    entry.status_parity = status_parity;
    if (taken_crc_bad) begin
      entry.data[23:16]   = 8'(ST_CRC);
      entry.status_parity = ^8'(ST_CRC);
    end
    entry.parity = rest_parity ^ entry.status_parity;
  end

  // queue ahead of the output FIFO
  entry_t                queue [1 << QUEUE_BITS];
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0]   level;
  entry_t                head;

  always_ff @(posedge clk) begin
    if (taken_valid)
      queue[write_pointer] <= entry;
  end

  assign head      = queue[read_pointer];
  assign out_write = level != '0 && out_ready;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (taken_valid)
        write_pointer <= write_pointer + 1'b1;
      if (out_write)
        read_pointer <= read_pointer + 1'b1;
      level <= level + (QUEUE_BITS+1)'(taken_valid) - (QUEUE_BITS+1)'(out_write);
    end
  end

  // turn a pending trailer into LINK while abort is high
  logic    is_trailer;
  status_t head_status;

  assign is_trailer = head.kind == KIND_TRAILER;

  always_comb begin
    if (is_trailer && abort)
      head_status = ST_LINK;
    else
      head_status = status_t'(head.data[19:16]);
  end

  // LINK replaces the status byte, so bit 71 flips when the two bytes differ
  // in parity.
  logic link_rewrite;

  assign link_rewrite = is_trailer && abort;

  always_comb begin
    out_data = {head.parity ^ (link_rewrite && head.status_parity != ^8'(ST_LINK)),
                head.count, head.first, head.kind, head.data};
    if (is_trailer)
      out_data[23:16] = 8'(head_status);
  end

  // count what was written
  logic [15:0] marker_count;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      marker_count      <= '0;
      marker_count_gray <= '0;
      blocks_good       <= '0;
      blocks_failed     <= '0;
      last_tag          <= '0;
      last_status       <= ST_GOOD;
      bytes_out         <= '0;
    end else if (out_write) begin
      if (head.kind == KIND_DATA)
        bytes_out <= bytes_out + 32'(head.count);
      if (head.kind != KIND_DATA) begin
        marker_count      <= marker_count + 1'b1;
        marker_count_gray <= binary_to_gray(marker_count + 1'b1);
      end
      if (is_trailer) begin
        last_tag    <= head.data[15:0];
        last_status <= head_status;
        if (head_status == ST_GOOD)
          blocks_good <= blocks_good + 1'b1;
        else
          blocks_failed <= blocks_failed + 1'b1;
      end
    end
  end

endmodule
