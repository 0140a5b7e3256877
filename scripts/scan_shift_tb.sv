// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain on the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  TAIL   = 96;

  // Ports
  logic        core_clk    = 1'b0;
  logic        hclk        = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        hresetn     = 1'b1;
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;
  logic        bin_valid   = 1'b0;
  logic        bin_start   = 1'b0;
  logic [79:0] bin_data    = '0;
  logic        phase_valid;
  logic [15:0] phase_x;
  logic [15:0] phase_y;
  logic        ahb_hsel    = 1'b0;
  logic [11:0] ahb_haddr   = '0;
  logic [1:0]  ahb_htrans  = '0;
  logic        ahb_hwrite  = 1'b0;
  logic [2:0]  ahb_hsize   = 3'd2;
  logic [31:0] ahb_hwdata  = '0;
  logic        ahb_hready  = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  capers_cdr dut (.*);

  // Both clocks at the shift rate, in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) hclk     = ~hclk;

  // Shift and capture
  // The scan inputs change and the outputs are read at the falling edge, so a
  // bit sent at falling edge n is seen at falling edge n + length.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + TAIL;

  logic [SCAN_CHAINS-1:0] sent     [CYCLES];
  logic [SCAN_CHAINS-1:0] received [CYCLES];

  initial begin
    automatic int failed_chains = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      received[cycle] = scan_out[SCAN_CHAINS-1:0];
      sent[cycle]     = SCAN_CHAINS'($urandom());
      scan_in         = 16'(sent[cycle]);
    end

    // Compare each chain after its own length
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      automatic int length     = CHAIN_LENGTH[chain];
      automatic int mismatches = 0;
      automatic int first_bad  = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        automatic logic expected = sent[cycle - length][chain] ^ CHAIN_INVERTS[chain];
        if (received[cycle][chain] !== expected) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d  %4d flops  inverts %0d  %4d bits out after %0d cycles  pass",
                 chain, length, CHAIN_INVERTS[chain], CYCLES - length, length);
      end else begin
        failed_chains++;
        $display("chain %2d  %4d flops  inverts %0d  %4d of %0d bits wrong, first at cycle %0d (got %b)  FAIL",
                 chain, length, CHAIN_INVERTS[chain], mismatches, CYCLES - length, first_bad,
                 received[first_bad][chain]);
      end
    end

    if (failed_chains > 0)
      $error("scan shift: %0d of %0d chains failed", failed_chains, SCAN_CHAINS);
    else
      $display("scan shift: all %0d chains shift after exactly their length", SCAN_CHAINS);
    $finish;
  end

endmodule
