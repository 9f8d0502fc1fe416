"""ECO 1 on release 1.0's final database: the TE_CLIPPED count and the changed response logic.

The count's registers and their fan-in cone are copied from the netlist synthesized from the
patched RTL, and the read leg, error decode and identification from the synthesized rectify
module, whose outputs replace the D inputs of the response registers. New cells go into free
sites near the cells that they connect to, and no cell of release 1.0 moves.
"""

import os
import re
import sys

import odb
import openroad

sys.path.insert(0, "flow")
from eco1_netlist import OUTPUT_PINS, Netlist

out = os.environ["FLOW_OUT"]
reports = f"{out}/reports"
os.makedirs(reports, exist_ok=True)
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["ECO1_BASE"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} eco1_result") != "0":
        print(design.evalTclString("set eco1_result"))
        sys.exit(1)
    return design.evalTclString("set eco1_result")


def fail(message):
    tcl(f'utl::error FLW 70 "{message}"')


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(db_name(name))
    if inst is None:
        fail(f"{name} is not in release 1.0's database")
    return inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def output_net(inst, pin="QN"):
    return inst.findITerm(pin).getNet()


tcl("remove_fillers")
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    f" -clock {os.environ['MIN_CLOCK_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
adjustments = os.environ["ROUTING_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("source flow/common.tcl")
tcl("read_timing_views {slow SS}")
tcl("set ::clock_tree_built 1")
tcl("read_constraints")
tcl("set_parasitics_estimate")
tcl(f"set_wire_rc -clock -layer {os.environ['CLOCK_WIRE_LAYER']}")
tcl("estimate_parasitics -placement")
tcl("set_case_analysis 0 [get_ports scan_en]")
kept = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED"]
before = {inst.getName(): inst.getLocation() for inst in block.getInsts()}
tcl("global_route -start_incremental")

new_cells = []
touched = set()


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    return odb.dbNet.create(block, name)


# taps
# A register output of release 1.0 with less than ECO1_TAP_SLACK_PS of setup slack gets one
# buffer beside its register for all its new loads, so the new logic adds a single pin to a
# closely timed net of release 1.0.
tap_slack = float(os.environ["ECO1_TAP_SLACK_PS"])
tap_master = db.findMaster(os.environ["ECO1_TAP_BUFFER"])
taps = {}
tapped_slacks = {}
pinned = set()


no_tap = set()
slacks = {}


def record_slack(inst, pin):
    """Setup slack at a register output of release 1.0, before any new load is added."""
    net = inst.findITerm(pin).getNet()
    slacks[net.getName()] = float(tcl(f"get_property [get_pins {{{inst.getName()}/{pin}}}] slack_max"))


def tap(net):
    if net.getName() in taps:
        return taps[net.getName()]
    if net.getName() in no_tap or net.getName() not in slacks or slacks[net.getName()] >= tap_slack:
        return net
    slack = slacks[net.getName()]
    buffer = odb.dbInst.create(block, tap_master, f"eco1_tap_{len(taps)}")
    buffer.findITerm("A").connect(net)
    output = new_net(f"eco1_tap_net_{len(taps)}")
    buffer.findITerm("Y").connect(output)
    new_cells.append(buffer)
    pinned.add(buffer.getName())
    taps[net.getName()] = output
    tapped_slacks[net.getName()] = slack
    return output


def copy_cells(netlist, names, prefix, net_of):
    """Creates the cells of a synthesized netlist, with buffers bypassed. net_of maps a netlist
    net to a database net, or gives None for one that is made here."""
    made = {}

    def database_net(net):
        net = netlist.through_buffers(net)
        found = net_of(net)
        if found is not None:
            touched.add(found.getName())
            return tap(found)
        if net not in made:
            made[net] = new_net(f"{prefix}{re.sub(r'[^A-Za-z0-9]', '_', net).strip('_')}")
        return made[net]

    for name in sorted(names):
        master_name, pins = netlist.cells[name]
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        inst = odb.dbInst.create(block, master, f"{prefix}{name.strip('_')}")
        for pin, net in pins.items():
            inst.findITerm(pin).connect(database_net(net))
        new_cells.append(inst)
    return database_net


# count
# The registers keep the names that synthesis gives them, so that equivalence checking pairs
# them with the resynthesized netlist. They are scan flip-flops of the same size and flavour.
patched = Netlist(os.environ["ECO1_SYNTH"])
new_registers = sorted(name for name in patched.cells
                       if patched.is_flop(name) and block.findInst(db_name(name)) is None)
count_registers = [f"averager_clipped[{bit}]_reg" for bit in range(22)]
if not set(count_registers) <= set(new_registers):
    fail("the patched netlist lacks some of averager_clipped[21:0]")
cone, starts = patched.cone(new_registers)
for start, pin in starts:
    if start != "port" and start not in new_registers:
        record_slack(find_inst(start), pin)
registers = {}
scan_enable = block.findNet("scan_en")
for name in new_registers:
    master_name = patched.cells[name][0]
    size, flavour = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master_name).groups()
    flop = odb.dbInst.create(block, db.findMaster(f"SDFHx{size}_ASAP7_75t_{flavour}"), db_name(name))
    flop.findITerm("QN").connect(new_net(db_name(name.replace("_reg", "_n"))))
    flop.findITerm("SE").connect(scan_enable)
    registers[name] = flop
    new_cells.append(flop)


