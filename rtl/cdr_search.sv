// ============================================================================
// cdr_search.sv : pass sequencer, phasor memory and search lanes
// ============================================================================

module cdr_search #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // Finished banks
  input  logic                 close_start,
  input  logic                 enable,
  output logic                 read_enable_xy,
  output logic                 read_enable_c,
  output logic [5:0]           read_addr,
  input  logic [63:0]          x_read_data,
  input  logic [63:0]          y_read_data,
  input  logic [63:0]          c_read_data,

  // Phasor commit
  input  logic                 commit_pending,
  input  logic [5:0]           commit_bin,
  input  logic [159:0]         commit_slots,
  output logic                 commit_done,

  // Tone selection
  output logic                 sum_valid,
  output logic [63:0]          sum_x,
  output logic [63:0]          sum_y,
  output logic                 tone_valid,
  output logic [2:0]           tone_pass,
  output logic [LANES*64-1:0]  tones,
  output logic                 search_done,
  output logic                 search_enabled,
  output logic                 search_sat
);

  localparam int PASSES    = (8 + LANES - 1) / LANES;
  localparam int LAST_PASS = PASSES - 1;

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  // The first read goes out in the cycle of close_start, so the issue is
  // combinational from it.
  logic       busy;
  logic [5:0] bin_count;
  logic [2:0] pass_count;
  logic       start;
  logic       issue;
  logic       last_read;

  assign start     = close_start & enable;
  assign issue     = start | busy;
  assign last_read = (bin_count == 6'd63) && (pass_count == 3'(LAST_PASS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      bin_count  <= 6'd0;
      pass_count <= 3'd0;
    end else if (issue) begin
      busy      <= ~last_read;
      bin_count <= bin_count + 6'd1;
      if (last_read) begin
        pass_count <= 3'd0;
      end else if (bin_count == 6'd63) begin
        pass_count <= pass_count + 3'd1;
      end
    end
  end

  assign read_enable_c  = issue;
  assign read_enable_xy = issue & (pass_count == 3'd0);
  assign read_addr      = bin_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_enabled <= 1'b0;
    end else if (close_start) begin
      search_enabled <= enable;
    end
  end

  // ==========================================================================
  // Phasor memory
  // ==========================================================================

  // A search read takes the port, and a pending commit writes in the first
  // cycle without one. commit_taken stops a second write while the crossing
  // drops commit_pending. No write is made in core reset: a scan shift
  // leaves the handshake registers at random, and the first edge after
  // test_mode falls would otherwise write a random word.
  logic         commit_write;
  logic         commit_taken;
  logic [159:0] phasor_read_data;

  assign commit_write = rst_n & commit_pending & ~commit_taken & ~issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_taken <= 1'b0;
      commit_done  <= 1'b0;
    end else begin
      commit_taken <= commit_pending & (commit_taken | commit_write);
      commit_done  <= commit_write;
    end
  end

  cdr_phasor_ram u_phasor (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (issue | commit_write),
    .write_enable (commit_write),
    .addr         (issue ? bin_count : commit_bin),
    .write_data   (commit_slots),
    .read_data    (phasor_read_data)
  );

  // ==========================================================================
  // Stage 1: memory read
  // ==========================================================================

  logic       valid_s1;
  logic       xy_valid_s1;
  logic       first_s1;
  logic       last_s1;
  logic [2:0] pass_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1    <= 1'b0;
      xy_valid_s1 <= 1'b0;
      first_s1    <= 1'b0;
      last_s1     <= 1'b0;
      pass_s1     <= 3'd0;
    end else begin
      valid_s1    <= issue;
      xy_valid_s1 <= read_enable_xy;
      first_s1    <= issue & (bin_count == 6'd0);
      last_s1     <= issue & (bin_count == 6'd63);
      pass_s1     <= pass_count;
    end
  end

  // ==========================================================================
  // Stage 2: read registers
  // ==========================================================================

  logic         valid_s2;
  logic         xy_valid_s2;
  logic         first_s2;
  logic         last_s2;
  logic [2:0]   pass_s2;
  logic         clk_read_s2;
  logic         clk_xy_s2;
  logic [63:0]  cross_s2;
  logic [159:0] phasor_s2;
  logic [63:0]  x_data_s2;
  logic [63:0]  y_data_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2    <= 1'b0;
      xy_valid_s2 <= 1'b0;
      first_s2    <= 1'b0;
      last_s2     <= 1'b0;
      pass_s2     <= 3'd0;
    end else begin
      valid_s2    <= valid_s1;
      xy_valid_s2 <= xy_valid_s1;
      first_s2    <= first_s1;
      last_s2     <= last_s1;
      pass_s2     <= pass_s1;
    end
  end

  cdr_clock_gate u_gate_read_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_read_s2)
  );

  always_ff @(posedge clk_read_s2) begin
    cross_s2  <= c_read_data;
    phasor_s2 <= phasor_read_data;
  end

  cdr_clock_gate u_gate_xy_s2 (
    .clk         (clk),
    .enable      (xy_valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_xy_s2)
  );

  always_ff @(posedge clk_xy_s2) begin
    x_data_s2 <= x_read_data;
    y_data_s2 <= y_read_data;
  end

  // ==========================================================================
  // Stage 3: Sx and Sy
  // ==========================================================================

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

  logic        clk_sum_s3;
  logic [32:0] sum_x_re;
  logic [32:0] sum_x_im;
  logic [32:0] sum_y_re;
  logic [32:0] sum_y_im;
  logic [31:0] sum_x_re_s3;
  logic [31:0] sum_x_im_s3;
  logic [31:0] sum_y_re_s3;
  logic [31:0] sum_y_im_s3;
  logic        sum_clamp_s3;

  assign sum_x_re = add_sat(sum_x_re_s3, x_data_s2[31:0]);
  assign sum_x_im = add_sat(sum_x_im_s3, x_data_s2[63:32]);
  assign sum_y_re = add_sat(sum_y_re_s3, y_data_s2[31:0]);
  assign sum_y_im = add_sat(sum_y_im_s3, y_data_s2[63:32]);

  cdr_clock_gate u_gate_sum_s3 (
    .clk         (clk),
    .enable      (xy_valid_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_sum_s3)
  );

  // Bin 0 loads the sums, which start from zero.
  always_ff @(posedge clk_sum_s3) begin
    if (first_s2) begin
      sum_x_re_s3 <= x_data_s2[31:0];
      sum_x_im_s3 <= x_data_s2[63:32];
      sum_y_re_s3 <= y_data_s2[31:0];
      sum_y_im_s3 <= y_data_s2[63:32];
    end else begin
      sum_x_re_s3 <= sum_x_re[31:0];
      sum_x_im_s3 <= sum_x_im[31:0];
      sum_y_re_s3 <= sum_y_re[31:0];
      sum_y_im_s3 <= sum_y_im[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      sum_clamp_s3 <= 1'b0;
    end else begin
      sum_valid    <= xy_valid_s2 & last_s2;
      sum_clamp_s3 <= xy_valid_s2 & ~first_s2 & (sum_x_re[32] | sum_x_im[32] | sum_y_re[32] | sum_y_im[32]);
    end
  end

  // The sums hold from sum_valid until the next search reads bin 0.
  assign sum_x = {sum_x_im_s3, sum_x_re_s3};
  assign sum_y = {sum_y_im_s3, sum_y_re_s3};

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  // Lane L of pass p takes hypothesis p * LANES + L. Hypotheses 8 and up
  // exist only in the last pass at some LANES values: their lane stays idle.
  logic        lane_valid    [LANES];
  logic [19:0] lane_phasor   [LANES];
  logic        lane_done     [LANES];
  logic [63:0] lane_tone     [LANES];
  logic        lane_sat      [LANES];
  logic [LANES-1:0] lane_sat_bits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    always_comb begin
      lane_valid[lane]  = 1'b0;
      lane_phasor[lane] = 20'd0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if ((pass_s2 == 3'(pass)) && (pass * LANES + lane < 8)) begin
          lane_valid[lane]  = valid_s2;
          lane_phasor[lane] = phasor_s2[20 * (pass * LANES + lane) +: 20];
        end
      end
    end

    assign tones[64 * lane +: 64] = lane_tone[lane];
    assign lane_sat_bits[lane]    = lane_sat[lane];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // One named block per lane, so that the lane cells are found under
  // u_search.u_lane_N in the flat netlist.
  if (LANES > 0) begin : u_lane_0
    cdr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_valid (lane_valid[0]),
      .read_first (first_s2),
      .read_last  (last_s2),
      .cross_data (cross_s2),
      .phasor     (lane_phasor[0]),
      .tone_valid (lane_done[0]),
      .tone       (lane_tone[0]),
      .sat        (lane_sat[0])
    );
  end

  if (LANES > 1) begin : u_lane_1
    cdr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_valid (lane_valid[1]),
      .read_first (first_s2),
      .read_last  (last_s2),
      .cross_data (cross_s2),
      .phasor     (lane_phasor[1]),
      .tone_valid (lane_done[1]),
      .tone       (lane_tone[1]),
      .sat        (lane_sat[1])
    );
  end

  if (LANES > 2) begin : u_lane_2
    cdr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_valid (lane_valid[2]),
      .read_first (first_s2),
      .read_last  (last_s2),
      .cross_data (cross_s2),
      .phasor     (lane_phasor[2]),
      .tone_valid (lane_done[2]),
      .tone       (lane_tone[2]),
      .sat        (lane_sat[2])
    );
  end

  if (LANES > 3) begin : u_lane_3
    cdr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_valid (lane_valid[3]),
      .read_first (first_s2),
      .read_last  (last_s2),
      .cross_data (cross_s2),
      .phasor     (lane_phasor[3]),
      .tone_valid (lane_done[3]),
      .tone       (lane_tone[3]),
      .sat        (lane_sat[3])
    );
  end

  if (LANES > 4) begin : u_lane_4
    cdr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_valid (lane_valid[4]),
      .read_first (first_s2),
      .read_last  (last_s2),
      .cross_data (cross_s2),
      .phasor     (lane_phasor[4]),
      .tone_valid (lane_done[4]),
      .tone       (lane_tone[4]),
      .sat        (lane_sat[4])
    );
  end

  if (LANES > 5) begin : u_lane_5
    cdr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_valid (lane_valid[5]),
      .read_first (first_s2),
      .read_last  (last_s2),
      .cross_data (cross_s2),
      .phasor     (lane_phasor[5]),
      .tone_valid (lane_done[5]),
      .tone       (lane_tone[5]),
      .sat        (lane_sat[5])
    );
  end

  // ==========================================================================
  // Tone hand-off and events
  // ==========================================================================

  // Lane 0 carries a hypothesis in every pass, so its tone_valid marks the
  // end of each pass for all lanes.
  logic [2:0] tone_count;
  logic       skip_done;

  assign tone_valid = lane_done[0];
  assign tone_pass  = tone_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_count <= 3'd0;
      skip_done  <= 1'b0;
    end else begin
      if (tone_valid) begin
        tone_count <= (tone_count == 3'(LAST_PASS)) ? 3'd0 : tone_count + 3'd1;
      end
      skip_done <= close_start & ~enable;
    end
  end

  assign search_done = (tone_valid & (tone_count == 3'(LAST_PASS))) | skip_done;
  assign search_sat  = sum_clamp_s3 | (|lane_sat_bits);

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

  // A window lasts at least 512 cycles, longer than any search.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) !(close_start && busy))
    else $error("close_start during a search");

endmodule
