// ============================================================================
// ldg_mem_arb.sv
// Fixed-priority arbiter for one macro
// ============================================================================

module ldg_mem_arb #(
  parameter int USERS = 2,
  parameter int AW    = 8,
  parameter int DW    = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [USERS-1:0]         req,
  input  logic [USERS-1:0]         we,
  input  logic [USERS-1:0][AW-1:0] addr,
  input  logic [USERS-1:0][DW-1:0] wdata,
  input  logic [USERS-1:0][DW-1:0] wmask,
  input  logic                     hold,

  output logic [USERS-1:0]         gnt,
  output logic                     mem_en,
  output logic                     mem_we,
  output logic [AW-1:0]            mem_addr,
  output logic [DW-1:0]            mem_wdata,
  output logic [DW-1:0]            mem_wmask
);

  // ==========================================================================
  // BIST hold
  // ==========================================================================
  // The hold comes from the BIST controller across the die, so each arbiter
  // registers it. The keep stops synthesis from merging the ten copies.
  (* keep *)
  logic hold_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  // ==========================================================================
  // Priority, user 0 highest
  // ==========================================================================
  always_comb begin
    logic taken;
    taken = hold_q;
    for (int u = 0; u < USERS; u++) begin
      gnt[u] = req[u] & ~taken;
      taken  = taken | req[u];
    end
  end

  // ==========================================================================
  // Request mux
  // ==========================================================================
  // The mux follows the requests in priority order and not the grants, so the
  // grants that return to the users drive no data bits. The address and data
  // are don't-care while mem_en is low.
  always_comb begin
    mem_we    = 1'b0;
    mem_addr  = addr[USERS-1];
    mem_wdata = wdata[USERS-1];
    mem_wmask = wmask[USERS-1];
    for (int u = USERS - 1; u >= 0; u--) begin
      if (req[u]) begin
        mem_we    = we[u];
        mem_addr  = addr[u];
        mem_wdata = wdata[u];
        mem_wmask = wmask[u];
      end
    end
    mem_we = mem_we & mem_en;
  end

  assign mem_en = |gnt;

endmodule
