// Behavioural model of the fakeram7_256x256 macro for Icarus
//
// The platform's own model cannot be read by Icarus (edge-sensitive full path in its specify
// block) and ORs the write data into the word. This one writes the word, reads the old
// contents in the same cycle, and keeps the platform model's pessimism: the output is
// unknown after a cycle without ce_in, and an unknown control or address corrupts the array.
`timescale 1ns/1ps

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end
  end

endmodule
