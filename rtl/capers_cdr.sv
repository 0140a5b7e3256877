// ============================================================================
// capers_cdr.sv : Capers-CDR clock recovery block, top level
// ============================================================================

module capers_cdr
  import cdr_pkg::*;
#(
  parameter int LANES = 5
) (
  // Bin input, west
  input  logic        core_rst_n,
  input  logic        bin_valid,
  input  logic        bin_start,
  input  logic [79:0] bin_data,

  // Phase words, east
  output logic        phase_valid,
  output logic [15:0] phase_x,
  output logic [15:0] phase_y,

  // Clocks, resets and test, south
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // AHB-Lite slave, south
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic hreset_sync_n;
  logic core_rst_hclk_n;

  cdr_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  cdr_reset_sync u_hreset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hreset_sync_n)
  );

  cdr_reset_sync u_core_rst_hsync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_hclk_n)
  );

  // The chains are stitched in the layout, which connects scan_in and drives
  // scan_out.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Bin input and rotator
  // ==========================================================================

  logic        pair_valid;
  logic [79:0] pair_data;
  logic [5:0]  pair_bin;
  logic        pair_first;
  logic        pair_bank;
  logic        pair_start;
  logic        pair_close;
  logic        framing_event;
  logic [8:0]  window_next;

  cdr_bin_input u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_start     (bin_start),
    .bin_data      (bin_data),
    .window_next   (window_next),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_bin      (pair_bin),
    .pair_first    (pair_first),
    .pair_bank     (pair_bank),
    .pair_start    (pair_start),
    .pair_close    (pair_close),
    .framing_event (framing_event)
  );

  logic [9:0]  coef_c;
  logic [9:0]  coef_s;
  logic        rot_valid;
  logic [79:0] rot_data;
  logic [5:0]  rot_bin;
  logic        rot_first;
  logic        rot_bank;
  logic        rot_close;

  cdr_rotator u_rotator (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_bin   (pair_bin),
    .pair_first (pair_first),
    .pair_bank  (pair_bank),
    .pair_start (pair_start),
    .pair_close (pair_close),
    .coef_c     (coef_c),
    .coef_s     (coef_s),
    .rot_valid  (rot_valid),
    .rot_data   (rot_data),
    .rot_bin    (rot_bin),
    .rot_first  (rot_first),
    .rot_bank   (rot_bank),
    .rot_close  (rot_close)
  );

  // ==========================================================================
  // Godard products and bin averages
  // ==========================================================================

  logic        prod_valid;
  logic [41:0] prod_x;
  logic [41:0] prod_y;
  logic [41:0] prod_c;
  logic [5:0]  prod_bin;
  logic        prod_first;
  logic        prod_bank;
  logic        prod_close;

  cdr_godard u_godard (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .rot_valid  (rot_valid),
    .rot_data   (rot_data),
    .rot_bin    (rot_bin),
    .rot_first  (rot_first),
    .rot_bank   (rot_bank),
    .rot_close  (rot_close),
    .prod_valid (prod_valid),
    .prod_x     (prod_x),
    .prod_y     (prod_y),
    .prod_c     (prod_c),
    .prod_bin   (prod_bin),
    .prod_first (prod_first),
    .prod_bank  (prod_bank),
    .prod_close (prod_close)
  );

  logic        read_enable_xy;
  logic        read_enable_c;
  logic [5:0]  read_addr;
  logic [63:0] x_read_data;
  logic [63:0] y_read_data;
  logic [63:0] c_read_data;
  logic        x_acc_sat;
  logic        y_acc_sat;
  logic        c_acc_sat;
  logic        close_start;
  logic        x_close_unused;
  logic        y_close_unused;

  // The three accumulators close in the same cycle, so u_accum_c alone starts
  // the search.

  cdr_accum u_accum_x (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .prod_valid         (prod_valid),
    .product            (prod_x),
    .prod_bin           (prod_bin),
    .prod_first         (prod_first),
    .prod_bank          (prod_bank),
    .prod_close         (prod_close),
    .search_read_enable (read_enable_xy),
    .search_read_addr   (read_addr),
    .search_read_data   (x_read_data),
    .acc_sat            (x_acc_sat),
    .close_out          (x_close_unused)
  );

  cdr_accum u_accum_y (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .prod_valid         (prod_valid),
    .product            (prod_y),
    .prod_bin           (prod_bin),
    .prod_first         (prod_first),
    .prod_bank          (prod_bank),
    .prod_close         (prod_close),
    .search_read_enable (read_enable_xy),
    .search_read_addr   (read_addr),
    .search_read_data   (y_read_data),
    .acc_sat            (y_acc_sat),
    .close_out          (y_close_unused)
  );

  cdr_accum u_accum_c (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .prod_valid         (prod_valid),
    .product            (prod_c),
    .prod_bin           (prod_bin),
    .prod_first         (prod_first),
    .prod_bank          (prod_bank),
    .prod_close         (prod_close),
    .search_read_enable (read_enable_c),
    .search_read_addr   (read_addr),
    .search_read_data   (c_read_data),
    .acc_sat            (c_acc_sat),
    .close_out          (close_start)
  );

  // ==========================================================================
  // Search and tone selection
  // ==========================================================================

  logic [4:0]           closed_control;
  logic [4:0]           closed_kp;
  logic [4:0]           closed_ki;
  logic [5:0]           closed_pol_shift;
  logic [7:0][15:0]     closed_delta;
  logic                 commit_pending;
  logic [5:0]           commit_bin;
  logic [159:0]         commit_slots;
  logic                 commit_done;
  logic                 search_sat;
  logic                 sum_valid;
  logic [63:0]          sum_x;
  logic [63:0]          sum_y;
  logic                 tone_valid;
  logic [2:0]           tone_pass;
  logic [LANES*64-1:0]  tones;
  logic                 search_done;
  logic                 search_enabled;

  cdr_search #(
    .LANES          (LANES)
  ) u_search (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .close_start    (close_start),
    .enable         (closed_control[CTRL_ENABLE]),
    .read_enable_xy (read_enable_xy),
    .read_enable_c  (read_enable_c),
    .read_addr      (read_addr),
    .x_read_data    (x_read_data),
    .y_read_data    (y_read_data),
    .c_read_data    (c_read_data),
    .commit_pending (commit_pending),
    .commit_bin     (commit_bin),
    .commit_slots   (commit_slots),
    .commit_done    (commit_done),
    .sum_valid      (sum_valid),
    .sum_x          (sum_x),
    .sum_y          (sum_y),
    .tone_valid     (tone_valid),
    .tone_pass      (tone_pass),
    .tones          (tones),
    .search_done    (search_done),
    .search_enabled (search_enabled),
    .search_sat     (search_sat)
  );

  logic        tone_done;
  logic        tone_enabled;
  logic [2:0]  hstar;
  logic [63:0] power_star;
  logic [31:0] tone_star_im;
  logic [31:0] sum_x_im;
  logic [31:0] sum_y_im;
  logic [63:0] power_x;
  logic [63:0] power_y;

  cdr_tone #(
    .LANES          (LANES)
  ) u_tone (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_x          (sum_x),
    .sum_y          (sum_y),
    .tone_valid     (tone_valid),
    .tone_pass      (tone_pass),
    .tones          (tones),
    .search_done    (search_done),
    .search_enabled (search_enabled),
    .tone_done      (tone_done),
    .tone_enabled   (tone_enabled),
    .hstar          (hstar),
    .power_star     (power_star),
    .tone_star_im   (tone_star_im),
    .sum_x_im       (sum_x_im),
    .sum_y_im       (sum_y_im),
    .power_x        (power_x),
    .power_y        (power_y)
  );

  // ==========================================================================
  // Loops
  // ==========================================================================

  logic [15:0] theta;
  logic [15:0] d;
  logic        loop_done;
  logic        loop_sat;

  cdr_timing_loop u_timing_loop (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tone_done     (tone_done),
    .tone_enabled  (tone_enabled),
    .hstar         (hstar),
    .tone_star_im  (tone_star_im),
    .sum_x_im      (sum_x_im),
    .sum_y_im      (sum_y_im),
    .timing_enable (closed_control[CTRL_TIMING_EN]),
    .dgd_enable    (closed_control[CTRL_DGD_EN]),
    .kp            (closed_kp),
    .ki            (closed_ki),
    .delta         (closed_delta),
    .phase_valid   (phase_valid),
    .phase_x       (phase_x),
    .phase_y       (phase_y),
    .theta         (theta),
    .d             (d),
    .loop_done     (loop_done),
    .loop_sat      (loop_sat)
  );

  logic        apply_ready;
  logic        pending_load;
  logic [15:0] pending_angle;
  logic [15:0] angle;
  logic        pol_sat;

  cdr_pol_loop u_pol_loop (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tone_done     (tone_done),
    .tone_enabled  (tone_enabled),
    .power_x       (power_x),
    .power_y       (power_y),
    .pol_enable    (closed_control[CTRL_POL_EN]),
    .pol_shift     (closed_pol_shift),
    .apply_ready   (apply_ready),
    .pending_load  (pending_load),
    .pending_angle (pending_angle),
    .pair_valid    (pair_valid),
    .pair_start    (pair_start),
    .pair_close    (pair_close),
    .coef_c        (coef_c),
    .coef_s        (coef_s),
    .angle         (angle),
    .pol_sat       (pol_sat)
  );

  // ==========================================================================
  // Control interface and crossings
  // ==========================================================================

  cdr_set_t      set_q;
  logic          apply_post;
  logic          commit_post;
  logic          apply_busy;
  logic          commit_busy;
  logic          snap_arrive;
  cdr_snapshot_t snap_data;

  cdr_ahb_regs #(
    .LANES          (LANES)
  ) u_regs (
    .clk            (hclk),
    .rst_n          (hreset_sync_n),
    .core_rst_n     (core_rst_hclk_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .apply_busy     (apply_busy),
    .commit_busy    (commit_busy),
    .snap_arrive    (snap_arrive),
    .snap_data      (snap_data),
    .set_q          (set_q),
    .commit_q_bin   (commit_bin),
    .commit_q_slots (commit_slots),
    .apply_post     (apply_post),
    .commit_post    (commit_post)
  );

  cdr_cdc u_cdc (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid),
    .pair_start       (pair_start),
    .pair_close       (pair_close),
    .framing_event    (framing_event),
    .acc_sat          (x_acc_sat | y_acc_sat | c_acc_sat),
    .search_sat       (search_sat),
    .loop_sat         (loop_sat),
    .pol_sat          (pol_sat),
    .loop_done        (loop_done),
    .hstar            (hstar),
    .power_star       (power_star),
    .theta            (theta),
    .d                (d),
    .angle            (angle),
    .commit_done      (commit_done),
    .set_q            (set_q),
    .apply_ready      (apply_ready),
    .closed_control   (closed_control),
    .closed_kp        (closed_kp),
    .closed_ki        (closed_ki),
    .closed_pol_shift (closed_pol_shift),
    .closed_delta     (closed_delta),
    .window_next      (window_next),
    .pending_load     (pending_load),
    .pending_angle    (pending_angle),
    .commit_pending   (commit_pending),
    .hclk             (hclk),
    .hrst_n           (core_rst_hclk_n),
    .apply_post       (apply_post),
    .commit_post      (commit_post),
    .apply_busy       (apply_busy),
    .commit_busy      (commit_busy),
    .snap_arrive      (snap_arrive),
    .snap_data        (snap_data)
  );

endmodule
