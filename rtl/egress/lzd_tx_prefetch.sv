// two-word prefetch from one output FIFO

module lzd_tx_prefetch (
  input  logic        clk,
  input  logic        reset,

  input  logic        fifo_valid,
  input  logic [71:0] fifo_data,
  output logic        fifo_read,

  input  logic        pop,
  output logic [71:0] head,
  output logic [1:0]  held,
  output logic        head_data,
  output logic        head_trailer,
  output logic        head_eoe,
  output logic        head_continues,
  output logic        parity_error
);

  logic [71:0] second;
  logic [71:0] next_head;
  logic        load;

  // Read only while a slot is free at the start of the cycle, so the FIFO
  // read strobe depends on registers alone. One word a cycle still flows
  // because a pop from two held words leaves room for the next read.
  assign fifo_read = fifo_valid && (held != 2'd2) && !reset;

  assign load      = (pop && held == 2'd2) || (fifo_read && (pop || held == 2'd0));
  assign next_head = (held == 2'd2) ? second : fifo_data;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      held <= 2'd0;
    else
      held <= held + 2'(fifo_read) - 2'(pop);
  end

  // decode each word as it arrives
  // The head flags are {data, trailer, end-of-epoch, continues}. The second
  // word's flags are registered with it, and the head flags are chosen for
  // both values of pop before pop arrives, so pop is one step from them.
  logic [3:0] fifo_flags;
  logic [3:0] second_flags;
  logic [3:0] flags_if_pop;
  logic [3:0] flags_if_kept;
  logic [1:0] fifo_kind;

  assign fifo_kind = fifo_data[lzd_pkg::OUT_KIND_LSB +: 2];

  always_comb begin
    fifo_flags[3] = (fifo_kind != lzd_pkg::KIND_TRAILER) && (fifo_kind != lzd_pkg::KIND_EOE);
    fifo_flags[2] = (fifo_kind == lzd_pkg::KIND_TRAILER);
    fifo_flags[1] = (fifo_kind == lzd_pkg::KIND_EOE);
    fifo_flags[0] = fifo_flags[3] && !fifo_data[lzd_pkg::OUT_FIRST];

    if (held == 2'd2)
      flags_if_pop = second_flags;
    else if (fifo_read)
      flags_if_pop = fifo_flags;
    else
      flags_if_pop = '0;

    if (fifo_read && held == 2'd0)
      flags_if_kept = fifo_flags;
    else
      flags_if_kept = {head_data, head_trailer, head_eoe, head_continues};
  end

  always_ff @(posedge clk) begin
    if (load)
      head <= next_head;
    if (fifo_read && !pop && held == 2'd1) begin
      second       <= fifo_data;
      second_flags <= fifo_flags;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      {head_data, head_trailer, head_eoe, head_continues} <= '0;
    else
      {head_data, head_trailer, head_eoe, head_continues} <= pop ? flags_if_pop : flags_if_kept;
  end

  // check the parity of every word read
  // The parity is registered apart from the read strobe, so the XOR tree
  // stays off the read path.
  logic word_read;
  logic word_odd;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      word_read    <= 1'b0;
      word_odd     <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      word_read    <= fifo_read;
      word_odd     <= ^fifo_data;
      parity_error <= word_read && word_odd;
    end
  end

endmodule
