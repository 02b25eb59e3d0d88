// ============================================================================
// plcrx_pkg.sv : shared codes of the receive lane
// ============================================================================

package plcrx_pkg;

  // Symbol kinds on fe_type
  localparam logic [1:0] TYPE_PREAMBLE = 2'd0;
  localparam logic [1:0] TYPE_HEADER   = 2'd1;
  localparam logic [1:0] TYPE_PAYLOAD  = 2'd2;

  // Modulation codes
  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_8PSK = 2'd2;

  // Repetition codes
  localparam logic [1:0] REPS_1 = 2'd0;
  localparam logic [1:0] REPS_4 = 2'd1;
  localparam logic [1:0] REPS_6 = 2'd2;

  // Reed-Solomon modes
  localparam logic [1:0] RS_NONE = 2'd0;
  localparam logic [1:0] RS_239  = 2'd1;
  localparam logic [1:0] RS_247  = 2'd2;

  // Sequencer actions for one symbol
  localparam logic [2:0] ACT_DROP           = 3'd0;
  localparam logic [2:0] ACT_PREAMBLE_FIRST = 3'd1;
  localparam logic [2:0] ACT_PREAMBLE_NEXT  = 3'd2;
  localparam logic [2:0] ACT_HEADER         = 3'd3;
  localparam logic [2:0] ACT_PAYLOAD        = 3'd4;

  // Soft-value stream operations
  localparam logic [2:0] OP_VALUE = 3'd0;
  localparam logic [2:0] OP_END   = 3'd1;
  localparam logic [2:0] OP_OPEN  = 3'd2;
  localparam logic [2:0] OP_CLOSE = 3'd3;
  localparam logic [2:0] OP_ABORT = 3'd4;

  // Block kinds and results on dec_status
  localparam logic       KIND_HEADER  = 1'b0;
  localparam logic       KIND_PAYLOAD = 1'b1;
  localparam logic [1:0] RESULT_OK        = 2'd0;
  localparam logic [1:0] RESULT_CORRECTED = 2'd1;
  localparam logic [1:0] RESULT_FAILED    = 2'd2;
  localparam logic [1:0] RESULT_ABORTED   = 2'd3;

  // Soft values per block and header size
  localparam int BLOCK_SOFT_VALUES = 2048;
  localparam int HEADER_BYTES      = 6;

endpackage
