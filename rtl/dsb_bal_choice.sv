// Link choice for a flow with nothing outstanding
module dsb_bal_choice (
  input  logic [3:0]  enable,
  input  logic [3:0]  under,
  input  logic        home,
  input  logic        spill,
  input  logic        home_tie,
  input  logic        far_tie,
  input  logic [15:0] load_less,
  output logic [1:0]  link
);

  logic [1:0] home_low;
  logic [1:0] home_high;
  logic [1:0] far_low;
  logic [1:0] far_high;
  logic       home_low_ok;
  logic       home_high_ok;
  logic       far_low_ok;
  logic       far_high_ok;
  logic       home_pick_high;
  logic       far_pick_high;
  logic [3:0] lowest;
  logic [1:0] lowest_link;

  assign home_low  = {home, 1'b0};
  assign home_high = {home, 1'b1};
  assign far_low   = {~home, 1'b0};
  assign far_high  = {~home, 1'b1};

  // home links under the threshold
  assign home_low_ok  = enable[home_low] & under[home_low];
  assign home_high_ok = enable[home_high] & under[home_high];

  assign home_pick_high = home_high_ok &
                          (~home_low_ok |
                           load_less[home_high*4 + home_low] |
                           (~load_less[home_low*4 + home_high] & home_tie));

  // enabled far links
  assign far_low_ok  = enable[far_low];
  assign far_high_ok = enable[far_high];

  assign far_pick_high = far_high_ok &
                         (~far_low_ok |
                          load_less[far_high*4 + far_low] |
                          (~load_less[far_low*4 + far_high] & far_tie));

  // lowest load of all enabled links, ties to the lower index
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lowest[i] = enable[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          lowest[i] = lowest[i] & (~enable[j] | load_less[i*4+j]);
        end else if (j > i) begin
          lowest[i] = lowest[i] & (~enable[j] | ~load_less[j*4+i]);
        end
      end
    end
  end

  assign lowest_link = {lowest[2] | lowest[3], lowest[1] | lowest[3]};

  always_comb begin
    if (home_low_ok | home_high_ok) begin
      link = {home, home_pick_high};
    end else if (spill & (far_low_ok | far_high_ok)) begin
      link = {~home, far_pick_high};
    end else begin
      link = lowest_link;
    end
  end

endmodule
