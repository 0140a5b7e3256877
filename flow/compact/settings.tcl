# ============================================================================
# settings.tcl : layout settings of the compact derivative
# ============================================================================
# Read over flow/settings.tcl. Only what differs from the released grade is
# set here. flow/compact/floorplan.py and flow/compact/pins.py read the plain
# "set" lines of both files, this one last.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is derived from the netlist at 62% of the free area. The
# keep-out keeps the released 629 sites by 99 rows, since the monitor does not
# shrink with the block, and must also cover 0.2 W by 0.25 H.
set fp_utilization        0.62
set fp_keepout_sites      629
set fp_keepout_rows       99

# Regions as shares of the compact outline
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
# Each pin keeps its released place from the southwest corner where it fits.
# The table is written by flow/compact/pin_table.py and committed.
set pin_table             flow/compact/pin_table.csv
set pin_released_lef      handoff/capers_cdr.lef
set pin_edge_margin       1.0
set pin_moved_pitch       1.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The regions shrink with the outline, so the pitches of tone and loops and
# of the front end shrink too, to keep the released count of groups in each.
set spare_pitches {
    control     12
    tone_loops  11
    lanes       25
    front_end   24
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A macro tap may not leave a port register below it more than the aim from
# the mean on the placement estimate, which ran within 2.5 ps of the
# sign-off's offsets in release 1.3. The stage fails beyond the target.
set cts_port_offset_aim    22
set cts_port_offset_max    30
set cts_stack_layer        M5
set cts_stack_pair_gap     0.5
set cts_macro_leaf_choices 16

# ----------------------------------------------------------------------------
# Leakage ECO
# ----------------------------------------------------------------------------
# Revision B is in the derivative's RTL, so no cone keeps its Vt for it.
set eco_guard_registers    {}
