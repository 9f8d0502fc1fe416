#!/usr/bin/env python3
"""Scan shift simulation of every chain of a gate-level netlist, against the stitching report.

Run as: scripts/scan_shift_sim.py [--expect-fail] NETLIST CHAIN_REPORT REPORT WORK_FOLDER
"""

import argparse
import os
import re
import time

import gate_sim
from gate_sim import CheckError

CHAINS = 16
EXTRA_CYCLES = 128
MIN_TRANSITIONS = 16
BENCH = "tb/eja_scan_tb.sv"
MACRO_MODEL = "tb/fakeram7_256x256.v"
KIT_MESSAGES = [r"asap7sc7p5t_SEQ_RVT_TT_\d+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported"]

# chains that --expect-fail breaks: one scan input tied low, one flip-flop skipped
TIED_CHAIN = 3
SKIPPED_CHAIN = 15


def is_buffer(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    current = None
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# chain clock length"):
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise CheckError(f"{path} line {number}: chain {index} listed twice")
            current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            chains[index] = current
        elif member and current is not None:
            current["flops"].append(member.group(1))
        else:
            raise CheckError(f"{path} line {number}: cannot read {line!r}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flip-flops")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        for name, instance in netlist.instances.items():
            master = instance["master"]
            if master not in directions:
                raise CheckError(f"no port directions for {master}")
            for pin, bits in instance["pins"].items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {master} has no pin {pin}")
                for bit in bits:
                    net = self.net(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
                    elif net in self.drivers:
                        raise CheckError(f"net {net} is driven by {self.drivers[net][0]} and {name}")
                    else:
                        self.drivers[net] = (name, pin)
        self.inputs = {self.net(bit): bit for bit in netlist.port_bits("input")}
        self.scan_outputs = {self.net(f"scan_out[{index}]"): index for index in range(CHAINS)}

    def net(self, bit):
        seen = 0
        while bit in self.netlist.aliases:
            bit = self.netlist.aliases[bit]
            seen += 1
            if seen > 100:
                raise CheckError(f"assign loop at {bit}")
        return bit

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance]["pins"].get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"{instance} pin {pin} is not connected to one net")
        return self.net(bits[0])

    def scan_successors(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inversions))
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.instances[instance]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif is_buffer(master) and pin == "A":
                    pending.append((self.pin_net(instance, "Y"), inversions + is_inverter(master)))
        return found

    def clock_of(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net in self.inputs:
                return self.inputs[net]
            if net not in self.drivers:
                return None
            source, _pin = self.drivers[net]
            master = self.netlist.instances[source]["master"]
            if is_buffer(master):
                net = self.pin_net(source, "A")
            elif master.startswith("ICG"):
                net = self.pin_net(source, "CLK")
            else:
                return None
        return None


def trace_chain(connectivity, index):
    """Flip-flops from scan_in to scan_out of one chain, with the inversion from end to end."""
    net = connectivity.net(f"scan_in[{index}]")
    flops = []
    visited = set()
    inversions = 0
    where = f"scan_in[{index}]"
    while True:
        successors = connectivity.scan_successors(net)
        if not successors:
            return flops, inversions, f"{where} reaches no scan input and no scan output"
        if len(successors) > 1:
            names = ", ".join(str(item[1]) for item in successors[:4])
            return flops, inversions, f"{where} reaches {len(successors)} scan inputs or outputs ({names})"
        kind, target, path_inversions = successors[0]
        inversions += path_inversions
        if kind == "port":
            if target != index:
                return flops, inversions, f"{where} reaches scan_out[{target}]"
            return flops, inversions, None
        if target in visited:
            return flops, inversions, f"{where} loops back to {target}"
        visited.add(target)
        flops.append(target)
        inversions += 1
        net = connectivity.pin_net(target, "QN")
        where = target


def break_chains(netlist, report, path):
    """A copy of the netlist with one scan input tied low and one flip-flop skipped."""
    edits = []
    tied = report[TIED_CHAIN]["flops"][len(report[TIED_CHAIN]["flops"]) // 2]
    edits.append((netlist.instances[tied]["spans"]["SI"], "1'b0"))
    skipped_chain = report[SKIPPED_CHAIN]["flops"]
    middle = len(skipped_chain) // 2
    skipped, following = skipped_chain[middle], skipped_chain[middle + 1]
    start, end = netlist.instances[skipped]["spans"]["SI"]
    edits.append((netlist.instances[following]["spans"]["SI"], netlist.text[start:end]))
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as file:
        file.write(text)
    return [f"chain {TIED_CHAIN}: scan input of {tied} tied low",
            f"chain {SKIPPED_CHAIN}: {skipped} skipped, {following} takes its scan input"]


def check(arguments, lines):
    """Runs the check and returns the chains that failed, by cause."""
    started = time.monotonic()
    os.makedirs(arguments.work, exist_ok=True)
    for path in (arguments.netlist, BENCH, MACRO_MODEL):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    report = read_chain_report(arguments.chains)
    lines.append(f"netlist: {arguments.netlist}")
    lines.append(f"chain report: {arguments.chains}")

    netlist = gate_sim.Netlist(arguments.netlist)
    simulated = arguments.netlist
    if arguments.expect_fail:
        simulated = os.path.join(arguments.work, "eja_broken.v")
        for change in break_chains(netlist, report, simulated):
            lines.append(f"broken on purpose: {change}")
        netlist = gate_sim.Netlist(simulated)

    models = gate_sim.read_modules(gate_sim.kit_files() + [MACRO_MODEL])
    views = os.path.join(arguments.work, "cell_views.v")
    directions = gate_sim.write_cell_views(netlist.masters(), views, models)
    connectivity = Connectivity(netlist, directions)

    # chains in the netlist
    trace_failed = {}
    traced = {}
    for index in range(CHAINS):
        flops, inversions, problem = trace_chain(connectivity, index)
        traced[index] = (flops, inversions % 2)
        if problem:
            trace_failed[index] = problem

    # netlist against the stitching report
    report_failed = {}
    for index in range(CHAINS):
        flops, parity = traced[index]
        expected = report[index]
        problems = []
        if index in trace_failed:
            problems.append(f"traced {len(flops)} flip-flops before the break")
        elif flops != expected["flops"]:
            if len(flops) != expected["length"]:
                problems.append(f"length {len(flops)} in the netlist, {expected['length']} in the report")
            else:
                position = next(n for n, (a, b) in enumerate(zip(flops, expected["flops"])) if a != b)
                problems.append(f"order differs at position {position}: {flops[position]} in the netlist, "
                                f"{expected['flops'][position]} in the report")
        clocks = {connectivity.clock_of(flop) for flop in flops}
        if clocks != {expected["clock"]}:
            problems.append(f"clocked by {', '.join(sorted(str(clock) for clock in clocks))}, "
                            f"report gives {expected['clock']}")
        # The report implies one inversion per flip-flop and none between them.
        if index not in trace_failed and parity != len(flops) % 2:
            problems.append("an inverter on the chain changes its parity from the report's")
        if index not in trace_failed and flops and flops[-1].endswith("meta_q_reg"):
            problems.append(f"ends on the first stage of a synchronizer, {flops[-1]}")
        if problems:
            report_failed[index] = "; ".join(problems)

    # full scan
    chained = {flop for flops, _ in traced.values() for flop in flops}
    sequential = [name for name, instance in netlist.instances.items() if gate_sim.is_sequential(instance["master"])]
    unchained = sorted(set(sequential) - chained)

    # shift
    # A chain that cannot be traced is shifted with the length from the report, so that the
    # simulation shows what the break does.
    expectations = os.path.join(arguments.work, "chains.txt")
    lengths = {}
    with open(expectations, "w") as file:
        for index in range(CHAINS):
            flops, parity = traced[index]
            if index in trace_failed:
                length = report[index]["length"]
                parity = length % 2
            else:
                length = len(flops)
            lengths[index] = (length, parity)
            file.write(f"{index} {length} {parity}\n")
    cycles = max(length for length, _ in lengths.values()) + EXTRA_CYCLES
    sources = [BENCH, views, simulated, MACRO_MODEL] + gate_sim.simulation_kit_files(arguments.work)
    image, compile_seconds = gate_sim.compile_bench(sources, "eja_scan_tb", arguments.work, KIT_MESSAGES)

    # Each run shifts every fourth chain, which cuts the switching per run and lets the runs
    # share the CPUs.
    runs = []
    for run in range(arguments.jobs):
        mask = sum(1 << index for index in range(run, CHAINS, arguments.jobs))
        runs.append([f"+chains={expectations}", f"+cycles={cycles}", f"+active={mask:04x}"])
    outputs, run_seconds = gate_sim.simulate(image, runs, arguments.work)

    results = {}
    for output in outputs:
        for line in output.splitlines():
            match = re.fullmatch(r"chain (\d+) length (\d+) parity (\d+) compared (\d+) transitions (\d+) "
                                 r"mismatches (\d+) first_mismatch (-?\d+)", line)
            if match:
                values = [int(value) for value in match.groups()]
                if values[0] in results:
                    raise CheckError(f"chain {values[0]} reported by two runs")
                results[values[0]] = values[1:]
            elif line != f"shift cycles {cycles}" and not re.search(r"\$finish called at", line):
                raise CheckError(f"simulation printed an unexpected line: {line!r}")
    if sorted(results) != list(range(CHAINS)):
        raise CheckError(f"simulation reported chains {sorted(results)}")

    shift_failed = {}
    lines.append("")
    lines.append(f"{'chain':>5} {'clock':>8} {'length':>6} {'parity':>6} {'compared':>8} {'transitions':>11} "
                 f"{'mismatches':>10}  result")
    for index in range(CHAINS):
        length, parity, compared, transitions, mismatches, first = results[index]
        if (length, parity) != lengths[index] or compared != cycles - length + 1:
            raise CheckError(f"chain {index}: simulated length {length}, parity {parity}, {compared} bits compared")
        if transitions < MIN_TRANSITIONS:
            raise CheckError(f"chain {index}: only {transitions} transitions in the compared bits")
        failed = mismatches > 0 or index in trace_failed or index in report_failed
        if mismatches:
            shift_failed[index] = f"{mismatches} of {compared} bits wrong, first after shift cycle {first}"
        lines.append(f"{index:>5} {report[index]['clock']:>8} {length:>6} {parity:>6} {compared:>8} {transitions:>11} "
                     f"{mismatches:>10}  {'FAIL' if failed else 'pass'}")

    lines.append("")
    lines.append(f"shift cycles: {cycles} at 100 MHz on core_clk and pclk, scan_en 1, "
                 f"PRBS31-drawn levels, {arguments.jobs} runs of {CHAINS // arguments.jobs} chains")
    lines.append(f"flip-flops: {len(sequential)} in the netlist, {len(chained)} in chains")
    lines.append(f"Icarus: compile {compile_seconds:.0f} s, runs {run_seconds:.0f} s, "
                 f"whole check {time.monotonic() - started:.0f} s")
    for index, problem in sorted(trace_failed.items()):
        lines.append(f"chain {index} broken in the netlist: {problem}")
    for index, problem in sorted(report_failed.items()):
        lines.append(f"chain {index} differs from the report: {problem}")
    for index, problem in sorted(shift_failed.items()):
        lines.append(f"chain {index} shift: {problem}")
    for name in unchained[:5]:
        lines.append(f"not in any chain: {name}")
    if len(unchained) > 5:
        lines.append(f"not in any chain: {len(unchained) - 5} more")
    return trace_failed, report_failed, shift_failed, unchained


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    parser.add_argument("--expect-fail", action="store_true",
                        help=f"break chains {TIED_CHAIN} and {SKIPPED_CHAIN} in a copy of the netlist "
                             "and pass only if exactly those fail")
    parser.add_argument("--jobs", type=int, default=4, choices=[1, 2, 4, 8, 16],
                        help="simulation runs side by side, each shifting an equal share of the chains")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the scan stitching")
    parser.add_argument("report")
    parser.add_argument("work", help="folder for the bench image, logs and generated files")
    arguments = parser.parse_args()

    lines = [f"Scan shift simulation{' of a deliberately broken netlist' if arguments.expect_fail else ''}", ""]
    try:
        trace_failed, report_failed, shift_failed, unchained = check(arguments, lines)
        error = None
    except CheckError as problem:
        error = str(problem)
        lines.append(f"ERROR: {error}")

    if error:
        verdict, status = "SCAN SHIFT ERROR: the check could not run", 1
    elif arguments.expect_fail:
        broken = {TIED_CHAIN, SKIPPED_CHAIN}
        in_broken = {flop for index in broken for flop in read_chain_report(arguments.chains)[index]["flops"]}
        seen = (set(trace_failed) == broken and set(report_failed) == broken
                and set(shift_failed) == broken and set(unchained) <= in_broken)
        if seen:
            verdict, status = f"SCAN SHIFT FAILED AS EXPECTED: chains {TIED_CHAIN} and {SKIPPED_CHAIN} and no others", 0
        else:
            verdict, status = ("SCAN SHIFT EXPECT-FAIL MISSED: broken chains "
                               f"{TIED_CHAIN} and {SKIPPED_CHAIN} were not caught alone"), 1
    else:
        failed = sorted(set(trace_failed) | set(report_failed) | set(shift_failed))
        if failed or unchained:
            verdict, status = f"SCAN SHIFT FAIL: chains {failed}, {len(unchained)} flip-flops outside chains", 1
        else:
            verdict, status = f"SCAN SHIFT PASS: {CHAINS} chains", 0
    gate_sim.finish(arguments.report, lines, verdict, status)


main()
