"""ECO 3 on release 1.2's final database: PHASE_INIT for group 0 and the window's ready register.

Three changes, each of which gives registers the next state of the netlist synthesized from the
patched RTL (ECO3_SYNTH):
- The resampler's Booth digit registers take the cone that the patched netlist gives them: the
  coefficient table and the recoding of loop_phase[4:0], which is PHASE_INIT[22:18] while the
  window is idle and phase_q[22:18] otherwise. Release 1.2 holds the table's bits in 19
  registers that its synthesis had moved ahead of the table (computed from the phase's next
  state), which the patched netlist no longer has. They are removed, and so is the logic that
  only they and the old digit logic read. Their chains are joined again, and flip-flops of the
  longest chains move to the shortened one until the core_clk chains are within
  ECO3_SCAN_SPREAD_PCT of each other.
- The window's loads of phase_q[23] (loop_phase[5], the offset) move behind a select of
  PHASE_INIT[23] while the window is idle, and the phase accumulator keeps the register itself.
- The ready register's next state takes the new term of the window's beat rule
  (flow/eco3_rectify.sv, synthesized), which enters beside the old next state's last gate.
Every changed register's next state is then compared with the patched netlist's by simulation
signatures (flow/eco3_signature.py), and the stage stops on a difference. New cells go into free
sites near the cells that they connect to, and no cell of release 1.2 moves. Run by make
(flow/eco3.mk); writes 5_eco_inserted.odb and the ECO's reports, among them the removed cells.
Its functions for copying cells and for taps follow flow/eco1_insert.py, which stays as it is so
that release 1.1's stage input is unchanged.
"""

import os
import re
import sys

import odb
import openroad

sys.path.insert(0, "flow")
from eco1_netlist import OUTPUT_PINS, Netlist
from eco3_signature import BITS, MASK, Functions, Leaves

out = os.environ["FLOW_OUT"]
reports = f"{out}/reports"
os.makedirs(reports, exist_ok=True)
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["ECO3_BASE"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} eco3_result") != "0":
        print(design.evalTclString("set eco3_result"))
        sys.exit(1)
    return design.evalTclString("set eco3_result")


