// ingress receiver

module lzd_rx (
  input  logic             clk,
  input  logic             reset,

  input  logic [8:0][3:0]  rx_nibble,
  output logic [8:0]       delay_loadn,
  output logic [8:0]       delay_move,
  output logic [8:0]       delay_dir,

  input  logic [7:0]       epoch,
  output logic             locked,
  output logic             framing_error_toggle,
  output logic             stale_frame_toggle,

  output logic [3:0]       fifo_write,
  output logic [3:0][71:0] fifo_data,
  input  logic [3:0]       fifo_full,

  output logic [8:0][6:0]  lane_tap,
  output logic [8:0][1:0]  lane_rotation,
  output logic [8:0][1:0]  lane_delay,
  output logic [8:0]       lane_fault,
  output logic [3:0]       training_fault,

  output logic [8:0][127:0] eye_map,
  output logic [8:0][6:0]   eye_first,
  output logic [8:0][7:0]   eye_length,
  output logic [15:0]       eye_sweeps
);

  // register the gearbox outputs
  logic [8:0][3:0] raw;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      raw <= '0;
    else
      raw <= rx_nibble;
  end

  // train and align
  logic [8:0][3:0] aligned;
  logic            trained;

  lzd_rx_train train (
    .clk, .reset, .raw,
    .delay_loadn, .delay_move, .delay_dir,
    .aligned,
    .locked(trained),
    .lane_tap, .lane_rotation, .lane_delay, .lane_fault,
    .fault(training_fault),
    .eye_map, .eye_first, .eye_length, .eye_sweeps
  );

  // gather a beat, byte t from bit t of the data lanes
  logic [31:0] beat;

  for (genvar t = 0; t < 4; t++) begin : beat_bytes
    for (genvar lane = 0; lane < 8; lane++) begin : beat_bits
      assign beat[8*t + lane] = aligned[lane][t];
    end
  end

  // deframe
  logic        overflow;
  logic        failed;
  logic        payload_valid;
  logic [31:0] payload_data;
  logic [5:0]  payload_index;
  logic [1:0]  frame_stream;
  logic        frame_sob;
  logic        frame_eob;
  logic        frame_stale;
  logic [7:0]  frame_last_byte;
  logic        check_pass;

  lzd_rx_deframer deframer (
    .clk, .reset,
    .enable(trained),
    .code(aligned[8]),
    .data(beat),
    .epoch,
    .overflow,
    .failed,
    .framing_error_toggle,
    .stale_frame_toggle,
    .payload_valid, .payload_data, .payload_index,
    .frame_stream, .frame_sob, .frame_eob, .frame_stale, .frame_last_byte,
    .check_pass
  );

  // dispatch
  lzd_rx_dispatch dispatch (
    .clk, .reset,
    .payload_valid, .payload_index,
    .data(payload_data),
    .frame_stream, .frame_sob, .frame_eob, .frame_stale, .frame_last_byte,
    .check_pass,
    .fifo_full, .fifo_write, .fifo_data,
    .overflow
  );

  // The link is down from the first framing error until the flush.
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      locked <= 1'b0;
    else
      locked <= trained && !failed;
  end

endmodule
