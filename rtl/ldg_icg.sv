// ============================================================================
// ldg_icg.sv
// Latch-based clock gate with test enable
// ============================================================================

module ldg_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
