// Release picker: round robin over eight blocks of sixteen groups, with field select
module dsb_rob_picker #(
  parameter int WIDTH = 21
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [127:0]         eligible,
  input  logic [128*WIDTH-1:0] fields,
  input  logic                 advance,
  output logic                 any,
  output logic [127:0]         onehot,
  output logic [6:0]           index,
  output logic [WIDTH-1:0]     selected
);

  logic [7:0]       block_any;
  logic [7:0]       top_grant;
  logic [3:0]       block_index [8];
  logic [WIDTH-1:0] block_selected [8];

  // pick within each block
  for (genvar b = 0; b < 8; b++) begin : gen_block
    logic [15:0]      grant;
    logic [3:0]       position;
    logic [WIDTH-1:0] value;

    dsb_rob_arbiter #(
      .WIDTH (16)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (eligible[16*b +: 16]),
      .advance (advance & top_grant[b]),
      .grant   (grant),
      .any     (block_any[b])
    );

    always_comb begin
      position = '0;
      value = '0;
      for (int i = 0; i < 16; i++) begin
        position = position | ({4{grant[i]}} & 4'(i));
        value = value | ({WIDTH{grant[i]}} & fields[WIDTH*(16*b+i) +: WIDTH]);
      end
    end

    assign block_index[b] = position;
    assign block_selected[b] = value;
    assign onehot[16*b +: 16] = grant & {16{top_grant[b]}};
  end

  // pick among blocks
  dsb_rob_arbiter #(
    .WIDTH (8)
  ) u_top (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (block_any),
    .advance (advance),
    .grant   (top_grant),
    .any     (any)
  );

  always_comb begin
    index = '0;
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      index = index | ({7{top_grant[b]}} & {3'(b), block_index[b]});
      selected = selected | ({WIDTH{top_grant[b]}} & block_selected[b]);
    end
  end

endmodule
