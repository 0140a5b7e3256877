// ============================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg     [63:0] mem [0:63];
  integer        word;

  // ==========================================================================
  // Write port
  // ==========================================================================

  // An unknown enable or address may hit any word, so the whole array goes
  // unknown in a four-state simulation.
  always @(posedge wclk) begin
    if (^wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 64; word = word + 1)
        mem[word] <= {64{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // The word is taken before a write at the same edge lands, so a read of the
  // address being written returns the old word. Without a read the output
  // holds the last word read.
  always @(posedge rclk) begin
    if (^ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx))
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
