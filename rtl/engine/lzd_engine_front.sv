// Decode engine front end

module lzd_engine_front
  import lzd_pkg::*;
  import lzd_parser_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [71:0] in_data,
  output logic        in_read,

  output logic        op_valid,
  output copy_op_t    op,
  input  logic        op_ready,

  input  logic        abort,
  output logic        abort_ack,
  input  logic        soft_reset,

  output logic        block_open,
  output logic        discarding,

  input  logic        dict_valid,
  input  logic [12:0] dict_length,
  input  logic [7:0]  dict_id,
  input  logic        dict_request_pending,
  input  logic        dict_flag_clear,
  output logic        shadow_busy,
  output logic        history_flag
);

  logic             flush;
  logic             space;
  logic             record_valid;
  record_t          record;
  logic [3:0][63:0] window;
  logic             parser_discarding;
  logic             sequencer_discarding;
  logic             entry_valid;
  entry_t           entry;

  lzd_parser parser (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_read      (in_read),
    .space        (space),
    .record_valid (record_valid),
    .record       (record),
    .window       (window),
    .discarding   (parser_discarding)
  );

  lzd_aligner aligner (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush),
    .record_valid (record_valid),
    .record       (record),
    .window       (window),
    .entry_valid  (entry_valid),
    .entry        (entry)
  );

  lzd_sequencer sequencer (
    .clk                  (clk),
    .reset                (reset),
    .entry_valid          (entry_valid),
    .entry                (entry),
    .space                (space),
    .op_valid             (op_valid),
    .op                   (op),
    .op_ready             (op_ready),
    .abort                (abort),
    .abort_ack            (abort_ack),
    .soft_reset           (soft_reset),
    .flush                (flush),
    .block_open           (block_open),
    .block_discarding     (sequencer_discarding),
    .dict_valid           (dict_valid),
    .dict_length          (dict_length),
    .dict_id              (dict_id),
    .dict_request_pending (dict_request_pending),
    .dict_flag_clear      (dict_flag_clear),
    .shadow_busy          (shadow_busy),
    .history_flag         (history_flag)
  );

  assign discarding = parser_discarding || sequencer_discarding || flush;

endmodule
