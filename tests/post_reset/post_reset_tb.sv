// ============================================================================
// post_reset_tb.sv : posted writes whose wait ends in a core reset
// ============================================================================

module post_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam longint NONE              = -1;
  localparam longint CORE_HALF_PS      = 444;
  localparam longint HCLK_HALF_PS      = 1250;
  localparam longint HCLK_START_PS     = 313;
  localparam longint TIME_LIMIT_PS     = 64'd1_000_000_000;
  localparam int     CORE_RESET_CYCLES = 12;
  localparam int     CORE_RESET_HCLKS  = 4;
  localparam int     HCLK_RESET_CYCLES = 3;
  localparam int     RESET_DELAYS      = 8;
  localparam int     PHASES            = 4;
  localparam int     FALLS             = 2;
  localparam int     WAIT_LIMIT        = 400;
  localparam int     POLL_LIMIT        = 64;
  localparam int     WINDOW_BLOCKS     = 8;
  localparam int     STREAM_LEAD_HCLKS = 40;
  localparam int     SEARCH_LEAD_PAIRS = 16;
  localparam int     SEARCH_WAIT_MIN   = 16;

  // Phase of core_clk at edge A: from that hclk edge to the next core_clk
  // rising edge. Odd values keep the core_clk edges on even picoseconds.
  localparam longint PHASE_PS [PHASES] = '{61, 283, 505, 727};

  // Start of a core reset after its hclk edge. core_rst_n then falls at the
  // next falling edge of core_clk, so values under 2500 - 888 ps keep E0 at
  // the next hclk edge. Even values keep the start off the core_clk edges.
  localparam longint FALL_PS [FALLS] = '{0, 1250};

  // Registers
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_WINDOW  = 12'h008;
  localparam logic [11:0] ADDR_APPLY   = 12'h018;
  localparam logic [11:0] ADDR_STATUS  = 12'h040;
  localparam logic [11:0] ADDR_PHASOR  = 12'h800;

  localparam logic [31:0] CONTROL_ENABLE     = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET  = 32'h1;
  localparam logic [31:0] STATUS_APPLY_BUSY  = 32'h2;
  localparam logic [31:0] STATUS_COMMIT_BUSY = 32'h4;
  localparam logic [31:0] STATUS_BUSY        = STATUS_APPLY_BUSY | STATUS_COMMIT_BUSY;
  localparam logic [31:0] STATUS_STATE       = STATUS_CORE_RESET | STATUS_BUSY;
  localparam logic [31:0] PHASOR_BITS        = 32'h03FF_03FF;

  // Kinds of posted write
  localparam int KIND_APPLY         = 0;
  localparam int KIND_COMMIT        = 1;
  localparam int KIND_COMMIT_SEARCH = 2;
  localparam int KINDS              = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        hclk          = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        hresetn       = 1'b0;
  logic        bin_valid     = 1'b0;
  logic        bin_start     = 1'b0;
  logic [79:0] bin_data      = '0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;
  logic        phase_valid;
  logic [15:0] phase_x;
  logic [15:0] phase_y;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Single slave
  assign ahb_hready = ahb_hreadyout;

  capers_cdr dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk edges fall on even and hclk edges on odd picoseconds, so no edge
  // of one clock meets an edge of the other. Every input changes at a falling
  // edge, away from the edges that sample it.
  bit     align_pending   = 1'b0;
  longint align_target_ps = 0;

  function automatic longint stretch_ps(input longint target_ps);
    longint gap;

    gap = (target_ps - (longint'($time) + CORE_HALF_PS)) % (2 * CORE_HALF_PS);
    return gap < 0 ? gap + 2 * CORE_HALF_PS : gap;
  endfunction

  // The phase is set by holding core_clk low for up to one period once.
  initial begin : core_clock
    forever begin
      #(CORE_HALF_PS) core_clk = 1'b1;
      #(CORE_HALF_PS) core_clk = 1'b0;
      if (align_pending) begin
        #(stretch_ps(align_target_ps));
        align_pending = 1'b0;
      end
    end
  end

  initial begin : bus_clock
    #(HCLK_START_PS);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_PS) hclk = 1'b0;
      #(HCLK_HALF_PS);
    end
  end

  // rising edge n of hclk, counted from 1
  function automatic longint hclk_edge_ps(input longint n);
    return HCLK_START_PS + (n - 1) * 2 * HCLK_HALF_PS;
  endfunction

  task automatic align_core_clock(input longint target_ps);
    align_target_ps = target_ps;
    align_pending   = 1'b1;
  endtask

  // ==========================================================================
  // Bin stream
  // ==========================================================================

  // Blocks of 64 pairs back to back, each opened by bin_start, from the start
  // of the stream until it is stopped. The data stay 0.
  bit     stream_on  = 1'b0;
  longint pairs_sent = 0;
  int     stream_bin = 0;

  always @(negedge core_clk) begin
    if (stream_on) begin
      bin_valid  = 1'b1;
      bin_start  = stream_bin == 0;
      stream_bin = (stream_bin + 1) % 64;
      pairs_sent++;
    end else begin
      bin_valid  = 1'b0;
      bin_start  = 1'b0;
      stream_bin = 0;
    end
  end

  task automatic start_stream();
    pairs_sent = 0;
    stream_on  = 1'b1;
  endtask

  // ==========================================================================
  // Core reset as seen on hclk
  // ==========================================================================

  // E0 and R0 of hclk are taken from the port as every rising edge samples
  // it, independently of the design's synchronizer.
  longint hclk_edge      = 0;
  longint e0_edge        = NONE;
  longint r0_edge        = NONE;
  int     hclk_low_edges = 0;

  always @(posedge hclk) begin
    hclk_edge++;
    if (!core_rst_n) begin
      hclk_low_edges++;
      if (e0_edge == NONE) e0_edge = hclk_edge;
    end else if (e0_edge != NONE && r0_edge == NONE) begin
      r0_edge = hclk_edge;
    end
  end

  task automatic clear_reset_edges();
    e0_edge        = NONE;
    r0_edge        = NONE;
    hclk_low_edges = 0;
  endtask

  // A minimum core reset: 12 core_clk cycles, which at 888 ps always take in
  // 4 or 5 hclk edges. It falls at the first falling edge of core_clk that
  // comes fall_ps after edge after_edge of hclk, before the next hclk edge,
  // so E0 of hclk is after_edge + 1.
  int core_low_edges = 0;

  task automatic core_reset_pulse(input longint after_edge, input longint fall_ps);
    longint start_ps;

    start_ps = hclk_edge_ps(after_edge) + fall_ps;
    if (start_ps > longint'($time)) #(start_ps - longint'($time));
    stream_on = 1'b0;
    @(negedge core_clk);
    core_rst_n     = 1'b0;
    core_low_edges = 0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge core_clk);
      core_low_edges++;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    failures = 0;
  string try_name = "start-up";

  function automatic void fail(input string reason);
    failures++;
    $error("post reset: FAIL %s: %s (hclk edge %0d, %0d ps)", try_name, reason, hclk_edge, $time);
  endfunction

  initial begin : watchdog
    #(TIME_LIMIT_PS);
    $fatal(1, "post reset: FAIL, no end after %0d ps", TIME_LIMIT_PS);
  end

  // ==========================================================================
  // Pipelined AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    longint      addr_edge;
    longint      done_edge;
    int          waits;
    bit          error;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t transfers [$];

  function automatic void add_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    transfer_t transfer;

    transfer.write     = write;
    transfer.addr      = addr;
    transfer.wdata     = wdata;
    transfer.addr_edge = NONE;
    transfer.done_edge = NONE;
    transfer.waits     = 0;
    transfer.error     = 1'b0;
    transfer.rdata     = '0;
    transfers.push_back(transfer);
  endfunction

  // Runs the transfers of the list back to back, each address phase in the
  // data phase of the one before. The bus is driven at falling edges of hclk,
  // and the slave's outputs read there are those that the next rising edge
  // samples.
  task automatic run_transfers();
    int          next          = 0;
    int          address       = -1;
    int          data          = -1;
    bit          ready         = 1'b1;
    bit          error_started = 1'b0;
    logic        readyout;
    logic        resp;
    logic [31:0] rdata;

    forever begin
      @(negedge hclk);

      // Address taken at the last edge
      if (ready) begin
        data = address;
        if (data >= 0) begin
          transfers[data].addr_edge = hclk_edge;
          ahb_hwdata = transfers[data].write ? transfers[data].wdata : 32'd0;
        end
        if (next < transfers.size()) begin
          ahb_hsel   = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr  = transfers[next].addr;
          ahb_hwrite = transfers[next].write;
          ahb_hsize  = 3'd2;
          address    = next;
          next++;
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          address    = -1;
        end
      end

      // Response at the next edge
      readyout = ahb_hreadyout;
      resp     = ahb_hresp;
      rdata    = ahb_hrdata;
      if ($isunknown({readyout, resp})) begin
        $fatal(1, "post reset: FAIL %s: ahb_hreadyout %b, ahb_hresp %b (hclk edge %0d)",
               try_name, readyout, resp, hclk_edge);
      end
      if (data < 0) begin
        if (!readyout || resp) fail("wait state or ERROR outside a data phase");
      end else if (!readyout && !resp) begin
        if (error_started) fail("wait state inside an ERROR response");
        transfers[data].waits++;
        if (transfers[data].waits > WAIT_LIMIT) begin
          $fatal(1, "post reset: FAIL %s: more than %0d wait states at 0x%03h",
                 try_name, WAIT_LIMIT, transfers[data].addr);
        end
      end else if (!readyout) begin
        if (error_started) fail("ERROR response longer than two cycles");
        error_started = 1'b1;
      end else begin
        if (resp && !error_started) fail("ERROR response of one cycle, without its first");
        if (!resp && error_started) fail("ERROR response cut off after its first cycle");
        error_started             = 1'b0;
        transfers[data].error     = resp;
        transfers[data].rdata     = rdata;
        transfers[data].done_edge = hclk_edge + 1;
        if (!transfers[data].write && !resp && $isunknown(rdata)) fail("read data unknown");
      end
      ready = readyout;
      if (readyout && address < 0) break;
    end
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] value);
    transfers.delete();
    add_transfer(1'b0, addr, 32'd0);
    run_transfers();
    if (transfers[0].error) fail($sformatf("read of 0x%03h got ERROR", addr));
    value = transfers[0].rdata;
  endtask

  task automatic write_words_okay(input string what);
    run_transfers();
    foreach (transfers[i]) begin
      if (transfers[i].error) fail($sformatf("%s: write of 0x%03h got ERROR", what, transfers[i].addr));
    end
  endtask

  // Reads STATUS until the bits of mask are clear.
  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] value;

    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_word(ADDR_STATUS, value);
      if ((value & mask) == 0) return;
    end
    fail($sformatf("STATUS still reads %08h %s, after %0d reads", value, what, POLL_LIMIT));
  endtask

  function automatic logic [11:0] phasor_addr(input int bin, input int hypothesis);
    return ADDR_PHASOR + 12'(32 * bin + 4 * hypothesis);
  endfunction

  function automatic logic [31:0] phasor_word(input int n);
    return {6'd0, 10'(3 * n + 1), 6'd0, 10'(5 * n + 2)};
  endfunction

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_APPLY:  return "APPLY";
      KIND_COMMIT: return "hypothesis 7";
      default:     return "hypothesis 7 behind a search";
    endcase
  endfunction

  // ==========================================================================
  // One try
  // ==========================================================================

  // Two back-to-back APPLY or hypothesis 7 writes, the second sampled at
  // edge A while the first's set or commit is in flight, then a STATUS read.
  // With delay 0 to 7, core_rst_n falls delay hclk cycles after A. delay -1
  // runs the writes without a core reset.
  int    tries          = 0;
  int    spans_inside   = 0;
  int    spans_outside  = 0;
  int    reference_wait = 0;
  string outcomes       = "";

  task automatic run_try(input int kind, input int delay, input longint phase_ps, input longint fall_ps);
    longint      planned;
    longint      wait_end;
    longint      status_edge;
    logic [11:0] post_addr;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [31:0] value;
    logic [31:0] expected;
    transfer_t   first;
    transfer_t   second;
    transfer_t   status;
    bit          in_span;
    bit          in_reset;
    int          bin;

    tries++;
    bin      = tries % 64;
    try_name = $sformatf("%s, phase %0d ps, fall %0d ps, %s", kind_name(kind), phase_ps, fall_ps,
                         delay < 0 ? "no core reset" : $sformatf("core reset %0d hclk cycles after A", delay));

    // Set-up and window
    wait_status_clear(STATUS_STATE, "before the try");
    transfers.delete();
    add_transfer(1'b1, ADDR_CONTROL, kind == KIND_COMMIT_SEARCH ? CONTROL_ENABLE : 32'd0);
    add_transfer(1'b1, ADDR_WINDOW, WINDOW_BLOCKS);
    add_transfer(1'b1, ADDR_APPLY, 32'd1);
    write_words_okay("set-up");
    wait_status_clear(STATUS_BUSY, "after the set-up APPLY");
    start_stream();
    if (kind == KIND_COMMIT_SEARCH) begin
      while (pairs_sent < 64 * WINDOW_BLOCKS + SEARCH_LEAD_PAIRS) @(negedge hclk);
    end else begin
      repeat (STREAM_LEAD_HCLKS) @(negedge hclk);
    end

    // Two posted writes and a STATUS read
    post_addr   = kind == KIND_APPLY ? ADDR_APPLY : phasor_addr(bin, 7);
    first_word  = phasor_word(2 * tries);
    second_word = phasor_word(2 * tries + 1);
    transfers.delete();
    add_transfer(1'b1, post_addr, first_word);
    add_transfer(1'b1, post_addr, second_word);
    add_transfer(1'b0, ADDR_STATUS, 32'd0);
    @(negedge hclk);
    planned = hclk_edge + 3;
    align_core_clock(hclk_edge_ps(planned) + phase_ps);
    clear_reset_edges();
    fork
      run_transfers();
      begin
        if (delay >= 0) core_reset_pulse(planned + delay, fall_ps);
      end
    join
    if (delay >= 0) begin
      while (r0_edge == NONE) @(negedge hclk);
    end
    first  = transfers[0];
    second = transfers[1];
    status = transfers[2];

    // Writes as planned
    if (first.addr_edge != planned - 1 || first.waits != 0 || first.error) begin
      fail($sformatf("first write at hclk edge %0d ended %s after %0d wait states, expected OKAY at once at edge %0d",
                     first.addr_edge, first.error ? "ERROR" : "OKAY", first.waits, planned - 1));
    end
    if (second.addr_edge != planned) fail($sformatf("second write sampled at hclk edge %0d, not at A", second.addr_edge));
    if (second.waits == 0) fail("second write did not wait");
    if (delay >= 0) begin
      if (e0_edge != planned + delay + 1) fail($sformatf("E0 of hclk at edge %0d, planned %0d", e0_edge, planned + delay + 1));
      if (core_low_edges != CORE_RESET_CYCLES || hclk_low_edges < CORE_RESET_HCLKS) begin
        fail($sformatf("core reset of %0d core_clk and %0d hclk cycles, not the minimum", core_low_edges, hclk_low_edges));
      end
    end

    // Response of the second write
    wait_end = second.addr_edge + second.waits;
    in_span  = delay >= 0 && wait_end >= e0_edge + 2 && wait_end <= r0_edge + 1;
    if (delay >= 0 && wait_end > e0_edge + 3) begin
      fail($sformatf("second write still waited after E0 + 3, its wait ending at E0 + %0d", wait_end - e0_edge));
    end
    if (second.error != in_span) begin
      fail($sformatf("second write ended %s, expected %s, its wait ending at %s",
                     second.error ? "ERROR" : "OKAY", in_span ? "ERROR" : "OKAY",
                     delay < 0 ? "no core reset" : $sformatf("E0 + (%0d), core reset over hclk edges E0 to E0 + %0d",
                                                             wait_end - e0_edge, r0_edge - 1 - e0_edge)));
    end
    if (delay >= 0) begin
      if (in_span) spans_inside++;
      else spans_outside++;
      outcomes = {outcomes, $sformatf(" %s%0d", second.error ? "E" : "O", wait_end - e0_edge)};
    end else begin
      reference_wait = second.waits;
    end
    if (delay < 0 && kind == KIND_COMMIT_SEARCH && second.waits < SEARCH_WAIT_MIN) begin
      fail($sformatf("second write waited %0d cycles, so the first commit did not wait for a search", second.waits));
    end

    // STATUS read right after
    status_edge = status.addr_edge;
    in_reset    = delay >= 0 && status_edge >= e0_edge + 2 && status_edge <= r0_edge + 1;
    if (status.error) fail("STATUS read got ERROR");
    if (status.rdata[0] != in_reset) begin
      fail($sformatf("STATUS sampled at %s read %08h, CORE_RESET expected %0d",
                     delay < 0 ? $sformatf("hclk edge %0d", status_edge) : $sformatf("E0 + %0d", status_edge - e0_edge),
                     status.rdata, in_reset));
    end
    if (delay >= 0 && status_edge > e0_edge + 2 && status.rdata[0] && (status.rdata & STATUS_BUSY) != 0) begin
      fail($sformatf("STATUS sampled at E0 + %0d read %08h, busy together with CORE_RESET after E0 + 2",
                     status_edge - e0_edge, status.rdata));
    end

    // After the core reset
    if (delay >= 0) begin
      while (hclk_edge <= r0_edge) @(negedge hclk);
      read_word(ADDR_STATUS, value);
      if ((value & STATUS_STATE) != 0) fail($sformatf("STATUS reads %08h after R0 + 1, a post left busy", value));
    end else begin
      wait_status_clear(STATUS_STATE, "after the second write");
    end
    if (kind != KIND_APPLY) begin
      expected = (second.error ? first_word : second_word) & PHASOR_BITS;
      read_word(phasor_addr(0, 7), value);
      if (value != expected) begin
        fail($sformatf("slot 7 reads %08h after the second write's %s, expected %08h",
                       value, second.error ? "ERROR" : "OKAY", expected));
      end
    end

    // Both crossings again
    stream_on = 1'b0;
    transfers.delete();
    add_transfer(1'b1, ADDR_APPLY, 32'd1);
    add_transfer(1'b1, phasor_addr(bin, 7), phasor_word(0));
    write_words_okay("further writes");
    wait_status_clear(STATUS_BUSY, "after a further APPLY and hypothesis 7 write");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    // Both resets at their minimum lengths
    fork
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_status_clear(STATUS_STATE, "after start-up");

    // All 64 phasor words before any set with ENABLE
    transfers.delete();
    for (int bin = 0; bin < 64; bin++) add_transfer(1'b1, phasor_addr(bin, 7), 32'd0);
    write_words_okay("phasor load");
    wait_status_clear(STATUS_BUSY, "after the phasor load");

    // Tries
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int fall = 0; fall < FALLS; fall++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          outcomes = "";
          for (int delay = -1; delay < RESET_DELAYS; delay++) run_try(kind, delay, PHASE_PS[phase], FALL_PS[fall]);
          $display("post reset: %s phase %3d ps, fall %4d ps, %2d wait states without a core reset, by delay 0 to %0d:%s",
                   padded(kind_name(kind), 29), PHASE_PS[phase], FALL_PS[fall], reference_wait, RESET_DELAYS - 1,
                   outcomes);
        end
      end
    end

    // Summary
    try_name = "summary";
    if (spans_inside == 0) fail("no wait ended inside a core reset");
    if (spans_outside == 0) fail("no wait ended outside a core reset");
    $display("post reset: %0d tries, %0d waits ended inside a core reset and %0d outside (E: ERROR, O: OKAY, then the wait's end less E0)",
             tries, spans_inside, spans_outside);
    if (failures != 0) $fatal(1, "post reset: FAIL, %0d failed checks", failures);
    $display("post reset: PASS");
    $finish;
  end

endmodule
