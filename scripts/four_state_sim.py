#!/usr/bin/env python3
"""Four-state Icarus run in which no control output of eja may be unknown after reset.

Run as: scripts/four_state_sim.py [--expect-fail [reset|id]] --id ID (--rtl DESIGN_JSON | --netlist NETLIST)
        REPORT WORK_FOLDER
"""

import argparse
import json
import os
import re

import gate_sim
from gate_sim import CheckError

BENCH = "tb/eja_xcheck_tb.sv"
MACRO_MODEL = "tb/fakeram7_256x256.v"
MESSAGES = [
    r"asap7sc7p5t_SEQ_RVT_TT_\d+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported",
    # Icarus makes such a process sensitive to the whole vector, which changes no result.
    r"\.sv:\d+: sorry: constant selects in always_\* processes are not fully supported",
]

# control outputs, and data outputs while their qualifier is high
CORE_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"]
APB_OUTPUTS = ["apb_pready", "apb_pslverr"]
QUALIFIED = ["m_axis_tdata_while_tvalid", "apb_prdata_while_pready"]
MIN_CORE_SAMPLES = 500
MIN_APB_SAMPLES = 40

ID_ADDRESS = 0x0000


def bench_accesses(identification):
    """Accesses of the bench: kind, address, data that must come back (None where free)."""
    return [
        ("read", ID_ADDRESS, None),
        ("write", 0x0030, 0x0000005A),
        ("read", 0x0030, 0x0000005A),
        ("read", ID_ADDRESS, identification),
    ]


# Icarus 13 has no packed array parameters. A two-dimensional packed localparam that is only
# used whole is flattened to one vector of the same bits in a copy of its file.
PACKED_LOCALPARAM = re.compile(r"localparam\s+logic\s*\[(\d+):0\]\s*\[(\d+):0\]\s*(\w+)")


def rtl_sources(design_path, work, lines):
    with open(design_path) as file:
        design = json.load(file)
    if design.get("inc"):
        raise CheckError("include folders in the design description are not passed to Icarus")
    copies = os.path.join(work, "rtl")
    os.makedirs(copies, exist_ok=True)
    sources = []
    cells = set()
    for path in design["files"]:
        if not os.path.isfile(path):
            raise CheckError(f"missing RTL file {path}")
        with open(path) as file:
            text = file.read()
        cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b", text))
        if "fakeram7_256x256" in text:
            cells.add("fakeram7_256x256")

        def flatten(match):
            name = match.group(3)
            if re.search(rf"\b{name}\s*\[", text):
                raise CheckError(f"{path}: {name} is indexed, so it cannot be flattened for Icarus")
            width = (int(match.group(1)) + 1) * (int(match.group(2)) + 1)
            lines.append(f"Icarus workaround: {path}: {match.group(0)} read as logic [{width - 1}:0]")
            return f"localparam logic [{width - 1}:0] {name}"

        changed = PACKED_LOCALPARAM.sub(flatten, text)
        if changed != text:
            path = os.path.join(copies, os.path.basename(path))
            with open(path, "w") as file:
                file.write(changed)
        sources.append(path)
    return sources, sorted(cells)


