// ============================================================================
// pol_loop_context.sv : bin input and polarization loop, wired as in capers_cdr
// ============================================================================

module pol_loop_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bin input
  input  logic        bin_valid,
  input  logic        bin_start,
  input  logic [79:0] bin_data,
  input  logic [8:0]  window_next,

  // Loop inputs from the tone unit and the crossings
  input  logic        tone_done,
  input  logic        tone_enabled,
  input  logic [63:0] power_x,
  input  logic [63:0] power_y,
  input  logic        pol_enable,
  input  logic [5:0]  pol_shift,
  input  logic        apply_ready,
  input  logic        pending_load,
  input  logic [15:0] pending_angle,

  // Pair stream
  output logic        pair_valid,
  output logic [79:0] pair_data,
  output logic [5:0]  pair_bin,
  output logic        pair_first,
  output logic        pair_bank,
  output logic        pair_start,
  output logic        pair_close,
  output logic        framing_event,

  // Rotator coefficients and angle
  output logic [9:0]  coef_c,
  output logic [9:0]  coef_s,
  output logic [15:0] angle,
  output logic        pol_sat
);

  cdr_bin_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_start     (bin_start),
    .bin_data      (bin_data),
    .window_next   (window_next),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_bin      (pair_bin),
    .pair_first    (pair_first),
    .pair_bank     (pair_bank),
    .pair_start    (pair_start),
    .pair_close    (pair_close),
    .framing_event (framing_event)
  );

  cdr_pol_loop u_pol_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tone_done     (tone_done),
    .tone_enabled  (tone_enabled),
    .power_x       (power_x),
    .power_y       (power_y),
    .pol_enable    (pol_enable),
    .pol_shift     (pol_shift),
    .apply_ready   (apply_ready),
    .pending_load  (pending_load),
    .pending_angle (pending_angle),
    .pair_valid    (pair_valid),
    .pair_start    (pair_start),
    .pair_close    (pair_close),
    .coef_c        (coef_c),
    .coef_s        (coef_s),
    .angle         (angle),
    .pol_sat       (pol_sat)
  );

endmodule
