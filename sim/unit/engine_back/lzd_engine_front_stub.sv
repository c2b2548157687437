// front end stand-in for building the engine wrapper

module lzd_engine_front (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic [71:0]        in_data,
  output logic               in_read,
  output logic               op_valid,
  output lzd_pkg::copy_op_t  op,
  input  logic               op_ready,
  input  logic               abort,
  output logic               abort_ack,
  input  logic               soft_reset,
  output logic               block_open,
  output logic               discarding,
  input  logic               dict_valid,
  input  logic [12:0]        dict_length,
  input  logic [7:0]         dict_id,
  input  logic               dict_request_pending,
  input  logic               dict_flag_clear,
  output logic               shadow_busy,
  output logic               history_flag
);

  assign in_read    = 1'b0;
  assign op_valid   = 1'b0;
  assign op         = '0;
  assign block_open = 1'b0;
  assign discarding = 1'b0;
  assign shadow_busy  = 1'b0;
  assign history_flag = 1'b0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      abort_ack <= 1'b0;
    else
      abort_ack <= abort;
  end

endmodule
