// miter of two versions of the training controller
module lzd_rx_train_miter (
  input  logic            clk,
  input  logic            reset_in,
  input  logic [8:0][3:0] raw,
  output logic            mismatch
);

  // Reset both copies in the first cycle.
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign reset = reset_in || !started;

  typedef struct packed {
    logic [8:0]       delay_loadn;
    logic [8:0]       delay_move;
    logic [8:0]       delay_dir;
    logic [8:0][3:0]  aligned;
    logic             locked;
    logic [8:0][6:0]  lane_tap;
    logic [8:0][1:0]  lane_rotation;
    logic [8:0][1:0]  lane_delay;
    logic [8:0]       lane_fault;
    logic [3:0]       fault;
    logic [8:0][127:0] eye_map;
    logic [8:0][6:0]  eye_first;
    logic [8:0][7:0]  eye_length;
    logic [15:0]      eye_sweeps;
  } ports_t;

  ports_t gold;
  ports_t gate;

  lzd_rx_train_gold gold_unit (
    .clk, .reset, .raw,
    .delay_loadn(gold.delay_loadn), .delay_move(gold.delay_move), .delay_dir(gold.delay_dir),
    .aligned(gold.aligned), .locked(gold.locked), .lane_tap(gold.lane_tap),
    .lane_rotation(gold.lane_rotation), .lane_delay(gold.lane_delay),
    .lane_fault(gold.lane_fault), .fault(gold.fault), .eye_map(gold.eye_map),
    .eye_first(gold.eye_first), .eye_length(gold.eye_length), .eye_sweeps(gold.eye_sweeps)
  );

  lzd_rx_train gate_unit (
    .clk, .reset, .raw,
    .delay_loadn(gate.delay_loadn), .delay_move(gate.delay_move), .delay_dir(gate.delay_dir),
    .aligned(gate.aligned), .locked(gate.locked), .lane_tap(gate.lane_tap),
    .lane_rotation(gate.lane_rotation), .lane_delay(gate.lane_delay),
    .lane_fault(gate.lane_fault), .fault(gate.fault), .eye_map(gate.eye_map),
    .eye_first(gate.eye_first), .eye_length(gate.eye_length), .eye_sweeps(gate.eye_sweeps)
  );

  assign mismatch = gold != gate;

endmodule
