// output packer

module lzd_packer
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        word_valid,
  input  op_kind_t    word_kind,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_lanes,
  input  logic [2:0]  word_start,
  input  logic [3:0]  word_count,
  input  logic        word_parity_error,
  input  status_t     word_status,
  input  logic        word_length_high,
  input  logic        word_shadow,

  output logic [1:0]  release_count,

  output logic        event_valid,
  output logic [1:0]  event_kind,
  output logic [63:0] event_data,
  output logic [3:0]  event_count,
  output logic        event_first,
  output logic        event_check_crc,
  output logic [31:0] event_crc
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
    logic [3:0]  count;
    logic        first;
    logic        check_crc;
    logic [31:0] crc;
  } packed_event_t;

  logic [7:0][7:0] accumulator;
  logic            block_first;
  logic            block_failed;
  logic [16:0]     block_bytes;

  // END fields as placed by the copy unit
  logic [31:0] expected_crc;
  logic [15:0] tag;
  logic [16:0] length;

  assign expected_crc = word_data[63:32];
  assign tag          = word_data[31:16];
  assign length       = {word_length_high, word_data[15:0]};

  // build up to two events from the word
  packed_event_t first_event;
  packed_event_t second_event;
  logic          first_present;
  logic          second_present;
  logic          failed_now;
  logic          row_done;
  logic          partial;
  logic [16:0]   total_bytes;
  status_t       status;

  always_comb begin
    logic [7:0][7:0] row;
    logic [7:0][7:0] tail;

    failed_now  = block_failed || word_parity_error;
    row_done    = {1'b0, word_start} + word_count >= 4'd8;
    partial     = !block_failed && word_start != 3'd0;
    // whole rows only so far, so the partial count drops into the low bits
    total_bytes = {block_bytes[16:3], partial ? word_start : 3'd0};

    for (int lane = 0; lane < 8; lane++) begin
      row[lane]  = (3'(lane) >= word_start) ? word_data[8*lane +: 8] : accumulator[lane];
      tail[lane] = (3'(lane) < word_start) ? accumulator[lane] : 8'd0;
    end

    // first error in operation order, CRC left to retire
    if (word_status == ST_LINK || word_status == ST_ABORT)
      status = word_status;
    else if (block_failed)
      status = ST_PARITY;
    else if (word_status != ST_GOOD)
      status = word_status;
    else if (total_bytes != length)
      status = ST_LENGTH;
    else
      status = ST_GOOD;

    first_event    = '0;
    second_event   = '0;
    first_present  = 1'b0;
    second_present = 1'b0;
    release_count  = 2'd0;

    // A shadow word carries no output and took no queue entry.
    if (word_valid && !word_shadow) begin
      case (word_kind)
        OP_WORD: begin
          if (!failed_now && row_done) begin
            first_present     = 1'b1;
            first_event.kind  = KIND_DATA;
            first_event.data  = row;
            first_event.count = 4'd8;
            first_event.first = block_first;
          end else begin
            release_count = 2'd1;
          end
        end
        OP_END: begin
          first_present     = 1'b1;
          first_event.kind  = KIND_TRAILER;
          first_event.data  = {15'd0, total_bytes, 8'd0, 4'd0, status, tag};
          first_event.check_crc = status == ST_GOOD;
          first_event.crc   = expected_crc;
          if (partial) begin
            second_event      = first_event;
            second_present    = 1'b1;
            first_event       = '0;
            first_event.kind  = KIND_DATA;
            first_event.data  = tail;
            first_event.count = {1'b0, word_start};
            first_event.first = block_first;
          end else begin
            release_count = 2'd1;
          end
        end
        OP_EOE: begin
          first_present    = 1'b1;
          first_event.kind = KIND_EOE;
          first_event.data = word_data;
        end
        default: ;
      endcase
    end
  end

  // block state and accumulator
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      block_first  <= 1'b1;
      block_failed <= 1'b0;
      block_bytes  <= '0;
    end else if (word_valid) begin
      case (word_kind)
        OP_START: begin
          block_first  <= 1'b1;
          block_failed <= 1'b0;
          block_bytes  <= '0;
        end
        OP_WORD: begin
          if (failed_now)
            block_failed <= 1'b1;
          else if (row_done && !word_shadow) begin
            block_first <= 1'b0;
            block_bytes <= block_bytes + 17'd8;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      if (word_lanes[lane] && !word_shadow)
        accumulator[lane] <= word_data[8*lane +: 8];
  end

  // hold the second event of an END for one cycle
  // An END is always preceded by its START, which makes no event, so the
  // held event is out before a word with two events can arrive.
  packed_event_t held_event;
  logic          held_valid;
  packed_event_t out_event;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      held_valid  <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      event_valid <= held_valid || first_present;
      if (held_valid)
        held_valid <= first_present;
      else
        held_valid <= second_present;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid)
      held_event <= first_event;
    else
      held_event <= second_event;
    out_event <= held_valid ? held_event : first_event;
  end

  assign event_kind      = out_event.kind;
  assign event_data      = out_event.data;
  assign event_count     = out_event.count;
  assign event_first     = out_event.first;
  assign event_check_crc = out_event.check_crc;
  assign event_crc       = out_event.crc;

  // check the one-entry hold never overflows
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (held_valid && second_present)
      $error("lzd_packer: held event overwritten");
  end
`endif

endmodule
