// ============================================================================
// cdr_pkg.sv : shared types and constants of Capers-CDR
// ============================================================================

package cdr_pkg;

  // ==========================================================================
  // Configuration set
  // ==========================================================================

  localparam int CTRL_ENABLE     = 0;
  localparam int CTRL_TIMING_EN  = 1;
  localparam int CTRL_POL_EN     = 2;
  localparam int CTRL_ANGLE_LOAD = 3;
  localparam int CTRL_DGD_EN     = 4;

  typedef struct packed {
    logic [7:0][15:0] delta;
    logic [15:0]      angle;
    logic [5:0]       pol_shift;
    logic [4:0]       ki;
    logic [4:0]       kp;
    logic [8:0]       window;
    logic [4:0]       control;
  } cdr_set_t;

  localparam logic [8:0] WINDOW_RESET = 9'd64;

  localparam cdr_set_t SET_RESET = '{
    delta:     '0,
    angle:     16'd0,
    pol_shift: 6'd0,
    ki:        5'd0,
    kp:        5'd0,
    window:    WINDOW_RESET,
    control:   5'd0
  };

  // ==========================================================================
  // Events
  // ==========================================================================

  localparam int EV_FRAMING    = 0;
  localparam int EV_ACC_SAT    = 1;
  localparam int EV_SEARCH_SAT = 2;
  localparam int EV_LOOP_SAT   = 3;
  localparam int EVENTS        = 4;

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  typedef struct packed {
    logic [EVENTS-1:0] events;
    logic [31:0]       applied;
    logic [31:0]       windows;
    logic [15:0]       angle;
    logic [15:0]       d;
    logic [15:0]       theta;
    logic [63:0]       power;
    logic [2:0]        hstar;
  } cdr_snapshot_t;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_WINDOW        = 12'h008;
  localparam logic [11:0] ADDR_TIMING_GAIN   = 12'h00C;
  localparam logic [11:0] ADDR_POL_GAIN      = 12'h010;
  localparam logic [11:0] ADDR_ANGLE         = 12'h014;
  localparam logic [11:0] ADDR_APPLY         = 12'h018;
  localparam logic [11:0] ADDR_DELTA0        = 12'h020;
  localparam logic [11:0] ADDR_STATUS        = 12'h040;
  localparam logic [11:0] ADDR_ERRORS        = 12'h044;
  localparam logic [11:0] ADDR_PHASE         = 12'h048;
  localparam logic [11:0] ADDR_WINDOWS       = 12'h04C;
  localparam logic [11:0] ADDR_TONE          = 12'h050;
  localparam logic [11:0] ADDR_TONE_POWER_LO = 12'h054;
  localparam logic [11:0] ADDR_TONE_POWER_HI = 12'h058;
  localparam logic [11:0] ADDR_POL_ANGLE     = 12'h05C;
  localparam logic [11:0] ADDR_APPLIED       = 12'h060;

  localparam logic [15:0] ID_CODE            = 16'hCD01;

endpackage