def fail(message):
    tcl(f'utl::error FLW 90 "{message}"')


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def find_inst(name):
    inst = block.findInst(db_name(name))
    if inst is None:
        fail(f"{name} is not in release 1.2's database")
    return inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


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
kept = [inst.getName() for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED"]
before = {inst.getName(): inst.getLocation() for inst in block.getInsts()}
tcl("global_route -start_incremental")

new_cells = []
resized = []
touched = set()


def new_net(name):
    """A new net; its name ends in _net, which no new cell's name does, since a net and a cell of
    one name stop the Verilog readers of the sign-off and the scan shift check."""
    name = name if name.endswith("_net") else f"{name}_net"
    if block.findNet(name) is not None or block.findInst(name) is not None:
        fail(f"a net or cell {name} exists already")
    return odb.dbNet.create(block, name)


def reconnect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


# registers
# The patched netlist's registers are release 1.2's, but for phase_q[23:18], which release 1.2's
# synthesis named after the front end's loop_phase, and the 19 table registers, which it lacks.
patched = Netlist(os.environ["ECO3_SYNTH"])
renamed = {f"u_back_end.u_timing.phase_q[{18 + bit}]_reg": f"loop_phase[{bit}]_reg" for bit in range(5)}
renamed["u_back_end.u_timing.phase_q[23]_reg"] = "u_front_end.u_window.offset_reg"
patched_flops = {name for name in patched.cells if patched.is_flop(name)}
database_flops = {plain(inst.getName()) for inst in block.getInsts() if is_flop(inst)}
missing = sorted(patched_flops - database_flops - set(renamed))
if missing:
    fail(f"{len(missing)} registers of the patched netlist are not in release 1.2: {' '.join(missing[:10])}")
for new, old in renamed.items():
    if new not in patched_flops or old not in database_flops or old in patched_flops:
        fail(f"the patched netlist's {new} is not release 1.2's {old}")
table_pattern = re.compile(r"u_front_end\.u_resampler\.g_recode\[\d\]\.u_recoder\.g_digit\[\d\]\.(high|middle)_reg")
table_registers = sorted(database_flops - patched_flops - set(renamed.values()))
if len(table_registers) != 19 or not all(table_pattern.fullmatch(name) for name in table_registers):
    fail(f"release 1.2 has {len(table_registers)} registers that the patched netlist lacks, not the 19 table"
         f" registers: {' '.join(table_registers[:10])}")

# setup slack at register outputs and D inputs of release 1.2, before any new load is added
tap_slack = float(os.environ["ECO3_TAP_SLACK_PS"])
tap_master = db.findMaster(os.environ["ECO3_TAP_BUFFER"])
slacks = {}
taps = {}
tap_sites = {}
no_tap = set()
pinned = set()


def record_slack(inst, pin):
    net = inst.findITerm(pin).getNet()
    slack = float(tcl(f"get_property [get_pins {{{inst.getName()}/{pin}}}] slack_max"))
    slacks[net.getName()] = min(slack, slacks.get(net.getName(), slack))


def tap(net):
    """One buffer beside a closely timed net of release 1.2 for all of its new loads."""
    if net.getName() in taps:
        return taps[net.getName()]
    if net.getName() in no_tap or net.getName() not in slacks or slacks[net.getName()] >= tap_slack:
        return net
    buffer = odb.dbInst.create(block, tap_master, f"eco3_tap_{len(taps)}")
    tap_sites[buffer.getName()] = net.getName()
    buffer.findITerm("A").connect(net)
    output = new_net(f"eco3_tap_{len(taps)}_net")
    buffer.findITerm("Y").connect(output)
    new_cells.append(buffer)
    taps[net.getName()] = output
    touched.add(net.getName())
    return output


def cone(netlist, roots):
    """Cells behind the D pins of roots in a synthesized netlist, buffers left out, tie cells
    kept, and the registers where the cone starts."""
    cells, starts, seen = set(), set(), set()
    pending = [netlist.cells[root][1]["D"] for root in roots]
    while pending:
        net = netlist.through_buffers(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            fail(f"net {net} of the patched cone has no driver")
        name, pin = netlist.driver[net]
        if netlist.is_flop(name):
            starts.add((name, pin))
            continue
        cells.add(name)
        pending += [net for pin, net in netlist.cells[name][1].items() if pin not in OUTPUT_PINS]
    return cells, starts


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


def register_output(netlist, net):
    if net in netlist.driver:
        source, pin = netlist.driver[net]
        if netlist.is_flop(source):
            return find_inst(renamed.get(source, source)).findITerm(pin).getNet()
    if netlist.ports.get(net) == "input":
        fail(f"a patched cone reaches input port {net}")
    return None


# Booth digits
digit_registers = sorted(name for name in patched_flops if name.startswith("u_front_end.u_resampler.")
                         and ".g_booth." in name)
digit_cone, digit_starts = cone(patched, digit_registers)
for start, pin in sorted(digit_starts):
    record_slack(find_inst(renamed.get(start, start)), pin)
old_digit_nets = []
for name in digit_registers:
    old_digit_nets.append(find_inst(name).findITerm("D").getNet())
digit_net_of = copy_cells(patched, digit_cone, "eco3_digit_", lambda net: register_output(patched, net))
for name in digit_registers:
    reconnect(find_inst(name).findITerm("D"), digit_net_of(patched.cells[name][1]["D"]))
tcl(f'utl::info FLW 91 "Booth digits: {len(digit_registers)} registers take {len(digit_cone)} cells from'
    f' {len(digit_starts)} register outputs"')

# offset
# The loads of the register's QN net and of the buffers and inverters under it are sorted by
# the registers that they reach: the window's sample registers (samples_p1) alone, or none of
# them. A load that reaches both stops the stage.
offset_register = find_inst(renamed["u_back_end.u_timing.phase_q[23]_reg"])
offset_net = offset_register.findITerm("QN").getNet()
reach_memo = {}


def reach(net):
    """Whether a net reaches the sample registers, any other register, or a scan input. Scan
    inputs stay on the register's own net, so that the chain through it shifts as before."""
    if net.getName() in reach_memo:
        return reach_memo[net.getName()]
    reach_memo[net.getName()] = (False, False, False)
    samples = others = scan = False
    for iterm in loads_of(net):
        inst = iterm.getInst()
        if is_flop(inst):
            if iterm.getMTerm().getName() in ("SI", "SE"):
                scan = True
            elif plain(inst.getName()).startswith("u_front_end.samples_p1["):
                samples = True
            else:
                others = True
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                s, o, c = reach(output.getNet())
                samples, others, scan = samples or s, others or o, scan or c
    if net.getBTerms():
        others = True
    reach_memo[net.getName()] = (samples, others, scan)
    return samples, others, scan


window_loads, phase_loads = [], []


def sort_loads(net, inverted):
    for iterm in loads_of(net):
        inst = iterm.getInst()
        output = next((o for o in inst.getITerms() if o.isOutputSignal()), None)
        if is_flop(inst) or output is None or output.getNet() is None:
            phase_loads.append((iterm, inverted, net))
            continue
        samples, others, scan = reach(output.getNet())
        master = inst.getMaster().getName()
        if samples and (others or scan) and master.startswith(("BUF", "INV", "HB")):
            sort_loads(output.getNet(), inverted ^ master.startswith("INV"))
        elif samples and (others or scan):
            fail(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} on phase_q[23] reaches the window's samples"
                 f" and other registers")
        elif samples:
            window_loads.append((iterm, inverted, net))
        else:
            phase_loads.append((iterm, inverted, net))


sort_loads(offset_net, False)
if not window_loads or not phase_loads:
    fail(f"phase_q[23] has {len(window_loads)} window loads and {len(phase_loads)} accumulator loads")

# Release 1.2's tree under the QN net keeps the window's loads and is driven by the select; the
# register's QN takes a net of its own with the accumulator's loads, and one inverter serves
# those that sat behind an odd number of inverters.
record_slack(offset_register, "QN")
phase_net = new_net("eco3_phase_23_n")
reconnect(offset_register.findITerm("QN"), phase_net)
no_tap.add(phase_net.getName())
inverter = None
sweep = []
for iterm, inverted, net in phase_loads:
    if net.getName() != offset_net.getName():
        sweep.append(driver_of(net).getInst().getName())
    if inverted and inverter is None:
        inverter = odb.dbInst.create(block, db.findMaster(os.environ["ECO3_INVERTER"]), "eco3_phase_23_inverter")
        inverter.findITerm("A").connect(phase_net)
        inverter.findITerm("Y").connect(new_net("eco3_phase_23"))
        new_cells.append(inverter)
    reconnect(iterm, inverter.findITerm("Y").getNet() if inverted else phase_net)
no_tap.add(offset_net.getName())
tcl(f'utl::info FLW 92 "offset: {len(window_loads)} window loads stay behind the select,'
    f' {len(phase_loads)} accumulator loads move to phase_q[23]"')

# ready and select
# The ready term comes from the synthesized rectify module (flow/eco3_rectify.sv, which derives
# it); the select is built below. The term's loop carry inputs are nets of release 1.2 found by
# simulation signatures (flow/eco3_signature.py): with every register output and port set to the
# same random words in release 1.2's database and in the patched netlist, the pointer's next
# state in each simulated state with a group stepping shows which candidate the carry chose, and
# the earliest net that equals "carry +1" (or "carry -1") in all of those states serves. The
# changed registers' next states are then compared, in the same simulation, with the patched
# netlist's.
functions = Functions(tcl("liberty_files SS").split())
leaves = Leaves()
patched_words = {}
database_words = {}


def patched_word(net):
    if net in patched_words:
        return patched_words[net]
    if net not in patched.driver:
        if patched.ports.get(net) != "input":
            fail(f"net {net} of the patched netlist has no driver")
        word = leaves.word(f"port:{net}")
    else:
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if patched.is_flop(name):
            word = leaves.word(f"{renamed.get(name, name)}/{pin}")
        else:
            word = functions.output(master, pin)({p: patched_word(n) for p, n in pins.items() if p not in OUTPUT_PINS})
    patched_words[net] = word
    return word


def database_word(net):
    if net.getName() in database_words:
        return database_words[net.getName()][0]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if ports:
        word = leaves.word(f"port:{ports[0].getName()}")
    else:
        driver = driver_of(net)
        if driver is None:
            fail(f"net {net.getName()} in the window's logic has no driver")
        inst = driver.getInst()
        if is_flop(inst):
            # the clone holds what record_idle_reg holds
            name = {"eco3_record_idle_clone": "record_idle_reg"}.get(plain(inst.getName()), plain(inst.getName()))
            word = leaves.word(f"{name}/{driver.getMTerm().getName()}")
        else:
            word = functions.output(inst.getMaster().getName(), driver.getMTerm().getName())(
                {iterm.getMTerm().getName(): database_word(iterm.getNet()) for iterm in inst.getITerms()
                 if iterm.isInputSignal() and iterm.getNet() is not None})
    database_words[net.getName()] = (word, net)
    return word


def value(name):
    """A register's output (Q, the inverse of its QN) as a word."""
    return leaves.word(f"{name}/QN") ^ MASK


def bits(word):
    return [(word >> index) & 1 for index in range(BITS)]


window = "u_front_end.u_window."
pointer_registers = {1: window + "candidate[1]_reg", 2: window + "candidate[2]_reg", 3: window + "candidate[3]_reg",
                     4: window + "pointer_q[4]_reg", 5: window + "pointer_q[5]_reg"}
for name in list(pointer_registers.values()) + ["s_axis_tready_reg"]:
    database_word(find_inst(name).findITerm("D").getNet())
record_step = value(window + "window_ready_reg") & value("out_room_reg") & (value(window + "draining_q_reg") ^ MASK)
shift = value("s_axis_tready_reg") & value(window + "new_valid_q_reg") & (value(window + "last_mid_q_reg") ^ MASK)
pointer_bits = {bit: bits(value(name)) for bit, name in pointer_registers.items()}
next_bits = {bit: bits(database_word(find_inst(name).findITerm("D").getNet())) for bit, name in pointer_registers.items()}
# The carry decides the ready term only where a group steps and out_room_d is 1; out_room_d is 0
# at reset, where the pointer takes START.
relevant = record_step & database_word(find_inst("out_room_reg").findITerm("D").getNet())
step_bits, shift_bits = bits(relevant), bits(shift)
up = down = 0
for index in range(BITS):
    if not step_bits[index]:
        continue
    pointer = 1 + sum(pointer_bits[bit][index] << bit for bit in range(1, 6))
    following = 1 + sum(next_bits[bit][index] << bit for bit in range(1, 6))
    shifted = (pointer - 16 * shift_bits[index]) % 64
    chosen = [c for c in range(3) if (shifted + 14 + 2 * c) % 64 == following]
    if len(chosen) != 1:
        fail(f"release 1.2's pointer next state {following} in a simulated state with pointer {pointer} and shift"
             f" {shift_bits[index]} is no stepping candidate")
    up |= (chosen[0] == 2) << index
    down |= (chosen[0] == 0) << index


def carry_net(target, label, wanted):
    """The earliest net of release 1.2 that is the carry word target (wanted 0) or its inverse
    (wanted 1) wherever it matters; a net of the other polarity gets an inverter."""
    found = [(net, 0) for word, net in database_words.values() if not (word ^ target) & relevant]
    found += [(net, 1) for word, net in database_words.values() if not (word ^ target ^ MASK) & relevant]
    if not found:
        fail(f"no net of release 1.2's window logic is the loop carry {label} wherever a group steps and out_room_d is 1")

    def arrival(entry):
        """The later of the rise and fall arrivals at the net's driver, plus an inverter's delay
        for a net of the other polarity; the earliest net serves."""
        pin = f"{driver_of(entry[0]).getInst().getName()}/{driver_of(entry[0]).getMTerm().getName()}"
        return max(float(tcl(f"get_property [get_pins {{{pin}}}] arrival_max_{edge}")) for edge in ("rise", "fall")) \
            + 20.0 * (entry[1] != wanted)

    net, inverted = min(found, key=arrival)
    tcl(f'utl::info FLW 97 "loop carry {label}: net {net.getName()}{" inverted" if inverted else ""}, arriving at'
        f' {arrival((net, inverted)):.1f} ps, the earliest of {len(found)}"')
    touched.add(net.getName())
    if inverted != wanted:
        inverter_cell = odb.dbInst.create(block, db.findMaster(os.environ["ECO3_INVERTER"]), f"eco3_carry_{label}_inverter")
        inverter_cell.findITerm("A").connect(net)
        inverter_cell.findITerm("Y").connect(new_net(f"eco3_carry_{label}"))
        new_cells.append(inverter_cell)
        tap_sites[inverter_cell.getName()] = net.getName()
        return inverter_cell.findITerm("Y").getNet()
    # a tap beside the driver, whatever the net's slack, so that the carry's own paths see one
    # short wire and one small pin more (without it the ready cells' two pins and their wire made
    # the window_ready path of release 1.2 80 ps slower on placement estimates, run eco3-2)
    slacks[net.getName()] = 0.0
    return tap(net)


rectify = Netlist(os.environ["ECO3_RECTIFY"])
carry_up = carry_net(up, "up", 0)
carry_down_n = carry_net(down, "down", 1)
inputs = {}
for port, register in {"last_mid_d": window + "last_mid_q_reg", "draining_d": window + "draining_q_reg",
                       "out_room_d": "out_room_reg"}.items():
    # A next state that the ready term reads gets a tap whatever its slack, so that the register's
    # own path sees one small load.
    inputs[port] = find_inst(register).findITerm("D").getNet()
    slacks[inputs[port].getName()] = 0.0
out_room_d = tap(inputs.pop("out_room_d"))
for port, register in {"ready_n": "s_axis_tready_reg", "new_valid_n": window + "new_valid_q_reg",
                       "last_mid_n": window + "last_mid_q_reg", "window_ready_n": window + "window_ready_reg",
                       "out_room_n": "out_room_reg", "draining_n": window + "draining_q_reg"}.items():
    record_slack(find_inst(register), "QN")
    inputs[port] = find_inst(register).findITerm("QN").getNet()
for bit, register in pointer_registers.items():
    record_slack(find_inst(register), "QN")
    inputs[f"pointer_n[{bit}]"] = find_inst(register).findITerm("QN").getNet()
# select
# The window's offset is loop_phase[5]: PHASE_INIT[23] (settings bit 47) while record_idle is
# high, phase_q[23] otherwise (EJA specification, section Timing detector and loop), in the QN
# polarity of release 1.2's tree: offset_n = record_idle ? phase_init_23_n : phase_23_n. The
# window's offset path has little setup slack, so the select is one AO22 with phase_q[23] on
# its fast side, and its control comes from a clone of record_idle_reg beside it, since the
# register's own QN drives eleven loads across the block.
idle_register = find_inst("record_idle_reg")
record_slack(idle_register, "D")
idle_clone = odb.dbInst.create(block, idle_register.getMaster(), "eco3_record_idle_clone")
idle_clone.setLocation(*offset_register.getLocation())  # where the chain balance below reads it
for pin in ("CLK", "SE"):
    idle_clone.findITerm(pin).connect(idle_register.findITerm(pin).getNet())
    touched.add(idle_register.findITerm(pin).getNet().getName())
idle_clone.findITerm("D").connect(tap(idle_register.findITerm("D").getNet()))
touched.add(idle_register.findITerm("D").getNet().getName())
idle_clone.findITerm("QN").connect(new_net("eco3_record_idle_n"))
new_cells.append(idle_clone)
# The select's slow input, the shadow's PHASE_INIT[23] beside the offset register, now starts the
# offset's path too; the shadow register takes the offset register's flavour (run eco3-2: an RVT
# shadow register left the path 19 ps short on release 1.2's extracted wires). Its place, name
# and pins stay.
shadow_register = find_inst("settings[47]_reg")
record_slack(shadow_register, "QN")
shadow_master = shadow_register.getMaster().getName()
if shadow_master != offset_register.getMaster().getName():
    if shadow_register.getMaster().getWidth() != offset_register.getMaster().getWidth():
        fail(f"settings[47]_reg ({shadow_master}) and the offset register differ in width")
    shadow_register.swapMaster(offset_register.getMaster())
    resized.append((plain(shadow_register.getName()), shadow_master, offset_register.getMaster().getName()))
idle_inverter = odb.dbInst.create(block, db.findMaster(os.environ["ECO3_INVERTER"]), "eco3_select_inverter")
idle_inverter.findITerm("A").connect(idle_clone.findITerm("QN").getNet())
idle_inverter.findITerm("Y").connect(new_net("eco3_record_idle"))
new_cells.append(idle_inverter)
if driver_of(offset_net) is not None:
    fail(f"phase_q[23]'s old net is still driven by {plain(driver_of(offset_net).getInst().getName())}")
offset_select = odb.dbInst.create(block, db.findMaster(os.environ["ECO3_SELECT"]), "eco3_select")
for pin, net in {"A1": phase_net, "A2": idle_clone.findITerm("QN").getNet(),
                 "B1": tap(find_inst("settings[47]_reg").findITerm("QN").getNet()),
                 "B2": idle_inverter.findITerm("Y").getNet(), "Y": offset_net}.items():
    offset_select.findITerm(pin).connect(net)
    touched.add(net.getName())
new_cells.append(offset_select)
ready_register = find_inst("s_axis_tready_reg")
ready_pin = ready_register.findITerm("D")
old_ready = ready_pin.getNet()
no_tap.add(old_ready.getName())
for port, direction in rectify.ports.items():
    if (port in inputs) != (direction == "input") or (direction == "output" and not port.startswith("step[")):
        fail(f"rectify port {port} ({direction}) has no place in the database")
rectify_cells = {name for name in rectify.cells if not rectify.is_buffer(name)}
rectify_net_of = copy_cells(rectify, rectify_cells, "eco3_ready_", lambda net: inputs.get(net))
# Release 1.2's next state of the ready register has no setup slack to give, so the term
# (out_room_d & ready_enable) does not follow its last gate (an OA21, (A1 | A2) & B) but enters
# beside it. With L the gate's latest input, whose function is positive in it, the new next
# state is
#   L & (G1 | term) | (G0 | term)
# with G1 and G0 the gate's function at L = 1 and L = 0: one AO21 from L, as the old gate was,
# and one gate more from out_room_d, which follows m_axis_tready.
last_gate = driver_of(old_ready).getInst()
last_gate_place = centre(last_gate)
if not last_gate.getMaster().getName().startswith("OA21x"):
    fail(f"the ready register's next state comes from {last_gate.getMaster().getName()}, not an OA21")
gate_nets = {pin: last_gate.findITerm(pin).getNet() for pin in ("A1", "A2", "B")}
gate_arrivals = {pin: max(float(tcl(f"get_property [get_pins {{{last_gate.getName()}/{pin}}}] arrival_max_{edge}"))
                          for edge in ("rise", "fall")) for pin in gate_nets}
late = max(gate_arrivals, key=gate_arrivals.get)


def ready_cell(kind, name, pins):
    inst = odb.dbInst.create(block, db.findMaster(os.environ[kind]), f"eco3_ready_{name}")
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())
    new_cells.append(inst)
    return inst


