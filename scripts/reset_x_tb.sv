// ============================================================================
// reset_x_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real HCLK_PERIOD       = 2.5;
  localparam real HCLK_OFFSET       = 0.37;
  localparam int  CORE_RESET_CYCLES = 12;
  localparam int  CORE_RESET_HCLKS  = 4;
  localparam int  HCLK_RESET_CYCLES = 3;
  localparam int  KNOWN_FROM_EDGE   = 3;
  localparam int  CORE_RUN_CYCLES   = 320;
  localparam int  READ_AFTER_HCLKS  = 16;

  // Ports
  logic        core_clk    = 1'b0;
  logic        hclk        = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        hresetn     = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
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
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Bus ready
  // With +bus=direct the slave's own ready is the bus ready, as on a bus with
  // this slave alone. Otherwise the interconnect gives the slave's ready only
  // in a data phase addressed to it and a default slave's high ready else.
  logic direct_ready;
  logic data_phase = 1'b0;

  initial direct_ready = $test$plusargs("bus=direct");

  always @(posedge hclk) begin
    if (!hresetn)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel & ahb_htrans[1];
  end

  assign ahb_hready = (direct_ready || data_phase) ? ahb_hreadyout : 1'b1;

  capers_cdr dut (.*);

  // Clocks
  // The grade's core_clk period comes in +core_period_ns.
  real core_period;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period))
      $fatal(1, "reset x: no +core_period_ns given");
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Edge counts
  int core_edges     = 0;
  int hclk_edges     = 0;
  int core_low_edges = 0;
  int hclk_low_edges = 0;
  int bus_low_edges  = 0;
  int core_checked   = 0;
  int hclk_checked   = 0;
  int unknown        = 0;
  bit done           = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n)
      core_low_edges++;
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (!core_rst_n)
      hclk_low_edges++;
    if (!hresetn)
      bus_low_edges++;
  end

  // Resets at their minimum lengths
  // Both are low from time zero and each is released a quarter period after
  // the last edge of its minimum length, away from any setup window.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period / 4);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #(HCLK_PERIOD / 4);
    hresetn = 1'b1;
  end

  // Checks
  // The outputs must be known from the cycle after the third edge of each
  // reset, so they are read at every falling edge from then on.
  always @(negedge core_clk) begin
    if (!done && core_edges >= KNOWN_FROM_EDGE) begin
      core_checked++;
      if ($isunknown(phase_valid)) begin
        unknown++;
        if (unknown <= 8)
          $display("%t: phase_valid is %b at core edge %0d", $realtime, phase_valid, core_edges);
      end
    end
  end

  always @(negedge hclk) begin
    if (!done && hclk_edges >= KNOWN_FROM_EDGE) begin
      hclk_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown++;
        if (unknown <= 8)
          $display("%t: ahb_hreadyout %b, ahb_hresp %b at hclk edge %0d", $realtime,
                   ahb_hreadyout, ahb_hresp, hclk_edges);
      end
    end
  end

  // One register read after reset
  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1 && !done);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1 && !done);
    data = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] id;

    wait (hresetn && core_rst_n);
    repeat (READ_AFTER_HCLKS) @(posedge hclk);
    fork
      read_word(12'h000, id);
      begin
        repeat (64) @(posedge hclk);
      end
    join_any
    if ($isunknown(id)) begin
      unknown++;
      $display("%t: ID read gave %h", $realtime, id);
    end

    wait (core_edges >= CORE_RESET_CYCLES + CORE_RUN_CYCLES);
    done = 1'b1;

    if (core_low_edges != CORE_RESET_CYCLES || hclk_low_edges < CORE_RESET_HCLKS
        || bus_low_edges != HCLK_RESET_CYCLES)
      $error("reset x: resets not at their minimum lengths");
    $display("reset x: bus ready %s", direct_ready ? "from this slave alone" : "from the interconnect");
    $display("reset x: core_clk period %0.6f ns, hclk period %0.3f ns", core_period, HCLK_PERIOD);
    $display("reset x: core_rst_n low for %0d core_clk and %0d hclk edges, hresetn for %0d hclk edges",
             core_low_edges, hclk_low_edges, bus_low_edges);
    $display("reset x: phase_valid read at %0d core_clk cycles, ahb_hreadyout and ahb_hresp at %0d hclk cycles",
             core_checked, hclk_checked);
    $display("reset x: ID read gave %h; at the end phase_valid %b, ahb_hreadyout %b, ahb_hresp %b",
             id, phase_valid, ahb_hreadyout, ahb_hresp);
    $display("reset x: data outputs at the end: phase_x %h, phase_y %h, scan_out %h",
             phase_x, phase_y, scan_out);
    if (unknown > 0)
      $error("reset x: %0d unknown control output values after reset", unknown);
    else
      $display("reset x: no control output unknown after reset");
    $finish;
  end

endmodule
