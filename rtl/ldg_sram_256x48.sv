// ============================================================================
// ldg_sram_256x48.sv
// 256x48 single-port macro with registered read data
// ============================================================================

module ldg_sram_256x48 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          en,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [47:0]   wdata,
  input  logic [47:0]   wmask,
  output logic [47:0]   rdata,

  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  output logic [47:0]   bist_dout
);

  // ==========================================================================
  // Local reset release
  // ==========================================================================
  logic rst_local_n;

  ldg_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_local_n (rst_local_n)
  );

  // ==========================================================================
  // BIST port registers
  // ==========================================================================
  // The BIST controller drives all ten wrappers, so every wrapper registers
  // its BIST port on arrival. The keep stops synthesis from merging the ten
  // equal copies.
  (* keep *)
  logic       bist_en_q;
  (* keep *)
  logic       bist_men_q;
  (* keep *)
  logic       bist_wen_q;
  (* keep *)
  logic       bist_ren_q;
  (* keep *)
  logic [7:0] bist_addr_q;
  (* keep *)
  logic       bist_data_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic [47:0] macro_dout;
  logic        read_q;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({48{bist_data_q}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  assign bist_dout = rdata;

  // ==========================================================================
  // Read data register
  // ==========================================================================
  // The macro output settles late in the cycle, so nothing but this register
  // may load it. BIST reads land here too, and the comparator reads them a
  // cycle later.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= (en & ~we) | (bist_en_q & bist_men_q & bist_ren_q);
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      rdata <= '0;
    end else if (read_q) begin
      rdata <= macro_dout;
    end
  end

endmodule