# The carry selects among the rectify module's early terms in two gates:
#   ready_enable = step[3] | (carry +1 ? step[2] : (carry -1 ? step[0] : step[1]))
steps = {c: rectify_net_of(f"step[{c}]") for c in range(4)}
carry_down = ready_cell("ECO3_INVERTER", "carry_down", {"A": carry_down_n, "Y": new_net("eco3_ready_carry_down")})
carry_up_n = ready_cell("ECO3_INVERTER", "carry_up_n", {"A": carry_up, "Y": new_net("eco3_ready_carry_up_n")})
ready_down = ready_cell("ECO3_READY_AO22", "down", {"A1": carry_down.findITerm("Y").getNet(), "A2": steps[0],
                                                     "B1": carry_down_n, "B2": steps[1],
                                                     "Y": new_net("eco3_ready_down")})
enable = ready_cell("ECO3_READY_AO221", "enable", {"A1": carry_up, "A2": steps[2],
                                                    "B1": carry_up_n.findITerm("Y").getNet(),
                                                    "B2": ready_down.findITerm("Y").getNet(), "C": steps[3],
                                                    "Y": new_net("eco3_ready_enable")}).findITerm("Y").getNet()


if late == "B":
    # G1 | term = A1 | A2 | term, G0 | term = term
    high = ready_cell("ECO3_READY_AO211", "high", {"A1": out_room_d, "A2": enable, "B": gate_nets["A1"],
                                                    "C": gate_nets["A2"], "Y": new_net("eco3_ready_high")})
    low = ready_cell("ECO3_READY_AND2", "low", {"A": out_room_d, "B": enable, "Y": new_net("eco3_ready_low")})
