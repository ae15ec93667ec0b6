// Static clock select, sel = 1 passes clk1
module dsb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // We place the cells ourselves and keep them. Synthesis maps a behavioural mux to
  // an OA222 with a consensus term, through which clk_core would still reach the
  // ring clock with sel held low.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk)
  );

endmodule
