// decode engine back end

module lzd_engine_back
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        op_valid,
  input  copy_op_t    op,
  output logic        op_ready,

  input  logic        abort,
  input  logic [7:0]  epoch,
  input  logic        parity_inject,

  input  logic        out_ready,
  output logic        out_write,
  output logic [71:0] out_data,
  output logic [15:0] marker_count_gray,

  output logic        idle,
  output logic [31:0] blocks_good,
  output logic [31:0] blocks_failed,
  output logic [15:0] last_tag,
  output status_t     last_status,
  output logic [31:0] bytes_out,

  output logic        shadow_read_enable,
  output logic [8:0]  shadow_read_row,
  input  logic [71:0] shadow_read_data,
  output logic        shadow_parity_error
);

  localparam int QUEUE_BITS = 5;

  logic       accept;
  logic [1:0] reserve;
  logic [1:0] release_count;

  assign accept = op_valid && op_ready;

  // copy unit and history
  logic        word_valid;
  op_kind_t    word_kind;
  logic [63:0] word_data;
  logic [7:0]  word_lanes;
  logic [2:0]  word_start;
  logic [3:0]  word_count;
  logic        word_parity_error;
  status_t     word_status;
  logic        word_length_high;
  logic        word_shadow;

  lzd_copy copy (
    .clk                 (clk),
    .reset               (reset),
    .accept              (accept),
    .op                  (op),
    .epoch               (epoch),
    .reserve             (reserve),
    .parity_inject       (parity_inject),
    .word_valid          (word_valid),
    .word_kind           (word_kind),
    .word_data           (word_data),
    .word_lanes          (word_lanes),
    .word_start          (word_start),
    .word_count          (word_count),
    .word_parity_error   (word_parity_error),
    .word_status         (word_status),
    .word_length_high    (word_length_high),
    .word_shadow         (word_shadow),
    .shadow_read_enable  (shadow_read_enable),
    .shadow_read_row     (shadow_read_row),
    .shadow_read_data    (shadow_read_data),
    .shadow_parity_error (shadow_parity_error)
  );

  // packer
  logic        event_valid;
  logic [1:0]  event_kind;
  logic [63:0] event_data;
  logic [3:0]  event_count;
  logic        event_first;
  logic        event_check_crc;
  logic [31:0] event_crc;

  lzd_packer packer (
    .clk               (clk),
    .reset             (reset),
    .word_valid        (word_valid),
    .word_kind         (word_kind),
    .word_data         (word_data),
    .word_lanes        (word_lanes),
    .word_start        (word_start),
    .word_count        (word_count),
    .word_parity_error (word_parity_error),
    .word_status       (word_status),
    .word_length_high  (word_length_high),
    .word_shadow       (word_shadow),
    .release_count     (release_count),
    .event_valid       (event_valid),
    .event_kind        (event_kind),
    .event_data        (event_data),
    .event_count       (event_count),
    .event_first       (event_first),
    .event_check_crc   (event_check_crc),
    .event_crc         (event_crc)
  );

  // CRC-32
  logic        result_valid;
  logic [1:0]  result_kind;
  logic [63:0] result_data;
  logic [3:0]  result_count;
  logic        result_first;
  logic        result_crc_bad;

  lzd_block_crc block_crc (
    .clk              (clk),
    .reset            (reset),
    .event_valid      (event_valid),
    .event_kind       (event_kind),
    .event_data       (event_data),
    .event_count      (event_count),
    .event_first      (event_first),
    .event_check_crc  (event_check_crc),
    .event_crc        (event_crc),
    .result_valid     (result_valid),
    .result_kind      (result_kind),
    .result_data      (result_data),
    .result_count     (result_count),
    .result_first     (result_first),
    .result_crc_bad   (result_crc_bad)
  );

  // retire
  lzd_retire #(.QUEUE_BITS(QUEUE_BITS)) retire (
    .clk               (clk),
    .reset             (reset),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_data       (result_data),
    .result_count      (result_count),
    .result_first      (result_first),
    .result_crc_bad    (result_crc_bad),
    .abort             (abort),
    .out_ready         (out_ready),
    .out_write         (out_write),
    .out_data          (out_data),
    .marker_count_gray (marker_count_gray),
    .blocks_good       (blocks_good),
    .blocks_failed     (blocks_failed),
    .last_tag          (last_tag),
    .last_status       (last_status),
    .bytes_out         (bytes_out)
  );

  // reserve queue entries for every operation in flight
  // An operation takes as many entries as it can produce words (an END two),
  // and gives back what it did not use at the packer. Both returns and the
  // words written are counted one cycle late, which keeps the packer and the
  // output FIFO's full flag off this path. op_ready is registered and leaves
  // room for one more END.
  logic [QUEUE_BITS:0] reserved;
  logic [QUEUE_BITS:0] reserved_next;
  logic [1:0]          released;
  logic                written;

  assign reserved_next = reserved
                       + (accept ? (QUEUE_BITS+1)'(reserve) : '0)
                       - (QUEUE_BITS+1)'(released)
                       - (QUEUE_BITS+1)'(written);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reserved <= '0;
      released <= '0;
      written  <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      reserved <= reserved_next;
      released <= release_count;
      written  <= out_write;
      op_ready <= reserved_next <= (QUEUE_BITS+1)'((1 << QUEUE_BITS) - 2);
    end
  end

  assign idle = reserved == '0;

endmodule