else:
    # G1 | term = B | term, G0 | term = (other & B) | term
    other = "A2" if late == "A1" else "A1"
    high = ready_cell("ECO3_READY_AO21", "high", {"A1": out_room_d, "A2": enable, "B": gate_nets["B"],
                                                   "Y": new_net("eco3_ready_high")})
    low = ready_cell("ECO3_READY_AO22", "low", {"A1": gate_nets[other], "A2": gate_nets["B"], "B1": out_room_d,
                                                 "B2": enable, "Y": new_net("eco3_ready_low")})
ready_gate = ready_cell("ECO3_READY_GATE", "gate", {"A1": gate_nets[late], "A2": high.findITerm("Y").getNet(),
                                                     "B": low.findITerm("Y").getNet(),
                                                     "Y": new_net("eco3_ready_next")})
reconnect(ready_pin, ready_gate.findITerm("Y").getNet())
sweep.append(last_gate.getName())
tcl(f'utl::info FLW 98 "ready: the term enters beside {plain(last_gate.getName())} ({last_gate.getMaster().getName()}),'
    f' whose latest input {late} arrives at {gate_arrivals[late]:.1f} ps"')
# Every register whose next state the ECO changes, the window's sample registers, the Booth
# digit registers and the ready register, now has the patched netlist's next state in the same
# simulation, and the ready register's differs from release 1.2's.
old_ready_word = database_word(old_ready)
database_words.clear()
checked = [name for name in patched_flops if name.startswith("u_front_end.samples_p1[")] + digit_registers
checked.append("s_axis_tready_reg")
differing = [name for name in checked if database_word(find_inst(name).findITerm("D").getNet())
             != patched_word(patched.cells[name][1]["D"])]
