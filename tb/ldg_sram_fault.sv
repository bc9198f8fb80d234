// ============================================================================
// ldg_sram_fault.sv
// SRAM macro models with a plantable stuck bit
// ============================================================================

// ============================================================================
// Single-port array with BIST port
// ============================================================================
// Behaves as the kit's functional model: the BIST port takes over while
// A_BIST_EN is high, a write changes the bits whose mask bit is set, and a
// read, or a write with A_REN high, registers the word on A_DOUT.
module ldg_sram_fault_array #(
  parameter int WORDS = 256,
  parameter int BITS  = 64,
  parameter int ADDR  = 8
) (
  input  logic            A_CLK,
  input  logic            A_MEN,
  input  logic            A_WEN,
  input  logic            A_REN,
  input  logic [ADDR-1:0] A_ADDR,
  input  logic [BITS-1:0] A_DIN,
  input  logic [BITS-1:0] A_BM,
  output logic [BITS-1:0] A_DOUT,
  input  logic            A_BIST_CLK,
  input  logic            A_BIST_EN,
  input  logic            A_BIST_MEN,
  input  logic            A_BIST_WEN,
  input  logic            A_BIST_REN,
  input  logic [ADDR-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0] A_BIST_DIN,
  input  logic [BITS-1:0] A_BIST_BM
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_q;
  logic [ADDR-1:0] addr;
  logic [BITS-1:0] din;
  logic [BITS-1:0] mask;
  logic [BITS-1:0] written;
  logic            men;
  logic            wen;
  logic            ren;
  logic            clock;
  int              memory_index;

  initial memory_index = ldg_fault_pkg::memory_of($sformatf("%m"));

  assign addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask  = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign men   = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign wen   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign ren   = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign clock = A_BIST_EN ? A_BIST_CLK  : A_CLK;

  assign written = (memory[addr] & ~mask) | (din & mask);

  // stuck bit, applied to every read of its word
  function automatic logic [BITS-1:0] stuck(input logic [BITS-1:0] word, input logic [ADDR-1:0] where);
    int unsigned position;
    if (memory_index < 0 || !ldg_fault_pkg::planted[memory_index])
      return word;
    if (ldg_fault_pkg::address[memory_index] != int'(where))
      return word;
    position = ldg_fault_pkg::bit_index[memory_index];
    if (position < BITS)
      word[position] = ldg_fault_pkg::value[memory_index];
    return word;
  endfunction

  always @(posedge clock) begin
    if (men && wen) begin
      memory[addr] <= written;
      if (ren)
        read_q <= stuck(written, addr);
    end else if (men && ren) begin
      read_q <= stuck(memory[addr], addr);
    end
  end

  assign A_DOUT = read_q;

endmodule

// ============================================================================
// Kit macro names
// ============================================================================
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  ldg_sram_fault_array #(.WORDS(256), .BITS(64), .ADDR(8)) u_array (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  ldg_sram_fault_array #(.WORDS(64), .BITS(64), .ADDR(6)) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  ldg_sram_fault_array #(.WORDS(256), .BITS(32), .ADDR(8)) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);
  ldg_sram_fault_array #(.WORDS(256), .BITS(48), .ADDR(8)) u_array (.*);
endmodule
