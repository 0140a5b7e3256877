// ============================================================================
// cdr_ahb_regs.sv : AHB-Lite slave, register file and phasor staging
// ============================================================================

module cdr_ahb_regs
  import cdr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // Crossings
  input  logic          apply_busy,
  input  logic          commit_busy,
  input  logic          snap_arrive,
  input  cdr_snapshot_t snap_data,
  output cdr_set_t      set_q,
  output logic [5:0]    commit_q_bin,
  output logic [159:0]  commit_q_slots,
  output logic          apply_post,
  output logic          commit_post
);

  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam int SLOTS  = 8;

  // ==========================================================================
  // Data phase
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ACCESS,
    PHASE_WINDOW,
    PHASE_APPLY,
    PHASE_COMMIT,
    PHASE_ERROR,
    PHASE_ERROR_END,
    PHASE_HELD
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_next;
  logic [11:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic        address_phase;
  logic        core_in_reset;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign core_in_reset = ~core_rst_n;

  // Bit 0 of HTRANS only tells SEQ from NONSEQ, which this slave treats alike.
  logic unused_htrans;

  assign unused_htrans = ahb_htrans[0];

  // A transfer decoded now: a new address phase, or one held through the
  // end of the slave's reset
  logic        held;
  logic        decode;
  logic [11:0] decode_addr;
  logic        decode_write;
  logic [2:0]  decode_size;

  assign held         = (phase_q == PHASE_HELD);
  assign decode       = (held | address_phase) & ((phase_q == PHASE_IDLE) | (phase_q == PHASE_ACCESS) | (phase_q == PHASE_ERROR_END) | held);
  assign decode_addr  = held ? addr_q  : ahb_haddr;
  assign decode_write = held ? write_q : ahb_hwrite;
  assign decode_size  = held ? size_q  : ahb_hsize;

  // The address registers also capture in reset, for a transfer held there.
  always_ff @(posedge clk) begin
    if (address_phase) begin
      addr_q  <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q  <= ahb_hsize;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [2:0] phasor_slot;
  logic       write_now;
  logic       write_register;
  logic       write_phasor;
  logic       write_apply;
  logic       write_commit;

  assign write_now      = (phase_q == PHASE_ACCESS) & write_q & rst_n;
  assign write_register = write_now & ~addr_q[11];
  assign write_phasor   = write_now & addr_q[11];
  assign phasor_slot    = addr_q[4:2];
  assign write_apply    = write_register & (addr_q == ADDR_APPLY);
  assign write_commit   = write_phasor & (phasor_slot == 3'd7);

  // Busy also covers a post in this edge and the cycle before the request
  // toggle, so a second APPLY or commit never slips between them.
  logic apply_wait;
  logic commit_wait;

  assign apply_wait  = apply_busy  | apply_post  | write_apply;
  assign commit_wait = commit_busy | commit_post | write_commit;

  // Decoded transfer classes
  logic decode_bad;
  logic decode_window;
  logic decode_apply;
  logic decode_commit;

  assign decode_bad    = (decode_size != 3'd2) | (decode_addr[1:0] != 2'd0);
  assign decode_window = decode_write & (decode_addr == ADDR_WINDOW);
  assign decode_apply  = decode_write & (decode_addr == ADDR_APPLY);
  assign decode_commit = decode_write & decode_addr[11] & (decode_addr[4:2] == 3'd7);

  logic window_in_range;

  assign window_in_range = (ahb_hwdata >= 32'd8) && (ahb_hwdata <= 32'd256);

  // ==========================================================================
  // Response
  // ==========================================================================

  // A post is refused if the core is in reset when its address phase is
  // sampled, and else waits while one is in flight. It is refused as well if
  // the core is in reset when the wait ends: a core reset clears the
  // crossing, which ends the wait, and the post would be dropped.
  phase_t apply_phase;
  phase_t commit_phase;

  assign apply_phase  = core_in_reset ? PHASE_ERROR : (apply_wait  ? PHASE_APPLY  : PHASE_ACCESS);
  assign commit_phase = core_in_reset ? PHASE_ERROR : (commit_wait ? PHASE_COMMIT : PHASE_ACCESS);

  always_comb begin
    phase_next = PHASE_IDLE;
    case (phase_q)
      PHASE_WINDOW: phase_next = window_in_range ? PHASE_ACCESS : PHASE_ERROR;
      PHASE_APPLY:  phase_next = apply_wait  ? PHASE_APPLY  : apply_phase;
      PHASE_COMMIT: phase_next = commit_wait ? PHASE_COMMIT : commit_phase;
      PHASE_ERROR:  phase_next = PHASE_ERROR_END;
      default: begin
        if (!decode) begin
          phase_next = PHASE_IDLE;
        end else if (decode_bad) begin
          phase_next = PHASE_ERROR;
        end else if (decode_window) begin
          phase_next = PHASE_WINDOW;
        end else if (decode_apply) begin
          phase_next = apply_phase;
        end else if (decode_commit) begin
          phase_next = commit_phase;
        end else begin
          phase_next = PHASE_ACCESS;
        end
      end
    endcase
  end

  // Address phase at the last edge
  logic address_sampled_q;

  always_ff @(posedge clk) begin
    address_sampled_q <= address_phase;
  end

  // In reset a transfer is held over the edge that samples its address phase
  // and the next one, so one sampled at R0 or R0 + 1 is served from R0 + 2.
  // The hold is renewed only by an address phase on the bus, never by the
  // held state alone, because with ahb_hready wired to this slave's own ready
  // a held state from power-up would keep itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hresp <= 1'b0;
      if (address_phase) begin
        phase_q       <= PHASE_HELD;
        ahb_hreadyout <= 1'b0;
      end else if (held && address_sampled_q) begin
        phase_q       <= PHASE_HELD;
        ahb_hreadyout <= 1'b0;
      end else begin
        phase_q       <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      phase_q       <= phase_next;
      ahb_hreadyout <= (phase_next == PHASE_IDLE) | (phase_next == PHASE_ACCESS) | (phase_next == PHASE_ERROR_END);
      ahb_hresp     <= (phase_next == PHASE_ERROR) | (phase_next == PHASE_ERROR_END);
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [4:0]       control_q;
  logic [8:0]       window_q;
  logic [4:0]       kp_q;
  logic [4:0]       ki_q;
  logic [5:0]       pol_shift_q;
  logic [15:0]      angle_q;
  logic [7:0][15:0] delta_q;
  logic [4:0]       control_next;
  logic [8:0]       window_next;
  logic [4:0]       kp_next;
  logic [4:0]       ki_next;
  logic [5:0]       pol_shift_next;
  logic [15:0]      angle_next;
  logic [7:0][15:0] delta_next;
  logic             write_control;
  logic             write_window;
  logic             write_timing_gain;
  logic             write_pol_gain;
  logic             write_angle;
  logic [7:0]       write_delta;

  assign write_control     = write_register & (addr_q == ADDR_CONTROL);
  assign write_window      = write_register & (addr_q == ADDR_WINDOW);
  assign write_timing_gain = write_register & (addr_q == ADDR_TIMING_GAIN);
  assign write_pol_gain    = write_register & (addr_q == ADDR_POL_GAIN);
  assign write_angle       = write_register & (addr_q == ADDR_ANGLE);

  // Values after a write in this edge, also seen by a read decoded in it
  assign control_next   = write_control     ? ahb_hwdata[4:0]  : control_q;
  assign window_next    = write_window      ? ahb_hwdata[8:0]  : window_q;
  assign kp_next        = write_timing_gain ? ahb_hwdata[4:0]  : kp_q;
  assign ki_next        = write_timing_gain ? ahb_hwdata[12:8] : ki_q;
  assign pol_shift_next = write_pol_gain    ? ahb_hwdata[5:0]  : pol_shift_q;
  assign angle_next     = write_angle       ? ahb_hwdata[15:0] : angle_q;

  logic clk_control;
  logic clk_window;
  logic clk_timing_gain;
  logic clk_pol_gain;
  logic clk_angle;

  cdr_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (write_control | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      control_q <= 5'd0;
    end else begin
      control_q <= control_next;
    end
  end

  cdr_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (write_window | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  always_ff @(posedge clk_window) begin
    if (!rst_n) begin
      window_q <= WINDOW_RESET;
    end else begin
      window_q <= window_next;
    end
  end

  cdr_clock_gate u_gate_timing_gain (
    .clk         (clk),
    .enable      (write_timing_gain | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_timing_gain)
  );

  always_ff @(posedge clk_timing_gain) begin
    if (!rst_n) begin
      kp_q <= 5'd0;
      ki_q <= 5'd0;
    end else begin
      kp_q <= kp_next;
      ki_q <= ki_next;
    end
  end

  cdr_clock_gate u_gate_pol_gain (
    .clk         (clk),
    .enable      (write_pol_gain | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pol_gain)
  );

  always_ff @(posedge clk_pol_gain) begin
    if (!rst_n) begin
      pol_shift_q <= 6'd0;
    end else begin
      pol_shift_q <= pol_shift_next;
    end
  end

  cdr_clock_gate u_gate_angle (
    .clk         (clk),
    .enable      (write_angle | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_angle)
  );

  always_ff @(posedge clk_angle) begin
    if (!rst_n) begin
      angle_q <= 16'd0;
    end else begin
      angle_q <= angle_next;
    end
  end

  for (genvar h = 0; h < 8; h++) begin : g_delta
    logic        clk_delta;
    logic [15:0] delta_value_q;

    assign write_delta[h] = write_register & (addr_q == ADDR_DELTA0 + 12'(4 * h));
    assign delta_next[h]  = write_delta[h] ? ahb_hwdata[15:0] : delta_value_q;
    assign delta_q[h]     = delta_value_q;

    cdr_clock_gate u_gate_delta (
      .clk         (clk),
      .enable      (write_delta[h] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_delta)
    );

    always_ff @(posedge clk_delta) begin
      if (!rst_n) begin
        delta_value_q <= 16'd0;
      end else begin
        delta_value_q <= delta_next[h];
      end
    end
  end

  // ==========================================================================
  // Phasor staging
  // ==========================================================================

  // Slot h holds the real part in 9:0 and the imaginary part in 19:10.
  logic [SLOTS-1:0][19:0] staging_next;
  logic [19:0]            phasor_word;

  assign phasor_word = {ahb_hwdata[25:16], ahb_hwdata[9:0]};

  for (genvar h = 0; h < SLOTS; h++) begin : g_staging
    logic        write_slot;
    logic        clk_slot;
    logic [19:0] slot_q;

    assign write_slot      = write_phasor & (phasor_slot == 3'(h));
    assign staging_next[h] = write_slot ? phasor_word : slot_q;

    cdr_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (write_slot | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      if (!rst_n) begin
        slot_q <= 20'd0;
      end else begin
        slot_q <= staging_next[h];
      end
    end
  end

  // ==========================================================================
  // Set and commit registers
  // ==========================================================================

  // Both belong to the crossings: written only by APPLY and by a write to
  // hypothesis 7, and cleared only by the core reset.
  logic clk_set;
  logic clk_commit;

  cdr_clock_gate u_gate_set (
    .clk         (clk),
    .enable      (write_apply | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_set)
  );

  always_ff @(posedge clk_set) begin
    if (!core_rst_n) begin
      set_q <= SET_RESET;
    end else begin
      set_q.delta     <= delta_q;
      set_q.angle     <= angle_q;
      set_q.pol_shift <= pol_shift_q;
      set_q.ki        <= ki_q;
      set_q.kp        <= kp_q;
      set_q.window    <= window_q;
      set_q.control   <= control_q;
    end
  end

  cdr_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (write_commit | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_commit)
  );

  always_ff @(posedge clk_commit) begin
    if (!core_rst_n) begin
      commit_q_bin   <= 6'd0;
      commit_q_slots <= '0;
    end else begin
      // Slot 7 of staging_next is the word written in this edge
      commit_q_bin   <= addr_q[10:5];
      commit_q_slots <= staging_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      apply_post  <= 1'b0;
      commit_post <= 1'b0;
    end else begin
      apply_post  <= write_apply;
      commit_post <= write_commit;
    end
  end

  // ==========================================================================
  // Snapshot and events
  // ==========================================================================

  // A clear and an event in the same edge leave the bit set.
  logic [EVENTS-1:0] errors_q;
  logic [EVENTS-1:0] errors_written;
  logic              write_errors;
  logic              snapshot_seen_q;
  logic              snap_take;
  logic              clk_snap;
  logic [15:0]       snap_theta_q;
  logic [15:0]       snap_d_q;
  logic [31:0]       snap_windows_q;
  logic [2:0]        snap_hstar_q;
  logic [63:0]       snap_power_q;
  logic [15:0]       snap_angle_q;
  logic [31:0]       snap_applied_q;

  // A core reset clears the core's request toggle about two hclk cycles
  // before this side, and the change looks like a new request. Arrivals are
  // dropped while the core reset is seen here, which covers that window.
  assign write_errors   = write_register & (addr_q == ADDR_ERRORS);
  assign errors_written = write_errors ? (errors_q & ~ahb_hwdata[EVENTS-1:0]) : errors_q;
  assign snap_take      = snap_arrive & rst_n & core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q        <= '0;
      snapshot_seen_q <= 1'b0;
    end else begin
      errors_q        <= errors_written | (snap_take ? snap_data.events : '0);
      snapshot_seen_q <= snapshot_seen_q | snap_take;
    end
  end

  cdr_clock_gate u_gate_snap (
    .clk         (clk),
    .enable      (snap_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_snap)
  );

  always_ff @(posedge clk_snap) begin
    if (!rst_n) begin
      snap_theta_q   <= 16'd0;
      snap_d_q       <= 16'd0;
      snap_windows_q <= 32'd0;
      snap_hstar_q   <= 3'd0;
      snap_power_q   <= 64'd0;
      snap_angle_q   <= 16'd0;
      snap_applied_q <= 32'd0;
    end else begin
      snap_theta_q   <= snap_data.theta;
      snap_d_q       <= snap_data.d;
      snap_windows_q <= snap_data.windows;
      snap_hstar_q   <= snap_data.hstar;
      snap_power_q   <= snap_data.power;
      snap_angle_q   <= snap_data.angle;
      snap_applied_q <= snap_data.applied;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A read sees a write that completes in the same edge, and the registers
  // as they were before a snapshot arriving in it.
  logic [31:0] read_value;
  logic        apply_busy_read;
  logic        commit_busy_read;

  assign apply_busy_read  = apply_busy  | apply_post  | write_apply;
  assign commit_busy_read = commit_busy | commit_post | write_commit;

  always_comb begin
    read_value = 32'd0;
    if (decode_addr[11]) begin
      read_value[9:0]   = staging_next[decode_addr[4:2]][9:0];
      read_value[25:16] = staging_next[decode_addr[4:2]][19:10];
    end else begin
      case (decode_addr)
        ADDR_ID:            read_value = {ID_CODE, 8'(PASSES), 8'(LANES)};
        ADDR_CONTROL:       read_value = {27'd0, control_next};
        ADDR_WINDOW:        read_value = {23'd0, window_next};
        ADDR_TIMING_GAIN:   read_value = {19'd0, ki_next, 3'd0, kp_next};
        ADDR_POL_GAIN:      read_value = {26'd0, pol_shift_next};
        ADDR_ANGLE:         read_value = {16'd0, angle_next};
        ADDR_APPLY:         read_value = {31'd0, apply_busy_read};
        ADDR_STATUS:        read_value = {28'd0, snapshot_seen_q, commit_busy_read, apply_busy_read, core_in_reset};
        ADDR_ERRORS:        read_value = {28'd0, errors_written};
        ADDR_PHASE:         read_value = {snap_d_q, snap_theta_q};
        ADDR_WINDOWS:       read_value = snap_windows_q;
        ADDR_TONE:          read_value = {29'd0, snap_hstar_q};
        ADDR_TONE_POWER_LO: read_value = snap_power_q[31:0];
        ADDR_TONE_POWER_HI: read_value = snap_power_q[63:32];
        ADDR_POL_ANGLE:     read_value = {16'd0, snap_angle_q};
        ADDR_APPLIED:       read_value = snap_applied_q;
        default: begin
          for (int h = 0; h < 8; h++) begin
            if (decode_addr == ADDR_DELTA0 + 12'(4 * h)) begin
              read_value = {16'd0, delta_next[h]};
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (decode && !decode_write && !decode_bad) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