def parse(output):
    outputs = {}
    accesses = []
    reset = None
    for line in output.splitlines():
        match = re.fullmatch(r"output (\w+) samples (\d+) unknown (\d+) first_unknown_ns ([\d.]+)", line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
            continue
        match = re.fullmatch(r"apb (read|write) 0x([0-9a-f]{4}) data 0x([0-9a-fx]{8}) error ([01x]) waits (\d+)", line)
        if match:
            accesses.append((match.group(1), int(match.group(2), 16), match.group(3), match.group(4), line))
            continue
        match = re.fullmatch(r"apb (read|write) 0x([0-9a-f]{4}) timeout .*", line)
        if match:
            accesses.append((match.group(1), int(match.group(2), 16), None, None, line))
            continue
        match = re.fullmatch(r"reset (asserted|never asserted), core reset \d+ core_clk cycles, "
                             r"bridge reset 4 pclk cycles, last release at [\d.]+ ns", line)
        if match:
            reset = line
            continue
        if re.search(r"\$finish called at", line):
            continue
        raise CheckError(f"simulation printed an unexpected line: {line!r}")
    if reset is None:
        raise CheckError("simulation did not report its reset")
    return reset, outputs, accesses


def judge(outputs, accesses, expected_accesses, checked, lines):
    """Failures of one run, each as a line."""
    failures = []
    lines.append(f"{'output':<26} {'samples':>8} {'unknown':>8} {'first unknown (ns)':>19}  result")
    for name in checked + QUALIFIED + (["scan_out"] if "scan_out" not in checked else []):
        if name not in outputs:
            raise CheckError(f"simulation did not report {name}")
        samples, unknown, first = outputs[name]
        minimum = MIN_CORE_SAMPLES if name in CORE_OUTPUTS + ["scan_out"] else MIN_APB_SAMPLES
        if name in checked and samples < minimum:
            raise CheckError(f"{name}: {samples} samples, at least {minimum} expected")
        if name not in checked + QUALIFIED:
            result = "not judged"
        elif unknown:
            result = "FAIL"
            failures.append(f"{name} unknown in {unknown} of {samples} samples, first at {first} ns")
        else:
            result = "pass"
        lines.append(f"{name:<26} {samples:>8} {unknown:>8} {first if unknown else '':>19}  {result}")

    lines.append("")
    for (kind, address, expected), seen in zip(expected_accesses, accesses + [None] * len(expected_accesses)):
        if seen is None:
            failures.append(f"APB {kind} of 0x{address:04x} not reported")
            continue
        lines.append(seen[4])
        _, _, data, error, _ = seen
        if seen[0] != kind or seen[1] != address:
            raise CheckError(f"APB accesses out of order: {seen[4]}")
        if data is None:
            failures.append(f"APB {kind} of 0x{address:04x} never completed")
        elif expected is not None and (error != "0" or data != f"{expected:08x}"):
            failures.append(f"APB {kind} of 0x{address:04x}: data 0x{data}, error {error}, "
                            f"expected 0x{expected:08x} without error")
    if len(accesses) > len(expected_accesses):
        raise CheckError(f"{len(accesses)} APB accesses reported, {len(expected_accesses)} expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", metavar="DESIGN_JSON", help="simulate the RTL listed in the design description")
    source.add_argument("--netlist", help="simulate a flat gate-level netlist with the ASAP7 cell models")
    parser.add_argument("--id", type=lambda value: int(value, 0), required=True,
                        help="identification that the level's ID register must read, such as 0x454A4101")
    parser.add_argument("--expect-fail", nargs="?", const="reset", choices=["reset", "id"],
                        help="reset: never assert the resets, and pass only if a control output is then unknown; "
                             "id: --id is another level's, and pass only if the ID read alone fails")
    parser.add_argument("--core-reset-cycles", type=int, default=40,
                        help="core_clk cycles of the power-up core reset (the presetn reset is four pclk cycles)")
    parser.add_argument("report")
    parser.add_argument("work", help="folder for the bench image, logs and generated files")
    arguments = parser.parse_args()

    view = "RTL" if arguments.rtl else "gate-level netlist"
    purpose = {None: "", "reset": ", resets never asserted", "id": ", against another level's ID"}
    lines = [f"Four-state simulation of the {view}{purpose[arguments.expect_fail]}", "",
             f"expected ID: 0x{arguments.id:08x}"]
    expected_accesses = bench_accesses(arguments.id)
    failures = []
    id_read = None
    error = None
    try:
        os.makedirs(arguments.work, exist_ok=True)
        for path in (BENCH, MACRO_MODEL):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        models = gate_sim.read_modules(gate_sim.kit_files())
        views = os.path.join(arguments.work, "cell_views.v")
        if arguments.rtl:
            lines.append(f"RTL: files of {arguments.rtl}")
            sources, cells = rtl_sources(arguments.rtl, arguments.work, lines)
            # CORE_OUTPUTS plus scan_out, which the RTL ties low until the chains are stitched
            checked = CORE_OUTPUTS + ["scan_out"] + APB_OUTPUTS
        else:
            if not os.path.isfile(arguments.netlist):
                raise CheckError(f"missing netlist {arguments.netlist}")
            lines.append(f"netlist: {arguments.netlist}")
            sources = [arguments.netlist]
            cells = gate_sim.Netlist(arguments.netlist).masters()
            # In mode func scan_out shows the last flip-flop of each chain, which may be an
            # unreset datapath register, so it is reported and not judged.
            checked = CORE_OUTPUTS + APB_OUTPUTS
        gate_sim.write_cell_views([cell for cell in cells if cell != "fakeram7_256x256"], views, models)
        sources = [BENCH, views, MACRO_MODEL] + sources + gate_sim.simulation_kit_files(arguments.work)
        image, compile_seconds = gate_sim.compile_bench(sources, "eja_xcheck_tb", arguments.work, MESSAGES)
        plusargs = [f"+core_reset_cycles={arguments.core_reset_cycles}"]
        if arguments.expect_fail == "reset":
            plusargs.append("+no_reset")
        (output,), run_seconds = gate_sim.simulate(image, [plusargs], arguments.work)
        reset, outputs, accesses = parse(output)
        lines.append(f"bench: {reset}")
        lines.append("core_clk 1.0 GHz, pclk 100 MHz, scan_en 0, stream ports idle with m_axis_tready high, "
                     "core outputs checked every core_clk cycle from their reset's release, APB outputs "
                     "every pclk cycle")
        lines.append("")
        failures = judge(outputs, accesses, expected_accesses, checked, lines)
        if len(accesses) == len(expected_accesses) and accesses[-1][3] == "0":
            id_read = accesses[-1][2]
        lines.append("")
        lines.append(f"Icarus: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
        for failure in failures:
            lines.append(f"failure: {failure}")
    except CheckError as problem:
        error = str(problem)
        lines.append(f"ERROR: {error}")

    unknown = [failure for failure in failures if " unknown in " in failure]
    if error:
        verdict, status = "FOUR-STATE ERROR: the check could not run", 1
    elif arguments.expect_fail == "reset":
        if unknown:
            verdict, status = "FOUR-STATE FAILED AS EXPECTED: control outputs unknown without reset", 0
        else:
            verdict, status = "FOUR-STATE EXPECT-FAIL MISSED: no control output was unknown without reset", 1
    elif arguments.expect_fail == "id":
        # Only a known identification other than the given one counts, and it must be the
        # run's only failure, so that an unknown or failed read cannot pass for it.
        mismatch = (id_read is not None and re.fullmatch(r"[0-9a-f]{8}", id_read) is not None
                    and int(id_read, 16) != arguments.id)
        if mismatch and len(failures) == 1:
            verdict, status = f"FOUR-STATE FAILED AS EXPECTED: ID reads 0x{id_read}, not 0x{arguments.id:08x}", 0
        else:
            verdict, status = (f"FOUR-STATE EXPECT-FAIL MISSED: the ID read of 0x{arguments.id:08x} "
                               "did not fail alone"), 1
    elif failures:
        verdict, status = "FOUR-STATE FAIL", 1
    else:
        verdict, status = "FOUR-STATE PASS", 0
    gate_sim.finish(arguments.report, lines, verdict, status)


main()
