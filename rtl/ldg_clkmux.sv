// ============================================================================
// ldg_clkmux.sv
// Clock multiplexer cell
// ============================================================================

module ldg_clkmux (
  input  logic a0,
  input  logic a1,
  input  logic sel,
  output logic y
);

  sg13g2_mux2_1 u_cell (
    .A0 (a0),
    .A1 (a1),
    .S  (sel),
    .X  (y)
  );

endmodule
