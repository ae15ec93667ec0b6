// Command checks and chunk geometry
module dsb_split_decode (
  input  logic        write,
  input  logic        reserved_set,
  input  logic [63:6] address,
  input  logic        address_low_set,
  input  logic [31:6] length,
  input  logic        length_low_set,

  output logic        drop,
  output logic        discard,
  output logic [23:0] chunks,
  output logic        single,
  output logic [2:0]  first_beats,
  output logic [2:0]  last_beats
);

  logic        length_zero;
  logic [26:0] low_sum;
  logic        overflow;
  logic [26:0] span;
  logic [2:0]  offset;
  logic [4:0]  short_end;

  // drop rules
  assign length_zero = ~(|length) & ~length_low_set;

  // The end passes 2^64 only when address bits 63:32 are all ones and the low part carries.
  assign low_sum  = {1'b0, address[31:6]} + {1'b0, length};
  assign overflow = (&address[63:32]) & low_sum[26] & (|low_sum[25:0]);

  assign drop    = reserved_set | address_low_set | length_low_set | length_zero | overflow;
  assign discard = write & drop & ~length_zero;

  // chunks at 512-byte boundaries
  assign offset    = address[8:6];
  assign span      = {1'b0, length} + {24'd0, offset} + 27'd7;
  assign chunks    = span[26:3];
  assign short_end = {2'b00, offset} + {1'b0, length[9:6]};
  assign single    = ~(|length[31:10]) & (short_end <= 5'd8);

  // beats - 1 of the first and of the last chunk, the second being the low bits of span
  assign first_beats = single ? length[8:6] - 3'd1 : 3'd7 - offset;
  assign last_beats  = span[2:0];

endmodule
