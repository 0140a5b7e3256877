// ============================================================================
// cdr_pol_loop.sv : polarization angle loop and rotation coefficients
// ============================================================================

module cdr_pol_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Tone powers and set of the closed window
  input  logic        tone_done,
  input  logic        tone_enabled,
  input  logic [63:0] power_x,
  input  logic [63:0] power_y,
  input  logic        pol_enable,
  input  logic [5:0]  pol_shift,

  // Pending set and window boundaries
  input  logic        apply_ready,
  input  logic        pending_load,
  input  logic [15:0] pending_angle,
  input  logic        pair_valid,
  input  logic        pair_start,
  input  logic        pair_close,

  // Rotator coefficients and angle
  output logic [9:0]  coef_c,
  output logic [9:0]  coef_s,
  output logic [15:0] angle,
  output logic        pol_sat
);

  // ==========================================================================
  // Quarter-wave table
  // ==========================================================================

  // S(i) = min(511, floor(512 * sin(2 * pi * i / 256) + 0.5)), i = 0 to 64
  function automatic logic [8:0] quarter_sine (input logic [6:0] index);
    case (index)
      7'd0:    quarter_sine = 9'd0;
      7'd1:    quarter_sine = 9'd13;
      7'd2:    quarter_sine = 9'd25;
      7'd3:    quarter_sine = 9'd38;
      7'd4:    quarter_sine = 9'd50;
      7'd5:    quarter_sine = 9'd63;
      7'd6:    quarter_sine = 9'd75;
      7'd7:    quarter_sine = 9'd88;
      7'd8:    quarter_sine = 9'd100;
      7'd9:    quarter_sine = 9'd112;
      7'd10:   quarter_sine = 9'd124;
      7'd11:   quarter_sine = 9'd137;
      7'd12:   quarter_sine = 9'd149;
      7'd13:   quarter_sine = 9'd161;
      7'd14:   quarter_sine = 9'd172;
      7'd15:   quarter_sine = 9'd184;
      7'd16:   quarter_sine = 9'd196;
      7'd17:   quarter_sine = 9'd207;
      7'd18:   quarter_sine = 9'd219;
      7'd19:   quarter_sine = 9'd230;
      7'd20:   quarter_sine = 9'd241;
      7'd21:   quarter_sine = 9'd252;
      7'd22:   quarter_sine = 9'd263;
      7'd23:   quarter_sine = 9'd274;
      7'd24:   quarter_sine = 9'd284;
      7'd25:   quarter_sine = 9'd295;
      7'd26:   quarter_sine = 9'd305;
      7'd27:   quarter_sine = 9'd315;
      7'd28:   quarter_sine = 9'd325;
      7'd29:   quarter_sine = 9'd334;
      7'd30:   quarter_sine = 9'd344;
      7'd31:   quarter_sine = 9'd353;
      7'd32:   quarter_sine = 9'd362;
      7'd33:   quarter_sine = 9'd371;
      7'd34:   quarter_sine = 9'd379;
      7'd35:   quarter_sine = 9'd388;
      7'd36:   quarter_sine = 9'd396;
      7'd37:   quarter_sine = 9'd404;
      7'd38:   quarter_sine = 9'd411;
      7'd39:   quarter_sine = 9'd419;
      7'd40:   quarter_sine = 9'd426;
      7'd41:   quarter_sine = 9'd433;
      7'd42:   quarter_sine = 9'd439;
      7'd43:   quarter_sine = 9'd445;
      7'd44:   quarter_sine = 9'd452;
      7'd45:   quarter_sine = 9'd457;
      7'd46:   quarter_sine = 9'd463;
      7'd47:   quarter_sine = 9'd468;
      7'd48:   quarter_sine = 9'd473;
      7'd49:   quarter_sine = 9'd478;
      7'd50:   quarter_sine = 9'd482;
      7'd51:   quarter_sine = 9'd486;
      7'd52:   quarter_sine = 9'd490;
      7'd53:   quarter_sine = 9'd493;
      7'd54:   quarter_sine = 9'd497;
      7'd55:   quarter_sine = 9'd500;
      7'd56:   quarter_sine = 9'd502;
      7'd57:   quarter_sine = 9'd504;
      7'd58:   quarter_sine = 9'd506;
      7'd59:   quarter_sine = 9'd508;
      7'd60:   quarter_sine = 9'd510;
      default: quarter_sine = 9'd511;
    endcase
  endfunction

  // Coefficients {c, s} of an angle, from its upper byte
  function automatic logic [19:0] rotation (input logic [7:0] upper);
    logic [1:0] quadrant;
    logic [5:0] step;
    logic [9:0] near;
    logic [9:0] far;
    quadrant = upper[7:6];
    step     = upper[5:0];
    near     = {1'b0, quarter_sine({1'b0, step})};
    far      = {1'b0, quarter_sine(7'd64 - {1'b0, step})};
    case (quadrant)
      2'd0:    rotation = {far, near};
      2'd1:    rotation = {-near, far};
      2'd2:    rotation = {-far, -near};
      default: rotation = {near, -far};
    endcase
  endfunction

  // ==========================================================================
  // Window boundaries
  // ==========================================================================

  // pending_load: the pending set has ANGLE_LOAD or lacks POL_EN.
  logic load_ready;
  logic window_start;
  logic window_done;
  logic angle_load;

  assign load_ready   = apply_ready & pending_load;
  assign window_start = pair_valid & pair_start;
  assign window_done  = pair_valid & pair_close;
  assign angle_load   = window_start & load_ready;

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  logic update_start;
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;

  assign update_start = tone_done & tone_enabled & pol_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= update_start;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  // ==========================================================================
  // Stage 1: power difference
  // ==========================================================================

  logic        clk_s1;
  logic [64:0] difference_s1;

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (update_start),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    difference_s1 <= {1'b0, power_x} - {1'b0, power_y};
  end

  // ==========================================================================
  // Stage 2: step shift
  // ==========================================================================

  // Only the low half, its sign and whether the shifted value fits 16 bits
  // are kept.
  logic        clk_s2;
  logic [64:0] shifted;
  logic        step_fits_s2;
  logic        step_sign_s2;
  logic [15:0] step_low_s2;

  assign shifted = $signed(difference_s1) >>> pol_shift;

  cdr_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    step_fits_s2 <= (shifted[64:15] == '0) || (shifted[64:15] == '1);
    step_sign_s2 <= shifted[64];
    step_low_s2  <= shifted[15:0];
  end

  // ==========================================================================
  // Stage 3: step clamp
  // ==========================================================================

  logic        clk_s3;
  logic [15:0] step_s3;

  cdr_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    if (step_fits_s2) begin
      step_s3 <= step_low_s2;
    end else begin
      step_s3 <= {step_sign_s2, {15{~step_sign_s2}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pol_sat <= 1'b0;
    end else begin
      pol_sat <= valid_s2 & ~step_fits_s2;
    end
  end

  // ==========================================================================
  // Stage 4: angle
  // ==========================================================================

  // An angle load after the window completed discards that window's update,
  // also when both land in one cycle. Completion ends the discard span,
  // because the next update belongs to the window just completed.
  logic        discard_q;
  logic        angle_update;
  logic        angle_write;
  logic        angle_written_q;
  logic        clk_angle;
  logic [15:0] angle_q;

  assign angle_update = valid_s3 & ~discard_q & ~angle_load;
  assign angle_write  = angle_update | angle_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q       <= 1'b0;
      angle_written_q <= 1'b0;
    end else begin
      angle_written_q <= angle_write;
      if (angle_load) begin
        discard_q <= 1'b1;
      end else if (window_done) begin
        discard_q <= 1'b0;
      end
    end
  end

  cdr_clock_gate u_gate_angle (
    .clk         (clk),
    .enable      (angle_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_angle)
  );

  always_ff @(posedge clk_angle) begin
    if (!rst_n) begin
      angle_q <= 16'd0;
    end else if (angle_load) begin
      angle_q <= pending_angle;
    end else begin
      angle_q <= angle_q + step_s3;
    end
  end

  assign angle = angle_q;

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  // Three table registers: of A (one cycle after it changes), of the pending
  // set's angle (ready before the set becomes eligible), and of the armed
  // angle, which the rotator takes unless the start loads an angle.
  logic        clk_angle_coef;
  logic        clk_armed;
  logic [19:0] angle_coef_q;
  logic [19:0] pending_coef_q;
  logic [19:0] armed_coef_q;

  localparam logic [19:0] COEF_RESET = {10'sd511, 10'sd0};

  cdr_clock_gate u_gate_angle_coef (
    .clk         (clk),
    .enable      (angle_written_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_angle_coef)
  );

  always_ff @(posedge clk_angle_coef) begin
    if (!rst_n) begin
      angle_coef_q <= COEF_RESET;
    end else begin
      angle_coef_q <= rotation(angle_q[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    pending_coef_q <= rotation(pending_angle[15:8]);
  end

  cdr_clock_gate u_gate_armed (
    .clk         (clk),
    .enable      (window_done | angle_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_armed)
  );

  always_ff @(posedge clk_armed) begin
    if (!rst_n) begin
      armed_coef_q <= COEF_RESET;
    end else if (angle_load) begin
      armed_coef_q <= pending_coef_q;
    end else begin
      armed_coef_q <= angle_coef_q;
    end
  end

  assign {coef_c, coef_s} = load_ready ? pending_coef_q : armed_coef_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start at the first edge that samples the reset, because the state
  // is random before it. The flag is a 2-state variable, which starts at 0 in
  // simulation, and synthesis drops it because only the checks read it.
  bit reset_applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // The update of a window lands long before the next one completes, so the
  // armed coefficients never miss it.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) window_done |-> !(valid_s1 | valid_s2 | valid_s3 | angle_written_q))
    else $error("window completed while an angle update was in flight");

endmodule