if differing:
    fail(f"{len(differing)} registers' next states differ from the patched netlist's in simulation:"
         f" {' '.join(differing[:10])}")
if database_word(ready_pin.getNet()) == old_ready_word:
    fail("the ready register's next state is release 1.2's")
tcl(f'utl::info FLW 93 "ready: {len(rectify_cells)} cells; {len(checked)} registers\' next states equal the'
    f' patched netlist\'s over {BITS} simulated states"')

# removal
# The 19 table registers leave their chains, and then every cell whose outputs no longer have a
# load, from the cells behind them and behind the digit registers' old D inputs, goes as well.
chains = []
with open(os.environ["ECO3_CHAINS_IN"]) as source:
    for line in source:
        if line.startswith("chain "):
            _, index, clock, length = line.split()
            chains.append({"index": int(index), "clock": clock, "flops": [], "gaps": []})
        elif line.startswith("  "):
            chains[-1]["flops"].append(line.strip())
removed = []
clock_nets = set()


def chain_pin(net, successor):
    """The load of net through which the chain reaches successor's SI: that pin itself, or the
    input of the buffers (hold buffers of the shift paths) in front of it."""
    for iterm in loads_of(net):
        if iterm.getInst() == successor.getInst() and iterm.getMTerm().getName() == "SI":
            return iterm
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "HB")):
            output = next(o for o in inst.getITerms() if o.isOutputSignal())
            if output.getNet() is not None and chain_pin(output.getNet(), successor) is not None:
                return iterm
    return None


