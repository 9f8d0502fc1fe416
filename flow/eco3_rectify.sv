// Release 1.3's change to the window's ready register, written on release 1.2's nets: its early
// part. Every input is the QN output of a register of release 1.2 or the D input that release
// 1.2 gives a register (its next state).
//
// Ready. The patched window (EJA specification, section Input window) sets
//   ready_q <= ~new_valid_next | (~last_mid_next & (room_next | (step_next & room_step_next)))
// in the branch without reset and drain_end, with
//   step_next = out_room_next & ~draining_next & fits_next & (new_valid_next | below_newest_next)
//   room_step_next = pointer_next >= STEP_ROOM_LIMIT (20 - 2 * LANES, that is 4 at eight lanes).
// Release 1.2 sets ready_q to ~new_valid_next | (~last_mid_next & room_next) there, to 1 at
// drain_end and to 0 at reset. Where release 1.2's next state is 0 in that branch, new_valid_next
// is 1 and, with last_mid_next 0, room_next is 0: pointer_next is below 16, so fits_next (at most
// 31) is 1 and step_next reduces to out_room_next & ~draining_next. The new next state is thus
// release 1.2's or'ed with
//   ~last_mid_d & out_room_d & ~draining_d & (pointer_next >= 4)
// where the _d inputs are those registers' next states, which equal the _next signals in that
// branch. At drain_end release 1.2's next state is 1 already, and at reset out_room_d (~reset &
// ~skid_valid_next in the output stage) is 0, so the term holds in every state of the registers,
// reachable or not.
//
// pointer_next >= 4 is formed as the window forms the pointer: each candidate is compared first,
// from the pointer and the shift, and the late loop carry only selects among the results. This
// module gives the early part, each candidate's comparison and'ed with record_step (or its
// inverse) and with ~last_mid_d & ~draining_d, and flow/eco3_insert.py selects among them with
// release 1.2's loop carry nets:
//   ready_enable = step_3 | (carry +1 ? step_2 : carry -1 ? step_0 : step_1)
// and joins out_room_d & ready_enable to release 1.2's next state. Pointer bit 0 is 1 in every
// state (START is odd, and every step and shift even), and release 1.2 keeps no register for it.
module eja_eco3_rectify (
  input  logic       last_mid_d,
  input  logic       draining_d,
  input  logic [5:1] pointer_n,
  input  logic       ready_n,
  input  logic       new_valid_n,
  input  logic       last_mid_n,
  input  logic       window_ready_n,
  input  logic       out_room_n,
  input  logic       draining_n,
  output logic [3:0] step
);

  localparam int LANES = 8;
  localparam int STEP = 2 * LANES;
  localparam int STEP_ROOM_LIMIT = 20 - 2 * LANES;

  logic [5:0] pointer;
  logic       shift;
  logic       record_step;
  logic [5:0] shifted;
  logic       room_step [4];

  assign pointer = {~pointer_n, 1'b1};
  assign shift = ~ready_n & ~new_valid_n & last_mid_n;
  assign record_step = ~window_ready_n & ~out_room_n & draining_n;
  assign shifted = pointer - (shift ? 6'd16 : 6'd0);

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    localparam int ADJUST = (c == 3) ? 0 : STEP + 2 * (c - 1);
    assign room_step[c] = 6'(shifted + 6'(ADJUST)) >= 6'(STEP_ROOM_LIMIT);
  end

  logic enable;

  assign enable = ~last_mid_d & ~draining_d;

  // step[c] for c = 0 to 2: a group steps with carry -1, 0, +1; step[3]: no group steps
  for (genvar c = 0; c < 3; c++) begin : g_step
    assign step[c] = enable & record_step & room_step[c];
  end
  assign step[3] = enable & ~record_step & room_step[3];

endmodule
