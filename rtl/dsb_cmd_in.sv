// Command port and four-entry command FIFO, written at clk_cmd and read at clk_link.
// A command taken on cmd_* spends one clk_cmd cycle in the pin register before it is
// written at the write pointer, and the splitter pops it in clk_link. The clk_cmd side sees
// a copy of the read pointer that changes only at clk_cmd edges, and cmd_ready counts the
// pin register against that copy, which still allows one command per clk_cmd cycle.
module dsb_cmd_in (
  input  logic         clk_cmd,
  input  logic         clk_link,
  input  logic         rst_cmd_n,
  input  logic         rst_link_n,
  input  logic         link_ph_cmd_last,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         cq_valid,
  output logic [127:0] cq_data,
  input  logic         cq_pop
);

  logic         pin_valid;
  logic [127:0] pin_data;
  logic         ready_q;
  logic [2:0]   write_pointer;
  logic [2:0]   write_pointer_next;
  logic         take;
  logic [2:0]   fill_next;
  logic [2:0]   read_pointer;
  logic [2:0]   read_pointer_next;
  logic [2:0]   read_pointer_cmd;
  logic [3:0]   entry_clk;

  // pin register
  assign take = cmd_valid & ready_q;

  always_ff @(posedge clk_cmd) begin
    pin_data <= cmd_data;
  end

  // write side
  assign write_pointer_next = write_pointer + {2'b00, pin_valid};
  assign fill_next = write_pointer_next + {2'b00, take} - read_pointer_cmd;

  always_ff @(posedge clk_cmd) begin
    if (!rst_cmd_n) begin
      pin_valid     <= 1'b0;
      write_pointer <= 3'd0;
      ready_q       <= 1'b0;
    end else begin
      pin_valid     <= take;
      write_pointer <= write_pointer_next;
      ready_q       <= fill_next <= 3'd3;
    end
  end

  assign cmd_ready = ready_q & rst_cmd_n;

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    dsb_clock_gate u_gate (
      .clk     (clk_cmd),
      .en      (pin_valid & (write_pointer[1:0] == i[1:0])),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= pin_data;
    end
  end

  // read side
  assign read_pointer_next = read_pointer + {2'b00, cq_pop};

  // The clk_cmd side reads only read_pointer_cmd, which changes at clk_cmd edges alone.
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      read_pointer     <= 3'd0;
      read_pointer_cmd <= 3'd0;
    end else begin
      read_pointer <= read_pointer_next;
      if (link_ph_cmd_last) begin
        read_pointer_cmd <= read_pointer_next;
      end
    end
  end

  assign cq_valid = read_pointer != write_pointer;

  always_comb begin
    case (read_pointer[1:0])
      2'd0:    cq_data = g_entry[0].data;
      2'd1:    cq_data = g_entry[1].data;
      2'd2:    cq_data = g_entry[2].data;
      default: cq_data = g_entry[3].data;
    endcase
  end

endmodule
