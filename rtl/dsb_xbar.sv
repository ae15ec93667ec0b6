// The completion crossbar holds each link's transfers in a two-beat skid buffer. The head
// transfer goes to bank (group + beat) mod 4 in a cycle where the release read leaves that
// bank free, and each bank takes one link per cycle, round robin. A transfer that closes
// its group or flags an error reaches the group table when it leaves the skid buffer, so
// after the group's earlier beats, which all come from the same link.
module dsb_xbar (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           core_ph_last,
  input  logic           scan_en,

  // links
  input  logic [3:0]     cb_valid,
  input  logic [3:0]     cb_write,
  input  logic [27:0]    cb_group,
  input  logic [11:0]    cb_beat,
  input  logic [3:0]     cb_close,
  input  logic [3:0]     cb_err,
  input  logic [2047:0]  cb_data,
  output logic [3:0]     xb_ready,

  // banks
  input  logic [3:0]     bank_busy,
  output logic [3:0]     bank_write,
  output logic [31:0]    bank_row,
  output logic [2047:0]  bank_data,

  // group events
  output logic [3:0]     event_valid,
  output logic [3:0]     event_close,
  output logic [3:0]     event_error,
  output logic [27:0]    event_group
);

  logic [3:0]   head_valid;
  logic [3:0]   head_write;
  logic [3:0]   head_close;
  logic [3:0]   head_error;
  logic [3:0]   head_bank [4];
  logic [7:0]   head_row [4];
  logic [6:0]   head_group [4];
  logic [511:0] head_data [4];
  logic [3:0]   grant [4];
  logic [3:0]   granted;
  logic [3:0]   pop;

  // skid buffer per link
  for (genvar n = 0; n < 4; n++) begin : gen_link
    logic       take;
    logic       write_pointer;
    logic       read_pointer;
    logic [1:0] count;
    logic [2:0] level;
    logic       ready;
    logic [1:0] bank_index;

    // transfers are taken in the first core cycle of a link cycle
    assign take = cb_valid[n] & ~core_ph_last;
    assign bank_index = cb_group[7*n +: 2] + cb_beat[3*n +: 2];

    for (genvar e = 0; e < 2; e++) begin : gen_entry
      logic         entry_clock;
      logic [511:0] data;
      logic         write;
      logic         close;
      logic         error;
      logic [6:0]   group;
      logic [7:0]   row;
      logic [3:0]   bank;

      dsb_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (take & (write_pointer == 1'(e))),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= cb_data[512*n +: 512];
        write <= cb_write[n];
        close <= cb_close[n];
        error <= cb_err[n];
        group <= cb_group[7*n +: 7];
        row <= {cb_group[7*n +: 7], cb_beat[3*n+2]};
        bank <= 4'b0001 << bank_index;
      end
    end

    assign head_valid[n] = (count != 2'd0);
    assign head_write[n] = read_pointer ? gen_entry[1].write : gen_entry[0].write;
    assign head_close[n] = read_pointer ? gen_entry[1].close : gen_entry[0].close;
    assign head_error[n] = read_pointer ? gen_entry[1].error : gen_entry[0].error;
    assign head_group[n] = read_pointer ? gen_entry[1].group : gen_entry[0].group;
    assign head_row[n] = read_pointer ? gen_entry[1].row : gen_entry[0].row;
    assign head_bank[n] = read_pointer ? gen_entry[1].bank : gen_entry[0].bank;
    assign head_data[n] = read_pointer ? gen_entry[1].data : gen_entry[0].data;

    // a transfer without data leaves at once
    assign pop[n] = head_valid[n] & (~head_write[n] | granted[n]);

    // We allow the transfer two link cycles ahead only if it fits beside the one already
    // allowed without counting any later drain, since the release read can hold a bank.
    assign level = 3'(count) + 3'(ready) - 3'(pop[n]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        ready <= 1'b0;
      end else begin
        count <= count + 2'(take) - 2'(pop[n]);
        if (take) begin
          write_pointer <= ~write_pointer;
        end
        if (pop[n]) begin
          read_pointer <= ~read_pointer;
        end
        if (core_ph_last) begin
          ready <= (level <= 3'd1);
        end
      end
    end

    assign xb_ready[n] = ready;

    assign event_valid[n] = pop[n] & (head_close[n] | head_error[n]);
    assign event_close[n] = head_close[n];
    assign event_error[n] = head_error[n];
    assign event_group[7*n +: 7] = head_group[n];

    assign granted[n] = grant[0][n] | grant[1][n] | grant[2][n] | grant[3][n];
  end

  // bank arbitration, the release read has the bank first
  for (genvar k = 0; k < 4; k++) begin : gen_bank
    logic [3:0]   request;
    logic         any;
    logic [7:0]   row;
    logic [511:0] data;

    for (genvar n = 0; n < 4; n++) begin : gen_request
      assign request[n] = head_valid[n] & head_write[n] & head_bank[n][k] & ~bank_busy[k];
    end

    dsb_rob_arbiter #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (any),
      .grant   (grant[k]),
      .any     (any)
    );

    always_comb begin
      row = '0;
      data = '0;
      for (int n = 0; n < 4; n++) begin
        row = row | ({8{grant[k][n]}} & head_row[n]);
        data = data | ({512{grant[k][n]}} & head_data[n]);
      end
    end

    assign bank_write[k] = any;
    assign bank_row[8*k +: 8] = row;
    assign bank_data[512*k +: 512] = data;
  end

  // checks
  for (genvar n = 0; n < 4; n++) begin : gen_check
    skid_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(gen_link[n].take && gen_link[n].count == 2'd2 && !pop[n]));
  end

endmodule