def unlink(chain, position):
    """Takes the flip-flop at position out of its chain: the pin through which its QN reaches
    its successor's SI moves to its own SI net."""
    name = chain["flops"][position]
    flop = find_inst(name)
    source = flop.findITerm("SI").getNet()
    output = flop.findITerm("QN").getNet()
    if position + 1 < len(chain["flops"]):
        successor = find_inst(chain["flops"][position + 1]).findITerm("SI")
        pin = chain_pin(output, successor)
        if pin is None:
            fail(f"{chain['flops'][position + 1]}'s SI is not reached from {name}'s QN")
        reconnect(pin, source)
    else:
        fail(f"{name} ends chain {chain['index']}")
    del chain["flops"][position]
    return flop, source


def link(chain, position, flop):
    """Puts flop into chain before position."""
    if position == 0 or position >= len(chain["flops"]):
        fail(f"no link at the ends of chain {chain['index']}")
    successor = find_inst(chain["flops"][position]).findITerm("SI")
    previous = successor.getNet()
    reconnect(flop.findITerm("SI"), previous)
    reconnect(successor, flop.findITerm("QN").getNet())
    chain["flops"].insert(position, plain(flop.getName()))


# The clone joins the core_clk chain that passes nearest to the select, after that chain's
# flip-flop nearest to it.
select_point = centre(offset_register)
idle_chain, idle_position = min(((chain, i) for chain in chains if chain["clock"] == "core_clk"
                                 for i in range(len(chain["flops"]) - 1)),
                                key=lambda entry: abs(centre(find_inst(entry[0]["flops"][entry[1]]))[0] - select_point[0])
                                + abs(centre(find_inst(entry[0]["flops"][entry[1]]))[1] - select_point[1]))
link(idle_chain, idle_position + 1, idle_clone)
for name in table_registers:
    chain = next((c for c in chains if name in c["flops"]), None)
    if chain is None:
        fail(f"{name} is on no chain")
    position = chain["flops"].index(name)
    flop, source = unlink(chain, position)
    chain["gaps"].append((position, centre(flop)))
    for iterm in flop.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched.add(net.getName())
            driver = driver_of(net)
            if driver is not None and driver.getInst() != flop:
                sweep.append(driver.getInst().getName())
        if net is not None and iterm.isOutputSignal():
            sweep += [load.getInst().getName() for load in loads_of(net) if load.getInst() != flop]
    clock_nets.add(flop.findITerm("CLK").getNet().getName())
    removed.append((plain(flop.getName()), flop.getMaster().getName()))
    odb.dbInst.destroy(flop)


