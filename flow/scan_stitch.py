"""Stitch the scan flip-flops into chains by location after global placement.

Chains 0 to 14 take the core_clk flip-flops in strips of equal count from west to east, and
chain 15 the pclk flip-flops. Each chain climbs the west half of its strip and comes back down
the east half, so it starts and ends near its two ports on the south edge. A synchronizer's
first stage is always followed by its own second stage, so no chain ends on it.

Flip-flops behind one clock gate pass through the chain together, in compact groups. The
clock-tree stage splits every gate by location in the same way, so most neighbours in a chain
share a leaf clock, and the shift path between them needs no hold buffer.

Run as: openroad -python -exit flow/scan_stitch.py IN.odb OUT.odb REPORT
"""

import os
import sys

import odb

CORE_CHAINS = int(os.environ["SCAN_CHAINS"]) - 1
BALANCE_PCT = float(os.environ["SCAN_BALANCE_PCT"])
BAND_UM = 2.16
GROUP_FLOPS = 16


def fail(message):
    print(f"[ERROR FLW-0030] scan stitching: {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(flop):
    """The clock port behind a flip-flop, through clock gates and buffers."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
    return None


def data_loads(net):
    """The scan flip-flops whose D input a net reaches through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "D":
                found.append(inst)
            elif master.startswith(("BUF", "INV", "HB")):
                pending += [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
    return found


def gate_of(flop):
    """The clock gate that drives a flip-flop's clock pin directly, or None."""
    source = driver(flop.findITerm("CLK").getNet())
    if source is not None and source.getInst().getMaster().getName().startswith("ICG"):
        return source.getInst().getName()
    return None


def bisect(flops, limit):
    """Groups of at most limit flip-flops, halving the longer side of the spread each time."""
    if len(flops) <= limit:
        return [flops]
    xs = [centre(flop)[0] for flop in flops]
    ys = [centre(flop)[1] for flop in flops]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(flops, key=lambda flop: centre(flop)[axis])
    half = len(ordered) // 2
    return bisect(ordered[:half], limit) + bisect(ordered[half:], limit)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def snake(units, dbu):
    """Order units up the west half of their strip and down the east half."""
    if not units:
        return []
    xs = sorted(unit["x"] for unit in units)
    middle = xs[len(xs) // 2]
    west = [unit for unit in units if unit["x"] < middle]
    east = [unit for unit in units if unit["x"] >= middle]
    band = BAND_UM * dbu

    def ordered(half, upward):
        rows = {}
        for unit in half:
            rows.setdefault(int(unit["y"] // band), []).append(unit)
        result = []
        for step, row in enumerate(sorted(rows, reverse=not upward)):
            result += sorted(rows[row], key=lambda unit: unit["x"], reverse=step % 2 == 1)
        return result

    return ordered(west, True) + ordered(east, False)


def split_by_count(units, parts):
    """Cut units, sorted west to east, into parts of equal flip-flop count."""
    units = sorted(units, key=lambda unit: (unit["x"], unit["y"]))
    total = sum(len(unit["flops"]) for unit in units)
    groups = [[] for _ in range(parts)]
    count = 0
    for unit in units:
        index = min(parts - 1, count * parts // total)
        groups[index].append(unit)
        count += len(unit["flops"])
    return groups


def detach(bterm):
    """Take an output port off its tie or buffer, removing what is then left driving nothing."""
    net = bterm.getNet()
    if net is None:
        return
    bterm.disconnect()
    while net is not None and not net.getBTerms() and not any(i.isInputSignal() for i in net.getITerms()):
        source = driver(net)
        odb.dbNet.destroy(net)
        if source is None:
            return
        inst = source.getInst()
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        odb.dbInst.destroy(inst)
        net = inputs[0] if inputs else None


def main():
    source_db, target_db, report_path = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        fail("no scan flip-flops in the design")
    by_name = {inst.getName(): inst for inst in flops}

    # clock of every flip-flop
    domains = {"core_clk": [], "pclk": []}
    for inst in flops:
        clock = clock_source(inst)
        if clock not in domains:
            fail(f"{inst.getName()} is clocked from {clock}, not from core_clk or pclk")
        domains[clock].append(inst)

    # synchronizers travel as first stage then second stage
    second_stages = set()
    pairs = {}
    for name, inst in by_name.items():
        if name.endswith("meta_q_reg"):
            partners = data_loads(inst.findITerm("QN").getNet())
            if len(partners) != 1:
                fail(f"{name} drives {len(partners)} flip-flops, not its second stage alone")
            pairs[name] = partners[0]
            second_stages.add(partners[0].getName())

    chains = []
    for clock, parts in (("core_clk", CORE_CHAINS), ("pclk", 1)):
        units = []
        gated = {}
        for inst in domains[clock]:
            if inst.getName() in second_stages:
                continue
            gate = gate_of(inst)
            if gate is not None and inst.getName() not in pairs:
                gated.setdefault(gate, []).append(inst)
                continue
            x, y = centre(inst)
            members = [inst] + ([pairs[inst.getName()]] if inst.getName() in pairs else [])
            units.append({"x": x, "y": y, "flops": members})
        for gate in sorted(gated):
            for group in bisect(gated[gate], GROUP_FLOPS):
                points = [centre(flop) for flop in group]
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                units.append({"x": x, "y": y, "flops": sorted(group, key=lambda flop: centre(flop))})
        for group in split_by_count(units, parts):
            chains.append((clock, [flop for unit in snake(group, dbu) for flop in unit["flops"]]))

    lengths = [len(chain) for clock, chain in chains[:CORE_CHAINS]]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    if spread > BALANCE_PCT:
        fail(f"core_clk chains differ by {spread:.1f}% (lengths {lengths})")

    # connect
    # SDFH has only QN, so the data inverts at every stage of a chain.
    for index, (clock, chain) in enumerate(chains):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            fail(f"no ports for chain {index}")
        previous = scan_in.getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"scan_in[{index}]")
            scan_in.connect(previous)
        for flop in chain:
            scan_input = flop.findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(previous)
            previous = flop.findITerm("QN").getNet()
        last = chain[-1].getName()
        if last.endswith("meta_q_reg"):
            fail(f"chain {index} ends on the first stage of a synchronizer, {last}")
        detach(scan_out)
        scan_out.connect(previous)

    with open(report_path, "w") as report:
        report.write("# chain clock length, then the flip-flops from scan_in to scan_out (QN to SI, so data inverts at each)\n")
        for index, (clock, chain) in enumerate(chains):
            report.write(f"chain {index} {clock} {len(chain)}\n")
            for flop in chain:
                name = flop.getName().replace("\\", "")
                report.write(f"  {name}\n")
    print(f"[INFO FLW-0031] {len(flops)} scan flip-flops in {len(chains)} chains, "
          f"core_clk chains {min(lengths)} to {max(lengths)} long ({spread:.1f}% apart), "
          f"pclk chain {len(chains[-1][1])} long")
    odb.write_db(db, target_db)


main()
