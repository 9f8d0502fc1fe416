#!/usr/bin/env python3
"""Proof that release 1.1's clipped count and the symbol count hold while the averager's done is 1.

Usage: clipped_final_proof.py [--expect-fail | --reach] RTL_DIR OUT_DIR

RTL_DIR is the patched RTL of release 1.1. The interface asks that TE_CLIPPED be final by the
time STATUS.DONE reads 1 (EJA interface, section Register map). The bench reads both over APB,
about 50 core cycles apart, so a count that changed one or two cycles after done rose would pass
it. This proof looks at every cycle: once done is 1, neither count changes until the next arm or
reset. Two runs come first and must fail: the same check on a copy whose clipped count sums the
lane bits one cycle later (--expect-fail), and a check that done is never 1 with a clipped count
above 0 (--reach), so that the proof cannot hold for want of a reachable state.
"""
import pathlib
import sys

import formal_unit

PROOF_DEPTH = 4
FAILING_DEPTH = 24

# The values of the cycle before, for the comparisons below
PREVIOUS = """\
  logic        checked = 1'b0;
  logic        done_prev, arm_prev, reset_prev;
  logic [21:0] clipped_prev, count_prev;
  always_ff @(posedge clk) begin
    checked <= started;
    done_prev <= done_q;
    arm_prev <= arm;
    reset_prev <= reset;
    clipped_prev <= clipped_q;
    count_prev <= count_q;
  end
"""

# Done rises with accumulating falling once the averager has drained, and only an arm clears
# it, so while it is 1 no group is fed and no lane's take bit waits to be summed. Armed and
# accumulating never hold together (a start clears armed), which the induction needs.
FINAL = """\
  always_comb if (started && !reset) begin
    armed_or_accumulating: assert (!(armed_q && accumulating_q));
    done_idle: assert (!done_q || (!accumulating_q && !armed_q && !feed_valid_q && clipped_take_q == '0));
  end
  always_comb if (checked && !reset_prev && !arm_prev && done_prev && done_q) begin
    clipped_final: assert (clipped_q == clipped_prev);
    count_final: assert (count_q == count_prev);
  end
"""

REACH = """\
  always_comb if (started && !reset) begin
    done_with_clipped: assert (!(done_q && clipped_q != 22'd0));
  end
"""

# A clipped count one cycle later than the RTL's: the lane bits pass one more register before
# they are summed.
LATE_FROM = "clipped_taken = clipped_taken + {3'd0, clipped_take_q[lane]};"
LATE_TO = "clipped_taken = clipped_taken + {3'd0, clipped_late_q[lane]};"
LATE_REGISTER = """\
  logic [LANES-1:0] clipped_late_q;
  always_ff @(posedge clk) clipped_late_q <= reset ? '0 : clipped_take_q;
"""


def late_copy(source: str) -> str:
    """The averager with its clipped count summed one cycle later."""
    if source.count(LATE_FROM) != 1:
        sys.exit("averager: the clipped count's sum was not found once")
    declaration = "  logic [3:0]       clipped_taken;\n"
    if source.count(declaration) != 1:
        sys.exit("averager: the clipped count's declarations were not found once")
    source = source.replace(LATE_FROM, LATE_TO)
    return source.replace(declaration, declaration + LATE_REGISTER)


def main() -> int:
    args = sys.argv[1:]
    modes = {"--expect-fail": ("clipped_late", FINAL, "clipped_final"),
             "--reach": ("clipped_reach", REACH, "done_with_clipped")}
    chosen = [a for a in args if a in modes]
    args = [a for a in args if a not in modes]
    if len(args) != 2 or len(chosen) > 1:
        sys.exit(__doc__)
    expect_fail = bool(chosen)
    name, check, failing = modes[chosen[0]] if chosen else ("clipped_final", FINAL, None)
    rtl, out = pathlib.Path(args[0]).resolve(), pathlib.Path(args[1]).resolve()
    source = (rtl / "eja_averager.sv").read_text()
    if "clipped_q" not in source:
        sys.exit(f"{rtl / 'eja_averager.sv'} has no clipped count: not release 1.1's averager")
    if name == "clipped_late":
        source = late_copy(source)
    depth = FAILING_DEPTH if expect_fail else PROOF_DEPTH
    return formal_unit.run_averager(rtl, out, name, source, PREVIOUS + check, depth, expect_fail, failing)


if __name__ == "__main__":
    sys.exit(main())
