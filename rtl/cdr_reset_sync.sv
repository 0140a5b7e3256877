// ============================================================================
// cdr_reset_sync.sv : two-stage reset synchronizer with test bypass
// ============================================================================

module cdr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic sync;
  logic                          test_mode_n;

  // The reset port is sampled like any other asynchronous input, so both
  // assertion and release reach the output two edges after the port changes.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  // Test bypass
  // The bypass is built from kept cells so that synthesis cannot add a
  // covering term from the raw port past the synchronizer. With test_mode at
  // 0 the raw reset then reaches nothing but the first stage.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_n_in),
    .A2 (test_mode),
    .B1 (sync),
    .B2 (test_mode_n),
    .Y  (rst_n_out)
  );

endmodule
