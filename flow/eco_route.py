"""One round of the ECO's detailed route: the nets without wires are routed with every other
wire held as routed. Run by flow/eco_rounds.py with ECO_ROUTE_ROUND, ECO_ROUTE_IN and
ECO_ROUTE_OUT (databases), ECO_ROUTE_RELEASE (nets to route again, one a line, from the markers
of the last round's rule check), and ECO_ROUTE_NETS and ECO_ROUTE_BOXES (written: the nets routed
in this round and the areas for the rule check)."""
import os
import sys
import time

import odb
import openroad

sys.path.insert(0, "flow")
from wire_shapes import wire_shapes

out = os.environ["FLOW_OUT"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["ECO_ROUTE_IN"])
block = design.getBlock()


# Runs a Tcl command and stops on its error, which evalTclString only returns as the result.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} eco_route_result") != "0":
        print(design.evalTclString("set eco_route_result"))
        sys.exit(1)
    return design.evalTclString("set eco_route_result")


tcl(f"set_thread_count {os.environ['ROUTE_THREADS']}")


def unrouted_nets():
    return [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None
            and net.getSigType() in ("SIGNAL", "CLOCK")
            and net.getITermCount() + net.getBTermCount() > 1]


# held wires
# The router reads every net that has a wire and checks each worker's whole region again, even
# in its incremental passes; on this block that took over 14 GB and had not ended its first
# pass after six minutes. It takes the shapes of a special net as fixed, so each routed net
# is made special while the new nets are routed, with its shapes copied into a special wire.
# The net's own wire is detached meanwhile and attached again afterwards, unchanged.
# A held wire over a new cell can short its pins, which the router cannot mend (seen on bank
# 2's read_data[237], on M2 over a slew buffer). Nets with a shape on M1 or M2,
# or a via from them, within ECO_CELL_CLEARANCE_UM of a new cell are therefore routed again.
with open(f"{out}/reports/5_eco_buffers.txt") as buffer_list:
    new_cells = [line.split()[0] for line in buffer_list if line.strip() and not line.startswith("#")]
clearance = int(float(os.environ["ECO_CELL_CLEARANCE_UM"]) * block.getDbUnitsPerMicron())
cell_areas = []
for name in new_cells:
    box = block.findInst(name).getBBox()
    cell_areas.append((box.xMin() - clearance, box.yMin() - clearance,
                       box.xMax() + clearance, box.yMax() + clearance))
pin_layers = {"M1", "M2"}


def near_new_cell(shapes):
    for via, layer, (x1, y1, x2, y2), point in shapes:
        name = via.getBottomLayer().getName() if via is not None else layer.getName()
        if name not in pin_layers:
            continue
        for area in cell_areas:
            if x1 <= area[2] and x2 >= area[0] and y1 <= area[3] and y2 >= area[1]:
                return True
    return False


def hold_routed_nets(release, beside_new_cells):
    """Makes every routed net special, with its shapes copied into a special wire, except those
    named in release and, with beside_new_cells, the nets near a new cell, whose wires are
    removed."""
    held = []
    released = []
    shape_count = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        shapes = wire_shapes(wire)
        if net.getName() in release or (beside_new_cells and near_new_cell(shapes)):
            odb.dbWire.destroy(wire)
            released.append(net.getName())
            continue
        special_wire = odb.dbSWire.create(net, "ROUTED")
        for via, layer, (x1, y1, x2, y2), (x, y) in shapes:
            if via is not None:
                odb.dbSBox.create(special_wire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(special_wire, layer, x1, y1, x2, y2, "NONE")
        shape_count += len(shapes)
        # The router stops on a special net that has guides.
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, wire, special_wire, guides))
    return held, released, shape_count


def release_held_nets(held):
    for net, wire, special_wire, guides in held:
        odb.dbSWire.destroy(special_wire)
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested, jumper, connected in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(connected)


# pin access
# The new cells have no pin access index, and the router's writer crashes at its end
# (dbITerm::setAccessPoint) on a catalog that mixes them with the routed cells' entries. The
# catalog is cleared, and the router finds pin access for every cell again.
def clear_pin_access():
    masters = {}
    slots = 0
    for inst in block.getInsts():
        masters[inst.getMaster().getName()] = inst.getMaster()
        slots = max(slots, inst.getPinAccessIdx() + 1)
        inst.setPinAccessIdx(-1)
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for slot in range(slots):
                    mpin.clearPinAccess(slot)
    for access_point in block.getAccessPoints():
        odb.dbAccessPoint.destroy(access_point)


# detailed route of the nets without wires, with every other routed net held
def route_round(number, release):
    if number == 1 and not unrouted_nets():
        return [], 0, 0
    held, released, shape_count = hold_routed_nets(release, number == 1)
    to_route = unrouted_nets()
    tcl(f'utl::info FLW 53 "round {number}: {len(to_route)} nets to route, {len(released)} of them released'
        f' (beside new cells or in a marker), {len(held)} nets held with {shape_count} shapes"')
    violations = 0
    seconds = 0
    if to_route:
        clear_pin_access()
        tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
            f" -clock {os.environ['MIN_CLOCK_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
        start = time.time()
        tcl(f"detailed_route -output_drc {out}/reports/5_eco_drc.rpt -output_maze {out}/logs/5_eco_maze.log"
            f" -droute_end_iter {os.environ['DETAILED_ROUTE_ITERATIONS']} -or_seed 1 -verbose 1")
        seconds = time.time() - start
        violations = int(tcl("detailed_route_num_drvs"))
    release_held_nets(held)
    return to_route, violations, seconds


# areas for the rule check
# The router takes a held wire as a fixed shape and does not apply every spacing rule to it:
# on clean-3 a rerouted net's M3 wire ended at a corner-spacing distance from a held net's
# wire, and the router counted no violation. flow/eco_rounds.py therefore runs the router's
# rule checker in a session of its own on each rerouted net's area, widened by a margin.
def net_box(name, margin):
    wire = block.findNet(name).getWire()
    shapes = [box for _, _, box, _ in wire_shapes(wire)]
    return (min(b[0] for b in shapes) - margin, min(b[1] for b in shapes) - margin,
            max(b[2] for b in shapes) + margin, max(b[3] for b in shapes) + margin)


number = int(os.environ["ECO_ROUTE_ROUND"])
release = set()
if os.environ.get("ECO_ROUTE_RELEASE"):
    with open(os.environ["ECO_ROUTE_RELEASE"]) as source:
        release = {line.strip() for line in source if line.strip()}
to_route, violations, route_seconds = route_round(number, release)
left = unrouted_nets()
tcl(f'utl::info FLW 51 "ECO detailed route, round {number}: {route_seconds:.0f} s, {violations} violations,'
    f' {len(left)} signal nets without wires"')
if violations or left:
    tcl(f'utl::error FLW 52 "the ECO\'s detailed route left {violations} violations and {len(left)} signal nets'
        f' without wires {" ".join(left)}"')
margin = int(float(os.environ["ECO_CHECK_MARGIN_UM"]) * block.getDbUnitsPerMicron())
with open(os.environ["ECO_ROUTE_NETS"], "w") as nets, open(os.environ["ECO_ROUTE_BOXES"], "w") as boxes:
    for name in to_route:
        nets.write(name + "\n")
        boxes.write(" ".join(str(v) for v in net_box(name, margin)) + "\n")
design.writeDb(os.environ["ECO_ROUTE_OUT"])
