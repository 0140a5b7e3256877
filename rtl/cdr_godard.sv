// ============================================================================
// cdr_godard.sv : Godard and cross-polarization conjugate products
// ============================================================================

module cdr_godard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rot_valid,
  input  logic [79:0] rot_data,
  input  logic [5:0]  rot_bin,
  input  logic        rot_first,
  input  logic        rot_bank,
  input  logic        rot_close,
  output logic        prod_valid,
  output logic [41:0] prod_x,
  output logic [41:0] prod_y,
  output logic [41:0] prod_c,
  output logic [5:0]  prod_bin,
  output logic        prod_first,
  output logic        prod_bank,
  output logic        prod_close
);

  // Sideband: close, bank, first, bin
  localparam int SIDE = 9;

  // Products x, y and c, in that order
  localparam int PX = 0;
  localparam int PY = 1;
  localparam int PC = 2;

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
      valid_s1 <= rot_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (rot_valid),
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
  // Stage 1: sample register
  // ==========================================================================

  logic [79:0] data_s1;

  always_ff @(posedge clk_s1) begin
    data_s1 <= rot_data;
    side_s1 <= {rot_close, rot_bank, rot_first, rot_bin};
  end

  // ==========================================================================
  // Stage 2: real products
  // ==========================================================================

  // Each product is a * conj(b): x takes X'(k) and X'(k2), y takes Y'(k) and
  // Y'(k2), c takes X'(k) and Y'(k2)
  logic signed [9:0]  a_re [3];
  logic signed [9:0]  a_im [3];
  logic signed [9:0]  b_re [3];
  logic signed [9:0]  b_im [3];
  logic signed [19:0] rr_s2 [3];
  logic signed [19:0] ii_s2 [3];
  logic signed [19:0] ir_s2 [3];
  logic signed [19:0] ri_s2 [3];

  always_comb begin
    a_re[PX] = data_s1[9:0];
    a_im[PX] = data_s1[19:10];
    b_re[PX] = data_s1[29:20];
    b_im[PX] = data_s1[39:30];
    a_re[PY] = data_s1[49:40];
    a_im[PY] = data_s1[59:50];
    b_re[PY] = data_s1[69:60];
    b_im[PY] = data_s1[79:70];
    a_re[PC] = data_s1[9:0];
    a_im[PC] = data_s1[19:10];
    b_re[PC] = data_s1[69:60];
    b_im[PC] = data_s1[79:70];
  end

  always_ff @(posedge clk_s2) begin
    for (int p = 0; p < 3; p++) begin
      rr_s2[p] <= a_re[p] * b_re[p];
      ii_s2[p] <= a_im[p] * b_im[p];
      ir_s2[p] <= a_im[p] * b_re[p];
      ri_s2[p] <= a_re[p] * b_im[p];
    end
    side_s2 <= side_s1;
  end

  // ==========================================================================
  // Stage 3: exact real and imaginary parts
  // ==========================================================================

  logic signed [20:0] re_s3 [3];
  logic signed [20:0] im_s3 [3];

  always_ff @(posedge clk_s3) begin
    for (int p = 0; p < 3; p++) begin
      re_s3[p] <= rr_s2[p] + ii_s2[p];
      im_s3[p] <= ir_s2[p] - ri_s2[p];
    end
    side_s3 <= side_s2;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign prod_valid = valid_s3;
  assign prod_x     = {im_s3[PX], re_s3[PX]};
  assign prod_y     = {im_s3[PY], re_s3[PY]};
  assign prod_c     = {im_s3[PC], re_s3[PC]};
  assign prod_bin   = side_s3[5:0];
  assign prod_first = side_s3[6];
  assign prod_bank  = side_s3[7];
  assign prod_close = side_s3[8];

endmodule
