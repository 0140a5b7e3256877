// ============================================================================
// bench.f : sources of the top-level testbench run
// ============================================================================
rtl/cdr_pkg.sv
rtl/cdr_clock_gate.sv
rtl/cdr_sync.sv
rtl/cdr_reset_sync.sv
rtl/cdr_bank.sv
rtl/cdr_phasor_ram.sv
rtl/cdr_bin_input.sv
rtl/cdr_rotator.sv
rtl/cdr_godard.sv
rtl/cdr_accum.sv
rtl/cdr_lane.sv
rtl/cdr_search.sv
rtl/cdr_tone.sv
rtl/cdr_timing_loop.sv
rtl/cdr_pol_loop.sv
rtl/cdr_cdc.sv
rtl/cdr_ahb_regs.sv
rtl/capers_cdr.sv
macros/ICGx1_ASAP7_75t_R.sv
macros/AO22x1_ASAP7_75t_R.sv
macros/INVx1_ASAP7_75t_R.sv
macros/fakeregfile_64x64.v
macros/fakeram7_64x256.v
tb/cdr_ahb_master.sv
tb/capers_cdr_tb.sv
