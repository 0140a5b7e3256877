// ============================================================================
// cdr_phasor_ram.sv : hypothesis phasor memory on one single-port SRAM
// ============================================================================

module cdr_phasor_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   addr,
  input  logic [159:0] write_data,
  output logic [159:0] read_data
);

  localparam int SLOTS     = 8;
  localparam int SLOT_BITS = 20;
  localparam int PART_BITS = 10;
  localparam int LANE_BITS = 32;
  localparam int LANE_IMAG = 16;

  logic         chip_enable;
  logic         write_active;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  // Enables held low in test mode
  assign chip_enable  = enable       & ~test_mode;
  assign write_active = write_enable & ~test_mode;

  // ==========================================================================
  // Slot packing
  // ==========================================================================

  // Slot h lies in 32-bit lane h of the macro word, with its real part in
  // bits 9:0 of the lane and its imaginary part in bits 25:16. The other 96
  // write-data pins are tied low, and their read data is left unread.
  always_comb begin
    macro_write_data = '0;
    for (int h = 0; h < SLOTS; h++) begin
      macro_write_data[LANE_BITS*h             +: PART_BITS] = write_data[SLOT_BITS*h             +: PART_BITS];
      macro_write_data[LANE_BITS*h + LANE_IMAG +: PART_BITS] = write_data[SLOT_BITS*h + PART_BITS +: PART_BITS];
    end
  end

  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      read_data[SLOT_BITS*h             +: PART_BITS] = macro_read_data[LANE_BITS*h             +: PART_BITS];
      read_data[SLOT_BITS*h + PART_BITS +: PART_BITS] = macro_read_data[LANE_BITS*h + LANE_IMAG +: PART_BITS];
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_active),
    .addr_in (addr),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

endmodule
