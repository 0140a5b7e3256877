// ============================================================================
// access_monitor.sv : macro accesses and clock pin edges
// ============================================================================

package access_log_pkg;

  int log_file;

endpackage

// One macro clock pin with the port that it clocks
module access_pin_probe #(
  parameter string NAME       = "",
  parameter int    DATA_WIDTH = 64
) (
  input logic                  core_clk,
  input longint                core_half_ps,
  input logic                  close,
  input logic                  shift,
  input logic                  pin,
  input logic                  enable,
  input logic                  write,
  input logic [5:0]            addr,
  input logic [DATA_WIDTH-1:0] data
);

  timeunit 1ps;
  timeprecision 1ps;

  longint edges          = 0;
  longint accesses       = 0;
  longint enabled_cycles = 0;
  int     cycle_edges    = 0;
  int     window_edges   = 0;
  logic   enabled_at_edge;
  logic   shift_at_edge;
  logic   close_at_edge;
  bit     check_edges;

  function automatic longint cycle_now();
    return (longint'($time) + core_half_ps) / (2 * core_half_ps);
  endfunction

  initial check_edges = $test$plusargs("access_edges");

  // Accesses
  always @(posedge pin) begin
    edges        += 1;
    cycle_edges  += 1;
    window_edges += 1;
    if (longint'($time) % (2 * core_half_ps) != core_half_ps) begin
      $fdisplay(access_log_pkg::log_file, "offgrid %0d %s %0t", cycle_now(), NAME, $time);
    end
    if (enable !== 1'b0) begin
      accesses += 1;
      if (enable !== 1'b1 || $isunknown(write)) begin
        $fdisplay(access_log_pkg::log_file, "%0d %s x %h %h", cycle_now(), NAME, addr, data);
      end else if (write) begin
        $fdisplay(access_log_pkg::log_file, "%0d %s w %h %h", cycle_now(), NAME, addr, data);
      end else begin
        $fdisplay(access_log_pkg::log_file, "%0d %s r %h -", cycle_now(), NAME, addr);
      end
    end
  end

  // Enable, shift and window end at the core_clk edge
  always @(posedge core_clk) begin
    enabled_at_edge = enable !== 1'b0;
    shift_at_edge   = shift !== 1'b0;
    close_at_edge   = close === 1'b1;
  end

  // Edges of the cycle, checked once its rising edge has settled. In shift
  // every gate passes the clock, so an edge without an access is expected
  // there.
  always @(negedge core_clk) begin
    if (enabled_at_edge === 1'b1) begin
      enabled_cycles += 1;
    end
    if (check_edges && cycle_edges != (enabled_at_edge === 1'b1 || shift_at_edge === 1'b1 ? 1 : 0)) begin
      $fdisplay(access_log_pkg::log_file, "edges %0d %s %0d %0d %0d", cycle_now(), NAME, cycle_edges,
                enabled_at_edge === 1'b1, shift_at_edge === 1'b1);
    end
    if (close_at_edge === 1'b1) begin
      $fdisplay(access_log_pkg::log_file, "window %0d %s %0d", cycle_now(), NAME, window_edges - cycle_edges);
      window_edges = cycle_edges;
    end
    cycle_edges = 0;
  end

  final begin
    $fdisplay(access_log_pkg::log_file, "pin %s edges %0d accesses %0d enabled %0d", NAME, edges, accesses, enabled_cycles);
  end

endmodule

// Bench with a probe on each of the 13 macro clock pins
module access_top;

  timeunit 1ps;
  timeprecision 1ps;

  capers_cdr_tb bench ();

  string log_name;

  initial begin
    if (!$value$plusargs("access_log=%s", log_name)) begin
      $fatal(1, "access monitor: no +access_log=FILE given");
    end
    access_log_pkg::log_file = $fopen(log_name, "w");
    if (access_log_pkg::log_file == 0) begin
      $fatal(1, "access monitor: cannot write %s", log_name);
    end
    $fdisplay(access_log_pkg::log_file, "start");
  end

  // The file is left open, because the probes' own final blocks may run
  // after this one.
  final begin
    $fdisplay(access_log_pkg::log_file, "end %0d", (longint'($time) + bench.core_half_ps) / (2 * bench.core_half_ps));
  end

  // ==========================================================================
  // Register files
  // ==========================================================================

  `define ACCESS_BANK_PROBES(PRODUCT, BANK) \
    access_pin_probe #(.NAME(`"u_accum_``PRODUCT``.u_bank``BANK``.u_macro.rclk`")) probe_``PRODUCT``_``BANK``_read ( \
      .core_clk     (bench.core_clk), \
      .core_half_ps (bench.core_half_ps), \
      .close        (bench.dut.close_start), \
      .shift        (bench.dut.scan_en), \
      .pin          (bench.dut.u_accum_``PRODUCT``.u_bank``BANK``.u_macro.rclk), \
      .enable       (bench.dut.u_accum_``PRODUCT``.u_bank``BANK``.u_macro.ren_in), \
      .write        (1'b0), \
      .addr         (bench.dut.u_accum_``PRODUCT``.u_bank``BANK``.u_macro.raddr_in), \
      .data         ('0) \
    ); \
    access_pin_probe #(.NAME(`"u_accum_``PRODUCT``.u_bank``BANK``.u_macro.wclk`")) probe_``PRODUCT``_``BANK``_write ( \
      .core_clk     (bench.core_clk), \
      .core_half_ps (bench.core_half_ps), \
      .close        (bench.dut.close_start), \
      .shift        (bench.dut.scan_en), \
      .pin          (bench.dut.u_accum_``PRODUCT``.u_bank``BANK``.u_macro.wclk), \
      .enable       (bench.dut.u_accum_``PRODUCT``.u_bank``BANK``.u_macro.wen_in), \
      .write        (1'b1), \
      .addr         (bench.dut.u_accum_``PRODUCT``.u_bank``BANK``.u_macro.waddr_in), \
      .data         (bench.dut.u_accum_``PRODUCT``.u_bank``BANK``.u_macro.wdata_in) \
    );

  `ACCESS_BANK_PROBES(x, 0)
  `ACCESS_BANK_PROBES(x, 1)
  `ACCESS_BANK_PROBES(y, 0)
  `ACCESS_BANK_PROBES(y, 1)
  `ACCESS_BANK_PROBES(c, 0)
  `ACCESS_BANK_PROBES(c, 1)

  `undef ACCESS_BANK_PROBES

  // ==========================================================================
  // Phasor memory
  // ==========================================================================

  access_pin_probe #(.NAME("u_search.u_phasor.u_macro.clk"), .DATA_WIDTH(256)) probe_phasor (
    .core_clk     (bench.core_clk),
    .core_half_ps (bench.core_half_ps),
    .close        (bench.dut.close_start),
    .shift        (bench.dut.scan_en),
    .pin          (bench.dut.u_search.u_phasor.u_macro.clk),
    .enable       (bench.dut.u_search.u_phasor.u_macro.ce_in),
    .write        (bench.dut.u_search.u_phasor.u_macro.we_in),
    .addr         (bench.dut.u_search.u_phasor.u_macro.addr_in),
    .data         (bench.dut.u_search.u_phasor.u_macro.wd_in)
  );

endmodule
