"""Holds a placed design to the floorplan and scan targets of the flow settings.

The rules are utilization, keep-outs around the macros, pin sides and order, the macro row,
the scan chains, the routing layers and the share of SLVT cells. Every rule is checked and printed, and the script
fails if any rule fails, or with --expect-fail if the rules listed in the given file do not
all fail. It reads an .odb, or a .def with the ASAP7 views of the installed platform.

Run as: openroad -python -exit scripts/check_floorplan.py [--expect-fail LIST] DATABASE SETTINGS
"""

import os
import re
import sys
import tomllib

import odb

LIMITS = "signoff/eja.limits.toml"
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
        for vt in settings["VT_ORDER"].split():
            odb.read_lef(db, os.path.join(platform, f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef"))
        odb.read_lef(db, os.path.join(platform, f"{settings['MACRO_MASTER']}.lef"))
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: no design in {path}")
    return db, chip.getBlock()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def covers(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def grown(box, by):
    return odb.Rect(box.xMin() - by, box.yMin() - by, box.xMax() + by, box.yMax() + by)


def macros_of(block, settings):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == settings["MACRO_MASTER"]),
                  key=lambda inst: inst.getBBox().xMin())


def check_utilization(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    # Fill cells take the free area after routing and are not counted; taps and macros are.
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    percent = 100.0 * used / (core.dx() * core.dy())
    low, high = float(settings["UTILIZATION_MIN"]), float(settings["UTILIZATION_MAX"])
    problems = [] if low <= percent <= high else [f"{percent:.1f}% is outside {low:g} to {high:g}%"]
    return problems, f"{percent:.1f}% of {core.dx() * core.dy() / dbu / dbu:.0f} um2"


def check_keep_outs(block, settings):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    rows = [row.getBBox() for row in block.getRows()]
    problems = []
    macros = macros_of(block, settings)
    for inst in macros:
        zone = grown(inst.getBBox(), halo)
        halo_box = inst.getHalo()
        kept = any(covers(box, zone) for box in blockages)
        if halo_box is not None:
            kept = kept or min(-halo_box.xMin(), -halo_box.yMin()) >= halo
        if not kept:
            problems.append(f"{inst.getName()} has no keep-out of {settings['MACRO_HALO']} um")
        if any(overlaps(row, zone) for row in rows):
            problems.append(f"a placement row runs into {inst.getName()} or its keep-out")
    return problems, f"{len(macros)} macros"


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                    max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def expected_side(name):
    if name.startswith("s_axis_"):
        return "west"
    if name.startswith("m_axis_"):
        return "east"
    return "south"


def check_pins(block, settings):
    die = block.getDieArea()
    problems = []
    sample_heights = {}
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            problems.append(f"{name} has no pin")
            continue
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        sides[name] = (side, box)
        if side != expected_side(name):
            problems.append(f"{name} is on the {side} side, not the {expected_side(name)}")
        match = re.fullmatch(r"s_axis_tdata\[(\d+)\]", name)
        if match:
            sample_heights[int(match.group(1))] = box.yMin()
    bits = sorted(sample_heights)
    if any(sample_heights[a] >= sample_heights[b] for a, b in zip(bits, bits[1:])):
        problems.append("s_axis_tdata does not rise from bit 0 at the south end to the north")
    if "core_clk" in sides:
        side, box = sides["core_clk"]
        middle = (box.xMin() + box.xMax()) / 2
        if side == "south" and abs(middle - (die.xMin() + die.xMax()) / 2) > die.dx() / 6:
            problems.append("core_clk is not near the middle of the south edge")
    return problems, f"{len(sides)} pins"


def check_macro_row(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = macros_of(block, settings)
    wanted = settings["MACRO_ORIENTATIONS"].split()
    problems = []
    if len(macros) != len(wanted):
        return [f"{len(macros)} macros, not {len(wanted)}"], ""
    orientations = [str(inst.getOrient()) for inst in macros]
    if orientations != wanted:
        problems.append(f"orientations west to east are {' '.join(orientations)}, not {' '.join(wanted)}")
    if [inst.getName() for inst in macros] != sorted((inst.getName() for inst in macros), key=natural):
        problems.append("the macros do not stand in bank order from west to east")
    tolerance = dbu
    for inst in macros:
        if abs(inst.getBBox().yMax() - core.yMax()) > tolerance:
            problems.append(f"{inst.getName()} is not flush with the north core edge")
    if abs(macros[-1].getBBox().xMax() - core.xMax()) > tolerance:
        problems.append(f"{macros[-1].getName()} is not flush with the east core edge")
    channel = float(settings["MACRO_CHANNEL"]) * dbu
    gaps = [b.getBBox().xMin() - a.getBBox().xMax() for a, b in zip(macros, macros[1:])]
    for index, gap in enumerate(gaps):
        wanted_gap = channel if index % 2 == 0 else 0
        if abs(gap - wanted_gap) > tolerance:
            problems.append(f"gap between macros {index} and {index + 1} is {gap / dbu:.2f} um, not {wanted_gap / dbu:.2f}")
    return problems, " ".join(orientations)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_source(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else None
        net = inst.findITerm(pin).getNet() if pin else next(i.getNet() for i in inst.getITerms() if i.isInputSignal())
    return None


def next_in_chain(net, end_port):
    """The scan inputs and the end port that a net reaches through buffers and inverters."""
    found = []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getName() == end_port for bterm in net.getBTerms()):
            found.append(end_port)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", master):
                pending += [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
    return found


def check_chains(block, settings):
    count = int(settings["SCAN_CHAINS"])
    balance = float(settings["SCAN_BALANCE_PCT"])
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    visited = set()
    lengths = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        start = block.findBTerm(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        chain = []
        following = next_in_chain(start.getNet(), end) if start.getNet() else []
        while True:
            if len(following) != 1:
                problems.append(f"chain {index} branches or breaks after {chain[-1].getName() if chain else 'its input'}")
                break
            if following[0] == end:
                break
            flop = following[0]
            if flop.getName() in visited:
                problems.append(f"chain {index} passes {flop.getName()} a second time")
                break
            visited.add(flop.getName())
            chain.append(flop)
            following = next_in_chain(flop.findITerm("QN").getNet(), end)
        clocks = {clock_source(flop) for flop in chain}
        wanted = "pclk" if index == count - 1 else "core_clk"
        if chain and clocks != {wanted}:
            problems.append(f"chain {index} is clocked by {', '.join(sorted(map(str, clocks)))}, not {wanted} alone")
        if chain and chain[-1].getName().endswith("meta_q_reg"):
            problems.append(f"chain {index} ends on the first stage of a synchronizer")
        lengths.append(len(chain))
        index += 1
    if index != count:
        problems.append(f"{index} chains, not {count}")
    missing = set(flops) - visited
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    core_lengths = lengths[: count - 1]
    if core_lengths and max(core_lengths) > 0:
        spread = 100.0 * (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        if spread > balance:
            problems.append(f"core_clk chains differ by {spread:.1f}%, more than {balance:g}%")
    return problems, f"lengths {' '.join(map(str, lengths))}"


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else None


def check_layers(block, settings):
    with open(LIMITS, "rb") as file:
        top = tomllib.load(file)["routing"]["top_layer"]
    limit = layer_number(top)
    problems = []
    if layer_number(settings["MAX_ROUTING_LAYER"]) > limit:
        problems.append(f"the flow routes signals up to {settings['MAX_ROUTING_LAYER']}, above {top}")
    wires = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and (layer_number(layer.getName()) or 0) > limit:
                problems.append(f"net {net.getName()} is routed on {layer.getName()}")
                break
        wires += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if (layer_number(box.getTechLayer().getName()) or 0) > limit and bterm.getSigType() not in ("POWER", "GROUND"):
                    problems.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    return problems, f"top signal layer {top}, {wires} routed nets"


def check_vt_mix(block, settings):
    counts = {tag: 0 for tag in VT_TAGS.values()}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match is None:
            raise ValueError(f"cell {name} has no flavour")
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / max(1, cells)
    limit = float(settings["SLVT_MAX_PCT"])
    problems = [] if share <= limit else [f"SLVT share {share:.1f}% is above {limit:g}%"]
    return problems, f"{cells} cells, SLVT {share:.1f}%, LVT {100.0 * counts['L'] / max(1, cells):.1f}%"


RULES = {
    "utilization": check_utilization,
    "keep-outs": check_keep_outs,
    "pin sides": check_pins,
    "macro row": check_macro_row,
    "scan chains": check_chains,
    "routing layers": check_layers,
    "vt mix": check_vt_mix,
}


def main():
    arguments = sys.argv[1:]
    expected = None
    if arguments[:1] == ["--expect-fail"]:
        with open(arguments[1]) as file:
            expected = {line.strip() for line in file if line.strip() and not line.startswith("#")}
        arguments = arguments[2:]
    database, settings_path = arguments
    settings = read_settings(settings_path)
    db, block = load(database, settings)

    failed = set()
    for name, rule in RULES.items():
        try:
            problems, summary = rule(block, settings)
        except Exception as error:
            problems, summary = [f"could not be checked: {error!r}"], ""
        print(f"{'FAIL' if problems else 'pass'}  {name}: {summary}")
        for problem in problems[:20]:
            print(f"      {problem}")
        if problems:
            failed.add(name)

    if expected is None:
        print(f"check_floorplan: {database}: {'FAIL' if failed else 'PASS'}")
        sys.exit(1 if failed else 0)
    unknown = expected - set(RULES)
    missed = expected - failed
    if unknown or missed:
        print(f"check_floorplan: {database}: the check missed {', '.join(sorted(missed | unknown))}")
        sys.exit(1)
    print(f"check_floorplan: {database}: every expected failure was found ({', '.join(sorted(expected))})")


main()
