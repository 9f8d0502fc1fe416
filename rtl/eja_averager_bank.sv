// Read-modify-write unit of one averager macro
//
// Closed words wait in a two-entry queue whose head is a fixed register, so
// the macro address and the adders see no entry select. A word of the first
// repetition is written at once. Any other word is read in one cycle and its
// sum written in the next, so the macro takes one word every two cycles. The
// head entry stays in the queue until its write. Since every repetition of a
// word goes through the same queue in order, a read never overtakes the write
// of the same word, and no forwarding path is needed.
module eja_averager_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         push,
  input  logic [7:0]   push_address,
  input  logic         push_first,
  input  logic [127:0] push_data,
  output logic         busy,

  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  // Queue state
  logic [1:0] count_q;
  logic       write_phase_q;
  logic       queued;
  logic       issue_read;
  logic       issue_write;
  logic       pop;

  logic [7:0]   head_address_q;
  logic         head_first_q;
  logic [127:0] head_data_q;
  logic [7:0]   tail_address_q;
  logic         tail_first_q;
  logic [127:0] tail_data_q;

  assign queued = count_q != 2'd0;
  assign issue_write = write_phase_q | (queued & head_first_q);
  assign issue_read = queued & ~head_first_q & ~write_phase_q;
  assign pop = issue_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 2'd0;
      write_phase_q <= 1'b0;
    end else begin
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
      write_phase_q <= issue_read;
    end
  end

  assign busy = queued;

  // Tail entry
  // Every pushed word is copied here. It is used only when the head is taken.
  logic tail_clk;

  eja_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push | reset),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_address_q <= push_address;
    tail_first_q <= push_first;
    tail_data_q <= push_data;
  end

  // Head entry
  // The head takes a pushed word when the queue is empty or its only word
  // leaves, and the tail word when the head of a full queue leaves. Entries
  // hold data only, so reset leaves them alone.
  logic head_clk;
  logic head_from_push;
  logic head_from_tail;

  assign head_from_push = push & ((count_q == 2'd0) | ((count_q == 2'd1) & pop));
  assign head_from_tail = pop & (count_q == 2'd2);

  eja_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_push | head_from_tail | reset),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count_q[1]) begin
      head_address_q <= tail_address_q;
      head_first_q <= tail_first_q;
      head_data_q <= tail_data_q;
    end else begin
      head_address_q <= push_address;
      head_first_q <= push_first;
      head_data_q <= push_data;
    end
  end

  // Sum of the old word and the contributions
  // The read data is only valid in the cycle after a read, so it is masked
  // outside the write phase. A first-repetition write adds the contributions
  // to zero.
  logic [255:0] old_word;
  logic [255:0] new_word;

  assign old_word = write_phase_q ? read_data : 256'd0;

  always_comb begin
    for (int field = 0; field < 8; field++) begin
      new_word[32*field +: 16] = old_word[32*field +: 16] + {{8{head_data_q[16*field + 7]}}, head_data_q[16*field +: 8]};
      new_word[32*field + 16 +: 16] = old_word[32*field + 16 +: 16] + {{8{head_data_q[16*field + 15]}}, head_data_q[16*field + 8 +: 8]};
    end
  end

  // Macro
  logic       macro_enable;
  logic [7:0] macro_address;

  assign macro_enable = issue_write | issue_read | read;
  assign macro_address = queued ? head_address_q : read_address;

  eja_sram u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (issue_write),
    .address    (macro_address),
    .write_data (new_word),
    .read_data  (read_data)
  );

endmodule
