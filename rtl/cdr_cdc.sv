// ============================================================================
// cdr_cdc.sv : set, commit and snapshot crossings between the clocks
// ============================================================================

module cdr_cdc
  import cdr_pkg::*;
(
  // Core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pair_valid,
  input  logic             pair_start,
  input  logic             pair_close,
  input  logic             framing_event,
  input  logic             acc_sat,
  input  logic             search_sat,
  input  logic             loop_sat,
  input  logic             pol_sat,
  input  logic             loop_done,
  input  logic [2:0]       hstar,
  input  logic [63:0]      power_star,
  input  logic [15:0]      theta,
  input  logic [15:0]      d,
  input  logic [15:0]      angle,
  input  logic             commit_done,

  input  cdr_set_t         set_q,

  output logic             apply_ready,
  output logic [8:0]       window_next,
  output logic             pending_load,
  output logic [15:0]      pending_angle,
  output logic             commit_pending,

  // Set of the last completed window, for its search and loops
  output logic [4:0]       closed_control,
  output logic [4:0]       closed_kp,
  output logic [4:0]       closed_ki,
  output logic [5:0]       closed_pol_shift,
  output logic [7:0][15:0] closed_delta,

  // hclk side, reset by the core reset seen on hclk
  input  logic             hclk,
  input  logic             hrst_n,

  input  logic             apply_post,
  input  logic             commit_post,
  output logic             apply_busy,
  output logic             commit_busy,
  output logic             snap_arrive,
  output cdr_snapshot_t    snap_data
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic set_request_q;
  logic set_request_sync;
  logic set_ack_q;
  logic set_ack_sync;
  logic commit_request_q;
  logic commit_request_sync;
  logic commit_ack_q;
  logic commit_ack_sync;
  logic snap_request_q;
  logic snap_request_sync;
  logic snap_ack_q;
  logic snap_ack_sync;

  cdr_sync u_sync_set_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (set_request_q),
    .q     (set_request_sync)
  );

  cdr_sync u_sync_commit_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request_q),
    .q     (commit_request_sync)
  );

  cdr_sync u_sync_snap_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack_q),
    .q     (snap_ack_sync)
  );

  cdr_sync u_sync_set_ack (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (set_ack_q),
    .q     (set_ack_sync)
  );

  cdr_sync u_sync_commit_ack (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (commit_ack_q),
    .q     (commit_ack_sync)
  );

  cdr_sync u_sync_snap_request (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (snap_request_q),
    .q     (snap_request_sync)
  );

  // ==========================================================================
  // Core side: window boundaries
  // ==========================================================================

  logic window_start;
  logic window_done;

  assign window_start = pair_valid & pair_start;
  assign window_done  = pair_valid & pair_close;

  // ==========================================================================
  // Core side: configuration set
  // ==========================================================================

  // set_q is stable from the request toggle until the acknowledge, so the
  // pending copy samples it as soon as the toggle has passed the synchronizer.
  logic             set_capture;
  logic             apply_now;
  logic             pending_valid_q;
  logic [1:0]       pending_age_q;
  logic             clk_pending;
  logic             clk_active;
  logic             clk_closed;
  cdr_set_t         pending_q;

  // Active set, without the angle, which acts only at the start that applies it
  logic [4:0]       active_control;
  logic [8:0]       active_window;
  logic [4:0]       active_kp;
  logic [4:0]       active_ki;
  logic [5:0]       active_pol_shift;
  logic [7:0][15:0] active_delta;

  assign set_capture = set_request_sync ^ set_ack_q;
  assign apply_ready = pending_valid_q & pending_age_q[1];
  assign apply_now   = window_start & apply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ack_q       <= 1'b0;
      pending_valid_q <= 1'b0;
      pending_age_q   <= 2'd0;
    end else if (set_capture) begin
      set_ack_q       <= set_request_sync;
      pending_valid_q <= 1'b1;
      pending_age_q   <= 2'd0;
    end else if (apply_now) begin
      pending_valid_q <= 1'b0;
    end else if (pending_valid_q && !pending_age_q[1]) begin
      pending_age_q   <= pending_age_q + 2'd1;
    end
  end

  cdr_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (set_capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    if (!rst_n) begin
      pending_q <= SET_RESET;
    end else begin
      pending_q <= set_q;
    end
  end

  cdr_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (apply_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    if (!rst_n) begin
      active_control   <= SET_RESET.control;
      active_window    <= SET_RESET.window;
      active_kp        <= SET_RESET.kp;
      active_ki        <= SET_RESET.ki;
      active_pol_shift <= SET_RESET.pol_shift;
      active_delta     <= SET_RESET.delta;
    end else begin
      active_control   <= pending_q.control;
      active_window    <= pending_q.window;
      active_kp        <= pending_q.kp;
      active_ki        <= pending_q.ki;
      active_pol_shift <= pending_q.pol_shift;
      active_delta     <= pending_q.delta;
    end
  end

  cdr_clock_gate u_gate_closed (
    .clk         (clk),
    .enable      (window_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_closed)
  );

  // The window length and angle act only at a start, so the copy for the
  // search and loops leaves them out.
  always_ff @(posedge clk_closed) begin
    if (!rst_n) begin
      closed_control   <= SET_RESET.control;
      closed_kp        <= SET_RESET.kp;
      closed_ki        <= SET_RESET.ki;
      closed_pol_shift <= SET_RESET.pol_shift;
      closed_delta     <= SET_RESET.delta;
    end else begin
      closed_control   <= active_control;
      closed_kp        <= active_kp;
      closed_ki        <= active_ki;
      closed_pol_shift <= active_pol_shift;
      closed_delta     <= active_delta;
    end
  end

  // The set that applies if a window starts in this cycle gives its length.
  assign window_next   = apply_ready ? pending_q.window : active_window;
  assign pending_load  = pending_q.control[CTRL_ANGLE_LOAD] | ~pending_q.control[CTRL_POL_EN];
  assign pending_angle = pending_q.angle;

  // ==========================================================================
  // Core side: window counters
  // ==========================================================================

  logic        clk_windows;
  logic        clk_applied;
  logic [31:0] windows_q;
  logic [31:0] applied_q;
  logic [31:0] closed_applied_q;

  cdr_clock_gate u_gate_windows (
    .clk         (clk),
    .enable      (window_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_windows)
  );

  always_ff @(posedge clk_windows) begin
    if (!rst_n) begin
      windows_q <= 32'd0;
    end else begin
      windows_q <= windows_q + 32'd1;
    end
  end

  cdr_clock_gate u_gate_applied (
    .clk         (clk),
    .enable      (apply_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_applied)
  );

  always_ff @(posedge clk_applied) begin
    if (!rst_n) begin
      applied_q <= 32'd0;
    end else begin
      applied_q <= windows_q;
    end
  end

  // Snapshots report APPLIED as it was at the last completion, so a set
  // applied at the next start does not show in the completed window's
  // snapshot. windows_q changes only at a completion, so it needs no copy.
  always_ff @(posedge clk_windows) begin
    if (!rst_n) begin
      closed_applied_q <= 32'd0;
    end else begin
      closed_applied_q <= applied_q;
    end
  end

  // ==========================================================================
  // Core side: phasor commit
  // ==========================================================================

  // Only the first commit_done of a request moves the acknowledge.
  assign commit_pending = commit_request_sync ^ commit_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack_q <= 1'b0;
    end else if (commit_done && commit_pending) begin
      commit_ack_q <= commit_request_sync;
    end
  end

  // ==========================================================================
  // Core side: events and snapshot
  // ==========================================================================

  // An event that arrives in the cycle of a send stays in the copy for the
  // next snapshot.
  logic [EVENTS-1:0] event_pulse;
  logic [EVENTS-1:0] events_q;
  logic              snap_in_flight;
  logic              snap_due_q;
  logic              snap_send;
  logic              loops_pending_q;
  logic              clk_snap;
  cdr_snapshot_t     snap_q;

  always_comb begin
    event_pulse                = '0;
    event_pulse[EV_FRAMING]    = framing_event;
    event_pulse[EV_ACC_SAT]    = acc_sat;
    event_pulse[EV_SEARCH_SAT] = search_sat;
    event_pulse[EV_LOOP_SAT]   = loop_sat | pol_sat;
  end

  // Nothing is sent in reset, so the snapshot register never takes the event
  // of a pair sampled at the reset's first edge.
  // From a window's completion until its loops finish, WINDOWS and APPLIED
  // already count the window while h*, W*, theta, D and A still hold the
  // previous window's results or are being updated. Nothing is sent then, so
  // an event waits for the snapshot of the loops. Every completed window
  // reaches loop_done, searched or not, before the next one completes.
  assign snap_in_flight = snap_request_q ^ snap_ack_sync;
  assign snap_send      = rst_n & ~snap_in_flight & ~loops_pending_q & (snap_due_q | (|events_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q        <= '0;
      snap_due_q      <= 1'b0;
      snap_request_q  <= 1'b0;
      loops_pending_q <= 1'b0;
    end else begin
      events_q <= (snap_send ? '0 : events_q) | event_pulse;
      if (window_done) begin
        loops_pending_q <= 1'b1;
      end else if (loop_done) begin
        loops_pending_q <= 1'b0;
      end
      if (loop_done) begin
        snap_due_q <= 1'b1;
      end else if (snap_send) begin
        snap_due_q <= 1'b0;
      end
      if (snap_send) begin
        snap_request_q <= ~snap_request_q;
      end
    end
  end

  // reset_applied is set by the first reset and keeps the check off before
  // it, since a register without reset is X until then in a four-state
  // simulation; synthesis drops it because only the check reads it.
  bit reset_applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // The loops of a window finish before the next one completes, so the hold
  // on sends ends at every window's loop_done.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) window_done |-> !loops_pending_q)
    else $error("window completed before the loops of the previous one finished");

  cdr_clock_gate u_gate_snap (
    .clk         (clk),
    .enable      (snap_send),
    .test_enable (scan_en),
    .gated_clk   (clk_snap)
  );

  always_ff @(posedge clk_snap) begin
    snap_q.events  <= events_q;
    snap_q.applied <= closed_applied_q;
    snap_q.windows <= windows_q;
    snap_q.angle   <= angle;
    snap_q.d       <= d;
    snap_q.theta   <= theta;
    snap_q.power   <= power_star;
    snap_q.hstar   <= hstar;
  end

  // ==========================================================================
  // hclk side
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      set_request_q    <= 1'b0;
      commit_request_q <= 1'b0;
      snap_ack_q       <= 1'b0;
    end else begin
      if (apply_post) begin
        set_request_q <= ~set_request_q;
      end
      if (commit_post) begin
        commit_request_q <= ~commit_request_q;
      end
      snap_ack_q <= snap_request_sync;
    end
  end

  assign apply_busy  = set_request_q ^ set_ack_sync;
  assign commit_busy = commit_request_q ^ commit_ack_sync;
  assign snap_arrive = snap_request_sync ^ snap_ack_q;
  assign snap_data   = snap_q;

endmodule
