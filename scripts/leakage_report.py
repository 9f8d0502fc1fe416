#!/usr/bin/env python3
"""Leakage of a final netlist at SS, TT and FF, by threshold-voltage flavour.

Each cell counts with its state-independent leakage from the kit's Liberty (the leakage_power
group without a 'when'), so the figures are estimates that ignore the workload's signal states.
The SRAM macro has a typical view only: its SS and FF rows read unknown.

    leakage_report.py --table OUT.tsv
        writes every cell's leakage at each corner, in nW, for the ECO stage
    leakage_report.py OUT.txt NAME=NETLIST [NAME=NETLIST ...]
        writes the table of each netlist and the cut of each against the first
    leakage_report.py --expect-fail OUT.txt NAME=NETLIST ...
        must fail, for a netlist that names a cell the Liberty lacks
"""

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACRO = "fakeram7_256x256"
UNITS_NW = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}


class LeakageError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_files(platform, corner):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, release in GROUPS.items():
            stem = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}.lib")
            found = [path for path in (stem, stem + ".gz") if os.path.exists(path)]
            if len(found) != 1:
                raise LeakageError(f"Liberty of {group} {vt} at {corner}: expected one of {stem}[.gz], found {len(found)}")
            files.append(found[0])
    return files


def read_cells(path):
    """{cell: state-independent leakage in nW} of one Liberty file."""
    text = open_text(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in UNITS_NW:
        raise LeakageError(f"{path}: no leakage_power_unit that this script knows")
    scale = UNITS_NW[unit.group(1)]
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        total = None
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
            if "when" in group.group(1):
                continue
            value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
            if not value:
                raise LeakageError(f"{path}: cell {name} has a leakage group without a value")
            total = (total or 0.0) + float(value.group(1)) * scale
        single = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
        if total is None and single:
            total = float(single.group(1)) * scale
        if total is None:
            raise LeakageError(f"{path}: cell {name} has no state-independent leakage")
        cells[name] = total
    if not cells:
        raise LeakageError(f"{path}: no cell read")
    return cells


def kit_leakage(platform):
    table = {}
    for corner in CORNERS:
        cells = {}
        for path in liberty_files(platform, corner):
            cells.update(read_cells(path))
        table[corner] = cells
    macro_lib = os.path.join(platform, "lib", "NLDM", f"{MACRO}.lib")
    table["TT"].update(read_cells(macro_lib))
    return table


def netlist_masters(path):
    counts = Counter()
    module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                if module:
                    raise LeakageError(f"{path}: more than one module, expected a flat netlist")
                module = True
                continue
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] += 1
    if not module or not counts:
        raise LeakageError(f"{path}: no cell instance read")
    return counts


def flavour(master):
    if master == MACRO:
        return "macro"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise LeakageError(f"cell {master} has no flavour suffix")
    return FLAVOURS[match.group(1)]


def design_leakage(counts, table):
    """{(corner, flavour): nW, or None where the Liberty has no view}, and cell counts by flavour."""
    sums = defaultdict(float)
    cells = Counter()
    for master, count in counts.items():
        group = flavour(master)
        cells[group] += count
        for corner in CORNERS:
            if master == MACRO and corner != "TT":
                sums[(corner, group)] = None
                continue
            if master not in table[corner]:
                raise LeakageError(f"cell {master} is not in the kit's Liberty at {corner}")
            sums[(corner, group)] += table[corner][master] * count
    return sums, cells


def write_table(platform, out):
    table = kit_leakage(platform)
    masters = sorted(set(table["SS"]) | set(table["TT"]) | set(table["FF"]))
    with open(out, "w") as sink:
        sink.write("# state-independent leakage in nW, from the kit's Liberty (scripts/leakage_report.py --table)\n")
        sink.write("cell\tSS\tTT\tFF\n")
        for master in masters:
            values = [table[corner].get(master) for corner in CORNERS]
            sink.write(master + "\t" + "\t".join("" if value is None else f"{value:.6g}" for value in values) + "\n")


def microwatts(value):
    return "unknown" if value is None else f"{value / 1000:.2f}"


def write_report(platform, out, designs):
    table = kit_leakage(platform)
    results = []
    for name, path in designs:
        sums, cells = design_leakage(netlist_masters(path), table)
        results.append((name, path, sums, cells))

    lines = ["# Leakage by corner and flavour, in uW (scripts/leakage_report.py)",
             "# Cells: state-independent leakage from the kit's Liberty, an estimate. SS is 100 C, TT 25 C, FF 0 C.",
             "# The SRAM macro has a typical view only, so its SS and FF leakage is unknown.", ""]
    for name, path, sums, cells in results:
        lines.append(f"{name} ({path})")
        lines.append(f"{'flavour':<10}{'cells':>8}" + "".join(f"{corner:>12}" for corner in CORNERS))
        for group in ("SLVT", "LVT", "RVT"):
            lines.append(f"{group:<10}{cells[group]:>8}" + "".join(f"{microwatts(sums[(corner, group)]):>12}" for corner in CORNERS))
        standard = {corner: sum(sums[(corner, group)] for group in ("SLVT", "LVT", "RVT")) for corner in CORNERS}
        lines.append(f"{'cells':<10}{sum(cells[g] for g in ('SLVT', 'LVT', 'RVT')):>8}" +
                     "".join(f"{microwatts(standard[corner]):>12}" for corner in CORNERS))
        lines.append(f"{'macros':<10}{cells['macro']:>8}" + "".join(f"{microwatts(sums[(corner, 'macro')]):>12}" for corner in CORNERS))
        total = {corner: None if sums[(corner, "macro")] is None else standard[corner] + sums[(corner, "macro")] for corner in CORNERS}
        lines.append(f"{'block':<10}{'':>8}" + "".join(f"{microwatts(total[corner]):>12}" for corner in CORNERS))
        lines.append("")

    first = results[0]
    for name, _, sums, _ in results[1:]:
        lines.append(f"cut of the standard cells' leakage, {name} against {first[0]}")
        for corner in CORNERS:
            before = sum(first[2][(corner, group)] for group in ("SLVT", "LVT", "RVT"))
            after = sum(sums[(corner, group)] for group in ("SLVT", "LVT", "RVT"))
            lines.append(f"  {corner}: {microwatts(before)} to {microwatts(after)} uW, {100 * (before - after) / before:.1f}% less")
        lines.append("")

    text = "\n".join(lines)
    with open(out, "w") as sink:
        sink.write(text)
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", metavar="OUT", help="write each cell's leakage at each corner")
    parser.add_argument("--expect-fail", action="store_true", help="succeed only if the report fails")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("out", nargs="?")
    parser.add_argument("designs", nargs="*", metavar="NAME=NETLIST")
    args = parser.parse_args()

    try:
        if args.table:
            write_table(args.platform, args.table)
            return 0
        if not args.out or not args.designs:
            raise LeakageError("give an output file and at least one NAME=NETLIST")
        designs = []
        for item in args.designs:
            name, _, path = item.partition("=")
            if not path:
                raise LeakageError(f"{item}: expected NAME=NETLIST")
            designs.append((name, path))
        write_report(args.platform, args.out, designs)
    except (LeakageError, OSError) as error:
        print(f"leakage report failed: {error}", file=sys.stderr)
        if args.expect_fail:
            print("failed as expected")
            return 0
        return 1
    if args.expect_fail:
        print("leakage report passed on an input that must fail", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
