// Release 1.1's read leg at 0x0014, its error decode and the new identification, written as a
// change to the next state of release 1.0's response registers. Every input is the QN output
// of a 1.0 register or of a new count register, or the D input that 1.0 gives a response register.
//
// The change holds in every state of the registers, reachable or not, so that the next state
// equals that of the resynthesized patched design register by register. The access state
// machine is one-hot (decode_n and sums_state_n are two of its bits), and a state with both
// bits set, or SUMS with an address outside the sums, is one that it never reaches but that
// an equivalence check still compares. In the patched RTL the address decode ignores bit 15
// (in_sums), and a read in the SUMS state with the sums' data valid answers as well:
//   - a read of word 0x0014 or 0x0000 of the low page answers when decode is set outside the
//     sums, or with decode, SUMS and the sums' data valid inside them while the averager is
//     idle (a sums read is refused while it is busy);
//   - 0x0014 outside the sums is mapped and read-only, so a read there that answers, in
//     DECODE or in SUMS with the sums' data valid, no longer gives an error.
module eja_eco1_rectify (
  input  logic        decode_n,
  input  logic        sums_state_n,
  input  logic        sums_valid_n,
  input  logic        armed_n,
  input  logic        accumulating_n,
  input  logic        write_n,
  input  logic [15:0] address_n,
  input  logic [21:0] clipped_n,
  input  logic [21:0] data_release_1_0,
  input  logic        error_release_1_0,
  output logic [21:0] data_next,
  output logic        error_next
);

  logic        decode;
  logic        sums_answer;
  logic        busy;
  logic        read;
  logic        in_sums;
  logic [14:0] address;
  logic        read_low;
  logic        read_sums;
  logic        read_id;
  logic        read_clipped;
  logic        clear_error;
  logic [21:0] clipped;

  assign decode = ~decode_n;
  assign sums_answer = ~sums_state_n & ~sums_valid_n;
  assign busy = ~armed_n | ~accumulating_n;
  assign read = write_n;
  assign in_sums = ~address_n[15];
  assign address = ~address_n[14:0];
  assign clipped = ~clipped_n;

  assign read_low = ~in_sums & decode & read;
  assign read_sums = in_sums & decode & sums_answer & ~busy & read;
  assign read_id = (read_low | read_sums) & (address == 15'h0000);
  assign read_clipped = (read_low | read_sums) & (address == 15'h0014);
  assign clear_error = ~in_sums & read & (decode | sums_answer) & (address == 15'h0014);

  // 0x0014 was unmapped in release 1.0, so its read gave an error and zero data.
  always_comb begin
    data_next = data_release_1_0 | ({22{read_clipped}} & clipped);
    data_next[0] = (data_release_1_0[0] & ~read_id) | (read_clipped & clipped[0]);
    data_next[1] = data_release_1_0[1] | read_id | (read_clipped & clipped[1]);
  end

  assign error_next = error_release_1_0 & ~clear_error;

endmodule
