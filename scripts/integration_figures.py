#!/usr/bin/env python3
"""Tables of the integration notes from the hand-off views of one run.

Reads what flow/integration_figures.tcl wrote under build/flow/integration/ (clock arrivals and
port slacks, flat and as the Liberty model, at SS, TT and FF) and the Liberty models under
build/flow/views/, and writes the tables as reStructuredText for doc/integration_figures.rst.

    python3 scripts/integration_figures.py --run clean-3 --commit abc1234 [--flow build/flow] [--out FILE]

Every figure it needs must be present and readable: a missing file, line or arc stops it.
"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
LOAD_FF = 5.0
GROUPS = {
    "west": "West inputs",
    "tready": "``s_axis_tready``",
    "east": "East outputs",
    "mready": "``m_axis_tready``",
}


class Missing(Exception):
    pass


# ---------------------------------------------------------------- figures of the sessions

def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast"):
        return "west"
    if base == "s_axis_tready":
        return "tready"
    if base in ("m_axis_tdata", "m_axis_tuser", "m_axis_tvalid", "m_axis_tlast"):
        return "east"
    if base == "m_axis_tready":
        return "mready"
    raise Missing(f"port {port} belongs to no group")


def read_session(path):
    """{'mean': {clock: ps}, 'arrival': {group: [(pin, early, late)]}, 'port': {name: (setup, hold)}}"""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    found = {"mean": {}, "arrival": {}, "port": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "mean" and len(words) == 3:
                found["mean"][words[1]] = float(words[2])
            elif words[0] == "arrival" and len(words) == 5:
                found["arrival"].setdefault(words[1], []).append((words[2], float(words[3]), float(words[4])))
            elif words[0] == "port" and len(words) == 6 and words[2] == "setup" and words[4] == "hold":
                found["port"][words[1]] = (float(words[3]), float(words[5]))
            else:
                raise ValueError
        except ValueError:
            raise Missing(f"{path}:{number}: unparsed line: {line}")
    return found


# ---------------------------------------------------------------- Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise Missing(f"Liberty: cannot read at {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punct, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("str", string[1:-1])
        elif punct is not None:
            yield ("p", punct)
        elif word is not None:
            yield ("w", word)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs = {}
        self.children = []

    def find(self, kind, name=None):
        return [g for g in self.children if g.kind == kind and (name is None or (g.args and g.args[0] == name))]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def parse_statement(parent):
        nonlocal position
        kind = stream[position][1]
        position += 1
        if stream[position] == ("p", ":"):
            # A simple attribute holds one value; some writers leave out its semicolon.
            parent.attrs[kind] = stream[position + 1][1]
            position += 2
            if position < len(stream) and stream[position] == ("p", ";"):
                position += 1
            return
        if stream[position] != ("p", "("):
            raise Missing(f"Liberty: expected '(' after {kind}")
        position += 1
        args = []
        while stream[position] != ("p", ")"):
            if stream[position] != ("p", ","):
                args.append(stream[position][1])
            position += 1
        position += 1
        if position < len(stream) and stream[position] == ("p", "{"):
            position += 1
            group = Group(kind, args)
            while stream[position] != ("p", "}"):
                parse_statement(group)
            position += 1
            parent.children.append(group)
        else:
            if position < len(stream) and stream[position] == ("p", ";"):
                position += 1
            parent.attrs.setdefault(kind, []).append(args)

    root = Group("root", [])
    while position < len(stream):
        parse_statement(root)
    return root


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip()) if v]


def table_value(table, templates, at):
    """Value of a table at the named variables, linear in each index; at: {variable: value}."""
    template = templates.get(table.args[0] if table.args else "scalar")
    values = [numbers(row) for args in table.attrs.get("values", []) for row in args]
    if table.args and table.args[0] == "scalar":
        return values[0][0]
    if template is None:
        raise Missing(f"Liberty: no template {table.args}")
    variables = [template.attrs.get(f"variable_{i}") for i in (1, 2) if template.attrs.get(f"variable_{i}")]
    indices = []
    for i, variable in enumerate(variables, 1):
        own = table.attrs.get(f"index_{i}") or template.attrs.get(f"index_{i}")
        if not own:
            raise Missing(f"Liberty: no index_{i} for {table.kind}")
        indices.append(numbers(own[0][0]))
    if len(variables) == 1:
        row = values[0] if len(values) == 1 else [v[0] for v in values]
        return interpolate(indices[0], row, at[variables[0]])
    rows = [interpolate(indices[1], row, at[variables[1]]) for row in values]
    return interpolate(indices[0], rows, at[variables[0]])


def interpolate(index, values, x):
    if len(index) != len(values):
        raise Missing("Liberty: index and values differ in length")
    if len(index) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            x0, x1 = index[i], index[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)
    raise Missing("Liberty: cannot interpolate")


def read_model(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    root = parse_liberty(path.read_text())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Missing(f"{path}: expected one library")
    library = libraries[0]
    templates = {g.args[0]: g for g in library.children if g.kind.endswith("template") and g.args}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Missing(f"{path}: expected one cell")
    cell = cells[0]
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            for name in expand(bus.args[0], pin.args[0]):
                pins[name] = pin
    if "time_unit" not in library.attrs:
        raise Missing(f"{path}: no time_unit")
    return {"pins": pins, "templates": templates, "time_unit": library.attrs["time_unit"]}


def expand(bus, name):
    match = re.match(r"^(.*)\[(\d+)(?::(\d+))?\]$", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), match.group(3)
    if last is None:
        return [name]
    low, high = sorted((first, int(last)))
    return [f"{base}[{i}]" for i in range(low, high + 1)]


def arcs(model, pin_name, timing_type, related="core_clk"):
    pin = model["pins"].get(pin_name)
    if pin is None:
        raise Missing(f"Liberty: no pin {pin_name}")
    return [t for t in pin.find("timing")
            if t.attrs.get("timing_type") == timing_type and t.attrs.get("related_pin") == related]





def sharp(model, table):
    """A table's value at the smallest input transition and, where it has one, the 5 fF load."""
    template = model["templates"].get(table.args[0]) if table.args else None
    at = {}
    for i in (1, 2):
        variable = template.attrs.get(f"variable_{i}") if template else None
        if not variable:
            continue
        index = table.attrs.get(f"index_{i}") or template.attrs.get(f"index_{i}")
        at[variable] = LOAD_FF if "capacitance" in variable else numbers(index[0][0])[0]
    return table_value(table, model["templates"], at)


