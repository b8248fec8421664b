// ===========================================================================
// sram_hold.sv: SRAM macro whose output holds between reads
// ===========================================================================

// The array is a black box, so its read word is free in every cycle and
// shared by both designs of a proof. The output register takes it at a read
// and holds it otherwise, as the macro datasheet states for A_DOUT.
module dvc_sram_array (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] data,
  input  logic [63:0] mask,
  output logic [63:0] word
);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] word;
  logic [63:0] dout_q;

  assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  dvc_sram_array u_array (
    .clk     (A_CLK),
    .enable  (enable),
    .write   (write),
    .address (address),
    .data    (data),
    .mask    (mask),
    .word    (word)
  );

  always_ff @(posedge A_CLK) begin
    if (enable && read) begin
      dout_q <= word;
    end
  end

  assign A_DOUT = dout_q;

endmodule
