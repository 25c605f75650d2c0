// Shared types of the Bodrog-TMO pipeline.
package tmo_pkg;

  // PIPELINE SLOT
  typedef struct packed {
    logic        valid;   // slot holds a word
    logic        cfg;     // configuration word
    logic        status;  // status word
    logic        sof;
    logic        eol;
    logic        eof;
    logic [11:0] x;       // pixel column, meaningful up to the local unit
    logic [11:0] y;       // pixel line, meaningful up to the local unit
    logic [35:0] data;
  } tmo_word_t;

  // CONFIGURATION TARGETS
  localparam logic [3:0] TARGET_MODES = 4'd1;
  localparam logic [3:0] TARGET_CURVE = 4'd2;
  localparam logic [3:0] TARGET_LUT   = 4'd3;

  // MODE BITS
  localparam int MODE_TONE  = 0;
  localparam int MODE_LOCAL = 1;
  localparam int MODE_GAMUT = 2;
  localparam int MODE_STATS = 3;

  // ENABLE COPIES
  localparam int EN_HEAD   = 0;
  localparam int EN_TONE   = 1;
  localparam int EN_LOCAL  = 2;
  localparam int EN_GAMUT  = 3;
  localparam int EN_LUT01  = 4;
  localparam int EN_LUT23  = 5;
  localparam int EN_LUT45  = 6;
  localparam int EN_LUT67  = 7;
  localparam int EN_OUT    = 8;
  localparam int EN_COPIES = 9;

endpackage
