#!/usr/bin/env python3
"""Proof that the window's two surviving mutants change no reachable state.

Usage: window_mutant_proof.py [--expect-fail | --reach] RTL_DIR OUT_DIR
"""
import pathlib
import sys

import formal_unit

# Each clock gate of the window becomes the enable of its registers, test enable included, and
# abc pdr proves that neither mutated expression ever decides a register. The top drives
# advance as window_ready & out_room, which the copy assumes. Two runs must fail first: one
# without that assumption (--expect-fail), and one that asserts the mutants' states unreachable
# (--reach), so that the proof cannot hold for want of a reachable state.

ASSUMPTIONS = """\
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (reset);
"""

# The top (rtl/eja.sv) drives advance as window_ready & out_room.
ADVANCE_ASSUMPTION = """\
  always_comb assume (!advance || window_ready_q);
"""

ASSERTIONS = """\
  always_comb if (started && !reset) begin
    // below_newest[1] with bit 5 of candidate[1] inverted decides window_ready_q only when a
    // group steps with carry 0 (step_index 1) and no other term of window_ready_next is set.
    below_newest_bit5: assert (!(step_index == 2'd1 && !draining_next && !last_mid_next && fits_next
                                 && !new_valid_next
                                 && ((candidate[1] < 6'd16) != ((candidate[1] ^ 6'd32) < 6'd16))));
    // 'new_valid_q & last_mid_q' is read only when ready_q is low and the drain ends.
    drain_end_keeps_newest: assert (!(!ready_q && drain_end && !(new_valid_q && last_mid_q)));
  end
"""


# The conditions under which each mutant could act, without the mutated difference. Both must
# be reachable under the same assumptions (the proof of these fails), or the proof above would
# hold for want of a reachable state.
REACH = """\
  always_comb if (started && !reset) begin
    below_newest_reached: assert (!(step_index == 2'd1 && !draining_next && !last_mid_next
                                    && fits_next && !new_valid_next));
    drain_end_reached: assert (!(!ready_q && drain_end));
  end
"""


def formal_copy(source: str, assume_advance: bool, assertions: str) -> str:
    """The window with each gated clock turned into its registers' enable, and the properties."""
    block = ASSUMPTIONS + (ADVANCE_ASSUMPTION if assume_advance else "") + assertions
    return formal_unit.with_properties(formal_unit.ungated(source, "window"), block, "window")


def main() -> int:
    args = sys.argv[1:]
    modes = {"--expect-fail": ("window_free", False, ASSERTIONS),
             "--reach": ("window_reach", True, REACH)}
    chosen = [a for a in args if a in modes]
    args = [a for a in args if a not in modes]
    if len(args) != 2 or len(chosen) > 1:
        sys.exit(__doc__)
    expect_fail = bool(chosen)
    name, assume_advance, assertions = modes[chosen[0]] if chosen else ("window", True, ASSERTIONS)
    rtl, out = pathlib.Path(args[0]).resolve(), pathlib.Path(args[1]).resolve()
    out.mkdir(parents=True, exist_ok=True)

    (out / f"{name}.sv").write_text(formal_copy((rtl / "eja_window.sv").read_text(),
                                                assume_advance, assertions))
    (out / "clock_gate_stub.sv").write_text(formal_unit.CLOCK_GATE_STUB)
    files = [rtl / "eja_pkg.sv", out / "clock_gate_stub.sv", out / f"{name}.sv"]
    return formal_unit.run_sby(out, name, "eja_window", files, "abc pdr", None, expect_fail)


if __name__ == "__main__":
    sys.exit(main())
