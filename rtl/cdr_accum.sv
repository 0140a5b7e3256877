// ============================================================================
// cdr_accum.sv : per-bin saturating average in two banks
// ============================================================================

module cdr_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        prod_valid,
  input  logic [41:0] product,
  input  logic [5:0]  prod_bin,
  input  logic        prod_first,
  input  logic        prod_bank,
  input  logic        prod_close,
  input  logic        search_read_enable,
  input  logic [5:0]  search_read_addr,
  output logic [63:0] search_read_data,
  output logic        acc_sat,
  output logic        close_out
);

  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic clk_s1;
  logic clk_s2;
  logic clk_s3;
  logic clk_s4;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic close_s1;
  logic close_s2;
  logic read_enable0_s1;
  logic read_enable1_s1;
  logic write_enable0_s4;
  logic write_enable1_s4;
  logic sat_s4;
  logic search_bank;
  logic bank_s1;
  logic bank_s3;
  logic clamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1         <= 1'b0;
      valid_s2         <= 1'b0;
      valid_s3         <= 1'b0;
      close_s1         <= 1'b0;
      close_s2         <= 1'b0;
      read_enable0_s1  <= 1'b0;
      read_enable1_s1  <= 1'b0;
      write_enable0_s4 <= 1'b0;
      write_enable1_s4 <= 1'b0;
      sat_s4           <= 1'b0;
    end else begin
      valid_s1         <= prod_valid;
      valid_s2         <= valid_s1;
      valid_s3         <= valid_s2;
      close_s1         <= prod_valid & prod_close;
      close_s2         <= close_s1;
      read_enable0_s1  <= prod_valid & ~prod_first & ~prod_bank;
      read_enable1_s1  <= prod_valid & ~prod_first & prod_bank;
      write_enable0_s4 <= valid_s3 & ~bank_s3;
      write_enable1_s4 <= valid_s3 & bank_s3;
      sat_s4           <= valid_s3 & clamp;
    end
  end

  // The search owns the bank of the last close from the cycle after that
  // close's read. Bank 1 is the finished one after reset, since the first
  // window writes bank 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_bank <= 1'b1;
    end else if (close_s1) begin
      search_bank <= bank_s1;
    end
  end

  assign close_out = close_s2;
  assign acc_sat   = sat_s4;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (prod_valid),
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

  cdr_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  // ==========================================================================
  // Stage 1: read issue
  // ==========================================================================

  logic [41:0] product_s1;
  logic [5:0]  bin_s1;
  logic        first_s1;

  always_ff @(posedge clk_s1) begin
    product_s1 <= product;
    bin_s1     <= prod_bin;
    first_s1   <= prod_first;
    bank_s1    <= prod_bank;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic        read_enable0;
  logic        read_enable1;
  logic [5:0]  read_addr0;
  logic [5:0]  read_addr1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [5:0]  bin_s4;
  logic [63:0] sum_s4;

  assign read_enable0 = search_bank ? read_enable0_s1 : search_read_enable;
  assign read_enable1 = search_bank ? search_read_enable : read_enable1_s1;
  assign read_addr0   = search_bank ? bin_s1 : search_read_addr;
  assign read_addr1   = search_bank ? search_read_addr : bin_s1;

  cdr_bank u_bank0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable0),
    .read_addr    (read_addr0),
    .read_data    (read_data0),
    .write_enable (write_enable0_s4),
    .write_addr   (bin_s4),
    .write_data   (sum_s4)
  );

  cdr_bank u_bank1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable1),
    .read_addr    (read_addr1),
    .read_data    (read_data1),
    .write_enable (write_enable1_s4),
    .write_addr   (bin_s4),
    .write_data   (sum_s4)
  );

  assign search_read_data = search_bank ? read_data1 : read_data0;

  // ==========================================================================
  // Stage 2: read data
  // ==========================================================================

  logic [41:0] product_s2;
  logic [5:0]  bin_s2;
  logic        first_s2;
  logic        bank_s2;

  always_ff @(posedge clk_s2) begin
    product_s2 <= product_s1;
    bin_s2     <= bin_s1;
    first_s2   <= first_s1;
    bank_s2    <= bank_s1;
  end

  // ==========================================================================
  // Stage 3: add and saturate
  // ==========================================================================

  // The first block of a window reads nothing and adds its product to zero
  logic [63:0] previous_s3;
  logic [41:0] product_s3;
  logic [5:0]  bin_s3;

  always_ff @(posedge clk_s3) begin
    previous_s3 <= first_s2 ? 64'd0 : (bank_s2 ? read_data1 : read_data0);
    product_s3  <= product_s2;
    bin_s3      <= bin_s2;
    bank_s3     <= bank_s2;
  end

  logic [32:0] total_re;
  logic [32:0] total_im;
  logic        clamp_re;
  logic        clamp_im;
  logic [31:0] result_re;
  logic [31:0] result_im;

  always_comb begin
    total_re    = {previous_s3[31], previous_s3[31:0]} + {{12{product_s3[20]}}, product_s3[20:0]};
    total_im    = {previous_s3[63], previous_s3[63:32]} + {{12{product_s3[41]}}, product_s3[41:21]};
    clamp_re    = total_re[32] ^ total_re[31];
    clamp_im    = total_im[32] ^ total_im[31];
    result_re   = clamp_re ? {total_re[32], {31{~total_re[32]}}} : total_re[31:0];
    result_im   = clamp_im ? {total_im[32], {31{~total_im[32]}}} : total_im[31:0];
  end

  assign clamp = clamp_re | clamp_im;

  // ==========================================================================
  // Stage 4: write
  // ==========================================================================

  always_ff @(posedge clk_s4) begin
    sum_s4 <= {result_im, result_re};
    bin_s4 <= bin_s3;
  end

endmodule
