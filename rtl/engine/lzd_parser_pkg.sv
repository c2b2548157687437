// Front-end record formats

package lzd_parser_pkg;

  typedef enum logic [1:0] {
    REC_START = 2'd0,
    REC_WORD  = 2'd1,
    REC_END   = 2'd2
  } record_kind_t;

  // parser to aligner
  typedef struct packed {
    record_kind_t     kind;
    logic [4:0]       position;  // first byte in the window
    logic [3:0]       lits;
    logic [16:0]      run;       // literals of the token still to write, these included
    logic             offset;    // an offset follows the literals
    logic [16:0]      match;     // zero when the token has no match or it is not yet known
    lzd_pkg::status_t status;
  } record_t;

  // aligner to sequencer
  typedef struct packed {
    record_kind_t     kind;
    logic [3:0]       lits;
    logic [63:0]      literal;   // on a start, header CRC in 31:0 and bytes 2 and 3 in 47:32
    logic [16:0]      run;
    logic             offset_valid;
    logic [15:0]      offset;    // tag on a start
    logic [17:0]      total;     // lits plus match; declared length on a start
    logic [3:0]       first;     // bytes in the first operation
    logic             single;    // one operation carries the whole entry
    lzd_pkg::status_t status;
  } entry_t;

endpackage
