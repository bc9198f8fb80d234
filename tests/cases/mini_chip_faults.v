// ============================================================================
// mini_chip_faults.v
// Small chip netlist with an unreset status flop and an inverting chain
// ============================================================================
// Chain 2 inverts between its first and second flop, and stat_run comes
// from a flop that no reset reaches, so both the scan shift run and the
// four-state reset run must fail on it.

module ldg_chip (clk, rst_n, trig, tdm_bclk, tdm_fs, tdm_sd, ring_clk, ring_sel, ring_din, test_mode,
                 scan_en, scan_in, dac0_d, dac1_d, dac2_d, dac3_d, dac_clk_e, dac_clk_s, ring_dout,
                 scan_out, stat_run, stat_fault);
  input        clk;
  input        rst_n;
  input        trig;
  input        tdm_bclk;
  input        tdm_fs;
  input        tdm_sd;
  input        ring_clk;
  input        ring_sel;
  input        ring_din;
  input        test_mode;
  input        scan_en;
  input  [3:0] scan_in;
  output [5:0] dac0_d;
  output [5:0] dac1_d;
  output [5:0] dac2_d;
  output [5:0] dac3_d;
  output       dac_clk_e;
  output       dac_clk_s;
  output       ring_dout;
  output [3:0] scan_out;
  output       stat_run;
  output       stat_fault;

  wire   [2:0] dac_phase;
  wire         inverted;
  wire   [2:0] chain0;
  wire   [2:0] chain1;
  wire   [2:0] chain2;
  wire   [2:0] chain3;

  // Scan chains
  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0[0]));
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain0[0]), .SCE(scan_en), .Q(chain0[1]));
  sg13g2_sdfrbpq_1 u_chain0_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain0[1]), .SCE(scan_en), .Q(chain0[2]));
  assign scan_out[0] = chain0[2];
  sg13g2_sdfrbpq_1 u_chain1_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1[0]));
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1[0]), .SCE(scan_en), .Q(chain1[1]));
  sg13g2_sdfrbpq_1 u_chain1_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1[1]), .SCE(scan_en), .Q(chain1[2]));
  assign scan_out[1] = chain1[2];
  sg13g2_sdfrbpq_1 u_chain2_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2[0]));
  sg13g2_sdfrbpq_1 u_chain2_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(inverted), .SCE(scan_en), .Q(chain2[1]));
  sg13g2_sdfrbpq_1 u_chain2_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain2[1]), .SCE(scan_en), .Q(chain2[2]));
  sg13g2_inv_1 u_chain2_flip (.A(chain2[0]), .Y(inverted));
  assign scan_out[2] = chain2[2];
  sg13g2_sdfrbpq_1 u_chain3_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3[0]));
  sg13g2_sdfrbpq_1 u_chain3_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain3[0]), .SCE(scan_en), .Q(chain3[1]));
  sg13g2_sdfrbpq_1 u_chain3_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain3[1]), .SCE(scan_en), .Q(chain3[2]));
  assign scan_out[3] = chain3[2];

  // DAC divider
  sg13g2_dfrbpq_1 \dac_phase_q[0]$_DFF_P_  (.CLK(clk), .D(dac_phase[0]), .RESET_B(1'b1), .Q(dac_phase[0]));
  sg13g2_dfrbpq_1 \dac_phase_q[1]$_DFF_P_  (.CLK(clk), .D(dac_phase[1]), .RESET_B(1'b1), .Q(dac_phase[1]));
  sg13g2_dfrbpq_1 \dac_phase_q[2]$_DFF_P_  (.CLK(clk), .D(dac_phase[2]), .RESET_B(1'b1), .Q(dac_phase[2]));
  assign dac_clk_e = dac_phase[0];
  assign dac_clk_s = dac_phase[0];

  // Status
  sg13g2_dfrbpq_1 u_status_run (.CLK(clk), .D(stat_run), .RESET_B(1'b1), .Q(stat_run));
  assign stat_fault = 1'b0;
  assign ring_dout  = 1'b0;
  assign dac0_d = 6'd32;
  assign dac1_d = 6'd32;
  assign dac2_d = 6'd32;
  assign dac3_d = 6'd32;

endmodule