def count_net(net):
    if net in patched.driver:
        source, pin = patched.driver[net]
        if source in registers:
            return registers[source].findITerm(pin).getNet()
        if patched.is_flop(source):
            return output_net(find_inst(source), pin)
    if patched.ports.get(net) == "input":
        fail(f"the count's cone reaches input port {net}")
    return None


count_net_of = copy_cells(patched, cone, "eco1_count_", count_net)
for name, flop in registers.items():
    flop.findITerm("D").connect(count_net_of(patched.cells[name][1]["D"]))
tcl(f'utl::info FLW 71 "count: {len(registers)} registers and {len(cone)} cells, from'
    f' {len(starts)} register outputs of release 1.0 and its own"')

# response logic
# Each response register's D input moves to the rectify module's output, and its old net
# becomes the module's input.
rectify = Netlist(os.environ["ECO1_RECTIFY"])
address = {0: "u_registers.access_address_q[0]_reg", 1: "u_registers.access_address_q[1]_reg",
           15: "u_registers.in_sums_reg"}
address.update({bit: f"sums_position[{bit - 2}]_reg" for bit in range(2, 15)})
# One-hot state bits of the access state machine (DECODE, SUMS), the sums' data valid and the
# averager's busy flags, which the patched design's next state reads in states that the
# machine never reaches (flow/eco1_rectify.sv).
state = {"decode_n": "u_registers.decode_reg", "sums_state_n": "u_registers.access_state_q[1]_reg",
         "sums_valid_n": "sums_valid_reg", "armed_n": "averager_armed_reg",
         "accumulating_n": "averager_accumulating_reg", "write_n": "u_registers.access_write_q_reg"}
for name in list(state.values()) + list(address.values()):
    record_slack(find_inst(name), "QN")
inputs = {port: output_net(find_inst(name)) for port, name in state.items()}
inputs.update({f"address_n[{bit}]": output_net(find_inst(name)) for bit, name in address.items()})
inputs.update({f"clipped_n[{bit}]": registers[f"averager_clipped[{bit}]_reg"].findITerm("QN").getNet()
               for bit in range(22)})
response = [(f"response_data[{bit}]_reg", f"data_release_1_0[{bit}]", f"data_next[{bit}]") for bit in range(22)]
response.append(("response_error_reg", "error_release_1_0", "error_next"))
outputs = {}
for register, old_port, new_port in response:
    pin = find_inst(register).findITerm("D")
    inputs[old_port] = pin.getNet()
    pin.disconnect()
    outputs[new_port] = pin
for port, direction in rectify.ports.items():
    if (port in inputs) != (direction == "input") or (direction == "output" and port not in outputs):
        fail(f"rectify port {port} ({direction}) has no place in the database")
rectify_cells = {name for name in rectify.cells if not rectify.is_buffer(name)}
no_tap.update(inputs[old_port].getName() for register, old_port, new_port in response)
rectify_net_of = copy_cells(rectify, rectify_cells, "eco1_read_",
                            lambda net: inputs.get(net))
for port, pin in outputs.items():
    pin.connect(rectify_net_of(port))
    touched.add(pin.getNet().getName())
