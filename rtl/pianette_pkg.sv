// Pianette-DCT shared constants: phase codes, memory numbers, register map
// Not every unit uses every constant here.
/* verilator lint_off UNUSEDPARAM */
package pianette_pkg;

  // Frame control phases, as read in STATUS.phase
  typedef enum logic [3:0] {
    PHASE_INGEST   = 4'd0,
    PHASE_INSERT   = 4'd1,
    PHASE_COUNT    = 4'd2,
    PHASE_LABEL    = 4'd3,
    PHASE_RESOLVE  = 4'd4,
    PHASE_CENTROID = 4'd5,
    PHASE_GATE     = 4'd6,
    PHASE_ASSIGN   = 4'd7,
    PHASE_UPDATE   = 4'd8,
    PHASE_TRAILER  = 4'd9,
    PHASE_INIT     = 4'd15
  } phase_t;

  // Memory numbers for error injection
  localparam logic [3:0] MEM_GRID_FIRST     = 4'd0;
  localparam logic [3:0] MEM_GRID_LAST      = 4'd8;
  localparam logic [3:0] MEM_DETECTION_LIST = 4'd9;
  localparam logic [3:0] MEM_PARENT_TABLE   = 4'd10;
  localparam logic [3:0] MEM_ACCUM_SUMS     = 4'd11;
  localparam logic [3:0] MEM_ACCUM_EXTENTS  = 4'd12;
  localparam logic [3:0] MEM_TRACK_STATE    = 4'd13;
  localparam logic [3:0] MEM_TRACK_COV      = 4'd14;
  localparam logic [3:0] MEM_TRACK_GATE     = 4'd15;

  // Register word addresses (byte address bits 11:2)
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CAPABILITY   = 10'h001;
  localparam logic [9:0] REG_STATUS       = 10'h002;
  localparam logic [9:0] REG_FRAMES       = 10'h003;
  localparam logic [9:0] REG_BINNING      = 10'h004;
  localparam logic [9:0] REG_EPSILON      = 10'h005;
  localparam logic [9:0] REG_CORE_MIN     = 10'h006;
  localparam logic [9:0] REG_GATE         = 10'h007;
  localparam logic [9:0] REG_NOISE        = 10'h008;
  localparam logic [9:0] REG_TRACK_RULES  = 10'h009;
  localparam logic [9:0] REG_DROPPED      = 10'h00C;
  localparam logic [9:0] REG_QUERY_ONLY   = 10'h00D;
  localparam logic [9:0] REG_CLUSTER_DROP = 10'h00E;
  localparam logic [9:0] REG_ERRORS       = 10'h00F;
  localparam logic [9:0] REG_INJECT       = 10'h010;
  localparam logic [9:0] REG_INJECT_WHERE = 10'h011;

  // Fixed register contents
  localparam logic [31:0] ID_VALUE      = 32'h5044_4354;
  localparam int          TRACK_COUNT   = 64;
  localparam int          CLUSTER_LIMIT = 128;

  // Reset values of the settings
  localparam logic [3:0]  RESET_RANGE_SHIFT   = 4'd9;
  localparam logic [3:0]  RESET_AZIMUTH_SHIFT = 4'd9;
  localparam logic [6:0]  RESET_EPS_RANGE     = 7'h10;
  localparam logic [6:0]  RESET_EPS_AZIMUTH   = 7'h10;
  localparam logic [6:0]  RESET_EPS_DOPPLER   = 7'h10;
  localparam logic [4:0]  RESET_CORE_MIN      = 5'd3;
  localparam logic [14:0] RESET_GATE          = 15'h0400;
  localparam logic [7:0]  RESET_PROC_NOISE    = 8'h04;
  localparam logic [7:0]  RESET_MEAS_NOISE    = 8'h10;
  localparam logic [3:0]  RESET_MISS_LIMIT    = 4'd3;
  localparam logic [3:0]  RESET_CONFIRM_HITS  = 4'd2;

  // Smallest binning shift in use
  localparam logic [3:0]  SHIFT_MIN = 4'd7;

endpackage
/* verilator lint_on UNUSEDPARAM */
