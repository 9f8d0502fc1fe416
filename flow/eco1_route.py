"""ECO 1's detailed route on release 1.0's routed database.

The nets that the ECO made or rewired have no wires (flow/eco1_insert.py destroys those of the
rewired ones) and carry guides from the incremental global route of flow/eco1_repair.tcl; every
other net keeps the guides of release 1.0's global route.

With ECO1_ROUTE_ALL set, as the ECO stage runs it (flow/eco1.mk), every signal and clock wire
is destroyed first and the router routes the whole block again on the guides kept. Cells and
the clock tree's cells stay; only wires change. Two routes of the changed nets alone failed:
- run eco1-1 held release 1.0's wires as special ones, and the router took them as fixed
  shapes without their corner-spacing rule: 360 markers that later rounds did not clear;
- with release 1.0's wires kept as ordinary routed nets, the router's pin access, made with
  those wires in place, left pins of untouched nets without an access point, and its third
  pass stopped on one of them (DRT-1231 at u_averager.g_bank[1].u_bank.head_data_q[68]_reg/SI)
  after 45 minutes (run eco1-2).
The repair after the route (flow/flow.mk) runs it so too, for its buffers: there the router's
incremental pass stopped on DRT-1231 as well, at a scan enable pin of a net that the repair had
not touched (run eco1-2). Without ECO1_ROUTE_ALL only the nets without wires are routed, with
every other wire kept as an ordinary routed net. A database with no net to route is written
unchanged.

Run by make with FLOW_OUT (the folder with 5_eco_placed.odb), ROUTE_THREADS,
DETAILED_ROUTE_ITERATIONS and the routing layers; writes 5_eco.odb, or stops on a violation
or an unrouted net.
"""
import os
import sys
import time

import odb
import openroad

out = os.environ["FLOW_OUT"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{out}/5_eco_placed.odb")
block = design.getBlock()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} eco1_route_result") != "0":
        print(design.evalTclString("set eco1_route_result"))
        sys.exit(1)
    return design.evalTclString("set eco1_route_result")


def unrouted_nets():
    return [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None
            and net.getSigType() in ("SIGNAL", "CLOCK")
            and net.getITermCount() + net.getBTermCount() > 1]


tcl(f"set_thread_count {os.environ['ROUTE_THREADS']}")

if not unrouted_nets():
    tcl('utl::info FLW 84 "no net without wires: the database is written unchanged"')
    design.writeDb(f"{out}/5_eco.odb")
    sys.exit(0)
if os.environ.get("ECO1_ROUTE_ALL"):
    destroyed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK"):
            odb.dbWire.destroy(wire)
            destroyed += 1
    tcl(f'utl::info FLW 85 "every wire destroyed for a route of the whole block: {destroyed} nets"')

# The new cells have no pin access index, and the router's writer crashes at its end
# (dbITerm::setAccessPoint) on a catalog that mixes them with the routed cells' entries. The
# catalog is cleared, and the router finds pin access for every cell again.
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

to_route = unrouted_nets()
unguided = [name for name in to_route if not list(block.findNet(name).getGuides())]
if unguided:
    tcl(f'utl::error FLW 80 "{len(unguided)} nets to route have no guides: {" ".join(unguided[:20])}"')
tcl(f'utl::info FLW 81 "{len(to_route)} nets without wires, among '
    f'{sum(1 for net in block.getNets() if net.getWire() is not None and not net.isSpecial())} routed nets kept"')
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    f" -clock {os.environ['MIN_CLOCK_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
start = time.time()
tcl(f"detailed_route -output_drc {out}/reports/5_eco_drc.rpt -output_maze {out}/logs/5_eco_maze.log"
    f" -droute_end_iter {os.environ['DETAILED_ROUTE_ITERATIONS']} -or_seed 1 -verbose 1")
violations = int(tcl("detailed_route_num_drvs"))
left = unrouted_nets()
tcl(f'utl::info FLW 82 "ECO detailed route: {time.time() - start:.0f} s, {violations} violations,'
    f' {len(left)} signal nets without wires"')
if violations or left:
    tcl(f'utl::error FLW 83 "the ECO\'s detailed route left {violations} violations and {len(left)} signal nets'
        f' without wires {" ".join(left[:20])}"')
with open(f"{out}/reports/5_eco_routed_nets.txt", "w") as listing:
    listing.write("# nets that had no wires before the ECO's detailed route (flow/eco1_route.py)\n")
    listing.write("".join(name + "\n" for name in to_route))
design.writeDb(f"{out}/5_eco.odb")
