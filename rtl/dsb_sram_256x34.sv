// Single-port SRAM, 256 words of 34 bits, one-cycle read
module dsb_sram_256x34 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [33:0]    wd,
  output logic [33:0]    rd
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
