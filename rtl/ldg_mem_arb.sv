// ============================================================================
// ldg_mem_arb.sv
// Fixed-priority arbiter for one macro
// ============================================================================

module ldg_mem_arb #(
  parameter int USERS = 2,
  parameter int AW    = 8,
  parameter int DW    = 64
) (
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
  // Priority, user 0 highest
  // ==========================================================================
  always_comb begin
    logic taken;
    taken = hold;
    for (int u = 0; u < USERS; u++) begin
      gnt[u] = req[u] & ~taken;
      taken  = taken | req[u];
    end
  end

  // ==========================================================================
  // Request mux
  // ==========================================================================
  // The grant is one-hot, so an AND-OR mux keeps the path to the macro short
  always_comb begin
    mem_we    = 1'b0;
    mem_addr  = '0;
    mem_wdata = '0;
    mem_wmask = '0;
    for (int u = 0; u < USERS; u++) begin
      mem_we    = mem_we    | (gnt[u] & we[u]);
      mem_addr  = mem_addr  | ({AW{gnt[u]}} & addr[u]);
      mem_wdata = mem_wdata | ({DW{gnt[u]}} & wdata[u]);
      mem_wmask = mem_wmask | ({DW{gnt[u]}} & wmask[u]);
    end
  end

  assign mem_en = |gnt;

endmodule
