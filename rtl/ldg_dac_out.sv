// ============================================================================
// ldg_dac_out.sv
// DAC code and forwarded-clock output registers
// ============================================================================

module ldg_dac_out
  import ldg_pkg::MUTE_CODE;
(
  input  logic       clk,
  input  logic       dac_launch,
  input  logic       dac_clk_next,
  input  logic [1:0] mute,
  input  logic [5:0] code_a,
  input  logic [5:0] code_b,
  output logic [5:0] d_a,
  output logic [5:0] d_b,
  output logic       dac_clk
);

  // These flops have no reset. A reset that cleared them at an arbitrary edge
  // would move a code or clock edge into the DAC's hold window, so a muted
  // channel loads the mute code at a launch edge instead, and every flop is
  // defined after the first launch edge.

  // Each pad side has its own forwarded-clock flop, which the keep stops
  // synthesis from merging with the other side's.
  (* keep *)
  logic dac_clk_q;

  (* keep *)
  always_ff @(posedge clk) begin
    dac_clk_q <= dac_clk_next;
  end

  assign dac_clk = dac_clk_q;

  always_ff @(posedge clk) begin
    if (dac_launch) begin
      if (mute[0]) begin
        d_a <= MUTE_CODE;
      end else begin
        d_a <= code_a;
      end
      if (mute[1]) begin
        d_b <= MUTE_CODE;
      end else begin
        d_b <= code_b;
      end
    end
  end

endmodule
