// ============================================================================
// cdr_timing_loop.sv : timing PI loop and interpolator phase words
// ============================================================================

module cdr_timing_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Selected tone
  input  logic             tone_done,
  input  logic             tone_enabled,
  input  logic [2:0]       hstar,
  input  logic [31:0]      tone_star_im,
  input  logic [31:0]      sum_x_im,
  input  logic [31:0]      sum_y_im,

  // Set of the closed window
  input  logic             timing_enable,
  input  logic             dgd_enable,
  input  logic [4:0]       kp,
  input  logic [4:0]       ki,
  input  logic [7:0][15:0] delta,

  // Phase words
  output logic             phase_valid,
  output logic [15:0]      phase_x,
  output logic [15:0]      phase_y,

  // Loop state for the snapshot
  output logic [15:0]      theta,
  output logic [15:0]      d,
  output logic             loop_done,
  output logic             loop_sat
);

  // Sum and clamp flag of a saturating 32-bit addition
  function automatic logic [32:0] add_sat (input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = {a[31], a} + {b[31], b};
    if (total[32] != total[31]) begin
      add_sat = {1'b1, total[32], {31{~total[32]}}};
    end else begin
      add_sat = {1'b0, total[31:0]};
    end
  endfunction

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  // valid_sN runs for every window, so loop_done also follows a window that
  // was not searched. enabled_sN marks a searched window.
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic enabled_s1;
  logic enabled_s2;
  logic enabled_s3;
  logic enabled_s4;
  logic update_start;

  assign update_start = tone_done & tone_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1   <= 1'b0;
      valid_s2   <= 1'b0;
      valid_s3   <= 1'b0;
      valid_s4   <= 1'b0;
      enabled_s1 <= 1'b0;
      enabled_s2 <= 1'b0;
      enabled_s3 <= 1'b0;
      enabled_s4 <= 1'b0;
    end else begin
      valid_s1   <= tone_done;
      valid_s2   <= valid_s1;
      valid_s3   <= valid_s2;
      valid_s4   <= valid_s3;
      enabled_s1 <= update_start;
      enabled_s2 <= enabled_s1;
      enabled_s3 <= enabled_s2;
      enabled_s4 <= enabled_s3;
    end
  end

  // ==========================================================================
  // Stage 1: timing error sum
  // ==========================================================================

  logic        clk_s1;
  logic [33:0] error_sum_s1;
  logic [15:0] delta_s1;

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (update_start),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    error_sum_s1 <= {{2{sum_x_im[31]}}, sum_x_im} + {{2{sum_y_im[31]}}, sum_y_im} + {{2{tone_star_im[31]}}, tone_star_im};
    delta_s1     <= delta[hstar];
  end

  // ==========================================================================
  // Stage 2: error clamp, gain shifts and differential phase
  // ==========================================================================

  logic        clk_s2;
  logic        clk_dgd;
  logic [31:0] error;
  logic [31:0] error_ki_s2;
  logic [31:0] error_kp_s2;
  logic [15:0] d_q;
  logic        hold_q;

  always_comb begin
    if (error_sum_s1[33:31] == 3'b000 || error_sum_s1[33:31] == 3'b111) begin
      error = error_sum_s1[31:0];
    end else begin
      error = {error_sum_s1[33], {31{~error_sum_s1[33]}}};
    end
  end

  cdr_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (enabled_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    error_ki_s2 <= $signed(error) >>> ki;
    error_kp_s2 <= $signed(error) >>> kp;
  end

  // D integrates DELTA[h*] and then skips one window, whose bins were taken
  // before the new phase words reached the interpolators.
  cdr_clock_gate u_gate_dgd (
    .clk         (clk),
    .enable      (enabled_s1 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_dgd)
  );

  always_ff @(posedge clk_dgd) begin
    if (!rst_n) begin
      d_q    <= 16'd0;
      hold_q <= 1'b0;
    end else if (dgd_enable && !hold_q) begin
      d_q    <= d_q + delta_s1;
      hold_q <= (delta_s1 != 16'd0);
    end else begin
      hold_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 3: integrator
  // ==========================================================================

  logic        clk_integrator;
  logic [32:0] integrator_sum;
  logic [31:0] integrator_q;
  logic        integrator_clamp;

  assign integrator_sum   = add_sat(integrator_q, error_ki_s2);
  assign integrator_clamp = enabled_s2 & timing_enable & integrator_sum[32];

  cdr_clock_gate u_gate_integrator (
    .clk         (clk),
    .enable      ((enabled_s2 & timing_enable) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_integrator)
  );

  always_ff @(posedge clk_integrator) begin
    if (!rst_n) begin
      integrator_q <= 32'd0;
    end else begin
      integrator_q <= integrator_sum[31:0];
    end
  end

  // ==========================================================================
  // Stage 4: common phase
  // ==========================================================================

  logic        clk_theta;
  logic        control_saturated;
  logic [15:0] control_upper;
  logic [15:0] unused_control_lower;
  logic [15:0] theta_q;
  logic        control_clamp;

  // error_kp_s2 holds until the next window, so stage 4 reads it in place.
  assign {control_saturated, control_upper, unused_control_lower} = add_sat(error_kp_s2, integrator_q);
  assign control_clamp = enabled_s3 & timing_enable & control_saturated;

  cdr_clock_gate u_gate_theta (
    .clk         (clk),
    .enable      ((enabled_s3 & timing_enable) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_theta)
  );

  // theta takes u >>> 16, the upper half of the clamped control word
  always_ff @(posedge clk_theta) begin
    if (!rst_n) begin
      theta_q <= 16'd0;
    end else begin
      theta_q <= theta_q + control_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_sat <= 1'b0;
    end else begin
      loop_sat <= integrator_clamp | control_clamp;
    end
  end

  assign theta     = theta_q;
  assign d         = d_q;
  assign loop_done = valid_s4;

  // ==========================================================================
  // Stage 5: output registers
  // ==========================================================================

  logic clk_phase;

  cdr_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (enabled_s4 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_phase)
  );

  always_ff @(posedge clk_phase) begin
    if (!rst_n) begin
      phase_x <= 16'd0;
      phase_y <= 16'd0;
    end else begin
      phase_x <= theta_q + d_q;
      phase_y <= theta_q - d_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= enabled_s4;
    end
  end

endmodule
