"""Formal copies of RTL units and their SymbiYosys runs, for the proofs of surviving mutants."""
import os
import pathlib
import re
import signal
import subprocess
import sys

TIMEOUT_S = 600

CLOCK_GATE_STUB = """\
// The clock gate's output is unused in a formal copy
module eja_clock_gate (input logic clk, input logic enable, input logic test_enable,
                       output logic gated_clk);
  assign gated_clk = clk;
endmodule
"""


def ungated(source: str, unit: str) -> str:
    """The unit with each gated clock turned into its registers' enable, test enable included."""
    gates = {}
    for match in re.finditer(r"eja_clock_gate\s+(\w+)\s*\((.*?)\);", source, re.S):
        body = match.group(2)
        enable = re.search(r"\.enable\s*\(([^()]*)\)", body)
        gated = re.search(r"\.gated_clk\s*\(\s*(\w+)\s*\)", body)
        if not enable or not gated:
            sys.exit(f"{unit}: clock gate {match.group(1)}: enable or gated clock not found")
        gates[gated.group(1)] = enable.group(1).strip()
    if not gates:
        sys.exit(f"no clock gate found in the {unit}")
    for gated_clk, enable in gates.items():
        pattern = rf"always_ff\s*@\(\s*posedge\s+{gated_clk}\s*\)\s*begin"
        source, count = re.subn(pattern, f"always_ff @(posedge clk) if (({enable}) | test_enable) begin",
                                source)
        if count == 0:
            sys.exit(f"{unit}: no register block on {gated_clk}")
    return source


def with_properties(source: str, block: str, unit: str) -> str:
    """The unit with the properties added at the end of its module."""
    end = source.rfind("endmodule")
    if end < 0:
        sys.exit(f"{unit}: endmodule not found")
    return source[:end] + block + "\n" + source[end:]


def run_sby(out: pathlib.Path, name: str, top: str, files: list, engine: str, depth: int | None,
            expect_fail: bool, failing: str | None = None) -> int:
    """Run one proof; 0 when it ends as expected, and, for a run that must fail, on the named assertion."""
    depth_line = f"depth {depth}\n" if depth else ""
    names = " ".join(pathlib.Path(path).name for path in files)
    listing = "\n".join(str(path) for path in files)
    (out / f"{name}.sby").write_text(f"""\
[options]
mode prove
{depth_line}
[engines]
{engine}

[script]
read_slang --top {top} --single-unit {names} -D FORMAL
prep -top {top}
async2sync
dffunmap

[files]
{listing}
""")

    # SymbiYosys starts its solvers in process groups of their own. On a time-out it is asked
    # to stop, so that it ends them, and only then is its own group killed.
    process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=out, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.terminate()
        try:
            process.communicate(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
        print(f"{name}: time-out after {TIMEOUT_S} s")
        return 1
    (out / f"{name}.log").write_text(output)

    done = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    if not done:
        print(f"{name}: no result in the SymbiYosys output (see {out / (name + '.log')})")
        return 1
    result = done[-1]
    expected = "FAIL" if expect_fail else "PASS"
    print(f"{name}: {result} (expected {expected})")
    if result != expected:
        return 1
    if failing:
        failed = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at", output)))
        print(f"{name}: failed assertion {', '.join(failed) or 'not named'} (expected {failing})")
        if failed != [failing]:
            return 1
    return 0


# The registers refuse a pattern length below 32 and an arm while armed or accumulating.
AVERAGER_ASSUMPTIONS = """\
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (reset);
  always_comb assume (pattern_length >= 13'd32);
  always_comb assume (!arm || (!armed_q && !accumulating_q));
"""

# The macro's read data is left free, since the averager proofs check only its control.
FREE_SRAM_STUB = """\
module eja_sram (input logic clk, input logic enable, input logic write, input logic [7:0] address,
                 input logic [255:0] write_data, output logic [255:0] read_data);
  (* anyseq *) logic [255:0] free_data;
  assign read_data = free_data;
endmodule
"""


def run_averager(rtl: pathlib.Path, out: pathlib.Path, name: str, averager_source: str, properties: str,
                 depth: int, expect_fail: bool, failing: str | None) -> int:
    """One proof on a copy of the averager and its banks, clock gates as enables and macros free."""
    out.mkdir(parents=True, exist_ok=True)
    averager = ungated(averager_source, "averager")
    (out / f"{name}.sv").write_text(with_properties(averager, AVERAGER_ASSUMPTIONS + properties, "averager"))
    (out / "averager_bank.sv").write_text(ungated((rtl / "eja_averager_bank.sv").read_text(), "averager bank"))
    (out / "clock_gate_stub.sv").write_text(CLOCK_GATE_STUB)
    (out / "sram_stub.sv").write_text(FREE_SRAM_STUB)
    files = [rtl / "eja_pkg.sv", out / "clock_gate_stub.sv", out / "sram_stub.sv", out / "averager_bank.sv",
             out / f"{name}.sv"]
    return run_sby(out, name, "eja_averager", files, "smtbmc yices", depth, expect_fail, failing)
