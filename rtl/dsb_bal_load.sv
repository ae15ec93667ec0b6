// Link loads from the ring weights, and their pairwise order
module dsb_bal_load (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [31:0] link_weight,
  input  logic [7:0]  lat_weight,
  input  logic [43:0] lk_out_beats,
  input  logic [39:0] lk_lat_avg,
  output logic [79:0] load,
  output logic [15:0] load_less
);

  logic [14:0] beat_low [4];
  logic [14:0] beat_high [4];
  logic [13:0] latency_low [4];
  logic [13:0] latency_high [4];

  // Each weight is applied as two nibble products, so that the multiply and the sum
  // each fit one cycle.
  always_ff @(posedge clk_link) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_link_n) begin
        beat_low[n]     <= 15'd0;
        beat_high[n]    <= 15'd0;
        latency_low[n]  <= 14'd0;
        latency_high[n] <= 14'd0;
      end else begin
        beat_low[n]     <= link_weight[n*8 +: 4] * lk_out_beats[n*11 +: 11];
        beat_high[n]    <= link_weight[n*8+4 +: 4] * lk_out_beats[n*11 +: 11];
        latency_low[n]  <= lat_weight[3:0] * lk_lat_avg[n*10 +: 10];
        latency_high[n] <= lat_weight[7:4] * lk_lat_avg[n*10 +: 10];
      end
    end
  end

  // sums
  always_ff @(posedge clk_link) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_link_n) begin
        load[n*20 +: 20] <= 20'd0;
      end else begin
        load[n*20 +: 20] <= {5'd0, beat_low[n]} + {1'b0, beat_high[n], 4'd0} +
                            {6'd0, latency_low[n]} + {2'b00, latency_high[n], 4'd0};
      end
    end
  end

  // order, bit i*4+j set when load i is below load j
  always_ff @(posedge clk_link) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (!rst_link_n) begin
          load_less[i*4+j] <= 1'b0;
        end else begin
          load_less[i*4+j] <= load[i*20 +: 20] < load[j*20 +: 20];
        end
      end
    end
  end

endmodule
