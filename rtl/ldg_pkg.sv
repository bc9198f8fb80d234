// ============================================================================
// ldg_pkg.sv
// Shared constants of the generator
// ============================================================================

package ldg_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // The first synthesis counted about 95,000 logic cells at order 7, so the
  // smallest accepted order comes nearest the planned 31,000
  parameter int NS_ORDER          = 5;

  localparam int CHANNELS         = 4;
  localparam int TONES_PER_CHAN   = 9;
  localparam int TONES            = 36;
  localparam int SAMPLE_CYCLES    = 640;
  localparam int DAC_CYCLES       = 5;
  localparam int SAMPLE_BITS      = 24;
  localparam int CODE_BITS        = 6;

  localparam logic [5:0] MUTE_CODE = 6'd32;

  // ==========================================================================
  // Ring frame
  // ==========================================================================
  localparam int FRAME_BITS       = 80;

  localparam logic [3:0] CMD_NOP       = 4'd0;
  localparam logic [3:0] CMD_REG_WRITE = 4'd1;
  localparam logic [3:0] CMD_REG_READ  = 4'd2;
  localparam logic [3:0] CMD_MEM_WRITE = 4'd3;
  localparam logic [3:0] CMD_MEM_READ  = 4'd4;

  // Memory targets
  localparam logic [3:0] TGT_SINE       = 4'd0;
  localparam logic [3:0] TGT_CORR_SINE  = 4'd1;
  localparam logic [3:0] TGT_TONE_PARAM = 4'd2;
  localparam logic [3:0] TGT_TONE_STATE = 4'd3;
  localparam logic [3:0] TGT_HIST0      = 4'd4;
  localparam logic [3:0] TGT_HIST1      = 4'd5;
  localparam logic [3:0] TGT_HIST2      = 4'd6;
  localparam logic [3:0] TGT_HIST3      = 4'd7;
  localparam logic [3:0] TGT_COEF       = 4'd8;
  localparam logic [3:0] TGT_CORR_ACC   = 4'd9;
  localparam int         MEMORIES       = 10;

  // Register addresses
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_COMMAND       = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_BIST_RESULT   = 8'h04;
  localparam logic [7:0] REG_ADAPT_LATENCY = 8'h05;
  localparam logic [7:0] REG_SAMPLE_COUNT  = 8'h06;
  localparam logic [7:0] REG_SCRATCH       = 8'h07;

  localparam logic [63:0] CHIP_ID = {16'h4C44, 16'h4743, 16'h0001, 8'h00, 8'(NS_ORDER)};

  // ==========================================================================
  // Correlator accumulator map
  // ==========================================================================
  // Integrator of harmonic k (1..8) of channel c:
  // word INTEGRATOR_BASE + 16*c + 2*(k-1) + q, with q = 0 for I and 1 for Q
  localparam int BANK_WORDS       = 144;
  localparam int INTEGRATOR_BASE  = 144;
  localparam int INTEGRATOR_WORDS = 64;

  // ==========================================================================
  // Run control
  // ==========================================================================
  localparam int CLEAR_CYCLES       = 256;
  localparam int SOFT_RESET_CYCLES  = 16;
  localparam int ADAPT_BOUND_CYCLES = 640;

endpackage
