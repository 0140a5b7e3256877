// ============================================================================
// cdr_bank.sv : 64-word accumulation bank on one register file
// ============================================================================

module cdr_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_active;
  logic write_active;

  // Enables held low in test mode
  assign read_active  = read_enable  & ~test_mode;
  assign write_active = write_enable & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_active),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_active),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
