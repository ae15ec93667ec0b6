// Transport read stream: a two-entry buffer, trn_rd_tdata a 2:1 mux of the entries
module dsb_rd_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the reorder buffer
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_last,
  input  logic [7:0]   beat_flow,
  input  logic         beat_error,
  output logic         beat_ready,

  // transport
  output logic         trn_rd_tvalid,
  input  logic         trn_rd_tready,
  output logic [511:0] trn_rd_tdata,
  output logic         trn_rd_tlast,
  output logic [7:0]   trn_rd_tid,
  output logic         trn_rd_tuser
);

  // trn_rd_tready reaches only the valid flop and these copies of the read pointer,
  // each of which selects one 32-bit slice of the output.
  localparam int COPIES = 16;

  logic              valid;
  logic              write_pointer;
  logic [COPIES-1:0] read_pointer;
  logic              push;
  logic              pop;
  logic [511:0]      data [2];
  logic              last [2];
  logic [7:0]        flow [2];
  logic              error [2];

  // the pointers differ exactly when one entry is held
  assign beat_ready = ~valid | (write_pointer != read_pointer[0]);
  assign push = beat_valid & beat_ready;
  assign pop = valid & trn_rd_tready;

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic         entry_clock;
    logic [511:0] entry_data;
    logic         entry_last;
    logic [7:0]   entry_flow;
    logic         entry_error;

    // entries load in reset too, so tlast, tid and tuser are never unknown
    dsb_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (~rst_n | (push & (write_pointer == 1'(e)))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= beat_data;
      entry_last <= rst_n & beat_last;
      entry_flow <= {8{rst_n}} & beat_flow;
      entry_error <= rst_n & beat_error;
    end

    assign data[e] = entry_data;
    assign last[e] = entry_last;
    assign flow[e] = entry_flow;
    assign error[e] = entry_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= '0;
    end else begin
      valid <= push | (valid & ~(pop & (write_pointer != read_pointer[0])));
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      read_pointer <= read_pointer ^ {COPIES{pop}};
    end
  end

  // output mux
  for (genvar j = 0; j < COPIES; j++) begin : gen_slice
    assign trn_rd_tdata[32*j +: 32] = read_pointer[j] ? data[1][32*j +: 32] : data[0][32*j +: 32];
  end

  assign trn_rd_tlast = read_pointer[COPIES-1] ? last[1] : last[0];
  assign trn_rd_tid = read_pointer[COPIES-1] ? flow[1] : flow[0];
  assign trn_rd_tuser = read_pointer[COPIES-1] ? error[1] : error[0];

  // no transfer offered while the core domain is in reset
  assign trn_rd_tvalid = valid & rst_n;

endmodule
