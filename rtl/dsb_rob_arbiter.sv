// Round-robin arbiter with a registered priority mask
module dsb_rob_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] grant_below;
  logic             masked_any;

  assign masked = request & mask;
  assign masked_any = |masked;
  assign any = |request;

  // requests at lower positions
  for (genvar i = 0; i < WIDTH; i++) begin : gen_below
    localparam logic [WIDTH-1:0] LOWER = (WIDTH'(1) << i) - WIDTH'(1);

    assign masked_below[i] = |(masked & LOWER);
    assign request_below[i] = |(request & LOWER);
    assign grant_below[i] = |(grant & LOWER);
  end

  // masked positions first, then from the bottom
  assign grant = masked_any ? (masked & ~masked_below) : (request & ~request_below);

  // next search starts above the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (advance) begin
      mask <= grant_below;
    end
  end

endmodule
