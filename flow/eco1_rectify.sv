// Release 1.1's read leg at 0x0014, its error decode and the new identification, written as a
// change to the next state of release 1.0's response registers. Every input is the QN output
// of a 1.0 register or of a new count register, or the D input that 1.0 gives a response register.
module eja_eco1_rectify (
  input  logic        decode_n,
  input  logic        write_n,
  input  logic [15:0] address_n,
  input  logic [21:0] clipped_n,
  input  logic [21:0] data_release_1_0,
  input  logic        error_release_1_0,
  output logic [21:0] data_next,
  output logic        error_next
);

  logic read_id;
  logic read_clipped;
  logic [21:0] clipped;

  assign read_id = ~decode_n & write_n & (address_n == ~16'h0000);
  assign read_clipped = ~decode_n & write_n & (address_n == ~16'h0014);
  assign clipped = ~clipped_n;

  // 0x0014 was unmapped in release 1.0, so its read gave an error and zero data.
  always_comb begin
    data_next = data_release_1_0 | ({22{read_clipped}} & clipped);
    data_next[0] = (data_release_1_0[0] & ~read_id) | (read_clipped & clipped[0]);
    data_next[1] = data_release_1_0[1] | read_id | (read_clipped & clipped[1]);
  end

  assign error_next = error_release_1_0 & ~read_clipped;

endmodule
