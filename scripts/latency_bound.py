#!/usr/bin/env python3
"""Worst CDR loop latency of the window control at full rate, over every carry sequence.

Usage: latency_bound.py [--expect-fail] [--policy room] RTL_DIR OUT_DIR

The window's control (pointer, input ready and window ready) is small enough to search
exhaustively. We first check that the control written here moves exactly as the RTL window
does, by simulating eja_window in Icarus with random carries at each lane count and comparing
every cycle. The search then walks every reachable state with every carry and phase offset
that a phase step below one UI allows, and bounds the latency of each beat as the CDR loop
latency section of the specification counts it. --policy room searches the window that takes a
beat only by ROOM_LIMIT, which must miss the bound; --expect-fail turns a failure into a pass.
"""
import argparse
import functools
import pathlib
import random
import re
import subprocess
import sys

BOUND = 16
SAMPLES_PER_BEAT = 16
PRE_CURSORS = 3
LANE_COUNTS = (6, 7, 8)
# A group reaches the output register, where the phase register takes its update, at the
# eleventh advance after it enters P1 (P2 to P4, P4A and P5 to P11).
STAGES_TO_OUTPUT = 11
NEWEST_SLOT = 34
CYCLES = 4000
SEARCH_EDGES = 12
SEEDS = (1, 2, 3)

BENCH = """\
module window_check;
  import eja_pkg::*;
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic signed [1:0] carry = 2'sd0;
  logic tready;
  logic window_ready;
  logic record_idle;
  logic record_active;
  logic apply_taken;
  logic [2*LANES+1:0][7:0] samples;
  group_info_t info;
  int unsigned state = SEED;

  eja_window #(.LANES(LANES)) dut (
    .clk(clk), .reset(reset), .test_enable(1'b0),
    .s_axis_tdata('0), .s_axis_tvalid(1'b1), .s_axis_tlast(1'b0), .s_axis_tready(tready),
    .advance(window_ready), .window_ready(window_ready),OUT_ROOM_NEXT
    .offset(1'b0), .loop_carry(carry),
    .apply_pending(1'b0), .apply_immediate(1'b0), .apply_group(20'd0), .apply_taken(apply_taken),
    .record_idle(record_idle), .record_active(record_active), .samples_p1(samples), .info_p1(info)
  );

  always #5 clk = ~clk;

  initial begin
    repeat (2) @(posedge clk);
    #1 reset = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = state * 1103515245 + 12345;
      carry = (cycle < 16) ? 2'sd0 : 2'(int'((state >> 16) % 3) - 1);
      @(negedge clk);
      $display("S %0d %0d %0d %0d %0d", dut.pointer_q, dut.new_valid_q, tready, window_ready, carry);
      @(posedge clk);
      #1;
    end
    $finish;
  end
endmodule
"""

CLOCK_GATE = """\
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def window_constants(rtl, lanes, policy):
    text = (rtl / "eja_window.sv").read_text()
    constants = {}
    names = ["READY_LIMIT", "NEWEST_FROM", "ROOM_LIMIT", "START"]
    if policy == "step":
        names.append("STEP_ROOM_LIMIT")
    for name in names:
        match = re.search(rf"localparam int {name} = ([^;]+);", text)
        if not match:
            raise SystemExit(f"FAIL: localparam {name} not found in {rtl / 'eja_window.sv'}")
        constants[name] = eval(match.group(1).replace("LANES", str(lanes)), {})
    return constants


class Window:
    """The RTL's control at full rate: s_axis_tvalid and out_room high at every edge."""

    def __init__(self, constants, lanes, policy):
        self.c = constants
        self.lanes = lanes
        self.policy = policy

    def start(self):
        return (self.c["START"], 0, 1, 0)

    def step(self, state, carry):
        pointer, new_valid, ready, window_ready = state
        shift = ready and new_valid
        adjust = 2 * self.lanes + 2 * carry if window_ready else 0
        pointer_next = pointer - (SAMPLES_PER_BEAT if shift else 0) + adjust
        if pointer_next < 0:
            raise SystemExit(f"FAIL: pointer {pointer_next} below the window from {state}, carry {carry}")
        new_valid_next = 1 if ready else new_valid
        fits = pointer_next <= self.c["READY_LIMIT"]
        below_newest = pointer_next < self.c["NEWEST_FROM"]
        window_ready_next = int(fits and (new_valid_next or below_newest))
        room = pointer_next >= self.c["ROOM_LIMIT"]
        if self.policy == "step":
            room = room or (window_ready_next and pointer_next >= self.c["STEP_ROOM_LIMIT"])
        ready_next = int((not new_valid_next) or room)
        return (pointer_next, new_valid_next, ready_next, window_ready_next), bool(window_ready), bool(ready)