def arc_value(model, pin_name, timing_type, tables):
    related = None if timing_type.endswith("clock_tree_path") else "core_clk"
    found = arcs(model, pin_name, timing_type, related)
    if not found:
        raise Missing(f"Liberty: no {timing_type} arc at {pin_name}")
    values = [sharp(model, table) for arc in found for kind in tables for table in arc.find(kind)]
    if not values:
        raise Missing(f"Liberty: {timing_type} arc at {pin_name} has no {tables}")
    return max(values)


# ---------------------------------------------------------------- tables

def fmt(value):
    return f"{value:.0f}"


def span(values):
    low, high = min(values), max(values)
    return fmt(low) if round(low) == round(high) else f"{fmt(low)} to {fmt(high)}"


def list_table(title, header, rows, marker):
    """A list-table between the comments '.. begin MARKER' and '.. end MARKER', which the notes
    name in their include directives."""
    lines = [f".. begin {marker}", "", f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.extend(["", f".. end {marker}"])
    return "\n".join(lines) + "\n"


def build(flow, run, commit):
    flat = {c: read_session(flow / "integration" / f"flat_{c}.txt") for c in CORNERS}
    model = {c: read_session(flow / "integration" / f"model_{c}.txt") for c in CORNERS}
    libs = {c: read_model(flow / "views" / f"eja_{c}.lib") for c in CORNERS}
    for c in CORNERS:
        if libs[c]["time_unit"].strip('"') not in ("1ps", "1.0ps"):
            raise Missing(f"eja_{c}.lib: time unit {libs[c]['time_unit']}, expected 1ps")
        for group in ("west", "tready", "east", "macro"):
            if not flat[c]["arrival"].get(group):
                raise Missing(f"flat_{c}.txt: no clock arrival for {group}")
        for clock in ("core_clk", "pclk"):
            if clock not in flat[c]["mean"]:
                raise Missing(f"flat_{c}.txt: no mean arrival of {clock}")
        if set(flat[c]["port"]) != set(model[c]["port"]) or not flat[c]["port"]:
            raise Missing(f"{c}: flat and model sessions timed different ports")

    source = f"run {run}, commit {commit}"
    out = [f".. Generated by scripts/integration_figures.py from the hand-off views of {source}.",
           ".. Do not edit; run make integration-figures and the script again. The EJA integration",
           ".. notes include each table by its begin and end comments.", ""]

    # clock insertion delay
    rows = []
    counts = {g: len(flat["SS"]["arrival"][g]) for g in ("west", "tready", "east", "macro")}
    labels = {"west": f"West input registers ({counts['west']})",
              "tready": "``s_axis_tready`` register" if counts["tready"] == 1
              else f"``s_axis_tready`` registers ({counts['tready']})",
              "east": f"East output registers ({counts['east']})"}
    for group in ("west", "tready", "east"):
        row = [labels[group]]
        for c in CORNERS:
            entries = flat[c]["arrival"][group]
            mean = statistics.mean((e + l) / 2 for _, e, l in entries)
            if len(entries) == 1:
                row.append(fmt(mean))
            else:
                row.append(f"{fmt(mean)} ({fmt(min(e for _, e, _ in entries))} to {fmt(max(l for _, _, l in entries))})")
        rows.append(row)
    row = ["Macros, mean of each"]
    for c in CORNERS:
        row.append(span([(e + l) / 2 for _, e, l in flat[c]["arrival"]["macro"]]))
    rows.append(row)
    for clock in ("core_clk", "pclk"):
        rows.append([f"Mean over all {clock} registers, as the port budgets count it"]
                    + [f"{flat[c]['mean'][clock]:.1f}" for c in CORNERS])
    out.append(list_table(f"Clock insertion delay in ps ({source})", ["Clock pins", *CORNERS], rows, "insertion"))

    # Liberty arcs
    def ports(group):
        names = [p for p in flat["SS"]["port"] if group_of(p) == group]
        if not names:
            raise Missing(f"no port of group {group}")
        return names

    rows = []
    row = ["``core_clk`` clock tree path, min and max (rise)"]
    for c in CORNERS:
        low = arc_value(libs[c], "core_clk", "min_clock_tree_path", ("cell_rise",))
        high = arc_value(libs[c], "core_clk", "max_clock_tree_path", ("cell_rise",))
        row.append(f"{fmt(low)}, {fmt(high)}")
    rows.append(row)
    for kind, label in (("setup_rising", "Setup"), ("hold_rising", "Hold")):
        rows.append([f"{label} at the west inputs"] + [
            span([arc_value(libs[c], p, kind, ("rise_constraint", "fall_constraint")) for p in ports("west")])
            for c in CORNERS])
    rows.append(["Setup and hold at ``m_axis_tready``"] + [
        f"{fmt(arc_value(libs[c], 'm_axis_tready', 'setup_rising', ('rise_constraint', 'fall_constraint')))}, "
        f"{fmt(arc_value(libs[c], 'm_axis_tready', 'hold_rising', ('rise_constraint', 'fall_constraint')))}"
        for c in CORNERS])
    for group, label in (("tready", "Clock to ``s_axis_tready``"), ("east", "Clock to the east outputs")):
        rows.append([label] + [
            span([arc_value(libs[c], p, "rising_edge", ("cell_rise", "cell_fall")) for p in ports(group)])
            for c in CORNERS])
    out.append(list_table(f"Arcs of the Liberty models in ps ({source})", ["Arc", *CORNERS], rows, "arcs"))

    # model against flat
    margins = {}
    rows = []
    setup_rows = []
    for group in GROUPS:
        row = [GROUPS[group]]
        setup_row = [GROUPS[group]]
        for c in CORNERS:
            hold = [model[c]["port"][p][1] - flat[c]["port"][p][1] for p in ports(group)]
            setup = [model[c]["port"][p][0] - flat[c]["port"][p][0] for p in ports(group)]
            row.append(span(hold))
            setup_row.append(span(setup))
            margins[c] = max(margins.get(c, -math.inf), max(hold))
        rows.append(row)
        setup_rows.append(setup_row)
    out.append(list_table(f"Hold slack of the models over flat timing in ps ({source})", ["Ports", *CORNERS], rows, "hold-excess"))
    out.append(list_table(f"Setup slack of the models over flat timing in ps ({source})", ["Ports", *CORNERS], setup_rows, "setup-excess"))
    out.append(list_table(f"Hold margin for a parent timed against the models in ps ({source})", ["", *CORNERS],
                          [["Largest excess of model hold slack over flat, rounded up"]
                           + [str(math.ceil(margins[c])) for c in CORNERS]], "hold-margin"))

    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        text = build(args.flow, args.run, args.commit)
    except Missing as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
