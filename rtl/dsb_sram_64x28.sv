// Single-port SRAM, 64 words of 28 bits, one-cycle read
module dsb_sram_64x28 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [5:0]     addr,
  input  logic [27:0]    wd,
  output logic [27:0]    rd
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
