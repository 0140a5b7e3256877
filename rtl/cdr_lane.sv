// ============================================================================
// cdr_lane.sv : one hypothesis lane of the DGD search
// ============================================================================

module cdr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic        read_first,
  input  logic        read_last,
  input  logic [63:0] cross_data,
  input  logic [19:0] phasor,

  output logic        tone_valid,
  output logic [63:0] tone,
  output logic        sat
);

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic first_s1;
  logic first_s2;
  logic first_s3;
  logic first_s4;
  logic last_s1;
  logic last_s2;
  logic last_s3;
  logic last_s4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      first_s1 <= 1'b0;
      first_s2 <= 1'b0;
      first_s3 <= 1'b0;
      first_s4 <= 1'b0;
      last_s1  <= 1'b0;
      last_s2  <= 1'b0;
      last_s3  <= 1'b0;
      last_s4  <= 1'b0;
    end else begin
      valid_s1 <= read_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      first_s1 <= read_valid & read_first;
      first_s2 <= first_s1;
      first_s3 <= first_s2;
      first_s4 <= first_s3;
      last_s1  <= read_valid & read_last;
      last_s2  <= last_s1;
      last_s3  <= last_s2;
      last_s4  <= last_s3;
    end
  end

  // ==========================================================================
  // Stage 1: operands
  // ==========================================================================

  // The read registers sit at the macro pin edges, so this stage carries the
  // operands across the lane region and holds no logic.
  logic        clk_s1;
  logic [63:0] cross_s1;
  logic [19:0] phasor_s1;

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    cross_s1  <= cross_data;
    phasor_s1 <= phasor;
  end

  // ==========================================================================
  // Stage 2: half products
  // ==========================================================================

  // Each 32 x 10 product is split at bit 16 into a signed high half and an
  // unsigned low half.
  logic               clk_s2;
  logic signed [15:0] cross_re_high;
  logic signed [15:0] cross_im_high;
  logic signed [16:0] cross_re_low;
  logic signed [16:0] cross_im_low;
  logic signed [9:0]  phasor_re;
  logic signed [9:0]  phasor_im;
  logic signed [25:0] re_re_high_s2;
  logic signed [25:0] re_re_low_s2;
  logic signed [25:0] im_im_high_s2;
  logic signed [25:0] im_im_low_s2;
  logic signed [25:0] re_im_high_s2;
  logic signed [25:0] re_im_low_s2;
  logic signed [25:0] im_re_high_s2;
  logic signed [25:0] im_re_low_s2;

  assign cross_re_high = cross_s1[31:16];
  assign cross_im_high = cross_s1[63:48];
  assign cross_re_low  = {1'b0, cross_s1[15:0]};
  assign cross_im_low  = {1'b0, cross_s1[47:32]};
  assign phasor_re     = phasor_s1[9:0];
  assign phasor_im     = phasor_s1[19:10];

  cdr_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    re_re_high_s2 <= cross_re_high * phasor_re;
    re_re_low_s2  <= cross_re_low * phasor_re;
    im_im_high_s2 <= cross_im_high * phasor_im;
    im_im_low_s2  <= cross_im_low * phasor_im;
    re_im_high_s2 <= cross_re_high * phasor_im;
    re_im_low_s2  <= cross_re_low * phasor_im;
    im_re_high_s2 <= cross_im_high * phasor_re;
    im_re_low_s2  <= cross_im_low * phasor_re;
  end

  // ==========================================================================
  // Stage 3: complex product, rounded
  // ==========================================================================

  logic               clk_s3;
  logic signed [26:0] real_high;
  logic signed [26:0] real_low;
  logic signed [26:0] imag_high;
  logic signed [26:0] imag_low;
  logic signed [42:0] real_rounded;
  logic signed [42:0] imag_rounded;
  logic        [33:0] real_s3;
  logic        [33:0] imag_s3;

  always_comb begin
    real_high    = 27'(re_re_high_s2) - 27'(im_im_high_s2);
    real_low     = 27'(re_re_low_s2) - 27'(im_im_low_s2);
    imag_high    = 27'(re_im_high_s2) + 27'(im_re_high_s2);
    imag_low     = 27'(re_im_low_s2) + 27'(im_re_low_s2);
    real_rounded = (43'(real_high) <<< 16) + 43'(real_low) + 43'sd256;
    imag_rounded = (43'(imag_high) <<< 16) + 43'(imag_low) + 43'sd256;
  end

  cdr_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    real_s3 <= 34'(real_rounded >>> 9);
    imag_s3 <= 34'(imag_rounded >>> 9);
  end

  // ==========================================================================
  // Stage 4: saturation to 32 bits
  // ==========================================================================

  logic        clk_s4;
  logic        real_clamp;
  logic        imag_clamp;
  logic [31:0] real_s4;
  logic [31:0] imag_s4;
  logic        clamp_s4;

  assign real_clamp = (real_s3[33:31] != 3'b000) && (real_s3[33:31] != 3'b111);
  assign imag_clamp = (imag_s3[33:31] != 3'b000) && (imag_s3[33:31] != 3'b111);

  cdr_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    if (real_clamp) begin
      real_s4 <= {real_s3[33], {31{~real_s3[33]}}};
    end else begin
      real_s4 <= real_s3[31:0];
    end
    if (imag_clamp) begin
      imag_s4 <= {imag_s3[33], {31{~imag_s3[33]}}};
    end else begin
      imag_s4 <= imag_s3[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_s4 <= 1'b0;
    end else begin
      clamp_s4 <= valid_s3 & (real_clamp | imag_clamp);
    end
  end

  // ==========================================================================
  // Stage 5: tone sum over the bins
  // ==========================================================================

  // The first bin of a pass loads the sum, which clears the previous pass.
  logic        clk_s5;
  logic [32:0] real_total;
  logic [32:0] imag_total;
  logic        real_overflow;
  logic        imag_overflow;
  logic [31:0] tone_re_s5;
  logic [31:0] tone_im_s5;

  assign real_total    = {tone_re_s5[31], tone_re_s5} + {real_s4[31], real_s4};
  assign imag_total    = {tone_im_s5[31], tone_im_s5} + {imag_s4[31], imag_s4};
  assign real_overflow = real_total[32] != real_total[31];
  assign imag_overflow = imag_total[32] != imag_total[31];

  cdr_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    if (first_s4) begin
      tone_re_s5 <= real_s4;
      tone_im_s5 <= imag_s4;
    end else begin
      if (real_overflow) begin
        tone_re_s5 <= {real_total[32], {31{~real_total[32]}}};
      end else begin
        tone_re_s5 <= real_total[31:0];
      end
      if (imag_overflow) begin
        tone_im_s5 <= {imag_total[32], {31{~imag_total[32]}}};
      end else begin
        tone_im_s5 <= imag_total[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      sat        <= 1'b0;
    end else begin
      tone_valid <= last_s4;
      sat        <= clamp_s4 | (valid_s4 & ~first_s4 & (real_overflow | imag_overflow));
    end
  end

  assign tone = {tone_im_s5, tone_re_s5};

endmodule