tcl(f'utl::info FLW 72 "response logic: {len(rectify_cells)} cells on {len(outputs)} response registers"')

# clock
# The new registers hang on a buffer of their own on the parent net of count_q's leaves, since
# 22 more sinks on a leaf would break the clock slew limit and move signed-off registers.
leaves = {find_inst(f"averager_count[{bit}]_reg").findITerm("CLK").getNet().getName() for bit in range(22)}
parents = set()
leaf_masters = set()
for leaf in leaves:
    source = next(iterm for iterm in block.findNet(leaf).getITerms() if iterm.isOutputSignal()).getInst()
    leaf_masters.add(source.getMaster().getName())
    parents.add(source.findITerm("A").getNet().getName())
if len(parents) != 1:
    fail(f"count_q's leaves {sorted(leaves)} hang on {len(parents)} parent nets")
parent = block.findNet(parents.pop())
clock_master = os.environ.get("ECO1_CLOCK_BUFFER") or sorted(leaf_masters)[0]
clock_buffer = odb.dbInst.create(block, db.findMaster(clock_master), "eco1_clock_buffer")
clock_buffer.findITerm("A").connect(parent)
clock_net = new_net("eco1_clock")
clock_net.setSigType("CLOCK")
clock_buffer.findITerm("Y").connect(clock_net)
for flop in registers.values():
    flop.findITerm("CLK").connect(clock_net)
new_cells.append(clock_buffer)
touched.add(parent.getName())
tcl(f'utl::info FLW 73 "clock: buffer on {parent.getName()}, beside leaves {" ".join(sorted(leaves))}"')

# scan enable
# The new registers' scan enables hang on a buffer of their own on the scan enable port's net,
# which release 1.0 gives a single load: thirty more pins there took their slew past the
# Liberty limit, and the repair after the route had to split the net with two buffers (run
# eco1-2).
scan_buffer = odb.dbInst.create(block, db.findMaster(os.environ["ECO1_SCAN_ENABLE_BUFFER"]),
                                "eco1_scan_enable_buffer")
scan_buffer.findITerm("A").connect(scan_enable)
scan_net = new_net("eco1_scan_enable")
scan_buffer.findITerm("Y").connect(scan_net)
for flop in registers.values():
    flop.findITerm("SE").disconnect()
    flop.findITerm("SE").connect(scan_net)
new_cells.append(scan_buffer)
touched.add(scan_enable.getName())

# placement
# Each new cell starts at the mean of the pins that it connects to, found by repeated averaging,
# and the legalizer then moves only the new cells, the cells of release 1.0 being locked.
new_names = {inst.getName() for inst in new_cells}
held_nets = {scan_enable.getName(), scan_net.getName(), clock_net.getName(), parent.getName()}


def fixed_points(inst):
    """Centres of the cells of release 1.0 that drive the new cell's inputs or load its outputs."""
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or net.getName() in held_nets:
            continue
        others = [other.getInst() for other in net.getITerms() if other.getInst().getName() not in new_names
                  and other.isOutputSignal() != iterm.isOutputSignal()]
        points += [centre(other) for other in others]
    return points


anchors = {inst.getName(): fixed_points(inst) for inst in new_cells}

# The response registers' D paths were timed closely in release 1.0, so each new gate that
# drives one sits between the register and the driver of its old D net, and stays there.
for register, old_port, new_port in response:
    register_inst = find_inst(register)
    gate = register_inst.findITerm("D").getNet()
    source = next(iterm for iterm in gate.getITerms() if iterm.isOutputSignal()).getInst()
    old_source = next((iterm.getInst() for iterm in inputs[old_port].getITerms() if iterm.isOutputSignal()), None)
    if source.getName() in new_names and old_source is not None:
        anchors[source.getName()] = [centre(register_inst), centre(old_source)]
        pinned.add(source.getName())
