// ============================================================================
// fakeram7_64x256.v : behavioural model of the 64x256 single-port SRAM
// ============================================================================

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg     [255:0] mem [0:63];
  integer         word;

  // Every enabled cycle reads, and a write returns the word it replaces.
  // Without an enable the output holds the last word read. An unknown enable
  // or address may hit any word, so the whole array goes unknown in a
  // four-state simulation.
  always @(posedge clk) begin
    if (^ce_in === 1'bx || (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx)) begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < 64; word = word + 1)
          mem[word] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
