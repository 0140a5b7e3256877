# ============================================================================
# settings.tcl : layout settings of capers_cdr, by stage
# ============================================================================
# Lengths in um, shares of the die width W or height H where named so.
# flow/floorplan.py and flow/pins.py read the plain "set" lines of this file.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set fp_site               asap7sc7p5t
set fp_row_height         0.270
set fp_site_width         0.054
set fp_utilization        0.54
# Outline frozen with the RTL: 393 rows by 3145 sites, 169.830 x 106.110 um
set fp_frozen_rows        393
set fp_frozen_sites       3145
set fp_aspect             1.6
set fp_keepout_width      0.20
set fp_keepout_height     0.25
set fp_band_west          0.15
set fp_band_east          0.78
set fp_channel_min        14.0
set fp_macro_halo         1.0
set fp_macro_grid_y       0.048
set fp_regfile_master     fakeregfile_64x64
set fp_phasor_master      fakeram7_64x256
set fp_bank_pairs         {u_accum_x u_accum_y u_accum_c}
set fp_phasor_instance    u_search.u_phasor

# Floorplan regions for the density report: x0 y0 x1 y1 as shares of W and H
set fp_regions {
    front_end   {0.00 0.15 0.30 0.70}
    lanes       {0.30 0.15 0.78 0.72}
    tone_loops  {0.78 0.00 1.00 0.27}
    control     {0.25 0.00 0.60 0.15}
    macro_band  {0.15 0.72 0.78 1.00}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_west_layers       {M4 M6}
set pin_east_layers       {M4 M6}
set pin_south_layers      {M5 M7}
set pin_west_span         {0.20 0.66}
set pin_east_span         {0.03 0.24}
set pin_ahb_in_span       {0.25 0.43}
set pin_clock_span        {0.44 0.52}
set pin_ahb_out_span      {0.53 0.60}
set pin_test_span         {0.61 0.63}
set pin_scan_west_span    {0.02 0.23}
set pin_scan_east_span    {0.65 0.97}
set pin_depth             0.300

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M7 carries straps so that each layer is joined only to its neighbour. A via
# stack from M5 to M8 would land M6 pads as tall as an M8 strap, over the
# 0.64 um width limit of M6.
set pdn_pin_layers        {M8 M9}
set pdn_rail_width        0.018
set pdn_m5_width          0.120
set pdn_m5_spacing        0.072
set pdn_m5_pitch          5.400
set pdn_m5_offset         0.300
set pdn_m6_width          0.288
set pdn_m6_spacing        0.096
set pdn_m6_pitch          5.400
set pdn_m6_offset         0.513
set pdn_m7_width          0.544
set pdn_m7_spacing        0.128
set pdn_m7_pitch          10.800
set pdn_m7_offset         2.700
set pdn_m8_width          1.600
set pdn_m8_spacing        1.000
set pdn_m8_pitch          5.400
set pdn_m8_offset         2.000
set pdn_m9_width          1.600
set pdn_m9_spacing        1.000
set pdn_m9_pitch          5.400
set pdn_m9_offset         2.000

# Macro grids
set pdn_macro_m5_width    0.120
set pdn_macro_m5_spacing  0.072
set pdn_macro_m5_pitch    1.620
set pdn_macro_m5_offset   0.800
set pdn_macro_m6_width    0.288
set pdn_macro_m6_spacing  0.096
set pdn_macro_m6_pitch    2.700
set pdn_macro_m6_offset   0.500
set pdn_macro_m7_width    0.544
set pdn_macro_m7_spacing  0.128
set pdn_macro_m7_pitch    2.700
set pdn_macro_m7_offset   1.600
set pdn_macro_halo        1.0

# Cut pitches of the via arrays, wider than the kit's generated ones, which
# break the cut spacing rules from V6 up
set pdn_cut_pitch_m6_m7   0.080
set pdn_cut_pitch_m7_m8   0.080
set pdn_cut_pitch_m8_m9   0.114
set rc_m8_resistance      8.4e-3
set rc_m9_resistance      8.9e-3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Group pitch in um by region; the macro band takes one group in each bank
# channel. A group is two rows of LVT cells, and its flop is the scan swap's.
set spare_pitches {
    control     12
    tone_loops  12
    lanes       25
    front_end   25
}
set spare_group_rows {
    {sdf SDFHx1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L
     nand3 NAND3x1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L}
    {tielo TIELOx1_ASAP7_75t_L nor3 NOR3x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L
     oai22 OAI22x1_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L nand2_0 NAND2x1_ASAP7_75t_L
     nand2_1 NAND2x1_ASAP7_75t_L nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
     inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L}
}
# Inputs of these kinds are tied high, all others low
set spare_tied_high       {nand2 nand3 oai22}

# ----------------------------------------------------------------------------
# Taps and global placement
# ----------------------------------------------------------------------------
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25
set gpl_density           0.66
set gpl_control_density   0.58
set gpl_seed              1
set route_signal_layers   M2-M7
set route_clock_layers    M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           16
set scan_max_length       600
set scan_sync_modules     {cdr_sync cdr_reset_sync}
set scan_domains          {core_clk hclk}
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_flop_pattern     SDFH*
set scan_enable_buffer    BUFx4_ASAP7_75t_R
set scan_enable_fanout    24

# ----------------------------------------------------------------------------
# Repair, detailed placement and timing
# ----------------------------------------------------------------------------
set repair_slew_margin    10
set repair_cap_margin     10
set timing_path_count     20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers keep the insertion delay, and so its share of the derate, low.
# The registers on port paths must lie within 30 ps of the mean arrival, so
# the tree is held to 25 ps of skew.
set cts_wire_layer         M5
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer        BUFx16f_ASAP7_75t_L
set cts_max_skew           25
set cts_slew_limit         80

# Macro clock pins: rclk and wclk of six register files, clk of the phasor
# memory. Their buffers aim at four fifths of the slew limit, as the tree's
# own leaves do, to leave room for what routing adds.
set cts_macro_clock_pins   13
set cts_macro_leaf_choices 8
set cts_macro_tap_levels   3
set cts_macro_slew_aim     64

# Buffers ahead of a clock gate that is balanced against another, at most
# this many
set cts_balance_buffer     BUFx4_ASAP7_75t_L
set cts_balance_most       4
set cts_balance_tolerance  10

# The repair stages hold every clock pin 10 ps inside the limit on their
# estimates, and size up the drivers of the nets that are not.
set repair_clock_slew_aim    70
set repair_clock_slew_rounds 3

# A net of the scan_en tree that drives more loads than this has lost its
# buffers.
set enable_fanout_max      64

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Setup is repaired to 35 ps at the tree and 25 ps at global routing, so that
# the worst paths, which stood above a 10 ps target as placed, are worked on.
# The leakage ECO takes back the Vt that this costs where slack allows.
set repair_port_buffer     BUFx2_ASAP7_75t_R
set repair_setup_margin    35
set repair_hold_margin     10
set vt_slvt_max            35.0

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The bank channels bind the horizontal layers, where every macro pin leaves
# on M4, so only the vertical layers keep tracks back for the router's pin
# access and via stacks.
set grt_layer_adjustments  {M3 0.20 M5 0.20 M7 0.20}
set grt_congestion_iterations 100
set grt_setup_margin       25

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set route_threads          8
set route_bottom_layer     M2
set route_top_layer        M7
set route_end_iterations   64

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
# The filler placer matches each gap to the Vt of its neighbours, so it needs
# fillers of all three flavours.
set fill_masters           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final_rc_rules         rcx_patterns.rules

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# Settings that differ by grade, one line each, as {released fast}.
set grade_index           [expr {$::env(GRADE) eq "capers_cdr_fast" ? 1 : 0}]
# The squarer stage of u_tone (s1 to s2) is the fast grade's worst, and its
# capture branch came out about 40 ps ahead of its launch branch.
set cts_balanced_gates    [lindex {{} {{u_tone.u_gate_s1.u_icg u_tone.u_gate_s2.u_icg}}} $grade_index]
