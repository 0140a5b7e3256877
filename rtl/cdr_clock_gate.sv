// ============================================================================
// cdr_clock_gate.sv : integrated clock gate with scan test enable
// ============================================================================

module cdr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's gate is instantiated, because a latch and AND written here would
  // map to separate cells that are neither glitch-free nor timed as a clock
  // gate. dont_touch keeps it where synthesis finds the enable constant.
  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