location = {}
for name, points in anchors.items():
    if points:
        location[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
for _ in range(40):
    for inst in new_cells:
        if inst.getName() in pinned:
            continue
        points = list(anchors[inst.getName()])
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getName() in held_nets:
                continue
            points += [location[other.getInst().getName()] for other in net.getITerms()
                       if other.getInst().getName() in new_names and other.getInst() != inst
                       and other.getInst().getName() in location]
        if points:
            location[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
flops = [registers[name] for name in new_registers]
middle = (sum(location[f.getName()][0] for f in flops) / len(flops), sum(location[f.getName()][1] for f in flops) / len(flops))
location[clock_buffer.getName()] = middle
location[scan_buffer.getName()] = middle
for inst in new_cells:
    x, y = location[inst.getName()]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")
for inst in kept:
    inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in kept:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")

# clock buffer size and place
# The parent net is long and its far pins see slow edges, so a buffer at the new registers'
# centre clocks them late. Each size of the clock tree's buffers is tried at SS on parasitics
# estimated from placement, at points from the registers' centre toward the parent net's
# driver, and the pair whose registers' mean clock arrival lies nearest count_q's, within the
# clock slew limit, is kept. Only the buffer moves in the second legalization.
tcl("estimate_parasitics -placement")


def mean_arrival(names):
    values = [float(tcl(f"get_property [get_pins {{{name}/CLK}}] arrival_max_rise")) for name in names]
    return sum(values) / len(values)


count_pins = [db_name(f"averager_count[{bit}]_reg") for bit in range(22)]
new_pins = [flop.getName() for flop in flops]
parent_driver = centre(next(iterm for iterm in parent.getITerms() if iterm.isOutputSignal()).getInst())
start = centre(clock_buffer)
trials = []
for step in range(5):
    point = (start[0] + step * (parent_driver[0] - start[0]) / 5, start[1] + step * (parent_driver[1] - start[1]) / 5)
    for size in os.environ["CTS_BUFFER_SIZES"].split():
        master = db.findMaster(f"BUFx{size}_ASAP7_75t_{clock_master.rsplit('_', 1)[1]}")
        clock_buffer.swapMaster(master)
        clock_buffer.setLocation(int(point[0] - master.getWidth() / 2), int(point[1] - master.getHeight() / 2))
        tcl("estimate_parasitics -placement")
        slew = max(float(tcl(f"get_property [get_pins {{{name}/CLK}}] slew_max")) for name in new_pins)
        offset = mean_arrival(new_pins) - mean_arrival(count_pins)
        trials.append((slew <= float(os.environ["ECO1_CLOCK_SLEW_PS"]), -abs(offset), master.getName(), point, offset, slew))
        tcl(f'utl::info FLW 75 "clock buffer {master.getName()} at ({point[0] / dbu:.1f}, {point[1] / dbu:.1f}):'
            f' arrival {offset:+.1f} ps from count_q, slew {slew:.1f} ps"')
best = max(trials)
clock_master = best[2]
clock_buffer.swapMaster(db.findMaster(clock_master))
clock_buffer.setLocation(int(best[3][0] - clock_buffer.getMaster().getWidth() / 2),
                         int(best[3][1] - clock_buffer.getMaster().getHeight() / 2))
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst != clock_buffer:
        inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in kept + new_cells:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")
moved = [name for name, point in before.items()
         if block.findInst(name) is not None and block.findInst(name).getLocation() != point]
if moved:
    fail(f"{len(moved)} cells of release 1.0 moved, {' '.join(moved[:10])}")
shifts = []
for inst in new_cells:
    x, y = centre(inst)
    aim_x, aim_y = location[inst.getName()]
    shifts.append((abs(x - aim_x) + abs(y - aim_y)) / dbu)

# scan
# The new flip-flops are split between the two shortest core_clk chains that pass near them,
# each half inserted after the chain's flip-flop nearest to it, so that the chains stay within
# SCAN_BALANCE_PCT of each other.
chains = []
with open(os.environ["ECO1_CHAINS_IN"]) as source:
    for line in source:
        if line.startswith("chain "):
            _, index, clock, length = line.split()
            chains.append({"index": int(index), "clock": clock, "flops": []})
        elif line.startswith("  "):
            chains[-1]["flops"].append(line.strip())
radius = float(os.environ["ECO1_SCAN_RADIUS_UM"]) * dbu


def distance(point, name):
    x, y = centre(find_inst(name))
    return abs(x - point[0]) + abs(y - point[1])


core = [chain for chain in chains if chain["clock"] == "core_clk"]
middle = (sum(centre(f)[0] for f in flops) / len(flops), sum(centre(f)[1] for f in flops) / len(flops))
near = [chain for chain in core if min(distance(middle, name) for name in chain["flops"]) <= radius]
if len(near) < 2:
    fail(f"{len(near)} core_clk chains pass within {radius / dbu:.0f} um of the new flip-flops")
chosen = sorted(near, key=lambda chain: (len(chain["flops"]), chain["index"]))[:2]
halves = sorted(flops, key=lambda flop: centre(flop)[0])
halves = [halves[:len(halves) // 2], halves[len(halves) // 2:]]
chosen.sort(key=lambda chain: min(centre(find_inst(name))[0] for name in chain["flops"]
                                  if distance(middle, name) <= radius))
for chain, group in zip(chosen, halves):
    group_middle = (sum(centre(f)[0] for f in group) / len(group), sum(centre(f)[1] for f in group) / len(group))
    position = min(range(len(chain["flops"]) - 1), key=lambda i: distance(group_middle, chain["flops"][i]))
    anchor = find_inst(chain["flops"][position])
    successor = find_inst(chain["flops"][position + 1]).findITerm("SI")
    previous = successor.getNet()
    remaining = list(group)
    ordered = []
    point = centre(anchor)
    while remaining:
        flop = min(remaining, key=lambda f: abs(centre(f)[0] - point[0]) + abs(centre(f)[1] - point[1]))
        remaining.remove(flop)
        ordered.append(flop)
        point = centre(flop)
    touched.add(previous.getName())
    for flop in ordered:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
    successor.disconnect()
    successor.connect(previous)
    chain["flops"][position + 1:position + 1] = [flop.getName().replace("\\", "") for flop in ordered]
lengths = [len(chain["flops"]) for chain in core]
spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
if spread > float(os.environ["SCAN_BALANCE_PCT"]):
    fail(f"core_clk chains differ by {spread:.1f}% after the ECO (lengths {lengths})")
with open(os.environ["ECO1_CHAINS_OUT"], "w") as report:
    report.write("# chain clock length, then the flip-flops from scan_in to scan_out (QN to SI, so data inverts at each)\n")
    for chain in chains:
        report.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}\n")
        for name in chain["flops"]:
            report.write(f"  {name}\n")

# wires
# Every net whose pins changed loses its wire, and the ECO's route in rounds routes it again.
for name in sorted(touched):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
tcl("global_route -end_incremental -congestion_report_file " + f"{reports}/5_eco_congestion.rpt")

with open(f"{reports}/5_eco_buffers.txt", "w") as listing:
    listing.write("# new cells of ECO 1: name master x y (um)\n")
    for inst in new_cells:
        x, y = inst.getLocation()
        listing.write(f"{inst.getName()} {inst.getMaster().getName()} {x / dbu:.3f} {y / dbu:.3f}\n")
with open(f"{reports}/eco1_insert.txt", "w") as summary:
    summary.write(f"cells added: {len(new_cells)} ({len(registers)} registers, {len(cone)} count cells,"
                  f" {len(rectify_cells)} response cells, {len(taps)} taps, 1 clock buffer {clock_master},"
                  f" 1 scan enable buffer {scan_buffer.getMaster().getName()})\n")
    summary.write(f"cells of release 1.0 moved: {len(moved)}\n")
    summary.write(f"nets rewired and to be routed again: {len(touched)}\n")
    summary.write(f"legalization shift of new cells: mean {sum(shifts) / len(shifts):.2f} um, largest {max(shifts):.2f} um\n")
    summary.write(f"taps: {len(taps)} register outputs of release 1.0 under {tap_slack:.0f} ps of setup slack\n")
    summary.write(f"clock buffer: {clock_master} at ({best[3][0] / dbu:.1f}, {best[3][1] / dbu:.1f}) um, arrival"
                  f" {best[4]:+.1f} ps from count_q at SS on the placement estimate, slew {best[5]:.1f} ps\n")
    summary.write(f"clock parent net: {parent.getName()}, count_q leaves: {' '.join(sorted(leaves))}\n")
    for chain, group in zip(chosen, halves):
        summary.write(f"scan: {len(group)} new flip-flops on chain {chain['index']}\n")
    summary.write(f"core_clk chain lengths: {min(lengths)} to {max(lengths)} ({spread:.1f}% apart)\n")
with open(f"{reports}/eco1_insert.txt") as summary:
    print(summary.read())
design.writeDb(f"{out}/5_eco_inserted.odb")
