// ============================================================================
// tapset_ram.sv  Tap-set store of one reader, 64 x 256
// ============================================================================

module tapset_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic clk_macro;

  // The macro's Liberty charges its clock pin on every edge, enabled or
  // not, so the macro is clocked only in the cycle of its access.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (clk_macro)
  );

  fakeram7_64x256 u_macro (
    .clk     (clk_macro),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
