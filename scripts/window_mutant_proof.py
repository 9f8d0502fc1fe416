#!/usr/bin/env python3
"""Proof that the window's two surviving mutants change no reachable state.

Usage: window_mutant_proof.py [--expect-fail | --reach] [--drain-end] RTL_DIR OUT_DIR

With --drain-end only the drain-end mutant is checked, as on release 1.3's window, where the
below_newest mutant is reachable and a bench run catches it.
"""
import pathlib
import sys

import formal_unit

# Each clock gate of the window becomes the enable of its registers, test enable included, and
# abc pdr proves that neither mutated expression ever gives a register another next value. The
# top drives advance as window_ready & out_room, which the copy assumes. Each mutant gets two
# runs that must fail on its own assertion first: one that shows the check can fail
# (--expect-fail), and one that asserts the state in which the mutant could act unreachable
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

# A window that reads the output room a cycle ahead (release 1.3) gets the room itself, since
# out_room is the register that out_room_next loads: a beat taken for a group that then does
# not advance would otherwise move the pointer below the window.
ROOM_ASSUMPTION = """\
  logic out_room_model_q = 1'b0;
  always_ff @(posedge clk) out_room_model_q <= out_room_next;
  always_comb assume (advance == (window_ready_q && out_room_model_q));
"""

# Each mutant's next value is registered beside the RTL's register and compared with it. The
# mutant is the RTL expression with the drawn change, so the proof needs no argument of when
# the change can matter.
BELOW_NEWEST = """\
  logic below_newest_mutant;
  logic window_ready_mutant_q;

  assign below_newest_mutant = (step_index == 2'd1) ? ((candidate[1] ^ 6'd32) < 6'(NEWEST_FROM))
                                                    : below_newest_next;

  always_ff @(posedge clk) begin
    window_ready_mutant_q <= !reset && !drain_end && (draining_next | last_mid_next
                                                      | (fits_next & (new_valid_next | below_newest_mutant)));
  end

  always_comb if (started) below_newest_bit5: assert (window_ready_q == window_ready_mutant_q);
"""

# 'new_valid_q & last_mid_q' stuck at STUCK
DRAIN_END = """\
  logic new_valid_mutant_q;

  always_ff @(posedge clk) begin
    new_valid_mutant_q <= !reset && (ready_q ? s_axis_tvalid : (drain_end ? STUCK : new_valid_q));
  end

  always_comb if (started) drain_end_keeps_newest: assert (new_valid_q == new_valid_mutant_q);
"""

# The states in which each mutant could act, without the mutated difference
BELOW_NEWEST_REACH = """\
  always_comb if (started && !reset) begin
    below_newest_reached: assert (!(step_index == 2'd1 && !draining_next && !last_mid_next
                                    && fits_next && !new_valid_next));
  end
"""

DRAIN_END_REACH = """\
  always_comb if (started && !reset) begin
    drain_end_reached: assert (!(!ready_q && drain_end));
  end
"""


def formal_copy(source: str, assume_advance: bool, properties: str) -> str:
    """The window with each gated clock turned into its registers' enable, and the properties."""
    advance_rule = ""
    if assume_advance:
        advance_rule = ADVANCE_ASSUMPTION + (ROOM_ASSUMPTION if "out_room_next" in source else "")
    block = ASSUMPTIONS + advance_rule + properties
    return formal_unit.with_properties(formal_unit.ungated(source, "window"), block, "window")


def runs(mode: str | None) -> list:
    """Name, advance assumption, properties and the assertion that must fail, of each run."""
    # The drain-end mutant holds even without the advance rule, so its check is shown to fail
    # on the same expression stuck at 0, which drops a beat that starts the next record.
    if mode == "--expect-fail":
        return [("window_free", False, BELOW_NEWEST, "below_newest_bit5"),
                ("window_drain_end_zero", True, DRAIN_END.replace("STUCK", "1'b0"), "drain_end_keeps_newest")]
    if mode == "--reach":
        return [("window_reach_below_newest", True, BELOW_NEWEST_REACH, "below_newest_reached"),
                ("window_reach_drain_end", True, DRAIN_END_REACH, "drain_end_reached")]
    return [("window", True, BELOW_NEWEST + DRAIN_END.replace("STUCK", "1'b1"), None)]


def main() -> int:
    args = sys.argv[1:]
    modes = ("--expect-fail", "--reach")
    chosen = [a for a in args if a in modes]
    drain_end_only = "--drain-end" in args
    args = [a for a in args if a not in modes and a != "--drain-end"]
    if len(args) != 2 or len(chosen) > 1:
        sys.exit(__doc__)
    rtl, out = pathlib.Path(args[0]).resolve(), pathlib.Path(args[1]).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "clock_gate_stub.sv").write_text(formal_unit.CLOCK_GATE_STUB)
    source = (rtl / "eja_window.sv").read_text()

    status = 0
    selected = runs(chosen[0] if chosen else None)
    if drain_end_only:
        selected = [("window_drain_end", True, DRAIN_END.replace("STUCK", "1'b1"), None)] if not chosen \
            else [run for run in selected if "drain_end" in run[0]]
    for name, assume_advance, properties, failing in selected:
        (out / f"{name}.sv").write_text(formal_copy(source, assume_advance, properties))
        files = [rtl / "eja_pkg.sv", out / "clock_gate_stub.sv", out / f"{name}.sv"]
        status |= formal_unit.run_sby(out, name, "eja_window", files, "abc pdr", None, failing is not None,
                                      failing)
    return status


if __name__ == "__main__":
    sys.exit(main())
