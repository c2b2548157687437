// decode engine

module lzd_engine
  import lzd_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  input  logic           in_valid,
  input  logic [71:0]    in_data,
  output logic           in_read,

  input  logic           out_ready,
  output logic           out_write,
  output logic [71:0]    out_data,
  output logic [15:0]    marker_count_gray,

  input  logic           abort,
  output logic           abort_ack,
  input  logic [7:0]     epoch,
  input  logic           soft_reset,
  input  logic           parity_inject,

  input  logic           shadow_write_clk,
  input  logic           shadow_write_enable,
  input  logic [9:0]     shadow_write_word,
  input  logic [35:0]    shadow_write_data,

  input  logic           dict_open_toggle,
  input  logic [12:0]    dict_open_length,
  input  logic           dict_commit_toggle,
  input  logic [7:0]     dict_commit_id,
  output logic           dict_open_ack,
  output logic           dict_commit_ack,
  output logic [31:0]    dict_commit_crc,

  output engine_status_t status
);

  logic     op_valid;
  copy_op_t op;
  logic     op_ready;
  logic     front_abort_ack;
  logic     back_idle;

  logic        dict_valid;
  logic [12:0] dict_length;
  logic [7:0]  dict_id;
  logic        dict_request_pending;
  logic        dict_flag_clear;
  logic        shadow_busy;
  logic        shadow_read_enable;
  logic [8:0]  shadow_read_row;
  logic [71:0] shadow_read_data;
  logic        shadow_parity_error;

  lzd_engine_front front (
    .clk                  (clk),
    .reset                (reset),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_read              (in_read),
    .op_valid             (op_valid),
    .op                   (op),
    .op_ready             (op_ready),
    .abort                (abort),
    .abort_ack            (front_abort_ack),
    .soft_reset           (soft_reset),
    .block_open           (status.block_open),
    .discarding           (status.discarding),
    .dict_valid           (dict_valid),
    .dict_length          (dict_length),
    .dict_id              (dict_id),
    .dict_request_pending (dict_request_pending),
    .dict_flag_clear      (dict_flag_clear),
    .shadow_busy          (shadow_busy),
    .history_flag         (status.dict_history_flag)
  );

  lzd_engine_back back (
    .clk                 (clk),
    .reset               (reset),
    .op_valid            (op_valid),
    .op                  (op),
    .op_ready            (op_ready),
    .abort               (abort),
    .epoch               (epoch),
    .parity_inject       (parity_inject),
    .out_ready           (out_ready),
    .out_write           (out_write),
    .out_data            (out_data),
    .marker_count_gray   (marker_count_gray),
    .idle                (back_idle),
    .blocks_good         (status.blocks_good),
    .blocks_failed       (status.blocks_failed),
    .last_tag            (status.last_tag),
    .last_status         (status.last_status),
    .bytes_out           (status.bytes_out),
    .shadow_read_enable  (shadow_read_enable),
    .shadow_read_row     (shadow_read_row),
    .shadow_read_data    (shadow_read_data),
    .shadow_parity_error (shadow_parity_error)
  );

  lzd_dict dict (
    .clk                  (clk),
    .reset                (reset),
    .shadow_write_clk     (shadow_write_clk),
    .shadow_write_enable  (shadow_write_enable),
    .shadow_write_word    (shadow_write_word),
    .shadow_write_data    (shadow_write_data),
    .dict_open_toggle     (dict_open_toggle),
    .dict_open_length     (dict_open_length),
    .dict_commit_toggle   (dict_commit_toggle),
    .dict_commit_id       (dict_commit_id),
    .dict_open_ack        (dict_open_ack),
    .dict_commit_ack      (dict_commit_ack),
    .dict_commit_crc      (dict_commit_crc),
    .dict_valid           (dict_valid),
    .dict_length          (dict_length),
    .dict_id              (dict_id),
    .dict_parity_failure  (status.dict_parity_failure),
    .dict_request_pending (dict_request_pending),
    .dict_flag_clear      (dict_flag_clear),
    .shadow_busy          (shadow_busy),
    .shadow_read_enable   (shadow_read_enable),
    .shadow_read_row      (shadow_read_row),
    .shadow_read_data     (shadow_read_data),
    .shadow_parity_error  (shadow_parity_error)
  );

  assign status.dict_valid  = dict_valid;
  assign status.dict_length = dict_length;
  assign status.dict_id     = dict_id;

  // acknowledge once the end-of-epoch word has reached the output FIFO
  assign abort_ack = front_abort_ack && back_idle;

endmodule
