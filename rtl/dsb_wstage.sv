// Write staging of one link, a ring of WR_STAGE_DEPTH x 8 beat slots. The transport side
// writes one beat a clk_core cycle and the link reads at clk_link. A slot is freed as the
// link takes its beat, so the next chunk fills behind the drain. A zero beat sets a flag
// instead of loading the slot, and the read select leaves such a slot out.
module dsb_wstage #(
  parameter int WR_STAGE_DEPTH = 1
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         core_ph_last,
  input  logic         scan_en,

  input  logic         ws_valid,
  input  logic [511:0] ws_data,
  input  logic         ws_zero,
  output logic         ws_space,

  input  logic         stage_write,
  input  logic         stage_take,
  output logic [511:0] stage_data,
  output logic [4:0]   stage_count
);

  localparam int SLOTS = 8 * WR_STAGE_DEPTH;
  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int PTR_BITS = INDEX_BITS + 1;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] fill_ptr;
  logic [PTR_BITS-1:0] free_ptr;
  logic [PTR_BITS-1:0] free_ptr_next;
  logic [PTR_BITS-1:0] used_next;
  logic                full;
  logic                one_left;
  logic [SLOTS-1:0]    slot_zero;
  logic [511:0]        slot_data [SLOTS];

  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] fill_seen;
  logic [PTR_BITS-1:0] staged;
  logic [SLOTS-1:0]    read_onehot;
  logic [SLOTS-1:0]    read_select;

  // write pointer and room
  assign write_ptr_next = write_ptr + PTR_BITS'(ws_valid);
  assign free_ptr_next = core_ph_last ? free_ptr : read_ptr;
  assign used_next = write_ptr_next - free_ptr_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      free_ptr <= '0;
      fill_ptr <= '0;
      full <= 1'b0;
      one_left <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      free_ptr <= free_ptr_next;
      full <= used_next == PTR_BITS'(SLOTS);
      one_left <= used_next == PTR_BITS'(SLOTS - 1);
      if (core_ph_last) begin
        fill_ptr <= write_ptr_next;
      end
    end
  end

  // A beat steered now lands one cycle after the beat on ws_valid, so the last free slot
  // is offered only while ws_valid is low.
  assign ws_space = ~full & ~(one_left & ws_valid);

  // beat slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         hit;
    logic         load;
    logic         slot_clk;
    logic         zero_q;
    logic [511:0] data_q;

    assign hit = ws_valid & (write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(slot));
    assign load = hit & ~ws_zero;

    dsb_clock_gate u_gate (
      .clk     (clk_core),
      .en      (load),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= ws_data;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        zero_q <= 1'b0;
      end else if (hit) begin
        zero_q <= ws_zero;
      end
    end

    assign slot_zero[slot] = zero_q;
    assign slot_data[slot] = data_q;
  end

  // read side
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      read_ptr <= '0;
      read_onehot <= SLOTS'(1);
      fill_seen <= '0;
    end else begin
      fill_seen <= fill_ptr;
      if (stage_take) begin
        read_ptr <= read_ptr + 1'b1;
        read_onehot <= {read_onehot[SLOTS-2:0], read_onehot[SLOTS-1]};
      end
    end
  end

  assign staged = fill_seen - read_ptr;
  assign stage_count = 5'(staged);

  // read select
  assign read_select = read_onehot & ~slot_zero & {SLOTS{stage_write}};

  always_comb begin
    stage_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage_data = stage_data | (slot_data[slot] & {512{read_select[slot]}});
    end
  end

endmodule
