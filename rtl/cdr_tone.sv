// ============================================================================
// cdr_tone.sv : tone powers and selection of h*
// ============================================================================

module cdr_tone #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Search results
  input  logic                sum_valid,
  input  logic [63:0]         sum_x,
  input  logic [63:0]         sum_y,
  input  logic                tone_valid,
  input  logic [2:0]          tone_pass,
  input  logic [LANES*64-1:0] tones,
  input  logic                search_done,
  input  logic                search_enabled,

  // Held from tone_done until the next tone_done
  output logic                tone_done,
  output logic                tone_enabled,
  output logic [2:0]          hstar,
  output logic [63:0]         power_star,
  output logic [31:0]         tone_star_im,
  output logic [31:0]         sum_x_im,
  output logic [31:0]         sum_y_im,
  output logic [63:0]         power_x,
  output logic [63:0]         power_y
);

  // ==========================================================================
  // Tone hold
  // ==========================================================================

  // The lanes load the next pass right after tone_valid, so the tones of
  // the pass are held here until they have been squared and compared. Lane
  // 0 goes to the squarer at once and only its imaginary part is kept.
  logic        clk_hold;
  logic [31:0] hold_im_0;
  logic [63:0] hold [1:LANES-1];

  cdr_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (tone_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_im_0 <= tones[63:32];
    for (int lane = 1; lane < LANES; lane++) begin
      hold[lane] <= tones[64 * lane +: 64];
    end
  end

  // ==========================================================================
  // Squarer schedule
  // ==========================================================================

  // Sx follows sum_valid, Sy the cycle after, and the tones of a pass follow
  // tone_valid in lane order. Lane 0 goes straight from the search, which
  // saves a cycle of loop latency. Lanes whose hypothesis is 8 or more are
  // skipped.
  logic [2:0]  pass_base;
  logic [2:0]  pass_last;
  logic        sum_second;
  logic        lane_pending;
  logic [2:0]  lane_next;
  logic [2:0]  lane_last;
  logic [2:0]  lane_base;
  logic        final_pass;
  logic        select_valid;
  logic        select_x;
  logic        select_y;
  logic [2:0]  select_lane;
  logic        select_final;
  logic [63:0] select_operand;

  assign pass_base = 3'(tone_pass * 3'(LANES));
  assign pass_last = (4'd8 - 4'(pass_base) < 4'(LANES)) ? 3'd7 - pass_base : 3'(LANES - 1);

  always_comb begin
    select_valid   = 1'b1;
    select_x       = 1'b0;
    select_y       = 1'b0;
    select_lane    = 3'd0;
    select_final   = 1'b0;
    select_operand = tones[63:0];
    if (sum_valid) begin
      select_x       = 1'b1;
      select_operand = sum_x;
    end else if (sum_second) begin
      select_y       = 1'b1;
      select_operand = sum_y;
    end else if (tone_valid) begin
      select_final   = search_done & search_enabled & (pass_last == 3'd0);
    end else if (lane_pending) begin
      select_lane    = lane_next;
      select_final   = final_pass & (lane_next == lane_last);
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane_next == 3'(lane)) begin
          select_operand = hold[lane];
        end
      end
    end else begin
      select_valid   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_second   <= 1'b0;
      lane_pending <= 1'b0;
      lane_next    <= 3'd0;
      lane_last    <= 3'd0;
      lane_base    <= 3'd0;
      final_pass   <= 1'b0;
    end else begin
      sum_second <= sum_valid;
      if (tone_valid) begin
        lane_pending <= pass_last != 3'd0;
        lane_next    <= 3'd1;
        lane_last    <= pass_last;
        lane_base    <= pass_base;
        final_pass   <= search_done & search_enabled;
      end else if (lane_pending) begin
        lane_pending <= lane_next != lane_last;
        lane_next    <= lane_next + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: operand
  // ==========================================================================

  logic        clk_s1;
  logic [63:0] operand_s1;
  logic        valid_s1;
  logic        x_s1;
  logic        y_s1;
  logic [2:0]  lane_s1;
  logic        final_s1;

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    operand_s1 <= select_operand;
  end

  // ==========================================================================
  // Stage 2: half products
  // ==========================================================================

  // x = h * 2^16 + l with h signed and l unsigned, so
  // x^2 = h^2 * 2^32 + h * l * 2^17 + l^2.
  logic               clk_s2;
  logic signed [15:0] re_high;
  logic signed [15:0] im_high;
  logic signed [16:0] re_low;
  logic signed [16:0] im_low;
  logic        [30:0] re_hh_s2;
  logic signed [31:0] re_hl_s2;
  logic        [31:0] re_ll_s2;
  logic        [30:0] im_hh_s2;
  logic signed [31:0] im_hl_s2;
  logic        [31:0] im_ll_s2;
  logic               valid_s2;
  logic               x_s2;
  logic               y_s2;
  logic [2:0]         lane_s2;
  logic               final_s2;

  assign re_high = operand_s1[31:16];
  assign im_high = operand_s1[63:48];
  assign re_low  = {1'b0, operand_s1[15:0]};
  assign im_low  = {1'b0, operand_s1[47:32]};

  cdr_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    re_hh_s2 <= re_high * re_high;
    re_hl_s2 <= re_high * re_low;
    re_ll_s2 <= operand_s1[15:0] * operand_s1[15:0];
    im_hh_s2 <= im_high * im_high;
    im_hl_s2 <= im_high * im_low;
    im_ll_s2 <= operand_s1[47:32] * operand_s1[47:32];
  end

  // ==========================================================================
  // Stage 3: squares
  // ==========================================================================

  // Each square is at most 2^62, so 63 bits hold it and the signed middle
  // term needs no wider sum.
  logic        clk_s3;
  logic [62:0] re_square_s3;
  logic [62:0] im_square_s3;
  logic        valid_s3;
  logic        x_s3;
  logic        y_s3;
  logic [2:0]  lane_s3;
  logic        final_s3;

  cdr_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    re_square_s3 <= {re_hh_s2, re_ll_s2} + (63'(re_hl_s2) <<< 17);
    im_square_s3 <= {im_hh_s2, im_ll_s2} + (63'(im_hl_s2) <<< 17);
  end

  // ==========================================================================
  // Stage 4: power
  // ==========================================================================

  logic        clk_s4;
  logic [63:0] power_s4;
  logic        valid_s4;
  logic        x_s4;
  logic        y_s4;
  logic [2:0]  lane_s4;
  logic        final_s4;

  cdr_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    power_s4 <= {1'b0, re_square_s3} + {1'b0, im_square_s3};
  end

  // ==========================================================================
  // Item tags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      x_s1     <= 1'b0;
      x_s2     <= 1'b0;
      x_s3     <= 1'b0;
      x_s4     <= 1'b0;
      y_s1     <= 1'b0;
      y_s2     <= 1'b0;
      y_s3     <= 1'b0;
      y_s4     <= 1'b0;
      lane_s1  <= 3'd0;
      lane_s2  <= 3'd0;
      lane_s3  <= 3'd0;
      lane_s4  <= 3'd0;
      final_s1 <= 1'b0;
      final_s2 <= 1'b0;
      final_s3 <= 1'b0;
      final_s4 <= 1'b0;
    end else begin
      valid_s1 <= select_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      x_s1     <= select_x;
      x_s2     <= x_s1;
      x_s3     <= x_s2;
      x_s4     <= x_s3;
      y_s1     <= select_y;
      y_s2     <= y_s1;
      y_s3     <= y_s2;
      y_s4     <= y_s3;
      lane_s1  <= select_lane;
      lane_s2  <= lane_s1;
      lane_s3  <= lane_s2;
      lane_s4  <= lane_s3;
      final_s1 <= select_final;
      final_s2 <= final_s1;
      final_s3 <= final_s2;
      final_s4 <= final_s3;
    end
  end

  // ==========================================================================
  // Running selection
  // ==========================================================================

  // Hypotheses arrive in order, so a strictly greater power replaces the
  // best and the lowest h wins a tie. Hypothesis 0 always loads.
  logic        tone_s4;
  logic        better;
  logic [2:0]  item_hyp;
  logic [31:0] item_im;
  logic        clk_best;
  logic        clk_power_x;
  logic        clk_power_y;
  logic [63:0] best_power;
  logic [2:0]  best_hyp;
  logic [31:0] best_im;
  logic [63:0] power_x_run;
  logic [63:0] power_y_run;

  assign tone_s4  = valid_s4 & ~x_s4 & ~y_s4;
  assign item_hyp = lane_base + lane_s4;

  always_comb begin
    item_im = hold_im_0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_s4 == 3'(lane)) begin
        item_im = hold[lane][63:32];
      end
    end
  end

  assign better = (item_hyp == 3'd0) || (power_s4 > best_power);

  cdr_clock_gate u_gate_best (
    .clk         (clk),
    .enable      (tone_s4 & better),
    .test_enable (scan_en),
    .gated_clk   (clk_best)
  );

  always_ff @(posedge clk_best) begin
    best_power <= power_s4;
    best_hyp   <= item_hyp;
    best_im    <= item_im;
  end

  cdr_clock_gate u_gate_power_x (
    .clk         (clk),
    .enable      (valid_s4 & x_s4),
    .test_enable (scan_en),
    .gated_clk   (clk_power_x)
  );

  always_ff @(posedge clk_power_x) begin
    power_x_run <= power_s4;
  end

  cdr_clock_gate u_gate_power_y (
    .clk         (clk),
    .enable      (valid_s4 & y_s4),
    .test_enable (scan_en),
    .gated_clk   (clk_power_y)
  );

  always_ff @(posedge clk_power_y) begin
    power_y_run <= power_s4;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The last item of an enabled search loads every output at once. A
  // disabled window leaves them as they are and only clears tone_enabled.
  logic load_outputs;
  logic clk_outputs;

  assign load_outputs = tone_s4 & final_s4;

  cdr_clock_gate u_gate_outputs (
    .clk         (clk),
    .enable      (load_outputs | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_outputs)
  );

  always_ff @(posedge clk_outputs) begin
    if (!rst_n) begin
      hstar        <= 3'd0;
      power_star   <= 64'd0;
      tone_star_im <= 32'd0;
      sum_x_im     <= 32'd0;
      sum_y_im     <= 32'd0;
      power_x      <= 64'd0;
      power_y      <= 64'd0;
    end else begin
      hstar        <= better ? item_hyp : best_hyp;
      power_star   <= better ? power_s4 : best_power;
      tone_star_im <= better ? item_im : best_im;
      sum_x_im     <= sum_x[63:32];
      sum_y_im     <= sum_y[63:32];
      power_x      <= power_x_run;
      power_y      <= power_y_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_done    <= 1'b0;
      tone_enabled <= 1'b0;
    end else begin
      tone_done <= load_outputs | (search_done & ~search_enabled);
      if (load_outputs) begin
        tone_enabled <= 1'b1;
      end else if (search_done & ~search_enabled) begin
        tone_enabled <= 1'b0;
      end
    end
  end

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

  // The search spaces sum_valid and the tone passes so that the squarer
  // never has two items in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(tone_valid && (sum_valid || sum_second || lane_pending)))
    else $error("tone_valid meets another squarer item");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(sum_valid && (sum_second || lane_pending)))
    else $error("sum_valid meets another squarer item");

endmodule
