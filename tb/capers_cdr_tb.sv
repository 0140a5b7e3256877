// ============================================================================
// capers_cdr_tb.sv : self-checking top-level testbench of Capers-CDR
// ============================================================================

module capers_cdr_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_WINDOW        = 12'h008;
  localparam logic [11:0] REG_TIMING_GAIN   = 12'h00C;
  localparam logic [11:0] REG_POL_GAIN      = 12'h010;
  localparam logic [11:0] REG_ANGLE         = 12'h014;
  localparam logic [11:0] REG_APPLY         = 12'h018;
  localparam logic [11:0] REG_DELTA0        = 12'h020;
  localparam logic [11:0] REG_STATUS        = 12'h040;
  localparam logic [11:0] REG_ERRORS        = 12'h044;
  localparam logic [11:0] REG_PHASE         = 12'h048;
  localparam logic [11:0] REG_WINDOWS       = 12'h04C;
  localparam logic [11:0] REG_TONE          = 12'h050;
  localparam logic [11:0] REG_TONE_POWER_LO = 12'h054;
  localparam logic [11:0] REG_TONE_POWER_HI = 12'h058;
  localparam logic [11:0] REG_POL_ANGLE     = 12'h05C;
  localparam logic [11:0] REG_APPLIED       = 12'h060;
  localparam logic [11:0] PHASOR_BASE       = 12'h800;

  localparam logic [31:0] CTRL_ENABLE        = 32'h01;
  localparam logic [31:0] CTRL_POL_EN        = 32'h04;
  localparam logic [31:0] CTRL_ANGLE_LOAD    = 32'h08;
  localparam logic [31:0] CTRL_DGD_EN        = 32'h10;

  localparam logic [31:0] STATUS_CORE_RESET  = 32'h1;
  localparam logic [31:0] STATUS_APPLY_BUSY  = 32'h2;
  localparam logic [31:0] STATUS_COMMIT_BUSY = 32'h4;
  localparam logic [31:0] STATUS_SNAPSHOT    = 32'h8;
  localparam logic [31:0] STATUS_BUSY        = STATUS_APPLY_BUSY | STATUS_COMMIT_BUSY;

  localparam logic [31:0] ERR_FRAMING        = 32'h1;
  localparam logic [31:0] ERR_SEARCH_SAT     = 32'h4;
  localparam logic [31:0] PHASOR_MASK        = 32'h03FF_03FF;
  localparam logic [15:0] ID_CODE            = 16'hCD01;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam longint CORE_RESET_MIN_CORE = 12;
  localparam longint CORE_RESET_MIN_HCLK = 4;
  localparam longint HCLK_RESET_MIN      = 3;
  localparam longint BUSY_POLL_LIMIT     = 200;
  localparam int     SNAPSHOT_WAIT_HCLK  = 16;
  localparam longint NEVER               = 64'sh3FFF_FFFF_FFFF_FFFF;

  // The bin 0 marker phasor, 0.586 - 0.293j, is the only nonzero phasor of
  // the directed tests, so the slot that holds it is the expected h*.
  localparam int          MARK_RE   = 300;
  localparam int          MARK_IM   = -150;
  localparam logic [31:0] MARK_WORD = {6'd0, 10'h36A, 6'd0, 10'h12C};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        hclk       = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn    = 1'b0;
  logic        bin_valid  = 1'b0;
  logic        bin_start  = 1'b0;
  logic [79:0] bin_data   = '0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  wire         phase_valid;
  wire  [15:0] phase_x;
  wire  [15:0] phase_y;
  wire  [15:0] scan_out;
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // single slave: the bus is ready when this slave is
  assign ahb_hready = ahb_hreadyout;

  capers_cdr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bin_valid     (bin_valid),
    .bin_start     (bin_start),
    .bin_data      (bin_data),
    .phase_valid   (phase_valid),
    .phase_x       (phase_x),
    .phase_y       (phase_y),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  cdr_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Times are kept in whole picoseconds. core_clk edges fall on even and
  // hclk edges on odd picoseconds, so no edge of one clock ever coincides
  // with an edge of the other and every sample in the bench is race-free.
  longint core_half_ps   = 444;
  longint core_period_ps = 888;
  longint hclk_half_ps   = 1250;
  longint hclk_offset_ps = 313;

  task automatic run_core_clock();
    forever begin
      #(core_half_ps);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_hclk();
    #(hclk_offset_ps);
    forever begin
      hclk = 1'b1;
      #(hclk_half_ps);
      hclk = 1'b0;
      #(hclk_half_ps);
    end
  endtask

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // rising edge n of hclk, counted from 1
  function automatic longint hclk_edge_ps(input longint n);
    return hclk_offset_ps + (n - 1) * 2 * hclk_half_ps;
  endfunction

  // rising edge n of core_clk, counted from 1
  function automatic longint core_edge_ps(input longint n);
    return (2 * n - 1) * core_half_ps;
  endfunction

  task automatic wait_until_ps(input longint t);
    if (t > now_ps()) #(t - now_ps());
  endtask

  // ==========================================================================
  // Edge counts, cycle numbers and reset edges
  // ==========================================================================

  longint core_pos = 0;
  longint cycle0   = NEVER;

  always @(posedge core_clk) begin
    core_pos <= core_pos + 1;
  end

  function automatic longint hclk_pos();
    return u_ahb.edge_count;
  endfunction

  // At a falling edge, the cycle whose rising edge samples what is driven now
  // (and whose outputs are visible now).
  function automatic longint cycle_now();
    return core_pos + 1 - cycle0;
  endfunction

  // E0 and R0 of the last pulse of each reset, as edge numbers: core_rst_n
  // on core_clk and on hclk, and hresetn on hclk. The lag is the number of
  // synchronizer stages that the pulse passed, 2, or 0 when test_mode
  // bypassed them at its assertion.
  longint core_e0   = 1;
  longint core_r0   = NEVER;
  longint coreh_e0  = 1;
  longint coreh_r0  = NEVER;
  longint hrst_e0   = 1;
  longint hrst_r0   = NEVER;
  longint core_lag  = 2;
  longint hrst_lag  = 2;

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_e0    = core_pos + 1;
    coreh_e0   = hclk_pos() + 1;
    core_r0    = NEVER;
    coreh_r0   = NEVER;
    core_lag   = test_mode ? 0 : 2;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_r0    = core_pos + 1;
    coreh_r0   = hclk_pos() + 1;
  endtask

  task automatic hclk_reset_assert();
    hresetn  = 1'b0;
    hrst_e0  = hclk_pos() + 1;
    hrst_r0  = NEVER;
    hrst_lag = test_mode ? 0 : 2;
  endtask

  task automatic hclk_reset_release();
    hresetn = 1'b1;
    hrst_r0 = hclk_pos() + 1;
  endtask

  // Releases core_rst_n at the first falling edge of core_clk at which the
  // specification's minimum length holds on both clocks.
  task automatic core_reset_release_min();
    forever begin
      @(negedge core_clk);
      if (core_pos + 1 - core_e0 >= CORE_RESET_MIN_CORE &&
          hclk_pos() + 1 - coreh_e0 >= CORE_RESET_MIN_HCLK) break;
    end
    core_reset_release();
  endtask

  // Expected R0 of a minimum-length core reset asserted at the falling edge
  // before cycle e0, from both counts and the clocks' edge times alone. It
  // checks core_reset_release_min, so it shares none of its counters.
  function automatic longint core_reset_min_r0(input longint e0);
    longint asserted_ps;
    longint first_hclk;
    longint r0;
    asserted_ps = core_edge_ps(cycle0 + e0) - core_half_ps;
    first_hclk  = 1;
    while (hclk_edge_ps(first_hclk) < asserted_ps) first_hclk++;
    r0 = e0 + CORE_RESET_MIN_CORE;
    while (hclk_edge_ps(first_hclk + CORE_RESET_MIN_HCLK - 1) > core_edge_ps(cycle0 + r0) - core_half_ps) r0++;
    return r0;
  endfunction

  task automatic core_reset_release_after(input longint n);
    while (core_pos + 1 - core_e0 < n) @(negedge core_clk);
    core_reset_release();
  endtask

  task automatic hclk_reset_release_after(input longint n);
    while (hclk_pos() + 1 - hrst_e0 < n) @(negedge hclk);
    hclk_reset_release();
  endtask

  task automatic hclk_reset_pulse(input longint n);
    @(negedge hclk);
    hclk_reset_assert();
    hclk_reset_release_after(n);
  endtask

  // Waits until pairs are taken and APPLY and commits are served again.
  task automatic wait_core_ready();
    while (core_pos < core_r0 + 1) @(negedge core_clk);
    while (hclk_pos() < coreh_r0 + 1) @(negedge hclk);
  endtask

  // Waits until an address phase is served without a wait state again.
  task automatic wait_hclk_ready();
    while (hclk_pos() < hrst_r0 + 1) @(negedge hclk);
  endtask

  // ==========================================================================
  // Failure, random numbers
  // ==========================================================================

  string  test_name   = "";
  longint watchdog_ps = 150_000_000;

  function automatic void fail(input string reason);
    if (cycle0 == NEVER) begin
      $display("BENCH FAIL: %s: %s (before cycle 0, hclk edge %0d, %0d ps)",
               test_name, reason, hclk_pos() + 1, $time);
    end else begin
      $display("BENCH FAIL: %s: %s (core cycle %0d, hclk edge %0d, %0d ps)",
               test_name, reason, cycle_now(), hclk_pos() + 1, $time);
    end
    $fatal(1, "testbench check failed");
  endfunction

  bit verbose = 1'b0;

  function automatic void note(input string text);
    if (verbose) $display("note: cycle %0d, hclk edge %0d: %s", cycle0 == NEVER ? 0 : cycle_now(),
                          hclk_pos() + 1, text);
  endfunction

  int unsigned rng_state = 32'h1D87_2B41;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic [79:0] rand80();
    logic [95:0] r;
    r = {rand32(), rand32(), rand32()};
    return r[79:0];
  endfunction

  // ==========================================================================
  // Bin stream
  // ==========================================================================

  // A run of pairs from cycle t: one pair, or whole blocks (count a
  // multiple of 64) with bin_start on every 64th pair. last marks the final
  // pair of the run as the end of a window.
  typedef struct {
    longint      t;
    longint      count;
    bit          start;
    bit          blocks;
    logic [79:0] data;
    bit          last;
  } pairs_t;

  pairs_t bin_q[$];
  longint bin_index        = 0;
  longint last_pair_q[$];
  longint pairs_driven     = 0;
  longint first_pair_cycle = -1;
  longint last_pair_cycle  = -1;

  always @(negedge core_clk) begin : bin_driver
    longint t;
    t = cycle_now();
    if (bin_q.size() != 0 && bin_q[0].t + bin_index < t) begin
      fail($sformatf("bin pair of cycle %0d was scheduled too late", bin_q[0].t + bin_index));
    end
    if (bin_q.size() != 0 && bin_q[0].t + bin_index == t) begin
      bin_valid = 1'b1;
      bin_start = bin_q[0].blocks ? bin_index % 64 == 0 : bin_q[0].start;
      bin_data  = bin_q[0].data;
      if (first_pair_cycle < 0) first_pair_cycle = t;
      last_pair_cycle = t;
      pairs_driven++;
      bin_index++;
      if (bin_index == bin_q[0].count) begin
        if (bin_q[0].last) last_pair_q.push_back(t);
        void'(bin_q.pop_front());
        bin_index = 0;
      end
    end else begin
      bin_valid = 1'b0;
      bin_start = rand32() % 2 == 1;
      bin_data  = rand80();
    end
  end

  function automatic void sched_run(input longint t, input longint count, input bit start,
                                    input bit blocks, input logic [79:0] data, input bit last);
    pairs_t p;
    longint tail;
    if (t <= cycle_now()) fail($sformatf("pair for cycle %0d scheduled in the past", t));
    if (bin_q.size() != 0) begin
      tail = bin_q[bin_q.size() - 1].t + bin_q[bin_q.size() - 1].count - 1;
      if (tail >= t) fail($sformatf("pair for cycle %0d scheduled out of order", t));
    end
    p.t      = t;
    p.count  = count;
    p.start  = start;
    p.blocks = blocks;
    p.data   = data;
    p.last   = last;
    bin_q.push_back(p);
  endfunction

  function automatic void sched_pair(input longint t, input bit start, input logic [79:0] data,
                                     input bit last = 1'b0);
    sched_run(t, 1, start, 1'b0, data, last);
  endfunction

  // All four samples of the pair are amp + 0j. With negative_high set the
  // samples of bin k + N/2 are -amp + 0j, so every Godard product is
  // negative.
  bit negative_high = 1'b0;

  function automatic logic [79:0] pair_word(input int amp);
    logic [19:0] sample;
    logic [19:0] upper;
    sample = {10'd0, 10'(amp)};
    upper  = negative_high ? {10'd0, 10'(-amp)} : sample;
    return {upper, sample, upper, sample};
  endfunction

  // blocks of amp from cycle t, the last pair ending a window; returns the
  // cycle of that pair
  function automatic longint sched_window(input longint t, input int blocks, input int amp);
    sched_run(t, 64 * blocks, 1'b1, 1'b1, pair_word(amp), 1'b1);
    return t + 64 * blocks - 1;
  endfunction

  function automatic longint sched_block(input longint t, input int amp);
    sched_run(t, 64, 1'b1, 1'b1, pair_word(amp), 1'b0);
    return t + 63;
  endfunction

  // a list of the integers from low to high, for loops that must not be
  // unrolled when the bench is compiled
  function automatic void span(ref int list[$], input int low, input int high);
    list.delete();
    for (int i = low; i <= high; i++) list.push_back(i);
  endfunction

  // ==========================================================================
  // Phase output monitor
  // ==========================================================================

  typedef struct {
    longint      t;
    logic [15:0] x;
    logic [15:0] y;
  } phase_t;

  // Set from a scan shift until a functional reset has acted again. The
  // outputs are not specified in between (the chains shift in a netlist),
  // so the monitors check nothing then.
  bit          core_unspecified = 1'b0;
  bit          hclk_unspecified = 1'b0;

  phase_t      phase_log[$];
  phase_t      exp_phase_q[$];
  bit          case_mode        = 1'b0;
  longint      phase_count      = 0;
  longint      max_latency      = -1;
  bit          core_reset_acted = 1'b0;
  logic [31:0] last_words       = '0;

  always @(negedge core_clk) begin : phase_monitor
    longint n;
    longint latest;
    phase_t p;
    phase_t e;
    n = core_pos + 1;
    if (n >= core_e0 + 1 + core_lag) core_reset_acted = 1'b1;
    if (core_reset_acted && !core_unspecified) begin
      if ($isunknown({phase_valid, phase_x, phase_y})) fail("phase outputs unknown after reset");
      if (n >= core_e0 + 1 + core_lag && n <= core_r0 + core_lag) begin
        if (phase_valid !== 1'b0) fail("phase_valid high while the core is in reset");
        if (phase_x !== 16'd0 || phase_y !== 16'd0) fail("phase words not 0 in core reset");
      end
      if (phase_valid === 1'b1) begin
        p.t = n - cycle0;
        p.x = phase_x;
        p.y = phase_y;
        phase_count++;

        // A window lasts longer than the latency bound, so the phase word
        // belongs to the last marked window before it. Older marks are
        // windows whose search a core reset cut off.
        latest = -1;
        while (last_pair_q.size() != 0 && last_pair_q[0] < p.t) latest = last_pair_q.pop_front();
        if (latest >= 0) begin
          if (p.t - latest > latency_bound()) begin
            fail($sformatf("loop latency %0d cycles after the pair of cycle %0d, the bound is %0d",
                           p.t - latest, latest, latency_bound()));
          end
          if (p.t - latest > max_latency) max_latency = p.t - latest;
        end
        if (case_mode) begin
          if (exp_phase_q.size() == 0) fail($sformatf("phase_valid number %0d is not expected", phase_count));
          e = exp_phase_q.pop_front();
          if (p.x !== e.x || p.y !== e.y) begin
            fail($sformatf("phase word %0d is x %04h y %04h, expected x %04h y %04h",
                           phase_count, p.x, p.y, e.x, e.y));
          end
        end else begin
          phase_log.push_back(p);
        end
      end else if ({phase_x, phase_y} !== last_words && n != core_e0 + 1 + core_lag) begin
        fail("phase words changed without phase_valid");
      end
    end
    last_words = {phase_x, phase_y};
  end

  // ==========================================================================
  // AHB monitor
  // ==========================================================================

  bit hclk_reset_acted = 1'b0;

  always @(negedge hclk) begin : ahb_monitor
    longint m;
    m = hclk_pos() + 1;
    if (m >= hrst_e0 + 1 + hrst_lag) hclk_reset_acted = 1'b1;
    if (hclk_reset_acted && !hclk_unspecified) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("hreadyout or hresp unknown after reset");
      if (m >= hrst_e0 + 1 + hrst_lag && m <= hrst_r0 - 1 + hrst_lag && !u_ahb.in_data_phase(m)) begin
        if (ahb_hreadyout !== 1'b1) fail("hreadyout low in hresetn with no transfer held");
      end
    end
  end

  // ==========================================================================
  // hresetn release beside other activity
  // ==========================================================================

  // A test that releases both resets, each at its own minimum, or runs an
  // access while hresetn is held, posts the release of hresetn here. With
  // mark set the release first waits until the reset has acted and ends the
  // unspecified span of a scan shift.
  int     hrelease_posted = 0;
  int     hrelease_done   = 0;
  longint hrelease_length = 0;
  bit     hrelease_mark   = 1'b0;
  event   hrelease_finished;

  initial begin : hclk_release_server
    forever begin
      wait (hrelease_posted != hrelease_done);
      if (hrelease_mark) begin
        while (hclk_pos() + 1 < hrst_e0 + 1 + hrst_lag) @(negedge hclk);
        hclk_unspecified = 1'b0;
      end
      hclk_reset_release_after(hrelease_length);
      hrelease_done = hrelease_posted;
      -> hrelease_finished;
    end
  end

  function automatic void post_hclk_release(input longint n, input bit mark = 1'b0);
    if (hrelease_posted != hrelease_done) fail("two hresetn releases asked for at once");
    hrelease_length = n;
    hrelease_mark   = mark;
    hrelease_posted++;
  endfunction

  task automatic wait_hclk_release();
    while (hrelease_posted != hrelease_done) @(hrelease_finished);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  typedef struct {
    longint      addr_edge;
    longint      done_edge;
    int          waits;
    bit          error;
    logic [31:0] rdata;
  } xfer_t;

  // Every access goes through one process, which also checks it, so that
  // the transfer and its checks are built once and not copied into each of
  // the many places that ask for one. A test that needs an access beside
  // other activity posts it, goes on, and collects the result by its ticket.
  typedef enum int {
    ACCESS_PLAIN,
    ACCESS_WRITE,
    ACCESS_READ
  } access_t;

  typedef struct {
    access_t     kind;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [2:0]  size;
    longint      start;
    bit          error;
    string       what;
  } request_t;

  request_t    access_q[$];
  xfer_t       access_result [int];
  int          access_posted = 0;
  int          access_served = 0;
  event        access_finished;

  function automatic string resp_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // ACCESS_WRITE checks the response. ACCESS_READ checks for OKAY with no
  // wait state and compares the data under the mask.
  initial begin : ahb_server
    xfer_t    x;
    request_t r;
    forever begin
      wait (access_q.size() != 0);
      r = access_q[0];
      u_ahb.transfer(r.write, r.addr, r.data, r.size, r.start,
                     x.addr_edge, x.done_edge, x.waits, x.error, x.rdata);
      if (r.kind == ACCESS_WRITE && x.error != r.error) begin
        fail($sformatf("write of %08h to 0x%03h%s got %s, expected %s", r.data, r.addr,
                       r.what, resp_name(x.error), resp_name(r.error)));
      end
      if (r.kind == ACCESS_READ) begin
        if (x.error) fail($sformatf("read of 0x%03h%s got ERROR", r.addr, r.what));
        if (x.waits != 0) begin
          fail($sformatf("read of 0x%03h%s took %0d wait states", r.addr, r.what, x.waits));
        end
        if ((x.rdata & r.mask) !== (r.data & r.mask)) begin
          fail($sformatf("read of 0x%03h%s gave %08h, expected %08h under mask %08h",
                         r.addr, r.what, x.rdata, r.data, r.mask));
        end
      end
      access_result[access_served] = x;
      void'(access_q.pop_front());
      access_served++;
      -> access_finished;
    end
  end

  function automatic int post_access(input access_t kind, input bit write, input logic [11:0] addr,
                                     input logic [31:0] data, input logic [31:0] mask,
                                     input logic [2:0] size, input longint start_edge,
                                     input bit expect_error, input string what);
    request_t r;
    r.kind  = kind;
    r.write = write;
    r.addr  = addr;
    r.data  = data;
    r.mask  = mask;
    r.size  = size;
    r.start = start_edge;
    r.error = expect_error;
    r.what  = what;
    access_q.push_back(r);
    access_posted++;
    return access_posted - 1;
  endfunction

  task automatic collect(input int ticket, output xfer_t x);
    while (access_served <= ticket) @(access_finished);
    if (!access_result.exists(ticket)) fail($sformatf("access %0d collected twice", ticket));
    x = access_result[ticket];
    access_result.delete(ticket);
  endtask

  task automatic access(input access_t kind, input bit write, input logic [11:0] addr,
                        input logic [31:0] data, input logic [31:0] mask, input logic [2:0] size,
                        input longint start_edge, input bit expect_error, input string what,
                        output xfer_t x);
    if (access_posted != access_served) fail("two accesses asked for at once");
    collect(post_access(kind, write, addr, data, mask, size, start_edge, expect_error, what), x);
  endtask

  // a plain transfer beside other activity, checked by the caller
  function automatic int post_xfer(input bit write, input logic [11:0] addr,
                                   input logic [31:0] wdata, input logic [2:0] size,
                                   input longint start_edge);
    return post_access(ACCESS_PLAIN, write, addr, wdata, '0, size, start_edge, 1'b0, "");
  endfunction

  task automatic xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                      input logic [2:0] size, input longint start_edge, output xfer_t x);
    access(ACCESS_PLAIN, write, addr, wdata, '0, size, start_edge, 1'b0, "", x);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    xfer_t x;
    access(ACCESS_WRITE, 1'b1, addr, data, '0, 3'd2, 0, expect_error, "", x);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    xfer_t x;
    access(ACCESS_READ, 1'b0, addr, '0, '0, 3'd2, 0, 1'b0, "", x);
    data = x.rdata;
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    xfer_t x;
    access(ACCESS_READ, 1'b0, addr, value, mask, 3'd2, 0, 1'b0, what, x);
  endtask

  // Polls STATUS until no set and no commit is in flight.
  task automatic do_wait_not_busy();
    longint      start;
    logic [31:0] status;
    start = hclk_pos();
    forever begin
      ahb_read(REG_STATUS, status);
      if ((status & STATUS_BUSY) == 0) break;
      if (hclk_pos() - start > BUSY_POLL_LIMIT) begin
        fail($sformatf("STATUS still busy (%08h) after %0d hclk cycles", status, BUSY_POLL_LIMIT));
      end
    end
  endtask

  function automatic logic [11:0] phasor_addr(input int k, input int h);
    return PHASOR_BASE + 12'(32 * k + 4 * h);
  endfunction

  // ==========================================================================
  // Identity
  // ==========================================================================

  int id_lanes  = 0;
  int id_passes = 0;

  task automatic read_id();
    logic [31:0] id;
    ahb_read(REG_ID, id);
    id_lanes  = int'(id[7:0]);
    id_passes = int'(id[15:8]);
    if (id[31:16] !== ID_CODE) fail($sformatf("ID code %04h, expected %04h", id[31:16], ID_CODE));
    if (id_lanes < 2 || id_lanes > 6) fail($sformatf("ID reports %0d lanes", id_lanes));
    if (id_passes != (8 + id_lanes - 1) / id_lanes) begin
      fail($sformatf("ID reports %0d passes for %0d lanes", id_passes, id_lanes));
    end
  endtask

  // the specification's loop latency, 64 P + 28 core cycles
  function automatic longint latency_bound();
    return 64 * longint'(id_passes) + 28;
  endfunction

  // ==========================================================================
  // Start-up
  // ==========================================================================

  typedef enum int {
    START_NORMAL,
    START_CORE_THEN_HCLK,
    START_BOTH_MIN
  } start_t;

  // Brings the block out of reset and sets cycle 0. START_NORMAL holds both
  // resets from power-up and releases hresetn first. START_CORE_THEN_HCLK
  // resets the core alone and then the AHB side alone, each at its minimum
  // length, from whatever state the simulator starts in. START_BOTH_MIN
  // asserts both from power-up and releases each at its minimum length.
  task automatic startup(input start_t mode);
    case (mode)
      START_NORMAL: begin
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        repeat (8) @(negedge hclk);
        hclk_reset_release();
        wait_hclk_ready();
        read_id();
        @(negedge core_clk);
        core_reset_release();
      end
      START_CORE_THEN_HCLK: begin
        core_rst_n = 1'b0;
        hresetn    = 1'b1;
        hrst_e0    = NEVER;
        core_reset_release_min();
        wait_core_ready();
        @(negedge hclk);
        hclk_reset_assert();
        hclk_reset_release_after(HCLK_RESET_MIN);
        wait_hclk_ready();
        read_id();
      end
      START_BOTH_MIN: begin
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        post_hclk_release(HCLK_RESET_MIN);
        core_reset_release_min();
        wait_hclk_release();
        wait_hclk_ready();
        read_id();
      end
    endcase
    wait_core_ready();
    @(negedge core_clk);
    cycle0 = core_pos + 1 > core_r0 + 2 ? core_pos + 1 : core_r0 + 2;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef enum int {
    OP_W,
    OP_R,
    OP_X,
    OP_B,
    OP_CR,
    OP_HR,
    OP_END
  } op_t;

  typedef struct {
    op_t         op;
    longint      t;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [2:0]  size;
    bit          error;
    longint      n;
    int          line;
  } cmd_t;

  cmd_t   cmd_q[$];
  longint exp_latency = -1;
  int     exp_passes  = -1;

  function automatic void split(input string line, ref string fields[$]);
    string word;
    fields.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() != 0) fields.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) fields.push_back(word);
  endfunction

  function automatic longint field_dec(input string f, input string where);
    longint v;
    if ($sscanf(f, "%d", v) != 1) fail($sformatf("%s: '%s' is not a decimal number", where, f));
    return v;
  endfunction

  function automatic logic [79:0] field_hex(input string f, input string where);
    logic [79:0] v;
    if ($sscanf(f, "%h", v) != 1) fail($sformatf("%s: '%s' is not a hex number", where, f));
    return v;
  endfunction

  function automatic bit field_resp(input string f, input string where);
    if (f == "O") return 1'b0;
    if (f == "E") return 1'b1;
    fail($sformatf("%s: response '%s' is neither O nor E", where, f));
    return 1'b0;
  endfunction

  task automatic read_stim(input string path);
    int          fd;
    int          line_no;
    string       line;
    string       f[$];
    string       where;
    pairs_t      p;
    cmd_t        c;
    longint      last_t;
    bit          ended;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    line_no = 0;
    last_t  = -1;
    ended   = 1'b0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_no++;
      split(line, f);
      if (f.size() == 0 || f[0][0] == "#") continue;
      where = $sformatf("%s line %0d", path, line_no);
      if (ended) fail($sformatf("%s: command after END", where));
      c.op    = OP_END;
      c.addr  = '0;
      c.data  = '0;
      c.mask  = '0;
      c.size  = 3'd2;
      c.error = 1'b0;
      c.n     = 0;
      c.line  = line_no;
      if (f[0] == "P") begin
        if (f.size() != 5) fail($sformatf("%s: P takes 4 fields", where));
        p.t      = field_dec(f[1], where);
        p.count  = 1;
        p.start  = field_hex(f[2], where) != 0;
        p.blocks = 1'b0;
        p.data   = field_hex(f[3], where);
        p.last   = field_hex(f[4], where) != 0;
        if (f[3].len() != 20) fail($sformatf("%s: bin data must have 20 hex digits", where));
        if (p.t <= last_t) fail($sformatf("%s: pair times must increase", where));
        last_t = p.t;
        bin_q.push_back(p);
        continue;
      end
      if (f[0] == "W") begin
        if (f.size() != 5) fail($sformatf("%s: W takes 4 fields", where));
        c.op    = OP_W;
        c.addr  = 12'(field_hex(f[2], where));
        c.data  = 32'(field_hex(f[3], where));
        c.size  = 3'd2;
        c.error = field_resp(f[4], where);
      end else if (f[0] == "R") begin
        if (f.size() != 6) fail($sformatf("%s: R takes 5 fields", where));
        c.op    = OP_R;
        c.addr  = 12'(field_hex(f[2], where));
        c.data  = 32'(field_hex(f[3], where));
        c.mask  = 32'(field_hex(f[4], where));
        c.error = field_resp(f[5], where);
      end else if (f[0] == "X") begin
        if (f.size() != 6) fail($sformatf("%s: X takes 5 fields", where));
        c.op    = OP_X;
        c.addr  = 12'(field_hex(f[2], where));
        c.data  = 32'(field_hex(f[3], where));
        c.size  = 3'(field_hex(f[4], where));
        c.error = field_resp(f[5], where);
      end else if (f[0] == "B") begin
        if (f.size() != 2) fail($sformatf("%s: B takes 1 field", where));
        c.op = OP_B;
      end else if (f[0] == "CR" || f[0] == "HR") begin
        if (f.size() != 3) fail($sformatf("%s: %s takes 2 fields", where, f[0]));
        c.op = f[0] == "CR" ? OP_CR : OP_HR;
        c.n  = field_dec(f[2], where);
        if (c.n < 1) fail($sformatf("%s: reset length must be positive", where));
      end else if (f[0] == "END") begin
        if (f.size() != 2) fail($sformatf("%s: END takes 1 field", where));
        c.op  = OP_END;
        ended = 1'b1;
      end else begin
        fail($sformatf("%s: unknown command '%s'", where, f[0]));
      end
      c.t = field_dec(f[1], where);
      cmd_q.push_back(c);
    end
    $fclose(fd);
    if (!ended) fail($sformatf("%s has no END", path));
  endtask

  task automatic read_exp(input string path);
    int     fd;
    int     line_no;
    string  line;
    string  f[$];
    string  where;
    phase_t p;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    line_no = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_no++;
      split(line, f);
      if (f.size() == 0 || f[0][0] == "#") continue;
      where = $sformatf("%s line %0d", path, line_no);
      if (f[0] == "PH") begin
        if (f.size() != 3 || f[1].len() != 4 || f[2].len() != 4) begin
          fail($sformatf("%s: PH takes two words of 4 hex digits", where));
        end
        p.t = 0;
        p.x = 16'(field_hex(f[1], where));
        p.y = 16'(field_hex(f[2], where));
        exp_phase_q.push_back(p);
      end else if (f[0] == "LAT") begin
        if (f.size() != 2) fail($sformatf("%s: LAT takes 1 field", where));
        exp_latency = field_dec(f[1], where);
      end else if (f[0] == "PASSES") begin
        if (f.size() != 2) fail($sformatf("%s: PASSES takes 1 field", where));
        exp_passes = int'(field_dec(f[1], where));
      end else begin
        fail($sformatf("%s: unknown line '%s'", where, f[0]));
      end
    end
    $fclose(fd);
    if (exp_passes < 0) fail($sformatf("%s has no PASSES line", path));
  endtask

  // ==========================================================================
  // Case run
  // ==========================================================================

  task automatic wait_core_edge_done(input longint t);
    while (core_pos < cycle0 + t) @(negedge core_clk);
  endtask

  task automatic run_case(input string name);
    cmd_t        c;
    xfer_t       x;
    longint      expected_count;
    longint      cycles;
    real         block_cycles;
    logic [31:0] status;
    longint      start;

    read_stim({"tests/cases/", name, ".stim"});
    read_exp({"tests/cases/", name, ".exp"});
    expected_count = exp_phase_q.size();
    case_mode      = 1'b1;
    watchdog_ps    = (cmd_q[cmd_q.size() - 1].t + 20_000) * core_period_ps;

    startup(START_NORMAL);
    if (id_passes != exp_passes) begin
      fail($sformatf("case %s was written for %0d passes; the design has LANES %0d, %0d passes",
                     name, exp_passes, id_lanes, id_passes));
    end

    foreach (cmd_q[i]) begin
      c = cmd_q[i];
      case (c.op)
        OP_W, OP_X, OP_R: begin
          wait_core_edge_done(c.t);
          xfer(c.op != OP_R, c.addr, c.data, c.op == OP_R ? 3'd2 : c.size, 0, x);
          if (x.error != c.error) begin
            fail($sformatf("stim line %0d: access to 0x%03h got %s, expected %s",
                           c.line, c.addr, resp_name(x.error), resp_name(c.error)));
          end
          if (c.op == OP_R && !c.error && (x.rdata & c.mask) !== (c.data & c.mask)) begin
            fail($sformatf("stim line %0d: read of 0x%03h gave %08h, expected %08h under mask %08h",
                           c.line, c.addr, x.rdata, c.data, c.mask));
          end
        end
        OP_B: begin
          wait_core_edge_done(c.t);
          start = hclk_pos();
          forever begin
            xfer(1'b0, REG_STATUS, '0, 3'd2, 0, x);
            if (x.error) fail($sformatf("stim line %0d: STATUS read got ERROR", c.line));
            status = x.rdata;
            if ((status & STATUS_BUSY) == 0) break;
            if (hclk_pos() - start > BUSY_POLL_LIMIT) begin
              fail($sformatf("stim line %0d: STATUS still busy (%08h) after %0d hclk cycles",
                             c.line, status, BUSY_POLL_LIMIT));
            end
          end
        end
        OP_CR: begin
          while (cycle_now() < c.t) @(negedge core_clk);
          core_reset_assert();
          core_reset_release_after(c.n);
          if (c.n < CORE_RESET_MIN_CORE || coreh_r0 - coreh_e0 < CORE_RESET_MIN_HCLK) begin
            fail($sformatf("stim line %0d: core reset of %0d core cycles took in %0d hclk cycles, under 12 core and 4 hclk cycles",
                           c.line, c.n, coreh_r0 - coreh_e0));
          end
          wait_core_ready();
        end
        OP_HR: begin
          if (core_pos < cycle0 + c.t) begin
            while (cycle_now() < c.t) @(negedge core_clk);
            @(posedge core_clk);
            #2;
          end
          hclk_reset_assert();
          hclk_reset_release_after(c.n);
          wait_hclk_ready();
        end
        OP_END: begin
          wait_core_edge_done(c.t);
        end
      endcase
    end

    if (bin_q.size() != 0) fail($sformatf("%0d pairs were not driven by END", bin_q.size()));
    if (phase_count != expected_count) begin
      fail($sformatf("%0d phase_valid cycles, expected %0d", phase_count, expected_count));
    end
    $display("case %s: %0d pairs, %0d commands, %0d phase words checked, largest latency %0d (model %0d)",
             name, pairs_driven, cmd_q.size(), phase_count, max_latency, exp_latency);

    if (name == "workload") begin
      if (pairs_driven < 64) fail("the workload drives no whole block");
      if (max_latency < 0) fail("the workload marks no window end that was followed by phase_valid");
      cycles       = last_pair_cycle - first_pair_cycle + 1;
      block_cycles = real'(cycles) * 64.0 / real'(pairs_driven);
      if ((cycles * 64) % pairs_driven == 0) begin
        $display("FIGURE block_cycles %0d", (cycles * 64) / pairs_driven);
      end else begin
        $display("FIGURE block_cycles %0.3f", block_cycles);
      end
      $display("FIGURE loop_latency_cycles %0d", max_latency);
      $display("FIGURE search_passes %0d", id_passes);

      // span of the sustained stream, from its first pair to the phase word
      // of its last window, as a window for the power activity
      $display("FIGURE stream_start_ns %0d", core_edge_ps(cycle0 + first_pair_cycle) / 1000);
      $display("FIGURE stream_end_ns %0d",
               (core_edge_ps(cycle0 + last_pair_cycle + max_latency) + 999) / 1000);
    end
  endtask

  // ==========================================================================
  // Directed tests: expected core state
  // ==========================================================================

  // The directed tests drive X = Y = amp + 0j in every bin, with the marker
  // phasor in bin 0 only, TIMING_EN and POL_EN clear and DGD_EN set. Theta
  // then stays 0, so phase_x = D and phase_y = -D, and D follows the hold
  // flag rule of the timing loop.
  logic [31:0] cfg_control     = CTRL_ENABLE | CTRL_DGD_EN;
  logic [31:0] cfg_window      = 32'd8;
  logic [31:0] cfg_timing_gain = 32'd0;
  logic [31:0] cfg_pol_gain    = 32'd0;
  logic [31:0] cfg_angle       = 32'd0;
  logic [15:0] cfg_delta [8];
  logic [15:0] act_delta [8];

  logic [15:0] exp_d        = 16'd0;
  bit          exp_g        = 1'b0;
  longint      exp_windows  = 0;
  longint      exp_applied  = 0;
  logic [15:0] exp_angle    = 16'd0;
  int          marker_slot  = 3;
  int          hypotheses [$];
  int          staged_slots [$];
  int          all_bins [$];
  longint      latency      = -1;

  task automatic init_delta();
    for (int h = 0; h < 8; h++) begin
      cfg_delta[h] = 16'(16'h0110 * (h + 1));
      act_delta[h] = cfg_delta[h];
    end
  endtask

  task automatic core_state_reset();
    exp_d       = 16'd0;
    exp_g       = 1'b0;
    exp_windows = 0;
    exp_applied = 0;
    exp_angle   = 16'd0;
  endtask

  function automatic longint rnd(input longint x, input int s);
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(input longint x, input int n);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (n - 1)) - 1;
    lo = -(longint'(1) <<< (n - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  // Rotation of the directed windows, 0 unless a test loads an angle
  int rot_c = 511;
  int rot_s = 0;

  function automatic int quarter_sine(input int i);
    real v;
    v = $floor(512.0 * $sin(2.0 * 3.14159265358979 * real'(i) / 256.0) + 0.5);
    return v > 511.0 ? 511 : int'(v);
  endfunction

  function automatic void set_rotation(input logic [15:0] angle);
    int near;
    int far;
    near = quarter_sine(int'(angle[13:8]));
    far  = quarter_sine(64 - int'(angle[13:8]));
    case (angle[15:14])
      2'd0: begin rot_c = far;   rot_s = near;  end
      2'd1: begin rot_c = -near; rot_s = far;   end
      2'd2: begin rot_c = -far;  rot_s = -near; end
      default: begin rot_c = near; rot_s = -far; end
    endcase
  endfunction

  // W* of a window of the directed stimulus, at the rotation above. Only
  // X'(k) and Y'(k2) reach the cross product.
  function automatic logic [63:0] marker_power(input int amp, input int blocks);
    longint x_low;
    longint y_high;
    longint amp_high;
    longint product;
    longint acc;
    longint tone_re;
    longint tone_im;
    amp_high = negative_high ? -amp : amp;
    x_low    = sat(rnd(rot_c * amp - rot_s * amp, 9), 10);
    y_high   = sat(rnd(rot_s * amp_high + rot_c * amp_high, 9), 10);
    product  = x_low * y_high;
    acc      = 0;
    for (int b = 0; b < blocks; b++) acc = sat(acc + product, 32);
    tone_re  = sat(rnd(acc * MARK_RE, 9), 32);
    tone_im  = sat(rnd(acc * MARK_IM, 9), 32);
    return 64'(tone_re * tone_re) + 64'(tone_im * tone_im);
  endfunction

  function automatic void advance_d(input int h);
    if (exp_g) begin
      exp_g = 1'b0;
    end else begin
      exp_d = exp_d + act_delta[h];
      exp_g = act_delta[h] != 16'd0;
    end
  endfunction

  // ==========================================================================
  // Directed tests: register and phasor helpers
  // ==========================================================================

  task automatic do_write_set();
    ahb_write(REG_CONTROL, cfg_control);
    ahb_write(REG_WINDOW, cfg_window);
    ahb_write(REG_TIMING_GAIN, cfg_timing_gain);
    ahb_write(REG_POL_GAIN, cfg_pol_gain);
    ahb_write(REG_ANGLE, cfg_angle);
    foreach (hypotheses[h]) ahb_write(REG_DELTA0 + 12'(4 * h), {16'd0, cfg_delta[h]});
  endtask

  task automatic do_apply_set();
    ahb_write(REG_APPLY, 32'd1);
    do_wait_not_busy();
    for (int h = 0; h < 8; h++) act_delta[h] = cfg_delta[h];
  endtask

  // stages slots 0 to 6 for a bin 0 word with the marker in slot h
  task automatic do_stage_marker(input int h);
    foreach (staged_slots[s]) ahb_write(phasor_addr(0, s), s == h ? MARK_WORD : 32'd0);
  endtask

  function automatic logic [31:0] marker_slot7(input int h);
    return h == 7 ? MARK_WORD : 32'd0;
  endfunction

  task automatic do_commit_marker(input int h);
    do_stage_marker(h);
    ahb_write(phasor_addr(0, 7), marker_slot7(h));
    do_wait_not_busy();
  endtask

  // Loads every phasor word: bin 0 holds the marker in slot 3, every other
  // bin is zero. Each hypothesis 7 write commits its bin.
  task automatic do_load_marker();
    do_stage_marker(7);
    foreach (all_bins[k]) if (k != 0) ahb_write(phasor_addr(k, 7), 32'd0);
    do_stage_marker(3);
    ahb_write(phasor_addr(0, 7), 32'd0);
    do_wait_not_busy();
    marker_slot = 3;
  endtask

  function automatic int other_slot(input int h);
    return h == 3 ? 5 : 3;
  endfunction

  function automatic bit [7:0] slot_mask(input int h);
    return 8'(1) << h;
  endfunction

  task automatic do_check_reset_values(input string when);
    ahb_expect(REG_CONTROL, 32'd0, '1, {" after ", when});
    ahb_expect(REG_WINDOW, 32'h40, '1, {" after ", when});
    ahb_expect(REG_TIMING_GAIN, 32'd0, '1, {" after ", when});
    ahb_expect(REG_POL_GAIN, 32'd0, '1, {" after ", when});
    ahb_expect(REG_ANGLE, 32'd0, '1, {" after ", when});
    ahb_expect(REG_APPLY, 32'd0, '1, {" after ", when});
    foreach (hypotheses[h]) ahb_expect(REG_DELTA0 + 12'(4 * h), 32'd0, '1, {" after ", when});
    ahb_expect(REG_STATUS, 32'd0, '1, {" after ", when});
    ahb_expect(REG_ERRORS, 32'd0, '1, {" after ", when});
    ahb_expect(REG_PHASE, 32'd0, '1, {" after ", when});
    ahb_expect(REG_WINDOWS, 32'd0, '1, {" after ", when});
    ahb_expect(REG_TONE, 32'd0, '1, {" after ", when});
    ahb_expect(REG_TONE_POWER_LO, 32'd0, '1, {" after ", when});
    ahb_expect(REG_TONE_POWER_HI, 32'd0, '1, {" after ", when});
    ahb_expect(REG_POL_ANGLE, 32'd0, '1, {" after ", when});
    ahb_expect(REG_APPLIED, 32'd0, '1, {" after ", when});
    foreach (hypotheses[h]) ahb_expect(phasor_addr(h * 9, h), 32'd0, '1, {" after ", when});
  endtask

  // ==========================================================================
  // Directed tests: window checks
  // ==========================================================================

  task automatic wait_phase(input longint last, output phase_t p);
    longint limit;
    limit = last + latency_bound();
    while (phase_log.size() == 0) begin
      if (cycle_now() > limit) begin
        fail($sformatf("no phase_valid within %0d cycles of the window ending at cycle %0d",
                       latency_bound(), last));
      end
      @(negedge core_clk);
    end
    p = phase_log.pop_front();
    if (p.t <= last) fail($sformatf("phase_valid at cycle %0d before its window ended at %0d", p.t, last));
    if (p.t - last > latency_bound()) begin
      fail($sformatf("phase_valid %0d cycles after the window ending at cycle %0d, the bound is %0d",
                     p.t - last, last, latency_bound()));
    end
    if (latency < 0) latency = p.t - last;
  endtask

  task automatic expect_no_phase(input string when);
    if (phase_log.size() != 0) begin
      fail($sformatf("unexpected phase_valid at cycle %0d %s", phase_log[0].t, when));
    end
  endtask

  // Checks the phase words and the snapshot of one searched window. allowed
  // holds the hypotheses that may be selected; the one seen is returned.
  // applied_alt is a second allowed APPLIED value, or -1. With may_lose set
  // the snapshot may have been lost to an hresetn, and then every snapshot
  // register must read 0.
  task automatic do_check_window(input longint last, input int amp, input bit [7:0] allowed,
                                 input bit check_power, input bit may_lose,
                                 input longint applied_alt, output int hstar,
                                 output longint applied_seen);
    phase_t      p;
    logic [31:0] windows;
    logic [31:0] tone;
    logic [31:0] data;
    logic [63:0] power;
    bit          lost;

    wait_phase(last, p);
    note($sformatf("phase_valid at %0d for the window ending at %0d: x %04h y %04h", p.t, last, p.x, p.y));
    repeat (SNAPSHOT_WAIT_HCLK) @(negedge hclk);

    ahb_read(REG_WINDOWS, windows);
    lost = may_lose && windows == 32'd0;
    if (lost) begin
      ahb_expect(REG_TONE, 32'd0, '1, " after a lost snapshot");
      ahb_expect(REG_PHASE, 32'd0, '1, " after a lost snapshot");
      ahb_expect(REG_APPLIED, 32'd0, '1, " after a lost snapshot");
      ahb_expect(REG_STATUS, 32'd0, STATUS_SNAPSHOT, " after a lost snapshot");
      hstar = marker_slot;
      applied_seen = -1;
    end else begin
      if (windows != 32'(exp_windows + 1)) begin
        fail($sformatf("WINDOWS reads %0d, expected %0d", windows, exp_windows + 1));
      end
      ahb_read(REG_TONE, tone);
      hstar = int'(tone[2:0]);
      if (tone[31:3] != 0 || !allowed[hstar]) begin
        fail($sformatf("TONE reads %08h, allowed hypotheses %08b", tone, allowed));
      end
    end
    advance_d(hstar);
    if (p.x !== exp_d || p.y !== 16'(-exp_d)) begin
      fail($sformatf("window ending at cycle %0d: phase x %04h y %04h, expected x %04h y %04h (h* %0d)",
                     last, p.x, p.y, exp_d, 16'(-exp_d), hstar));
    end
    exp_windows++;
    if (!lost) begin
      ahb_expect(REG_PHASE, {exp_d, 16'd0});
      ahb_expect(REG_POL_ANGLE, {16'd0, exp_angle});
      ahb_expect(REG_STATUS, STATUS_SNAPSHOT, STATUS_SNAPSHOT | STATUS_CORE_RESET);
      ahb_read(REG_APPLIED, data);
      applied_seen = longint'(data);
      if (applied_seen != exp_applied && (applied_alt < 0 || applied_seen != applied_alt)) begin
        fail($sformatf("APPLIED reads %0d, expected %0d%s", data, exp_applied,
                       applied_alt < 0 ? "" : $sformatf(" or %0d", applied_alt)));
      end
      if (check_power) begin
        power = marker_power(amp, int'(cfg_window));
        ahb_expect(REG_TONE_POWER_LO, power[31:0]);
        ahb_expect(REG_TONE_POWER_HI, power[63:32]);
      end
    end
  endtask

  // ==========================================================================
  // Directed tests: procedure server
  // ==========================================================================

  // The longer procedures run in one process of their own, for the same
  // reason as the accesses: each is then built once.
  typedef enum int {
    PROC_WAIT_NOT_BUSY,
    PROC_WRITE_SET,
    PROC_APPLY_SET,
    PROC_STAGE_MARKER,
    PROC_COMMIT_MARKER,
    PROC_LOAD_MARKER,
    PROC_RESET_VALUES,
    PROC_CHECK_WINDOW
  } proc_t;

  proc_t    proc_code        = PROC_WAIT_NOT_BUSY;
  int       proc_request     = 0;
  int       proc_done        = 0;
  event     proc_finished;
  int       proc_slot        = 0;
  string    proc_when        = "";
  longint   proc_last        = 0;
  int       proc_amp         = 0;
  bit [7:0] proc_allowed     = '0;
  bit       proc_power       = 1'b0;
  bit       proc_may_lose    = 1'b0;
  longint   proc_applied_alt = -1;
  int       proc_hstar       = 0;
  longint   proc_applied     = 0;

  initial begin : procedure_server
    forever begin
      wait (proc_request != proc_done);
      case (proc_code)
        PROC_WAIT_NOT_BUSY: do_wait_not_busy();
        PROC_WRITE_SET:     do_write_set();
        PROC_APPLY_SET:     do_apply_set();
        PROC_STAGE_MARKER:  do_stage_marker(proc_slot);
        PROC_COMMIT_MARKER: do_commit_marker(proc_slot);
        PROC_LOAD_MARKER:   do_load_marker();
        PROC_RESET_VALUES:  do_check_reset_values(proc_when);
        PROC_CHECK_WINDOW: begin
          do_check_window(proc_last, proc_amp, proc_allowed, proc_power, proc_may_lose,
                          proc_applied_alt, proc_hstar, proc_applied);
        end
      endcase
      proc_done = proc_request;
      -> proc_finished;
    end
  end

  task automatic run_procedure(input proc_t code);
    if (proc_request != proc_done) fail("two procedures asked for at once");
    proc_code = code;
    proc_request++;
    @(proc_finished);
  endtask

  task automatic wait_not_busy();
    run_procedure(PROC_WAIT_NOT_BUSY);
  endtask

  task automatic write_set();
    run_procedure(PROC_WRITE_SET);
  endtask

  task automatic apply_set();
    run_procedure(PROC_APPLY_SET);
  endtask

  task automatic stage_marker(input int h);
    proc_slot = h;
    run_procedure(PROC_STAGE_MARKER);
  endtask

  task automatic commit_marker(input int h);
    proc_slot = h;
    run_procedure(PROC_COMMIT_MARKER);
  endtask

  task automatic load_marker();
    run_procedure(PROC_LOAD_MARKER);
  endtask

  task automatic check_reset_values(input string when);
    proc_when = when;
    run_procedure(PROC_RESET_VALUES);
  endtask

  task automatic check_window(input longint last, input int amp, input bit [7:0] allowed,
                              input bit check_power, input bit may_lose,
                              input longint applied_alt, output int hstar,
                              output longint applied_seen);
    proc_last        = last;
    proc_amp         = amp;
    proc_allowed     = allowed;
    proc_power       = check_power;
    proc_may_lose    = may_lose;
    proc_applied_alt = applied_alt;
    run_procedure(PROC_CHECK_WINDOW);
    hstar        = proc_hstar;
    applied_seen = proc_applied;
  endtask

  task automatic check_plain_window(input longint last, input int amp);
    int     hstar;
    longint applied;
    check_window(last, amp, slot_mask(marker_slot), 1'b1, 1'b0, -1, hstar, applied);
  endtask

  task automatic expect_errors(input logic [31:0] value, input string when);
    ahb_expect(REG_ERRORS, value, ERR_FRAMING, {" ", when});
  endtask

  task automatic clear_errors();
    ahb_write(REG_ERRORS, 32'hF);
    ahb_expect(REG_ERRORS, 32'd0, '1, " after a clear");
  endtask

  // A pair without bin_start while no block is open is a framing error that
  // discards any open window; it is used to close a window and as an event.
  function automatic void stray_pair(input longint t);
    sched_pair(t, 1'b0, pair_word(64));
  endfunction

  // Schedules pairs from cycle e0 to r0 + 1 of a core reset (none of them
  // may be used) and one clean block from r0 + 2. The pairs at e0, e0 + 1
  // and r0 + 1 have no bin_start, so any of them that is taken raises
  // FRAMING, and so does a block whose first pair is lost.
  task automatic sched_reset_pairs(input longint e0, input longint r0);
    for (longint c = e0; c <= r0 + 1; c++) begin
      sched_pair(c, (c == e0 || c == e0 + 1 || c == r0 + 1) ? 1'b0 : rand32() % 2 == 1, rand80());
    end
    void'(sched_block(r0 + 2, 64));
  endtask

  // ==========================================================================
  // Directed test: core reset
  // ==========================================================================

  task automatic run_reset_core();
    longint      t;
    longint      last;
    longint      last2;
    longint      e0;
    longint      r0;
    longint      t_ref;
    int          hstar;
    int          new_slot;
    longint      applied;
    longint      x_edge;
    xfer_t       x;
    xfer_t       x_commit;
    xfer_t       x_apply;
    int          ticket;
    int          ticket2;
    bit          in_span;
    int          offsets [$];
    int          kinds [$];
    int          early_list [$] = '{1, 3, 5, 7, 9, 12};
    int          early;
    int          o;
    int          d;
    logic [31:0] data;
    logic [63:0] power;
    logic [11:0] snap_regs [$] = '{REG_WINDOWS, REG_PHASE, REG_TONE, REG_TONE_POWER_LO,
                                   REG_TONE_POWER_HI, REG_POL_ANGLE, REG_APPLIED};
    int          snap_amps [$] = '{64, 400, 200};
    int          amp;
    phase_t      p;
    logic [31:0] old_snap [$];
    logic [31:0] new_snap [$];
    logic [31:0] fresh [$];
    bit          seen;
    bit          as_before;
    bit          as_fresh;

    // core alone and then hresetn alone, from the simulator's start state
    note("core alone and then hresetn alone, from the simulator's start state");
    startup(START_CORE_THEN_HCLK);
    check_reset_values("both resets from a random start");
    init_delta();
    load_marker();
    write_set();
    apply_set();

    t     = cycle_now() + 20;
    last  = sched_window(t, 8, 64);
    last2 = sched_window(last + 1, 8, 400);
    t     = last2 + 1;
    sched_run(t, 7 * 64 + 40, 1'b1, 1'b1, pair_word(64), 1'b0);
    check_plain_window(last, 64);
    check_plain_window(last2, 400);

    // core reset in mid-window, pairs going on through it
    note("core reset in mid-window, pairs going on through it");
    wait_cycle(t + 400);
    core_reset_assert();
    core_reset_release_min();
    wait_core_ready();
    core_state_reset();
    ahb_expect(REG_CONTROL, cfg_control, '1, " after a core reset");
    ahb_expect(REG_WINDOW, cfg_window, '1, " after a core reset");
    ahb_expect(REG_DELTA0 + 12'd12, {16'd0, cfg_delta[3]}, '1, " after a core reset");
    ahb_expect(REG_STATUS, 32'd0, STATUS_BUSY | STATUS_CORE_RESET, " after a core reset");
    apply_set();
    last = sched_window(t + 600, 8, 64);
    check_plain_window(last, 64);
    expect_errors(ERR_FRAMING, "after pairs without bin_start followed a core reset");
    clear_errors();

    // minimum-length core reset alone: no pair from E0 to R0 + 1 is used,
    // and the pair at R0 + 2 is. An event from a pair that should have been
    // ignored reaches ERRORS only for some phases of hclk, so E0 is placed in
    // each sixth of the hclk period in turn. In the second round a stray
    // pair just before E0 raises FRAMING, whose snapshot may be in flight at
    // E0 + 2, so ERRORS may then read either way.
    note("minimum-length core reset alone");
    span(offsets, 0, 11);
    foreach (offsets[i]) begin
      early = i < 6 ? 0 : early_list[i - 6];
      e0    = cycle_now() + 30;
      while (((core_edge_ps(cycle0 + e0) - hclk_offset_ps) % (2 * hclk_half_ps)) * 6 /
             (2 * hclk_half_ps) != i % 6) e0++;
      r0 = core_reset_min_r0(e0);
      if (early != 0) stray_pair(e0 - early);
      sched_reset_pairs(e0, r0);
      wait_cycle(e0);
      core_reset_assert();
      core_reset_release_min();
      if (core_r0 - cycle0 != r0) begin
        fail($sformatf("core reset released at cycle %0d, not at %0d, after 12 core and 4 hclk cycles",
                       core_r0 - cycle0, r0));
      end
      wait_core_ready();
      core_state_reset();
      wait_cycle(r0 + 2 + 64 + 100);
      ahb_read(REG_ERRORS, data);
      if (data != 32'd0 && early == 0) begin
        fail($sformatf("ERRORS reads %08h after the first block taken at R0 + 2 (E0 at cycle %0d, no pair before E0)",
                       data, e0));
      end
      if (data != 32'd0 && data != ERR_FRAMING) begin
        fail($sformatf("ERRORS reads %08h after the first block taken at R0 + 2 (E0 at cycle %0d, stray pair at E0 - %0d)",
                       data, e0, early));
      end
      note($sformatf("E0 at cycle %0d, stray pair at E0 - %0d: ERRORS %08h", e0, early, data));
      clear_errors();
      t = cycle_now() + 4;
      stray_pair(t);
      wait_cycle(t + 60);
      expect_errors(ERR_FRAMING, "after a pair without bin_start");
      clear_errors();
    end
    apply_set();

    // core reset stepped across the snapshot of a window: the snapshot in
    // flight at E0 + 2 arrives whole or is lost whole, and the phase word may
    // be cut off only where E0 + 2 comes before the latency bound
    note("core reset stepped across the snapshot of a window");
    expect_no_phase("before the snapshot steps");
    span(offsets, -4, 10);
    offsets.push_back(40);
    foreach (offsets[i]) begin
      o    = offsets[i];
      amp  = snap_amps[i % 3];
      t    = cycle_now() + 20;
      last = sched_window(t, 8, amp);
      old_snap.delete();
      foreach (snap_regs[j]) begin
        ahb_read(snap_regs[j], data);
        old_snap.push_back(data);
      end
      wait_cycle(last + latency + o);
      core_reset_assert();
      core_reset_release_min();
      wait_core_ready();
      repeat (SNAPSHOT_WAIT_HCLK) @(negedge hclk);

      advance_d(marker_slot);
      seen = phase_log.size() != 0;
      if (seen) begin
        p = phase_log.pop_front();
        if (p.x !== exp_d || p.y !== 16'(-exp_d)) begin
          fail($sformatf("phase word x %04h y %04h before a core reset, expected x %04h y %04h",
                         p.x, p.y, exp_d, 16'(-exp_d)));
        end
      end else if (last + latency_bound() <= core_e0 - cycle0 + 2) begin
        fail($sformatf("no phase word for the window ending at cycle %0d, core reset E0 at %0d",
                       last, core_e0 - cycle0));
      end

      power = marker_power(amp, int'(cfg_window));
      fresh = '{32'd1, {exp_d, 16'd0}, 32'(marker_slot), power[31:0], power[63:32],
                {16'd0, exp_angle}, 32'd0};
      as_before = 1'b1;
      as_fresh  = 1'b1;
      new_snap.delete();
      foreach (snap_regs[j]) begin
        ahb_read(snap_regs[j], data);
        new_snap.push_back(data);
        as_before &= data == old_snap[j];
        as_fresh  &= data == fresh[j];
      end
      if ((!as_before && !as_fresh) || (o >= 40 && !as_fresh)) begin
        foreach (snap_regs[j]) begin
          $display("  0x%03h  before the reset %08h  after it %08h  new snapshot %08h",
                   snap_regs[j], old_snap[j], new_snap[j], fresh[j]);
        end
        if (as_before) fail($sformatf("snapshot sent %0d cycles before a core reset was lost", o));
        fail($sformatf("snapshot registers after a core reset at phase_valid + (%0d) mix two snapshots", o));
      end
      if (seen) note($sformatf("offset %0d: phase word seen, snapshot %0d", o, as_fresh));
      else note($sformatf("offset %0d: phase word cut off, snapshot %0d", o, as_fresh));
      expect_errors(32'd0, "after a core reset across a snapshot");
      core_state_reset();
      apply_set();
    end

    // core reset stepped across a phasor commit and an APPLY: the commit may
    // have landed or been dropped, and both crossings must work afterwards
    note("core reset stepped across a phasor commit and an APPLY");
    span(offsets, -2, 16);
    foreach (offsets[i]) begin
      o        = offsets[i];
      new_slot = other_slot(marker_slot);
      note($sformatf("offset %0d, marker moves from slot %0d to %0d", o, marker_slot, new_slot));
      stage_marker(new_slot);
      x_edge = hclk_pos() + 4;
      t_ref  = hclk_edge_ps(x_edge + 1);
      ticket  = post_xfer(1'b1, phasor_addr(0, 7), marker_slot7(new_slot), 3'd2, x_edge);
      ticket2 = post_xfer(1'b1, REG_APPLY, 32'd1, 3'd2, 0);
      wait_until_ps(t_ref + o * core_period_ps);
      @(negedge core_clk);
      core_reset_assert();
      core_reset_release_min();
      collect(ticket, x_commit);
      collect(ticket2, x_apply);
      if (x_commit.addr_edge != x_edge) fail("commit address phase not taken when asked");
      if (x_commit.error) fail($sformatf("commit before a core reset (offset %0d) got ERROR", o));
      in_span = x_apply.addr_edge >= coreh_e0 + 2 && x_apply.addr_edge <= coreh_r0 + 1;
      if (x_apply.error != in_span) begin
        fail($sformatf("APPLY at hclk edge %0d got %s for core reset edges %0d to %0d",
                       x_apply.addr_edge, resp_name(x_apply.error), coreh_e0, coreh_r0));
      end
      wait_core_ready();
      core_state_reset();
      ahb_expect(REG_STATUS, 32'd0, STATUS_BUSY | STATUS_CORE_RESET,
                 $sformatf(" after a core reset at offset %0d", o));
      apply_set();
      t    = cycle_now() + 20;
      last = sched_window(t, 8, 64);
      check_window(last, 64, slot_mask(marker_slot) | slot_mask(new_slot), 1'b1, 1'b0, -1,
                   hstar, applied);
      marker_slot = hstar;
    end

    // APPLY, hypothesis 7 writes and STATUS reads at every hclk edge around
    // a core reset: ERROR and CORE_RESET from E0 + 2 to R0 + 1 of hclk
    note("APPLY, hypothesis 7 writes and STATUS reads at every hclk edge around a core reset");
    stage_marker(7);
    span(kinds, 0, 2);
    span(offsets, -1, 7);
    foreach (kinds[kind]) begin
      foreach (offsets[j]) begin
        d      = offsets[j];
        x_edge = hclk_pos() + 4;
        t_ref  = hclk_edge_ps(x_edge);
        case (kind)
          0: ticket = post_xfer(1'b1, REG_APPLY, 32'd1, 3'd2, x_edge + d);
          1: ticket = post_xfer(1'b1, phasor_addr(63, 7), 32'd0, 3'd2, x_edge + d);
          default: ticket = post_xfer(1'b0, REG_STATUS, 32'd0, 3'd2, x_edge + d);
        endcase
        wait_until_ps((t_ref / core_period_ps) * core_period_ps);
        core_reset_assert();
        core_reset_release_min();
        collect(ticket, x);
        if (coreh_e0 != x_edge) begin
          fail($sformatf("core reset seen on hclk at edge %0d, planned %0d (kind %0d, offset %0d)",
                         coreh_e0, x_edge, kind, d));
        end
        if (x.addr_edge != x_edge + d) fail("address phase not taken when asked");
        in_span = x.addr_edge >= coreh_e0 + 2 && x.addr_edge <= coreh_r0 + 1;
        if (kind < 2 && x.error != in_span) begin
          fail($sformatf("%s at hclk edge E0 + (%0d) got %s (core reset over hclk edges %0d to %0d)",
                         kind == 0 ? "APPLY" : "hypothesis 7 write", d,
                         resp_name(x.error), coreh_e0, coreh_r0 - 1));
        end
        if (kind == 2 && (x.error || x.rdata[0] != in_span)) begin
          fail($sformatf("STATUS at hclk edge E0 + (%0d) read %08h (%s), CORE_RESET expected %0d",
                         d, x.rdata, resp_name(x.error), in_span));
        end
        wait_core_ready();
        wait_not_busy();
      end
    end
    core_state_reset();
    stage_marker(marker_slot);
    apply_set();
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 400);
    check_plain_window(last, 400);
    expect_errors(32'd0, "at the end");
    expect_no_phase("at the end");
  endtask

  // ==========================================================================
  // Directed test: AHB reset
  // ==========================================================================

  task automatic run_reset_ahb();
    longint      t;
    longint      last;
    longint      lasts [12];
    int          amps [12];
    int          hstar;
    int          new_slot;
    int          old_slot;
    longint      applied;
    longint      a_edge;
    xfer_t       x;
    xfer_t       x_commit;
    xfer_t       x_apply;
    int          ticket;
    logic [31:0] data;
    int          offsets [$];
    int          trials [$];
    int          o;

    startup(START_NORMAL);
    check_reset_values("start-up");
    init_delta();
    load_marker();
    write_set();
    apply_set();

    // windows back to back, hresetn pulses at several points
    note("windows back to back, hresetn pulses at several points");
    t = cycle_now() + 20;
    for (int i = 0; i < 10; i++) begin
      amps[i]  = i % 3 == 0 ? 64 : (i % 3 == 1 ? 400 : 200);
      lasts[i] = sched_window(i == 0 ? t : lasts[i - 1] + 1, 8, amps[i]);
    end
    check_plain_window(lasts[0], amps[0]);

    // in mid-accumulation: the register file resets, the core goes on
    note("in mid-accumulation");
    wait_cycle(lasts[0] + 320);
    hclk_reset_pulse(HCLK_RESET_MIN);
    wait_hclk_ready();
    check_reset_values("hresetn in mid-traffic");
    check_plain_window(lasts[1], amps[1]);

    // around the snapshot of a window: the snapshot arrives or is lost
    note("around the snapshot of a window");
    offsets = '{-24, -9, -3, 1, 5, 12};
    foreach (offsets[j]) begin
      wait_cycle(lasts[2 + j] + latency + offsets[j]);
      hclk_reset_pulse(HCLK_RESET_MIN);
      wait_hclk_ready();
      check_window(lasts[2 + j], amps[2 + j], slot_mask(marker_slot), 1'b1, 1'b1, -1, hstar, applied);
    end
    check_plain_window(lasts[8], amps[8]);
    check_plain_window(lasts[9], amps[9]);

    // hresetn stepped across a phasor commit and an APPLY: both complete
    note("hresetn stepped across a phasor commit and an APPLY");
    span(offsets, 0, 8);
    foreach (offsets[i]) begin
      o = offsets[i];
      note($sformatf("offset %0d", o));
      write_set();
      new_slot = other_slot(marker_slot);
      stage_marker(new_slot);
      xfer(1'b1, phasor_addr(0, 7), marker_slot7(new_slot), 3'd2, 0, x_commit);
      xfer(1'b1, REG_APPLY, 32'd1, 3'd2, 0, x_apply);
      if (x_commit.error || x_apply.error) fail("commit or APPLY got ERROR");
      while (hclk_pos() + 1 < x_apply.done_edge + o) @(negedge hclk);
      hclk_reset_assert();
      hclk_reset_release_after(HCLK_RESET_MIN);
      wait_hclk_ready();
      wait_not_busy();
      exp_applied = exp_windows;
      t    = cycle_now() + 20;
      last = sched_window(t, 8, 64);
      check_window(last, 64, slot_mask(new_slot), 1'b1, 1'b0, -1, hstar, applied);
      marker_slot = new_slot;
    end

    // an address phase in or just after hresetn is held and served
    note("an address phase in or just after hresetn is held and served");
    span(trials, 0, 5);
    foreach (trials[trial]) begin
      @(negedge hclk);
      hclk_reset_assert();
      case (trial)
        0: a_edge = hrst_e0 + HCLK_RESET_MIN + 1;
        1: a_edge = hrst_e0 + HCLK_RESET_MIN + 1;
        2: a_edge = hrst_e0 + HCLK_RESET_MIN + 2;
        3: a_edge = hrst_e0 + HCLK_RESET_MIN;
        4: a_edge = hrst_e0 + 3;
        default: a_edge = hrst_e0 + 7;
      endcase
      if (trial == 1) ticket = post_xfer(1'b0, REG_ID, 32'd0, 3'd2, a_edge);
      else ticket = post_xfer(1'b1, REG_CONTROL, 32'h15, 3'd2, a_edge);
      hclk_reset_release_after(trial < 4 ? HCLK_RESET_MIN : 6);
      collect(ticket, x);
      if (x.addr_edge != a_edge) fail("address phase not taken when asked");
      if (x.error) fail($sformatf("access at R0 + (%0d) of hresetn got ERROR", a_edge - hrst_r0));
      // An address phase sampled while the port is low is one that AHB-Lite
      // forbids: it ends with OKAY after at most two wait states and has no
      // effect. One at R0 or R0 + 1 is held and served from R0 + 2, and its
      // data phase ends at R0 + 3.
      if (a_edge < hrst_r0) begin
        if (x.waits > 2) begin
          fail($sformatf("access at R0 + (%0d) of hresetn took %0d wait states",
                         a_edge - hrst_r0, x.waits));
        end
      end else if (a_edge <= hrst_r0 + 1) begin
        if (x.waits < 1 || x.done_edge < hrst_r0 + 2) begin
          fail($sformatf("access at R0 + (%0d) of hresetn ended at R0 + (%0d) with %0d wait states",
                         a_edge - hrst_r0, x.done_edge - hrst_r0, x.waits));
        end
      end else if (x.waits != 0) begin
        fail($sformatf("access at R0 + 2 of hresetn took %0d wait states", x.waits));
      end
      if (trial == 1) begin
        if (x.rdata[31:16] !== ID_CODE) fail($sformatf("ID read at R0 + 1 gave %08h", x.rdata));
      end else if (a_edge < hrst_r0) begin
        wait_hclk_ready();
        ahb_expect(REG_CONTROL, 32'h0, '1, " after a write sampled while hresetn was low");
      end else begin
        ahb_expect(REG_CONTROL, 32'h15, '1, " written in the first cycle after hresetn");
        ahb_write(REG_CONTROL, 32'd0);
      end
    end

    // a hypothesis 7 write waiting on a commit that waits on a search is
    // cut off by hresetn; the commit in flight completes
    note("a hypothesis 7 write cut off by hresetn");
    write_set();
    stage_marker(marker_slot);
    ahb_write(REG_APPLY, 32'd1);
    wait_not_busy();
    exp_applied = exp_windows;
    old_slot = marker_slot;
    new_slot = other_slot(marker_slot);
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 200);
    lasts[0] = sched_window(last + 1, 8, 64);
    stage_marker(new_slot);
    wait_cycle(last + 12);
    ahb_write(phasor_addr(0, 7), marker_slot7(new_slot));
    ahb_expect(REG_STATUS, STATUS_COMMIT_BUSY, STATUS_COMMIT_BUSY, " while a commit waits on a search");
    stage_marker(old_slot);
    a_edge = hclk_pos() + 3;
    ticket = post_xfer(1'b1, phasor_addr(0, 7), marker_slot7(old_slot), 3'd2, a_edge);
    while (hclk_pos() + 1 < a_edge + 2) @(negedge hclk);
    hclk_reset_assert();
    hclk_reset_release_after(HCLK_RESET_MIN);
    collect(ticket, x);
    if (x.error || x.done_edge != hrst_e0 + 3) begin
      fail($sformatf("waiting write cut off by hresetn ended at E0 + (%0d) with %s",
                     x.done_edge - hrst_e0, resp_name(x.error)));
    end
    wait_hclk_ready();
    check_window(last, 200, slot_mask(old_slot), 1'b1, 1'b0, -1, hstar, applied);
    wait_not_busy();
    marker_slot = new_slot;
    check_plain_window(lasts[0], 64);
    expect_errors(32'd0, "at the end");
    expect_no_phase("at the end");
  endtask

  // ==========================================================================
  // Directed test: both resets
  // ==========================================================================

  task automatic run_reset_both();
    longint t;
    longint last;
    longint e0;
    longint r0;
    longint a_edge;
    int     hstar;
    int     new_slot;
    longint applied;
    xfer_t  x;
    xfer_t  x_commit;
    xfer_t  x_apply;
    int     ticket;
    int     offsets [$];
    int     o;

    startup(START_BOTH_MIN);
    check_reset_values("both resets at their minimum from a random start");
    init_delta();
    load_marker();
    write_set();
    apply_set();
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 400);
    check_plain_window(last, 400);

    // both at their minimum in mid-window, with a commit and a set in flight
    note("both at their minimum in mid-window, with a commit and a set in flight");
    t  = cycle_now() + 20;
    e0 = t + 150;
    r0 = core_reset_min_r0(e0);
    sched_run(t, e0 - t, 1'b1, 1'b1, pair_word(64), 1'b0);
    sched_reset_pairs(e0, r0);
    new_slot = other_slot(marker_slot);
    stage_marker(new_slot);
    a_edge = hclk_pos() + 4;
    while (hclk_edge_ps(a_edge + 3) < core_edge_ps(cycle0 + e0) - core_half_ps) a_edge++;
    a_edge = a_edge - 1;
    xfer(1'b1, phasor_addr(0, 7), marker_slot7(new_slot), 3'd2, a_edge, x_commit);
    xfer(1'b1, REG_APPLY, 32'd1, 3'd2, 0, x_apply);
    if (x_commit.error || x_apply.error) fail("commit or APPLY got ERROR");
    wait_cycle(e0);
    core_reset_assert();
    hclk_reset_assert();
    ticket = post_xfer(1'b0, REG_ID, 32'd0, 3'd2, hrst_e0 + HCLK_RESET_MIN + 1);
    post_hclk_release(HCLK_RESET_MIN);
    core_reset_release_min();
    wait_hclk_release();
    collect(ticket, x);
    if (core_r0 - cycle0 != r0) begin
      fail($sformatf("core reset released at cycle %0d, not at %0d, after 12 core and 4 hclk cycles",
                     core_r0 - cycle0, r0));
    end
    if (x.error || x.waits < 1 || x.rdata[31:16] !== ID_CODE) begin
      fail($sformatf("ID read at R0 + 1 of hresetn gave %08h with %0d wait states", x.rdata, x.waits));
    end
    wait_core_ready();
    wait_hclk_ready();
    core_state_reset();
    check_reset_values("both resets in mid-traffic");
    wait_cycle(r0 + 2 + 64 + 100);
    expect_errors(32'd0, "after the first block taken at R0 + 2");
    t = cycle_now() + 4;
    stray_pair(t);
    wait_cycle(t + 60);
    expect_errors(ERR_FRAMING, "after a pair without bin_start");
    clear_errors();
    write_set();
    apply_set();
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 64);
    check_window(last, 64, slot_mask(marker_slot) | slot_mask(new_slot), 1'b1, 1'b0, -1, hstar, applied);
    marker_slot = hstar;

    // both stepped across a commit and an APPLY
    note("both stepped across a commit and an APPLY");
    span(offsets, 0, 7);
    foreach (offsets[i]) begin
      o        = offsets[i];
      new_slot = other_slot(marker_slot);
      note($sformatf("offset %0d, marker moves from slot %0d to %0d", o, marker_slot, new_slot));
      stage_marker(new_slot);
      xfer(1'b1, phasor_addr(0, 7), marker_slot7(new_slot), 3'd2, 0, x_commit);
      xfer(1'b1, REG_APPLY, 32'd1, 3'd2, 0, x_apply);
      if (x_commit.error || x_apply.error) fail("commit or APPLY got ERROR");
      while (hclk_pos() + 1 < x_apply.done_edge + o) @(negedge hclk);
      @(negedge core_clk);
      core_reset_assert();
      hclk_reset_assert();
      post_hclk_release(HCLK_RESET_MIN);
      core_reset_release_min();
      wait_hclk_release();
      wait_core_ready();
      wait_hclk_ready();
      core_state_reset();
      check_reset_values($sformatf("both resets at offset %0d", o));
      write_set();
      apply_set();
      t    = cycle_now() + 20;
      last = sched_window(t, 8, 64);
      check_window(last, 64, slot_mask(marker_slot) | slot_mask(new_slot), 1'b1, 1'b0, -1,
                   hstar, applied);
      marker_slot = hstar;
    end
    run_test_mode();
    expect_errors(32'd0, "at the end");
    expect_no_phase("at the end");
  endtask

  // ==========================================================================
  // Directed test: test mode
  // ==========================================================================

  // Starts in normal operation with nonzero phase words. Test mode is
  // specified only for the reset bypass and the macro enables, so the
  // design is otherwise checked once it has left test mode under both
  // resets.
  task automatic run_test_mode();
    longint t;
    longint last;
    int     old_slot;
    int     new_slot;
    xfer_t  x;
    int     ticket;

    // scan_en low: hresetn acts and releases at the edges that sample it
    note("test mode with scan_en low: hresetn");
    @(negedge core_clk);
    test_mode = 1'b1;
    ahb_write(REG_CONTROL, 32'h15);
    @(negedge hclk);
    hclk_reset_assert();
    ticket = post_xfer(1'b0, REG_CONTROL, 32'd0, 3'd2, hrst_e0 + HCLK_RESET_MIN);
    hclk_reset_release_after(HCLK_RESET_MIN);
    collect(ticket, x);
    if (x.addr_edge != hrst_r0 || x.error || x.waits != 0 || x.rdata !== 32'd0) begin
      fail($sformatf("CONTROL read at R0 of hresetn in test mode: R0 + (%0d), %s, %0d wait states, %08h",
                     x.addr_edge - hrst_r0, resp_name(x.error), x.waits, x.rdata));
    end
    @(negedge hclk);
    hclk_reset_assert();
    ticket = post_xfer(1'b1, REG_CONTROL, 32'h15, 3'd2, hrst_e0 + 1);
    hclk_reset_release_after(HCLK_RESET_MIN);
    collect(ticket, x);
    if (x.addr_edge != hrst_e0 + 1 || x.error || x.waits < 1 || x.done_edge < hrst_r0) begin
      fail($sformatf("write at E0 + 1 of hresetn in test mode ended at R0 + (%0d) with %s after %0d wait states",
                     x.done_edge - hrst_r0, resp_name(x.error), x.waits));
    end
    ahb_expect(REG_CONTROL, 32'h15, '1, " written while hresetn was held in test mode");

    // scan_en low: a commit cannot write the phasor macro, and core_rst_n
    // acts at the edge that samples it, on both clocks
    note("test mode with scan_en low: phasor commit and core reset");
    old_slot = marker_slot;
    new_slot = other_slot(old_slot);
    stage_marker(new_slot);
    ahb_write(phasor_addr(0, 7), marker_slot7(new_slot));
    t = cycle_now() + 10;
    void'(sched_block(t, 400));
    wait_cycle(t + 150);
    if (last_words == 32'd0) fail("bench: the phase words are 0 before the core reset in test mode");
    @(negedge core_clk);
    core_reset_assert();
    ticket = post_xfer(1'b0, REG_STATUS, 32'd0, 3'd2, coreh_e0 + 1);
    core_reset_release_min();
    collect(ticket, x);
    if (x.addr_edge != coreh_e0 + 1 || x.error || x.rdata[0] !== 1'b1) begin
      fail($sformatf("STATUS read at E0 + 1 of a core reset in test mode gave %08h (%s)",
                     x.rdata, resp_name(x.error)));
    end
    wait_core_ready();

    // leave test mode under both resets, bin 0 keeping its old word
    note("test mode with scan_en low left under both resets");
    @(negedge core_clk);
    core_reset_assert();
    hclk_reset_assert();
    repeat (HCLK_RESET_MIN) @(negedge hclk);
    @(negedge core_clk);
    test_mode = 1'b0;
    core_reset_assert();
    hclk_reset_assert();
    post_hclk_release(HCLK_RESET_MIN);
    core_reset_release_min();
    wait_hclk_release();
    wait_core_ready();
    wait_hclk_ready();
    core_state_reset();
    check_reset_values("test mode with scan_en low");
    write_set();
    apply_set();
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 64);
    check_plain_window(last, 64);
    commit_marker(new_slot);
    marker_slot = new_slot;
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 400);
    check_plain_window(last, 400);

    // Scan shift with both resets held, as a tester does it. In a netlist
    // the chains shift random data into every register, which the resets
    // in normal operation must then clear.
    note("test mode with scan_en high");
    @(negedge core_clk);
    core_reset_assert();
    hclk_reset_assert();
    test_mode        = 1'b1;
    scan_en          = 1'b1;
    core_unspecified = 1'b1;
    hclk_unspecified = 1'b1;
    repeat (40) begin
      @(negedge core_clk);
      scan_in = 16'(rand32());
    end
    scan_en   = 1'b0;
    scan_in   = '0;
    test_mode = 1'b0;
    core_reset_assert();
    hclk_reset_assert();
    post_hclk_release(HCLK_RESET_MIN, 1'b1);
    while (core_pos + 1 < core_e0 + 1 + core_lag) @(negedge core_clk);
    core_unspecified = 1'b0;
    core_reset_release_min();
    wait_hclk_release();
    wait_core_ready();
    wait_hclk_ready();
    core_state_reset();
    check_reset_values("test mode with scan_en high");
    write_set();
    apply_set();
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 200);
    check_plain_window(last, 200);
  endtask

  // ==========================================================================
  // Directed test: rotation table, hypotheses and clamps
  // ==========================================================================

  // Loads word in slot h of every bin, and 0 in the other slots
  task automatic load_slot(input int h, input logic [31:0] word);
    foreach (staged_slots[s]) ahb_write(phasor_addr(0, s), s == h ? word : 32'd0);
    foreach (all_bins[k]) ahb_write(phasor_addr(k, 7), h == 7 ? word : 32'd0);
    wait_not_busy();
  endtask

  // Starts and ends at angle 0, with the marker in slot 3 and windows of 8
  // blocks.
  task automatic run_search_sweeps();
    // Each angle reads the table at j and 64 - j. These seven reach the
    // entries that the cases leave out, in all four quadrants, and three of
    // them saturate the rotator. The first window after a load takes the
    // coefficients of the loaded angle and the second those of A.
    logic [15:0] angles [$] = '{16'h8D5A, 16'hD3A5, 16'h1412, 16'h56C3, 16'h993C, 16'hDD00, 16'h9EFF};
    int          amps [$]   = '{500, 300, 64, 400, 200, 511, 100};
    int          slots [$];
    int          amp;
    longint      t;
    longint      last;
    longint      last2;
    int          hstar;
    longint      applied;
    logic [63:0] full_power;

    // rotation table
    note("rotation table");
    cfg_control = CTRL_ENABLE | CTRL_DGD_EN;
    cfg_window  = 32'd8;
    write_set();
    foreach (angles[i]) begin
      cfg_angle = {16'd0, angles[i]};
      ahb_write(REG_ANGLE, cfg_angle);
      apply_set();
      exp_applied = exp_windows;
      exp_angle   = angles[i];
      set_rotation(angles[i]);
      negative_high = i % 2 == 1;
      t     = cycle_now() + 20;
      last  = sched_window(t, 8, amps[i]);
      last2 = sched_window(last + 1, 8, amps[i]);
      check_plain_window(last, amps[i]);
      check_plain_window(last2, amps[i]);
    end

    // Every hypothesis in turn, with negative products and the polarization
    // loop running at no shift. X and Y carry equal powers, so A must hold
    // at the angle 0 that the set loads, and ERRORS must stay clear.
    note("every hypothesis");
    cfg_control  = CTRL_ENABLE | CTRL_DGD_EN | CTRL_POL_EN | CTRL_ANGLE_LOAD;
    cfg_window   = 32'd9;
    cfg_pol_gain = 32'd0;
    cfg_angle    = 32'd0;
    write_set();
    apply_set();
    exp_applied = exp_windows;
    exp_angle   = 16'd0;
    set_rotation(16'd0);
    negative_high = 1'b1;
    span(slots, 0, 7);
    foreach (slots[h]) begin
      commit_marker(h);
      marker_slot = h;
      amp  = 400 - 37 * h;
      t    = cycle_now() + 20;
      last = sched_window(t, 9, amp);
      check_plain_window(last, amp);
      ahb_expect(REG_ERRORS, 32'd0, '1, $sformatf(" after a window of negative products (slot %0d)", h));
    end
    negative_high = 1'b0;

    // Full scale: slot 6 holds 511 + 0j in every bin, and 72 blocks with
    // 511 + 511j in every sample clamp Sx, Sy and T(6) at 2^31 - 1. The bin
    // averages stay clear of their clamp, and Wx = Wy keeps A.
    note("full scale");
    load_slot(6, 32'h0000_01FF);
    marker_slot = 6;
    cfg_window  = 32'd72;
    write_set();
    apply_set();
    exp_applied = exp_windows;
    full_power  = 64'(64'sd2147483647 * 64'sd2147483647);
    t    = cycle_now() + 20;
    last = t + 64 * 72 - 1;
    sched_run(t, 64 * 72, 1'b1, 1'b1, {4{10'd511, 10'd511}}, 1'b1);
    check_window(last, 0, slot_mask(6), 1'b0, 1'b0, -1, hstar, applied);
    ahb_expect(REG_TONE_POWER_LO, full_power[31:0], '1, " at full scale");
    ahb_expect(REG_TONE_POWER_HI, full_power[63:32], '1, " at full scale");
    ahb_expect(REG_ERRORS, ERR_SEARCH_SAT, '1, " after a window at full scale");
    clear_errors();

    // Each lane clamps its tone sum alone. X(k) and Y(k2) are -512 - 512j
    // and the other two samples 1, so the cross product is large and Px and
    // Py are small: Sx and Sy stay far from their clamp, and SEARCH_SAT can
    // come from the lane alone. Even lanes clamp the real part and odd
    // lanes the imaginary part.
    note("each lane clamps its tone sum alone");
    span(slots, 0, id_lanes - 1);
    foreach (slots[h]) begin
      load_slot(h, h % 2 == 0 ? 32'h0000_01FF : 32'h01FF_0000);
      marker_slot = h;
      t    = cycle_now() + 20;
      last = t + 64 * 72 - 1;
      sched_run(t, 64 * 72, 1'b1, 1'b1, {10'h200, 10'h200, 20'd1, 20'd1, 10'h200, 10'h200}, 1'b1);
      check_window(last, 0, slot_mask(h), 1'b0, 1'b0, -1, hstar, applied);
      ahb_expect(REG_TONE_POWER_LO, full_power[31:0], '1, $sformatf(" with lane %0d clamped", h));
      ahb_expect(REG_TONE_POWER_HI, full_power[63:32], '1, $sformatf(" with lane %0d clamped", h));
      ahb_expect(REG_ERRORS, ERR_SEARCH_SAT, '1, $sformatf(" after lane %0d clamped", h));
      clear_errors();
    end

    cfg_control = CTRL_ENABLE | CTRL_DGD_EN;
    cfg_window  = 32'd8;
    write_set();
    apply_set();
    exp_applied = exp_windows;
    load_marker();
  endtask

  // ==========================================================================
  // Directed test: AHB responses and requests that meet
  // ==========================================================================

  task automatic expect_xfer_error(input bit write, input logic [11:0] addr,
                                   input logic [2:0] size, input string what);
    xfer_t x;
    xfer(write, addr, 32'hFFFF_FFFF, size, 0, x);
    if (!x.error) fail($sformatf("%s at 0x%03h, size %0d, got OKAY", what, addr, size));
  endtask

  task automatic window_write(input logic [31:0] value, input bit expect_error);
    xfer_t x;
    xfer(1'b1, REG_WINDOW, value, 3'd2, 0, x);
    if (x.error != expect_error || x.waits != 1) begin
      fail($sformatf("WINDOW write of %0d got %s after %0d wait states, expected %s after 1",
                     value, resp_name(x.error), x.waits, resp_name(expect_error)));
    end
  endtask

  task automatic run_ahb();
    logic [11:0] rw_addr [$];
    logic [31:0] rw_mask [$];
    logic [11:0] ro_addr [$] = '{REG_ID, REG_STATUS, REG_PHASE, REG_WINDOWS, REG_TONE,
                                 REG_TONE_POWER_LO, REG_TONE_POWER_HI, REG_POL_ANGLE, REG_APPLIED};
    logic [11:0] free_addr [$] = '{12'h01C, 12'h064, 12'h080, 12'h0FC, 12'h104, 12'h108, 12'h444, 12'h7FC};
    logic [2:0]  bad_size [$] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    int          d_apply [$] = '{-40, -12, -7, -4, -1, 3};
    int          list [$];
    logic [31:0] id;
    logic [31:0] data;
    logic [31:0] windows_before;
    logic [31:0] windows_after;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [63:0] powers [longint];
    xfer_t       x;
    longint      t;
    longint      last;
    longint      last2;
    longint      lasts [14];
    int          amps [14];
    int          hstar;
    longint      applied;
    longint      applied_first;
    longint      start_count;
    real         d_seen;
    bit          cleared;
    bit          seen_new;
    logic [15:0] old_delta;

    startup(START_NORMAL);
    check_reset_values("start-up");
    ahb_read(REG_ID, id);
    init_delta();

    // read and write fields
    note("read and write fields");
    rw_addr = '{REG_CONTROL, REG_TIMING_GAIN, REG_POL_GAIN, REG_ANGLE};
    rw_mask = '{32'h1F, 32'h1F1F, 32'h3F, 32'hFFFF};
    foreach (hypotheses[h]) begin
      rw_addr.push_back(REG_DELTA0 + 12'(4 * h));
      rw_mask.push_back(32'hFFFF);
    end
    foreach (rw_addr[i]) begin
      ahb_write(rw_addr[i], 32'hFFFF_FFFF);
      ahb_expect(rw_addr[i], rw_mask[i]);
      ahb_write(rw_addr[i], 32'h5A5A_5A5A);
      ahb_expect(rw_addr[i], 32'h5A5A_5A5A & rw_mask[i]);
    end
    foreach (rw_addr[i]) ahb_write(rw_addr[i], 32'd0);

    // WINDOW range and wait state
    note("WINDOW range and wait state");
    window_write(32'd8, 1'b0);
    ahb_expect(REG_WINDOW, 32'd8);
    window_write(32'd256, 1'b0);
    ahb_expect(REG_WINDOW, 32'd256);
    window_write(32'd7, 1'b1);
    window_write(32'd257, 1'b1);
    window_write(32'd0, 1'b1);
    window_write(32'h1FF, 1'b1);
    window_write(32'h0001_0010, 1'b1);
    ahb_expect(REG_WINDOW, 32'd256, '1, " after rejected writes");
    window_write(32'd100, 1'b0);
    ahb_expect(REG_WINDOW, 32'd100);
    window_write(32'h40, 1'b0);

    // read-only registers, unmapped addresses and idle cycles
    note("read-only registers, unmapped addresses and idle cycles");
    foreach (ro_addr[i]) ahb_write(ro_addr[i], 32'hFFFF_FFFF);
    ahb_write(REG_ERRORS, 32'hFFFF_FFFF);
    foreach (free_addr[i]) begin
      ahb_write(free_addr[i], 32'hFFFF_FFFF);
      ahb_expect(free_addr[i], 32'd0, '1, " (no register)");
    end
    u_ahb.idle_selected(3, REG_CONTROL, 32'h1F);
    check_reset_values("writes to read-only and unmapped addresses");
    ahb_expect(REG_ID, id);

    // size and alignment
    note("size and alignment");
    foreach (bad_size[i]) begin
      expect_xfer_error(1'b1, REG_CONTROL, bad_size[i], "write of the wrong size");
      expect_xfer_error(1'b0, REG_ID, bad_size[i], "read of the wrong size");
    end
    expect_xfer_error(1'b1, REG_CONTROL + 12'd1, 3'd2, "unaligned write");
    expect_xfer_error(1'b1, REG_CONTROL + 12'd2, 3'd2, "unaligned write");
    expect_xfer_error(1'b1, REG_CONTROL + 12'd3, 3'd2, "unaligned write");
    expect_xfer_error(1'b0, REG_ID + 12'd2, 3'd2, "unaligned read");
    expect_xfer_error(1'b1, phasor_addr(1, 2) + 12'd1, 3'd2, "unaligned phasor write");
    expect_xfer_error(1'b1, REG_WINDOW, 3'd1, "halfword WINDOW write");
    expect_xfer_error(1'b1, REG_APPLY, 3'd0, "byte APPLY write");
    expect_xfer_error(1'b1, phasor_addr(5, 7), 3'd1, "halfword hypothesis 7 write");
    ahb_expect(REG_STATUS, 32'd0, '1, " after rejected APPLY and commit");
    check_reset_values("rejected writes");

    // phasor window: slot h whatever k, 20 bits kept
    note("phasor window");
    foreach (staged_slots[h]) ahb_write(phasor_addr(h * 7, h), 32'hFFFF_FFFF - 32'(h));
    foreach (staged_slots[h]) ahb_expect(phasor_addr(63 - h, h), (32'hFFFF_FFFF - 32'(h)) & PHASOR_MASK);
    ahb_write(phasor_addr(9, 7), 32'hA5A5_A5A5);
    xfer(1'b1, phasor_addr(10, 7), 32'h5A5A_5A5A, 3'd2, 0, x);
    if (x.error || x.waits < 1) begin
      fail($sformatf("hypothesis 7 write behind a commit in flight: %s after %0d wait states",
                     resp_name(x.error), x.waits));
    end
    ahb_expect(phasor_addr(0, 7), 32'h5A5A_5A5A & PHASOR_MASK, '1, " (slot 7)");
    wait_not_busy();

    // a second APPLY waits for the acknowledge, a set register write does not
    note("a second APPLY waits for the acknowledge, a set register write does not");
    ahb_write(REG_APPLY, 32'd1);
    ahb_expect(REG_APPLY, 32'd1, 32'd1, " right after APPLY");
    xfer(1'b1, REG_APPLY, 32'd1, 3'd2, 0, x);
    if (x.error || x.waits < 1) fail($sformatf("APPLY behind a set in flight: %0d wait states", x.waits));
    xfer(1'b1, REG_DELTA0 + 12'd12, 32'h0123, 3'd2, 0, x);
    if (x.error || x.waits != 0) begin
      fail($sformatf("DELTA3 write behind a set in flight: %0d wait states", x.waits));
    end
    wait_not_busy();
    ahb_expect(REG_APPLY, 32'd0);
    ahb_write(REG_DELTA0 + 12'd12, 32'd0);

    // windows: two APPLYs before a start, the second applies
    note("windows");
    load_marker();
    cfg_delta[3] = 16'h0400;
    write_set();
    ahb_write(REG_APPLY, 32'd1);
    cfg_delta[3] = 16'h0480;
    xfer(1'b1, REG_DELTA0 + 12'd12, 32'h0480, 3'd2, 0, x);
    if (x.error || x.waits != 0) fail($sformatf("DELTA3 write right after APPLY: %0d wait states", x.waits));
    ahb_expect(REG_DELTA0 + 12'd12, 32'h0480);
    apply_set();
    exp_applied = 0;
    t     = cycle_now() + 20;
    last  = sched_window(t, 8, 64);
    last2 = sched_window(last + 1, 8, 400);

    // a set in flight keeps its values when the registers change
    note("a set in flight keeps its values when the registers change");
    check_plain_window(last, 64);
    cfg_delta[3] = 16'h0500;
    write_set();
    ahb_write(REG_APPLY, 32'd1);
    cfg_delta[3] = 16'h0580;
    xfer(1'b1, REG_DELTA0 + 12'd12, 32'h0580, 3'd2, 0, x);
    if (x.error || x.waits != 0) fail($sformatf("DELTA3 write right after APPLY: %0d wait states", x.waits));
    wait_not_busy();
    cfg_delta[3] = 16'h0500;
    for (int h = 0; h < 8; h++) act_delta[h] = cfg_delta[h];
    check_plain_window(last2, 400);
    exp_applied = 2;
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 200);
    check_plain_window(last, 200);
    cfg_delta[3] = 16'h0580;

    // ANGLE reaches the loop only through an applied set
    note("ANGLE reaches the loop only through an applied set");
    ahb_write(REG_ANGLE, 32'h1234);
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 64);
    check_plain_window(last, 64);
    cfg_angle = 32'h1234;
    write_set();
    apply_set();
    exp_applied = exp_windows;
    exp_angle   = 16'h1234;
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 64);
    check_window(last, 64, slot_mask(marker_slot), 1'b0, 1'b0, -1, hstar, applied);
    cfg_angle = 32'd0;
    write_set();
    apply_set();
    exp_applied = exp_windows;
    exp_angle   = 16'd0;

    // a set applied at the window start right after a completion: the
    // completed window is searched with the old set, and its snapshot keeps
    // WINDOWS and APPLIED of its own completion but shows the angle that the
    // new set has loaded since (any angle below 0x0100 keeps c = 511, s = 0)
    note("a set applied at the window start right after a completion");
    t          = cycle_now() + 20;
    last       = sched_window(t, 8, 64);
    last2      = sched_window(last + 1, 8, 400);
    old_delta  = cfg_delta[marker_slot];
    wait_cycle(t + 100);
    cfg_angle  = 32'h00A5;
    cfg_delta[marker_slot] = 16'h0230;
    write_set();
    ahb_write(REG_APPLY, 32'd1);
    wait_not_busy();
    if (cycle_now() > last - 40) fail("bench: the set was posted too late for its window start");
    exp_angle = 16'h00A5;
    check_plain_window(last, 64);
    for (int h = 0; h < 8; h++) act_delta[h] = cfg_delta[h];
    exp_applied = exp_windows;
    check_plain_window(last2, 400);
    cfg_angle = 32'd0;
    cfg_delta[marker_slot] = old_delta;
    write_set();
    apply_set();
    exp_applied = exp_windows;
    exp_angle   = 16'd0;

    // a commit meets a search; the staging buffer may change under a commit
    note("a commit meets a search; the staging buffer may change under a commit");
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 400);
    last2 = sched_window(last + 1, 8, 64);
    stage_marker(5);
    wait_cycle(last + 12);
    ahb_write(phasor_addr(0, 7), 32'd0);
    ahb_expect(REG_STATUS, STATUS_COMMIT_BUSY, STATUS_COMMIT_BUSY, " while a commit waits on a search");
    stage_marker(3);
    ahb_expect(phasor_addr(0, 5), 32'd0, '1, " after a staging write under a commit");
    ahb_expect(phasor_addr(0, 3), MARK_WORD, '1, " after a staging write under a commit");
    check_plain_window(last, 400);
    wait_not_busy();
    marker_slot = 5;
    check_plain_window(last2, 64);
    commit_marker(3);
    marker_slot = 3;

    // ERRORS cleared around the arrival of an event, in steps of one hclk
    // cycle from before the event's pair is taken: a clear before the
    // arrival leaves the bit set, one well after it clears the bit. The
    // arrival time is not specified, so the step that must clear the bit
    // comes 60 ns after the pair.
    note("ERRORS cleared around the arrival of an event");
    cleared = 1'b0;
    span(list, -3, 12);
    list.push_back(26);
    foreach (list[i]) begin
      clear_errors();
      t = cycle_now() + 20;
      stray_pair(t);
      wait_until_ps(core_edge_ps(cycle0 + t) + (list[i] - 2) * 2 * hclk_half_ps);
      ahb_write(REG_ERRORS, 32'd1);
      repeat (30) @(negedge hclk);
      ahb_read(REG_ERRORS, data);
      if (list[i] == -3 && data[0] != 1'b1) fail("ERRORS clear before the event's pair lost the event");
      if (list[i] == 26 && data[0] != 1'b0) fail("ERRORS clear 60 ns after the event's pair did not clear");
      if (cleared && data[0] != 1'b0) fail("ERRORS clear outcome is not monotonic in time");
      cleared = data[0] == 1'b0;
    end
    clear_errors();

    // windows with gaps: APPLY stepped across a window start, and an event
    // stepped across the snapshot request of the window before
    note("windows with gaps");
    t = cycle_now() + 40;
    span(list, 0, 11);
    foreach (list[i]) begin
      amps[i]  = i % 2 == 0 ? 400 : 64;
      lasts[i] = sched_window(i == 0 ? t : lasts[i - 1] + latency + 200, 8, amps[i]);
      stray_pair(lasts[i] + latency - 4 + i % 9);
      powers[exp_windows + i + 1] = marker_power(amps[i], 8);
    end
    foreach (list[i]) begin
      if (i % 2 == 0) begin
        start_count = exp_windows;
        wait_cycle(lasts[i] - 511 + d_apply[i / 2] - 3);
        xfer(1'b1, REG_APPLY, 32'd1, 3'd2, 0, x);
        d_seen = real'(hclk_edge_ps(x.addr_edge) - core_edge_ps(cycle0 + lasts[i] - 511)) /
                 real'(core_period_ps);
        if (x.error) fail("APPLY near a window start got ERROR");
        wait_not_busy();
        check_window(lasts[i], amps[i], slot_mask(marker_slot), 1'b1, 1'b0, start_count,
                     hstar, applied_first);
        if (d_seen <= -30.0 && applied_first != start_count) begin
          fail($sformatf("APPLY %0.1f cycles before a window start did not apply there", d_seen));
        end
        if (d_seen >= 0.0 && applied_first == start_count) begin
          fail($sformatf("APPLY %0.1f cycles after a window start applied there", d_seen));
        end
        exp_applied = applied_first == start_count ? start_count : start_count + 1;
      end else begin
        check_plain_window(lasts[i], amps[i]);
      end
      wait_cycle(lasts[i] + latency + 60);
      expect_errors(ERR_FRAMING, $sformatf("after an event near snapshot %0d", i));
      clear_errors();
    end

    // reads meeting a snapshot: old or new value, never a mix
    note("reads meeting a snapshot");
    t    = cycle_now() + 20;
    last = sched_window(t, 8, 200);
    powers[exp_windows + 1] = marker_power(200, 8);
    wait_cycle(last + latency - 30);
    seen_new = 1'b0;
    span(list, 1, 25);
    foreach (list[i]) begin
      ahb_read(REG_WINDOWS, windows_before);
      ahb_read(REG_TONE_POWER_LO, lo);
      ahb_read(REG_TONE_POWER_HI, hi);
      ahb_read(REG_WINDOWS, windows_after);
      if (windows_before != 32'(exp_windows) && windows_before != 32'(exp_windows + 1)) begin
        fail("WINDOWS jumped");
      end
      if (seen_new && windows_before != 32'(exp_windows + 1)) fail("WINDOWS went back to an older snapshot");
      if (windows_before == windows_after && {hi, lo} != powers[longint'(windows_before)]) begin
        fail($sformatf("W* read as %08h%08h between two reads of WINDOWS %0d", hi, lo, windows_before));
      end
      seen_new = windows_after == 32'(exp_windows + 1);
    end
    if (!seen_new) fail("no snapshot arrived while WINDOWS was polled");
    check_plain_window(last, 200);
    run_search_sweeps();
    expect_errors(32'd0, "at the end");
    expect_no_phase("at the end");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  typedef enum int {
    TEST_NONE,
    TEST_CASE,
    TEST_RESET_CORE,
    TEST_RESET_AHB,
    TEST_RESET_BOTH,
    TEST_AHB
  } test_t;

  test_t test_code = TEST_NONE;

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic wait_cycle(input longint t);
    while (cycle_now() < t) @(negedge core_clk);
  endtask

  initial begin : main
    real    period_ns;
    int     seed;

    period_ns = 0.888889;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ps   = 2 * longint'(period_ns * 250.0);
    core_period_ps = 2 * core_half_ps;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state      = 32'h1D87_2B41 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    hclk_offset_ps = 1 + 2 * longint'(rand32() % 1249);
    for (int h = 0; h < 8; h++) begin
      cfg_delta[h] = 16'd0;
      act_delta[h] = 16'd0;
    end
    span(hypotheses, 0, 7);
    span(staged_slots, 0, 6);
    span(all_bins, 0, 63);

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end

    fork
      run_core_clock();
      run_hclk();
    join_none

    fork
      begin
        while ($time < watchdog_ps) #(1_000_000);
        fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ps / 1000));
      end
    join_none

    case (test_name)
      "reset_core": test_code = TEST_RESET_CORE;
      "reset_ahb":  test_code = TEST_RESET_AHB;
      "reset_both": test_code = TEST_RESET_BOTH;
      "ahb":        test_code = TEST_AHB;
      default:      test_code = TEST_CASE;
    endcase
  end

  // Each test runs in a process of its own.
  initial begin : case_test
    wait (test_code == TEST_CASE);
    run_case(test_name);
    pass();
  end

  initial begin : reset_core_test
    wait (test_code == TEST_RESET_CORE);
    run_reset_core();
    pass();
  end

  initial begin : reset_ahb_test
    wait (test_code == TEST_RESET_AHB);
    run_reset_ahb();
    pass();
  end

  initial begin : reset_both_test
    wait (test_code == TEST_RESET_BOTH);
    run_reset_both();
    pass();
  end

  initial begin : ahb_test
    wait (test_code == TEST_AHB);
    run_ahb();
    pass();
  end

endmodule
