#!/usr/bin/env python3
"""Proof that bank 3 of the averager never takes a word while its queued word is in its read cycle.

Usage: averager_mutant_proof.py [--expect-fail | --reach] RTL_DIR OUT_DIR
"""
import pathlib
import sys

import formal_unit

# The surviving mutant loads the queue head on every push. That differs from the RTL only when
# a word arrives while the one queued is in its read cycle, or while the queue is full. Bank 0
# sees this at the pattern wrap when the word count is 1 mod 4, and bank 3 never does. The copy
# holds the averager and its four banks with the clock gates turned into enables. abc pdr found
# no proof of it in 20 minutes, so we use k-induction, which holds with the aligner invariants
# below. Two runs must fail first: the same check on bank 0 (--expect-fail), and one that
# asserts bank 3's read cycle unreachable (--reach), so that the proof cannot hold for want of
# a reachable state.

PROOF_DEPTH = 6
FAILING_DEPTH = 24

INVARIANTS = """\
  logic [13:0] length;
  assign length = 14'(wrap_threshold_q) + 14'd8;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_order
    logic [13:0] ahead;
    assign ahead = 14'(position_q[0]) + 14'(lane);
    always_comb if (started) lane_order: assert (14'(position_q[lane]) == ((ahead >= length) ? ahead - length : ahead));
  end

  always_comb if (started) begin
    first_lane_in_pattern: assert (14'(position_q[0]) < length);
    armed_at_zero: assert (!armed_q || (position_q[0] == 13'd0 && !feed_valid_q && !accumulating_q));
    pattern_bounds: assert (!accumulating_q || (last_position_q == wrap_threshold_q + 13'd7
                                                && wrap_threshold_q >= 13'd24 && wrap_threshold_q <= 13'd8183));
  end
"""

# The mutated term is '(count_q == 0) | ((count_q == 1) & pop)'. While it holds at every push,
# the mutant opens the head's clock gate exactly when the RTL does.
HEAD_LOAD = """\
  always_comb if (started && !reset) begin
    head_load: assert (!g_bank[BANK].push || g_bank[BANK].u_bank.count_q == 2'd0
                       || (g_bank[BANK].u_bank.count_q == 2'd1 && g_bank[BANK].u_bank.pop));
  end
"""

REACH = """\
  always_comb if (started && !reset) begin
    read_cycle_reached: assert (!(g_bank[BANK].u_bank.count_q == 2'd1 && !g_bank[BANK].u_bank.pop));
  end
"""


def main() -> int:
    args = sys.argv[1:]
    modes = {"--expect-fail": ("averager_bank0", 0, HEAD_LOAD, "head_load"),
             "--reach": ("averager_reach", 3, REACH, "read_cycle_reached")}
    chosen = [a for a in args if a in modes]
    args = [a for a in args if a not in modes]
    if len(args) != 2 or len(chosen) > 1:
        sys.exit(__doc__)
    expect_fail = bool(chosen)
    name, bank, check, failing = modes[chosen[0]] if chosen else ("averager", 3, HEAD_LOAD, None)
    rtl, out = pathlib.Path(args[0]).resolve(), pathlib.Path(args[1]).resolve()
    properties = (INVARIANTS + check).replace("BANK", str(bank))
    depth = FAILING_DEPTH if expect_fail else PROOF_DEPTH
    return formal_unit.run_averager(rtl, out, name, (rtl / "eja_averager.sv").read_text(), properties, depth,
                                    expect_fail, failing)


if __name__ == "__main__":
    sys.exit(main())
