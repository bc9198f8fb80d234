// ============================================================================
// ldg_reset_stage.sv
// Local release stage of a unit's reset
// ============================================================================

module ldg_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_local_n
);

  (* keep *)
  logic release_q;

  // The incoming reset is already synchronous to clk, so one flop is enough
  // to release it next to the unit's own registers. Every unit has its own,
  // so the keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // Scan shift must never reset the unit through this flop
  assign rst_local_n = test_mode ? rst_n : release_q;

endmodule
