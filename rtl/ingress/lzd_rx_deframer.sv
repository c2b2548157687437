// ingress deframer

module lzd_rx_deframer (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [3:0]  code,
  input  logic [31:0] data,
  input  logic [7:0]  epoch,
  input  logic        overflow,

  output logic        failed,
  output logic        framing_error_toggle,
  output logic        stale_frame_toggle,

  output logic        payload_valid,
  output logic [31:0] payload_data,
  output logic [5:0]  payload_index,
  output logic [1:0]  frame_stream,
  output logic        frame_sob,
  output logic        frame_eob,
  output logic        frame_stale,
  output logic [7:0]  frame_last_byte,
  output logic        check_pass
);

  import lzd_pkg::*;

  localparam logic [3:0] LANE_MARKER_FIRST = 4'hD;
  localparam logic [3:0] LANE_MARKER_SECOND = 4'h4;

  typedef enum logic [1:0] {IDLE, HEAD, PAYLOAD, CHECK} state_t;

  state_t      state;
  logic [31:0] crc;
  logic        check_pending;
  logic        check_match;
  logic        length_bad;
  logic        active;

  // Split the frame check into a state term and a data term, which is
  // linear, and compute the data term a beat early to keep the loop short.
  // Each bit is an explicit XOR tree because synthesis maps the unrolled
  // shift loop about twice as deep.
  /* verilator coverage_off */
  function automatic logic [31:0] crc_mask(input logic [4:0] bit_index);
    logic [31:0] mask;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column  = crc32_word(32'd1 << j, 32'd0);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction
  /* verilator coverage_on */

  logic [31:0] state_term;
  logic [31:0] data_term;

  for (genvar i = 0; i < 32; i++) begin : crc_bits
    localparam logic [31:0] MASK = crc_mask(5'(i));
    assign state_term[i] = ^(crc & MASK);
    assign data_term[i]  = ^(data & MASK);
  end

  // register the beat with its decoded fields
  logic [31:0] beat;
  logic        is_t;
  logic        is_h;
  logic        is_p;
  logic        is_c;
  logic        is_marker;
  logic        type_bad;
  logic        beat_zero;
  logic [31:0] beat_term;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat      <= '0;
      is_t      <= 1'b0;
      is_h      <= 1'b0;
      is_p      <= 1'b0;
      is_c      <= 1'b0;
      is_marker <= 1'b0;
      type_bad  <= 1'b0;
      beat_zero <= 1'b0;
      beat_term <= '0;
    end else begin
      beat      <= data;
      is_t      <= code == LANE_T;
      is_h      <= code == LANE_H;
      is_p      <= code == LANE_P;
      is_c      <= code == LANE_C;
      is_marker <= code == LANE_MARKER_FIRST || code == LANE_MARKER_SECOND;
      type_bad  <= data[7:0] != FRAME_TYPE_DATA || data[15:12] != 4'd0;
      beat_zero <= data == 32'd0;
      beat_term <= data_term;
    end
  end

  assign payload_data = beat;

  // classify the beat
  logic sequence_error;
  logic header_error;
  logic check_fail;
  logic error_now;

  always_comb begin
    sequence_error = 1'b0;
    header_error   = 1'b0;
    case (state)
      IDLE: begin
        sequence_error = !(is_t || is_h || is_marker);
        header_error   = is_h && type_bad;
      end
      HEAD: begin
        sequence_error = !is_h;
        header_error   = !beat_zero || length_bad;
      end
      PAYLOAD:
        sequence_error = !is_p;
      CHECK:
        sequence_error = !is_c;
      default:
        sequence_error = 1'b1;
    endcase
  end

  assign check_fail = check_pending && !check_match;
  assign error_now  = active && (sequence_error || header_error || check_fail || overflow);

  // Register the enable and the dispatch strobes, because they fan out to
  // stream FIFOs on the far side of the die. Each flop takes the value that
  // the state, the failed flag and the beat fields will give in the next
  // cycle, so the enable is the only signal that arrives a cycle later.
  logic continue_next;
  logic payload_next;
  logic last_payload;

  assign continue_next = enable && !failed && !error_now;
  assign last_payload  = payload_index == frame_last_byte[7:2];
  assign payload_next  = active ? (state == HEAD || (state == PAYLOAD && !last_payload))
                                : state == PAYLOAD;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      active        <= 1'b0;
      payload_valid <= 1'b0;
      check_pass    <= 1'b0;
    end else begin
      active        <= continue_next;
      payload_valid <= continue_next && payload_next && code == LANE_P;

      // A frame that passed its check is written even when the next beat fails.
      check_pass <= continue_next && active && state == CHECK && beat == ~crc;
    end
  end

  // Walk the frame without waiting for the error decode. After an error
  // only the failed flag matters, because it stops every later action.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state           <= IDLE;
      failed          <= 1'b0;
      payload_index   <= '0;
      frame_stream    <= '0;
      frame_sob       <= 1'b0;
      frame_eob       <= 1'b0;
      frame_stale     <= 1'b0;
      frame_last_byte <= '0;
      length_bad      <= 1'b0;
      check_pending   <= 1'b0;
      check_match     <= 1'b0;
    end else begin
      check_pending <= 1'b0;
      if (error_now)
        failed <= 1'b1;
      if (active) begin
        case (state)
          IDLE:
            if (is_h) begin
              state           <= HEAD;
              frame_stream    <= beat[9:8];
              frame_sob       <= beat[10];
              frame_eob       <= beat[11];
              frame_last_byte <= beat[23:16];
              frame_stale     <= beat[31:24] != epoch;
              length_bad      <= !beat[11] && beat[18:16] != 3'd7;
            end
          HEAD: begin
            state         <= PAYLOAD;
            payload_index <= '0;
          end
          PAYLOAD: begin
            payload_index <= payload_index + 1'b1;
            if (last_payload)
              state <= CHECK;
          end
          CHECK: begin
            state         <= IDLE;
            check_pending <= 1'b1;
            check_match   <= beat == ~crc;
          end
          default:
            state <= IDLE;
        endcase
      end
    end
  end

  // advance the frame check
  logic crc_take;

  assign crc_take = active && (state == HEAD || state == PAYLOAD || (state == IDLE && is_h));

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      crc <= '1;
    else if (crc_take)
      crc <= state_term ^ beat_term;
    else
      crc <= '1;
  end

  // Keep the event toggles out of reset. A flush then never flips them, so
  // their watchers in other domains see no false event.
  /* verilator lint_off PROCASSINIT */
  logic error_toggle = 1'b0;
  logic stale_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (error_now)
      error_toggle <= !error_toggle;
    if (check_pass && frame_stale)
      stale_toggle <= !stale_toggle;
  end

  assign framing_error_toggle = error_toggle;
  assign stale_frame_toggle   = stale_toggle;

endmodule
