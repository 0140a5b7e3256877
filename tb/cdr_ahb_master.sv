// ============================================================================
// cdr_ahb_master.sv : AHB-Lite bench master with protocol checks
// ============================================================================

module cdr_ahb_master #(
  parameter int WAIT_LIMIT = 400
) (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Edge count and bus state
  // ==========================================================================

  // Everything here is driven and sampled at the falling edge of hclk, so
  // the value seen there is the one that the next rising edge will sample.
  longint edge_count = 0;

  always @(posedge hclk) begin
    edge_count <= edge_count + 1;
  end

  longint      addr_edge_last = -1;
  longint      done_edge_last = -1;
  longint      bus_free_edge  = 0;
  int unsigned idle_state     = 32'h2545_F491;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd0;
    hwdata = '0;
  end

  function automatic int unsigned idle_noise();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL: AHB: %s (hclk edge %0d, %0d ps)", reason, edge_count + 1, $time);
    $fatal(1, "testbench check failed");
  endfunction

  // True when the interval before edge m is the data phase of a transfer.
  function automatic bit in_data_phase(input longint m);
    if (addr_edge_last < 0 || addr_edge_last > m - 1) return 1'b0;
    if (done_edge_last >= addr_edge_last && done_edge_last <= m - 1) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // One transfer
  // ==========================================================================

  // The master is not pipelined: the bus is idle in the data phase, so a
  // transfer takes two cycles plus its wait states. start_edge asks for the
  // address phase to be sampled no earlier than that rising edge.
  task automatic transfer(
    input  bit          write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    input  logic [2:0]  size,
    input  longint      start_edge,
    output longint      addr_edge,
    output longint      done_edge,
    output int          waits,
    output bit          error,
    output logic [31:0] rdata
  );
    bit     first_error;
    int     hold;
    logic [31:0] noise;

    do begin
      @(negedge hclk);
    end while (edge_count < bus_free_edge || edge_count + 1 < start_edge);

    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    noise  = idle_noise();
    hwdata = noise;

    // address phase, held while the bus is not ready
    hold = 0;
    while (hreadyout !== 1'b1) begin
      if (hreadyout !== 1'b0) fail("hreadyout unknown in an address phase");
      hold++;
      if (hold > WAIT_LIMIT) fail("address phase never accepted");
      @(negedge hclk);
    end
    addr_edge      = edge_count + 1;
    addr_edge_last = addr_edge;

    // data phase
    @(negedge hclk);
    noise  = idle_noise();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = noise[11:0];
    hwrite = noise[12];
    hsize  = noise[15:13];
    hwdata = write ? wdata : idle_noise();

    waits       = 0;
    error       = 1'b0;
    first_error = 1'b0;
    forever begin
      if ($isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown in a data phase");
      if (hreadyout) begin
        if (hresp && !first_error) fail("ERROR response without its first cycle");
        if (!hresp && first_error) fail("ERROR response cut to one cycle");
        error = hresp;
        rdata = hrdata;
        break;
      end
      if (hresp) begin
        if (first_error) fail("ERROR response longer than two cycles");
        first_error = 1'b1;
      end else begin
        if (first_error) fail("wait state inside an ERROR response");
        waits++;
        if (waits > WAIT_LIMIT) fail($sformatf("more than %0d wait states at 0x%03h", WAIT_LIMIT, addr));
      end
      @(negedge hclk);
    end
    done_edge      = edge_count + 1;
    done_edge_last = done_edge;
    bus_free_edge  = done_edge;
    if (!write && !error && $isunknown(rdata)) fail($sformatf("read data unknown at 0x%03h", addr));
  endtask

  // ==========================================================================
  // Idle cycles with the slave selected
  // ==========================================================================

  // Drives hsel with an IDLE transfer type for n cycles, which the slave
  // must answer with OKAY and no wait state, and must not act on.
  task automatic idle_selected(input int n, input logic [11:0] addr, input logic [31:0] wdata);
    do begin
      @(negedge hclk);
    end while (edge_count < bus_free_edge);
    repeat (n) begin
      hsel   = 1'b1;
      htrans = 2'b00;
      haddr  = addr;
      hwrite = 1'b1;
      hsize  = 3'd2;
      hwdata = wdata;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IDLE transfer not answered with OKAY");
    end
    hsel   = 1'b0;
    hwrite = 1'b0;
    bus_free_edge = edge_count + 1;
  endtask

endmodule
