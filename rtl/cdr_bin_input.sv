// ============================================================================
// cdr_bin_input.sv : bin port register, counters and framing check
// ============================================================================

module cdr_bin_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic        bin_start,
  input  logic [79:0] bin_data,
  input  logic [8:0]  window_next,
  output logic        pair_valid,
  output logic [79:0] pair_data,
  output logic [5:0]  pair_bin,
  output logic        pair_first,
  output logic        pair_bank,
  output logic        pair_start,
  output logic        pair_close,
  output logic        framing_event
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic        valid_s1;
  logic        start_s1;
  logic [79:0] data_s1;
  logic        clk_s1;

  cdr_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  // The valid takes the synchronized reset directly. A pair sampled at the
  // reset's first edge still reaches the framing check, but all that it
  // changes is cleared with the rest of the core one edge later. The first
  // pair taken is the one sampled two edges after release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      start_s1 <= 1'b0;
    end else begin
      valid_s1 <= bin_valid;
      start_s1 <= bin_start;
    end
  end

  always_ff @(posedge clk_s1) begin
    data_s1 <= bin_data;
  end

  // ==========================================================================
  // Block and window state
  // ==========================================================================

  logic       block_open;
  logic       window_open;
  logic       first_block;
  logic [5:0] bin_index;
  logic [8:0] blocks_left;
  logic       bank;

  logic       opens_window;
  logic       block_end;
  logic       window_end;

  // A start opens a window unless it begins the next block of an open one
  assign opens_window = valid_s1 & start_s1 & (block_open | ~window_open);
  assign block_end    = valid_s1 & ~start_s1 & block_open & (&bin_index);
  assign window_end   = block_end & (blocks_left == 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open  <= 1'b0;
      window_open <= 1'b0;
      first_block <= 1'b0;
      bin_index   <= 6'd0;
      blocks_left <= 9'd0;
      bank        <= 1'b0;
    end else if (valid_s1) begin
      if (start_s1) begin
        block_open  <= 1'b1;
        window_open <= 1'b1;
        bin_index   <= 6'd1;
        if (opens_window) begin
          first_block <= 1'b1;
          blocks_left <= window_next;
        end
      end else if (block_open) begin
        bin_index <= bin_index + 6'd1;
        if (block_end) begin
          block_open  <= 1'b0;
          first_block <= 1'b0;
          if (window_end) begin
            window_open <= 1'b0;
            bank        <= ~bank;
          end else begin
            blocks_left <= blocks_left - 9'd1;
          end
        end
      end else begin
        // Stray pair: the open window, if any, is discarded
        window_open <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pair stream
  // ==========================================================================

  assign pair_valid    = valid_s1 & (start_s1 | block_open);
  assign pair_data     = data_s1;
  assign pair_bin      = start_s1 ? 6'd0 : bin_index;
  assign pair_first    = opens_window | first_block;
  assign pair_bank     = bank;
  assign pair_start    = opens_window;
  assign pair_close    = window_end;
  assign framing_event = valid_s1 & (start_s1 ? block_open : ~block_open);

endmodule
