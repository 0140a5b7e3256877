// ============================================================================
// cdr_rotator.sv : real 2x2 polarization rotation of both bins
// ============================================================================

module cdr_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [79:0] pair_data,
  input  logic [5:0]  pair_bin,
  input  logic        pair_first,
  input  logic        pair_bank,
  input  logic        pair_start,
  input  logic        pair_close,
  input  logic [9:0]  coef_c,
  input  logic [9:0]  coef_s,
  output logic        rot_valid,
  output logic [79:0] rot_data,
  output logic [5:0]  rot_bin,
  output logic        rot_first,
  output logic        rot_bank,
  output logic        rot_close
);

  // Sideband: close, bank, first, bin
  localparam int SIDE = 9;

  function automatic logic [9:0] round_sat (input logic signed [20:0] value);
    logic signed [20:0] scaled;
    scaled = (value + 21'sd256) >>> 9;
    if (scaled > 21'sd511)
      return 10'h1FF;
    else if (scaled < -21'sd512)
      return 10'h200;
    else
      return scaled[9:0];
  endfunction

  logic            valid_s1;
  logic            valid_s2;
  logic            valid_s3;
  logic            clk_s1;
  logic            clk_s2;
  logic            clk_s3;
  logic [SIDE-1:0] side_s1;
  logic [SIDE-1:0] side_s2;
  logic [SIDE-1:0] side_s3;

  // ==========================================================================
  // Valids and clock gates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= pair_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  cdr_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  cdr_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  // ==========================================================================
  // Window coefficients
  // ==========================================================================

  logic signed [9:0] window_c;
  logic signed [9:0] window_s;

  // Loaded by the edge that takes the start pair into stage 1, so that pair
  // and the rest of its window are multiplied by the new (c, s)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_c <= 10'sd511;
      window_s <= 10'sd0;
    end else if (pair_valid & pair_start) begin
      window_c <= coef_c;
      window_s <= coef_s;
    end
  end

  // ==========================================================================
  // Stage 1: pair register
  // ==========================================================================

  logic [79:0] data_s1;

  always_ff @(posedge clk_s1) begin
    data_s1 <= pair_data;
    side_s1 <= {pair_close, pair_bank, pair_first, pair_bin};
  end

  // ==========================================================================
  // Stage 2: products
  // ==========================================================================

  // Component i: k real, k imaginary, k2 real, k2 imaginary
  logic signed [9:0]  x_s1  [4];
  logic signed [9:0]  y_s1  [4];
  logic signed [19:0] cx_s2 [4];
  logic signed [19:0] sy_s2 [4];
  logic signed [19:0] sx_s2 [4];
  logic signed [19:0] cy_s2 [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_s1[i] = data_s1[10*i +: 10];
      y_s1[i] = data_s1[40 + 10*i +: 10];
    end
  end

  always_ff @(posedge clk_s2) begin
    for (int i = 0; i < 4; i++) begin
      cx_s2[i] <= window_c * x_s1[i];
      sy_s2[i] <= window_s * y_s1[i];
      sx_s2[i] <= window_s * x_s1[i];
      cy_s2[i] <= window_c * y_s1[i];
    end
    side_s2 <= side_s1;
  end

  // ==========================================================================
  // Stage 3: sums, rounding and saturation
  // ==========================================================================

  logic signed [20:0] x_sum [4];
  logic signed [20:0] y_sum [4];
  logic [79:0]        data_s3;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_sum[i] = cx_s2[i] - sy_s2[i];
      y_sum[i] = sx_s2[i] + cy_s2[i];
    end
  end

  always_ff @(posedge clk_s3) begin
    for (int i = 0; i < 4; i++) begin
      data_s3[10*i +: 10]      <= round_sat(x_sum[i]);
      data_s3[40 + 10*i +: 10] <= round_sat(y_sum[i]);
    end
    side_s3 <= side_s2;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign rot_valid = valid_s3;
  assign rot_data  = data_s3;
  assign rot_bin   = side_s3[5:0];
  assign rot_first = side_s3[6];
  assign rot_bank  = side_s3[7];
  assign rot_close = side_s3[8];

endmodule