# A branch of the clock tree that no longer reaches a register, a clock gate with sinks or a
# macro (only the tree's dummy loads, clkload*, are left on it) goes too, up to the net where
# the tree still has live sinks: its buffers, its dummy loads and its clock gate, whose enable
# logic then joins the sweep below.
def clock_live(net):
    for iterm in loads_of(net):
        inst = iterm.getInst()
        if is_flop(inst) or inst.getMaster().isBlock():
            return True
        outputs = [o for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
        if any(clock_live(o.getNet()) for o in outputs):
            return True
    return bool(net.getBTerms())


def remove_cell(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched.add(net.getName())
    removed.append((plain(inst.getName()), inst.getMaster().getName()))
    odb.dbInst.destroy(inst)


def remove_branch(net):
    """Removes every cell below a clock net that reaches no live sink."""
    for iterm in loads_of(net):
        inst = iterm.getInst()
        for output in [o for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]:
            remove_branch(output.getNet())
        remove_cell(inst)


pending_clocks = sorted(clock_nets)
while pending_clocks:
    net = block.findNet(pending_clocks.pop())
    if net is None or clock_live(net):
        continue
    driver = driver_of(net)
    if driver is None and not loads_of(net):
        continue  # emptied with a branch above it
    if driver is None:
        fail(f"clock net {net.getName()} of a removed register has no driver")
    gate = driver.getInst()
    remove_branch(net)
    inputs_of_gate = [iterm for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    clock_in = [iterm.getNet().getName() for iterm in inputs_of_gate if iterm.getMTerm().getName() in ("A", "CLK")]
    others = [driver_of(iterm.getNet()) for iterm in inputs_of_gate if iterm.getMTerm().getName() not in ("A", "CLK")]
    tcl(f'utl::info FLW 99 "clock branch {net.getName()} reaches no register: {plain(gate.getName())} and the cells'
        f' under it go"')
    remove_cell(gate)
    pending_clocks += clock_in
    sweep += [other.getInst().getName() for other in others if other is not None]
for net in old_digit_nets:
    driver = driver_of(net)
    if driver is not None:
        sweep.append(driver.getInst().getName())
protected = {inst.getName() for inst in new_cells}
while sweep:
    name = sweep.pop()
    inst = block.findInst(name)
    if name in protected or inst is None or is_flop(inst):
        continue
    outputs_loaded = any(iterm.isOutputSignal() and iterm.getNet() is not None
                         and (loads_of(iterm.getNet()) or iterm.getNet().getBTerms())
                         for iterm in inst.getITerms())
    if outputs_loaded:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        touched.add(net.getName())
        if iterm.isInputSignal():
            driver = driver_of(net)
            if driver is not None:
                sweep.append(driver.getInst().getName())
    removed.append((plain(inst.getName()), inst.getMaster().getName()))
    odb.dbInst.destroy(inst)
for name in list(touched):
    net = block.findNet(name)
    if net is not None and not net.isSpecial() and not list(net.getITerms()) and not list(net.getBTerms()):
        touched.discard(name)
        odb.dbNet.destroy(net)
undriven = [net.getName() for net in block.getNets() if not net.isSpecial() and loads_of(net)
            and driver_of(net) is None and not net.getBTerms()]
if undriven:
    fail(f"{len(undriven)} nets lost their driver: {' '.join(undriven[:10])}")
tcl(f'utl::info FLW 94 "removed: {len(table_registers)} table registers and'
    f' {len(removed) - len(table_registers)} cells that only they and the old digit logic read"')

# chain balance
# A flip-flop moves into the shortest core_clk chain from a chain at least two longer, until
# the chains are within ECO3_SCAN_SPREAD_PCT. Of every such flip-flop and every place in the
# shortest chain, the move that adds the least scan wire is taken (Manhattan distance between
# cell centres, the hops it makes less the hops it breaks), and no new hop may be longer than
# ECO3_SCAN_HOP_UM.
spread_limit = float(os.environ["ECO3_SCAN_SPREAD_PCT"])
hop_limit = float(os.environ["ECO3_SCAN_HOP_UM"]) * dbu
core = [chain for chain in chains if chain["clock"] == "core_clk"]
moved_flops = []
places = {}


def place_of(name):
    if name not in places:
        places[name] = centre(find_inst(name))
    return places[name]


def hop(a, b):
    (ax, ay), (bx, by) = place_of(a), place_of(b)
    return abs(ax - bx) + abs(ay - by)


def spread():
    lengths = [len(chain["flops"]) for chain in core]
    return 100.0 * (max(lengths) - min(lengths)) / max(lengths)


new_hops = []
while spread() > spread_limit:
    short = min(core, key=lambda chain: (len(chain["flops"]), chain["index"]))
    target = short["flops"]
    best = None
    for donor in core:
        if donor is short or len(donor["flops"]) < len(target) + 2:
            continue
        flops = donor["flops"]
        for i in range(1, len(flops) - 1):
            name = flops[i]
            if name.startswith("eco3_"):
                continue
            saving = hop(flops[i - 1], name) + hop(name, flops[i + 1]) - hop(flops[i - 1], flops[i + 1])
            for position in range(1, len(target)):
                added = hop(target[position - 1], name) + hop(name, target[position])
                cost = added - hop(target[position - 1], target[position]) - saving
                if best is None or cost < best[0]:
                    best = (cost, donor, i, position)
    if best is None:
        fail(f"no chain can give chain {short['index']} a flip-flop")
    cost, donor, i, position = best
    name = donor["flops"][i]
    bridged = (donor["flops"][i - 1], donor["flops"][i + 1])
    flop, source = unlink(donor, i)
    link(short, position, flop)
    hops = [bridged, (target[position - 1], name), (name, target[position + 1])]
    longest = max(hop(a, b) for a, b in hops)
    if longest > hop_limit:
        fail(f"moving {name} to chain {short['index']} makes a scan hop of {longest / dbu:.1f} um")
    new_hops += hops
    moved_flops.append((name, donor["index"], short["index"], cost / dbu))
lengths = [len(chain["flops"]) for chain in core]
if spread() > float(os.environ["SCAN_BALANCE_PCT"]):
    fail(f"core_clk chains differ by {spread():.1f}% (lengths {lengths})")
with open(os.environ["ECO3_CHAINS_OUT"], "w") as report:
    report.write("# chain clock length, then the flip-flops from scan_in to scan_out (QN to SI, so data inverts at each)\n")
    for chain in chains:
        report.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}\n")
        for name in chain["flops"]:
            report.write(f"  {name}\n")

# placement
# Each new cell starts at the mean of the pins that it connects to, found by repeated averaging,
# and the legalizer then moves only the new cells, the cells of release 1.2 being locked.
new_names = {inst.getName() for inst in new_cells}


def fixed_points(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        others = [other.getInst() for other in net.getITerms() if other.getInst().getName() not in new_names
                  and other.isOutputSignal() != iterm.isOutputSignal()]
        points += [centre(other) for other in others]
    return points


anchors = {inst.getName(): fixed_points(inst) for inst in new_cells}
# The select sits beside the register whose loads it takes over.
anchors[offset_select.getName()] = [centre(offset_register)]
anchors[idle_clone.getName()] = [centre(offset_register)]
pinned.update({offset_select.getName(), idle_clone.getName()})
# A tap sits beside the driver of the net that it taps, which then sees one short wire more, and
# the new last gate of the ready register where release 1.2's was.
for name, tapped in tap_sites.items():
    source = driver_of(block.findNet(tapped))
    if source is not None:
        anchors[name] = [centre(source.getInst())]
        pinned.add(name)
anchors[ready_gate.getName()] = [last_gate_place]
pinned.add(ready_gate.getName())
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
            if net is None or net.isSpecial():
                continue
            points += [location[other.getInst().getName()] for other in net.getITerms()
                       if other.getInst().getName() in new_names and other.getInst() != inst
                       and other.getInst().getName() in location]
        if points:
            location[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
unplaced = [inst.getName() for inst in new_cells if inst.getName() not in location]
if unplaced:
    fail(f"new cells without a connection to place them by: {' '.join(unplaced[:10])}")
for inst in new_cells:
    x, y = location[inst.getName()]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")
kept = [block.findInst(name) for name in kept if block.findInst(name) is not None]
for inst in kept:
    inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in kept:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")
moved = [name for name, point in before.items()
         if block.findInst(name) is not None and block.findInst(name).getLocation() != point]
if moved:
    fail(f"{len(moved)} cells of release 1.2 moved, {' '.join(moved[:10])}")
shifts = []
for inst in new_cells:
    x, y = centre(inst)
    aim_x, aim_y = location[inst.getName()]
    shifts.append((abs(x - aim_x) + abs(y - aim_y)) / dbu)

# wires
# Every net whose pins changed loses its wire and is routed again.
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
tcl("global_route -end_incremental -congestion_report_file " + f"{reports}/5_eco_congestion.rpt")

clashes = [inst.getName() for inst in new_cells if block.findNet(inst.getName()) is not None]
if clashes:
    fail(f"new cells share their names with nets: {' '.join(clashes[:10])}")
with open(f"{reports}/5_eco_buffers.txt", "w") as listing:
    listing.write("# new cells of ECO 3: name master x y (um)\n")
    for inst in new_cells:
        x, y = inst.getLocation()
        listing.write(f"{inst.getName()} {inst.getMaster().getName()} {x / dbu:.3f} {y / dbu:.3f}\n")
with open(f"{reports}/eco3_removed.txt", "w") as listing:
    listing.write("# cells of release 1.2 that ECO 3 removes: name master\n")
    for name, master in removed:
        listing.write(f"{name} {master}\n")
with open(f"{reports}/eco3_insert.txt", "w") as summary:
    summary.write(f"cells added: {len(new_cells)} ({len(digit_cone)} Booth digit cells, {len(rectify_cells)} ready"
                  f" cells, 2 select cells, 1 clone of record_idle_reg, {len(taps)} taps,"
                  f" {0 if inverter is None else 1} inverter)\n")
    summary.write(f"cells removed: {len(removed)} ({len(table_registers)} table registers and"
                  f" {len(removed) - len(table_registers)} cells that only they and the old digit logic read)\n")
    summary.write(f"cells of release 1.2 moved: {len(moved)}\n")
    for name, before_master, after_master in resized:
        summary.write(f"resized: {name} from {before_master} to {after_master}\n")
    summary.write(f"offset: {len(window_loads)} window loads behind the select, {len(phase_loads)} accumulator loads"
                  f" on phase_q[23]\n")
    summary.write(f"nets rewired and to be routed again: {len(touched)}\n")
    summary.write(f"legalization shift of new cells: mean {sum(shifts) / len(shifts):.2f} um, largest {max(shifts):.2f} um\n")
    summary.write(f"taps: {len(taps)} nets of release 1.2 under {tap_slack:.0f} ps of setup slack\n")
    for name, source, target, cost in moved_flops:
        summary.write(f"scan: {name} moves from chain {source} to chain {target}, {cost:+.1f} um of scan wire\n")
    if new_hops:
        summary.write(f"scan: longest hop that the moves make {max(hop(a, b) for a, b in new_hops) / dbu:.1f} um\n")
    summary.write(f"core_clk chain lengths: {min(lengths)} to {max(lengths)} ({spread():.1f}% apart)\n")
with open(f"{reports}/eco3_insert.txt") as summary:
    print(summary.read())
design.writeDb(f"{out}/5_eco_inserted.odb")