def cosimulate(rtl, out, lanes, window):
    folder = out / f"cosim_{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "clock_gate.v").write_text(CLOCK_GATE)
    mismatches = 0
    for seed in SEEDS:
        bench = BENCH.replace("LANES)", f"{lanes})").replace("2*LANES", f"2*{lanes}")
        bench = bench.replace("SEED;", f"{seed};").replace("CYCLES;", f"{CYCLES};")
        bench = bench.replace("OUT_ROOM_NEXT", " .out_room_next(1'b1)," if window.policy == "step" else "")
        (folder / "window_check.sv").write_text(bench)
        binary = folder / f"window_check_{seed}"
        sources = [rtl / "eja_pkg.sv", rtl / "eja_clock_gate.sv", rtl / "eja_window.sv"]
        subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(folder / "clock_gate.v"), *map(str, sources),
                        str(folder / "window_check.sv")], check=True)
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, check=True)
        rows = []
        for line in result.stdout.splitlines():
            if line.startswith("S "):
                fields = line.split()[1:]
                if not all(re.fullmatch(r"-?\d+", field) for field in fields):
                    raise SystemExit(f"FAIL: unknown value in the RTL window's state: {line}")
                rows.append(tuple(map(int, fields)))
        if len(rows) != CYCLES:
            raise SystemExit(f"FAIL: {len(rows)} of {CYCLES} cycles simulated at {lanes} lanes, seed {seed}")
        for before, after in zip(rows, rows[1:]):
            carry = before[4] if before[3] else 0
            predicted, _, _ = window.step(before[:4], carry)
            if predicted != after[:4]:
                mismatches += 1
                if mismatches <= 3:
                    print(f"  {lanes} lanes, seed {seed}: from {before[:4]} carry {carry} the RTL went to "
                          f"{after[:4]}, the control here to {predicted}")
    return mismatches


def moves(offset):
    # (carry, next offset): a phase step below one UI cannot carry +1 from the first half UI
    # into the second, or -1 from the second into the first.
    result = []
    for carry in (-1, 0, 1):
        for offset_next in (0, 1):
            if carry == 1 and offset == 0 and offset_next == 1:
                continue
            if carry == -1 and offset == 1 and offset_next == 0:
                continue
            result.append((carry, offset_next))
    return result


def worst_latency(window):
    lanes = window.lanes

    @functools.lru_cache(maxsize=None)
    def edges_until(state, offset, groups):
        # most edges until the given number of further groups has entered P1
        if groups == 0:
            return 0
        worst = 0
        for carry, offset_next in moves(offset):
            following, advanced, _ = window.step(state, carry)
            worst = max(worst, 1 + edges_until(following, offset_next if advanced else offset,
                                               groups - 1 if advanced else groups))
        return worst

    start = (window.start(), 0)
    seen = {start}
    pending = [start]
    while pending:
        state, offset = pending.pop()
        for carry, offset_next in moves(offset):
            following, advanced, _ = window.step(state, carry)
            item = (following, offset_next if advanced else offset)
            if item not in seen:
                seen.add(item)
                pending.append(item)

    worst = (0, None)
    for state, offset in seen:
        for carry, offset_next in moves(offset):
            following, advanced, accepted = window.step(state, carry)
            if not accepted:
                continue
            # Beat A is now in the newest slot: window index NEWEST_SLOT is sample 16A.
            frame = -NEWEST_SLOT
            newest = SAMPLES_PER_BEAT - 1
            stack = [(following, offset_next if advanced else offset, frame, 0, ((carry, offset_next),))]
            while stack:
                here, here_offset, here_frame, edges, path = stack.pop()
                for carry2, offset2 in moves(here_offset):
                    nxt, advanced2, accepted2 = window.step(here, carry2)
                    next_frame = here_frame + (SAMPLES_PER_BEAT if accepted2 and here[1] else 0)
                    next_offset = offset2 if advanced2 else here_offset
                    step_path = path + ((carry2, offset2),)
                    if advanced2:
                        first = here_frame + here[0] + 1
                        lane = next((k for k in range(lanes)
                                     if first + 2 * k + here_offset + 2 >= newest), None)
                        if lane is not None:
                            # gA is the group of symbol j - 3
                            remaining = STAGES_TO_OUTPUT if lane >= PRE_CURSORS else STAGES_TO_OUTPUT - 1
                            latency = edges + 1 + edges_until(nxt, next_offset, remaining)
                            if latency > worst[0]:
                                worst = (latency, (state, offset, step_path))
                            continue
                    if edges >= SEARCH_EDGES:
                        raise SystemExit(f"FAIL: no group reached sample 16A + 15 within {SEARCH_EDGES} edges "
                                         f"of beat A, path {step_path}")
                    stack.append((nxt, next_offset, next_frame, edges + 1, step_path))
    return worst, len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--policy", choices=("step", "room"), default="step")
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    failed = []
    for lanes in LANE_COUNTS:
        window = Window(window_constants(arguments.rtl, lanes, arguments.policy), lanes, arguments.policy)
        mismatches = cosimulate(arguments.rtl, arguments.out, lanes, window)
        print(f"{lanes} lanes: RTL window against the control here, {len(SEEDS)} x {CYCLES} cycles with random "
              f"carries, {mismatches} mismatching cycles")
        if mismatches:
            failed.append(f"{lanes} lanes: {mismatches} cycles differ from the RTL")
            continue
        (latency, witness), states = worst_latency(window)
        print(f"{lanes} lanes, policy {arguments.policy}: {states} reachable states, worst CDR loop latency "
              f"{latency} cycles (bound {BOUND})")
        if witness:
            state, offset, path = witness
            print(f"  worst beat taken from state {state}, offset {offset}, then (carry, offset) {list(path)}")
        if latency > BOUND:
            failed.append(f"{lanes} lanes: {latency} cycles")

    if failed:
        print("LATENCY BOUND FAIL: " + "; ".join(failed))
        return 0 if arguments.expect_fail else 1
    print("LATENCY BOUND PASS")
    return 1 if arguments.expect_fail else 0


if __name__ == "__main__":
    sys.exit(main())
