# ------------------------------------------------------------------
# eco_tracking.py
# Edit list of the tracking ECO on the base database
# ------------------------------------------------------------------

import fnmatch
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

settings = os.environ
base_path = settings["TRACKING_BASE"]
cells_dir = settings["TRACKING_CELLS_DIR"]
edit_path = settings["TRACKING_EDIT"]
report_dir = settings["REPORT_DIR"]
listing_path = settings["SCAN_CHAIN_LIST"]


def fail(message):
    sys.exit(f"eco_tracking: {message}")


tech = Tech()
design = Design(tech)
design.readDb(base_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in design.getDb().getLibs() for master in lib.getMasters()}

# ------------------------------------------------------------------
# Connection points
# ------------------------------------------------------------------

# Every point is a register, port or pin name of the base design, never a
# synthesized net name. Kinds: port (an input port, or a repeater of it),
# q (a register's output, or a repeater of it), d (a register's D net as
# it stands), new (the output of a flop that the ECO adds).
UNITS = {
    "txc_tracking_register": "u_axi",
    "txc_tracking_shadow": "u_control",
    "txc_tracking_advance": "u_walker",
}

INPUTS = {
    "txc_tracking_register": {
        "s_axi_awvalid":     lambda bit: ("port", "s_axi_awvalid"),
        "s_axi_awaddr_word": lambda bit: ("port", f"s_axi_awaddr[{bit + 2}]"),
        "s_axi_wvalid":      lambda bit: ("port", "s_axi_wvalid"),
        "s_axi_wdata_low":   lambda bit: ("port", f"s_axi_wdata[{bit}]"),
        "s_axi_wstrb_low":   lambda bit: ("port", "s_axi_wstrb[0]"),
        "port_ready":        lambda bit: ("q", "u_axi.port_ready_reg"),
        "s_axi_bvalid":      lambda bit: ("q", "u_axi.s_axi_bvalid_reg"),
        "address_held":      lambda bit: ("q", "u_axi.address_held_reg"),
        "data_held":         lambda bit: ("q", "u_axi.data_held_reg"),
        "held_address":      lambda bit: ("q", f"u_axi.held_address[{bit}]_reg"),
        "held_data_low":     lambda bit: ("q", f"u_axi.held_data[{bit}]_reg"),
        "held_strobe_low":   lambda bit: ("q", "u_axi.held_strobe[0]_reg"),
        "tracking":          lambda bit: ("new", f"u_axi.tracking[{bit}]_reg"),
        "read_pending":      lambda bit: ("q", "u_axi.read_pending_reg"),
        "read_address":      lambda bit: ("q", f"u_axi.read_address[{bit}]_reg"),
        "read_data_next":    lambda bit: ("d", f"u_axi.s_axi_rdata[{bit}]_reg"),
    },
    "txc_tracking_shadow": {
        "strobe_pending":  lambda bit: ("q", "u_control.strobe_pending_reg"),
        "busy":            lambda bit: ("q", "u_control.busy_reg"),
        "field_synced":    lambda bit: ("q", "u_control.u_field_sync.stage2_reg"),
        "config_tracking": lambda bit: ("new", f"u_axi.tracking[{bit}]_reg"),
        "line_tracking":   lambda bit: ("new", f"u_control.line_tracking[{bit}]_reg"),
    },
    "txc_tracking_advance": {
        "next_extra_following": lambda bit: ("d", f"u_walker.next_extra[{bit}]_reg"),
        "line_tracking":        lambda bit: ("new", f"u_control.line_tracking[{bit}]_reg"),
    },
}

# Outputs: the D pin of a new flop, or a splice into the D pin of a base
# register, whose former D net becomes an input of the added logic
OUTPUTS = {
    "txc_tracking_register": {
        "tracking_next":     lambda bit: ("flop", f"u_axi.tracking[{bit}]_reg"),
        "read_data_tracked": lambda bit: ("splice", f"u_axi.s_axi_rdata[{bit}]_reg"),
    },
    "txc_tracking_shadow": {
        "line_tracking_next": lambda bit: ("flop", f"u_control.line_tracking[{bit}]_reg"),
    },
    "txc_tracking_advance": {
        "next_tracked_extra_next": lambda bit: ("flop", f"u_walker.next_tracked_extra[{bit}]_reg"),
    },
}

# New flops, each in the cell, clock tree and reset tree of a base
# register that does the same job
FLOPS = {}
for bit in range(4):
    FLOPS[f"u_axi.tracking[{bit}]_reg"] = f"u_axi.v_offset[{bit}]_reg"
    FLOPS[f"u_control.line_tracking[{bit}]_reg"] = f"u_control.shadow_h_offset[{bit}]_reg"
for bit in range(9):
    FLOPS[f"u_walker.next_tracked_extra[{bit}]_reg"] = f"u_walker.next_extra[{bit}]_reg"

# The walker's remaining-distance adder reads the tracked advance in place
# of the prefetched one: the loads of next_extra other than its own hold
# path and the scan chain go over to next_tracked_extra
TRANSFERS = {f"u_walker.next_extra[{bit}]_reg": f"u_walker.next_tracked_extra[{bit}]_reg" for bit in range(9)}

# Regions of the units, as the floorplan names them
REGIONS = {
    "u_walker": ["fetch", "descriptors"],
    "u_axi": ["registers"],
}

# ------------------------------------------------------------------
# Database access
# ------------------------------------------------------------------

buffer_pattern = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$")
scan_flop_pattern = re.compile(r"^sky130_fd_sc_hd__sdf")
reset_flop_pattern = re.compile(r"^sky130_fd_sc_hd__sdf[rs]tp_")
clock_gate_pattern = re.compile(r"^sky130_fd_sc_hd__sdlclkp_")
diode_pattern = re.compile(r"^sky130_fd_sc_hd__diode_")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def instance(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"the base database has no instance {name}")
    return inst


def is_buffer(inst):
    return bool(buffer_pattern.match(inst.getMaster().getName()))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def net_points(net):
    points = [centre(iterm.getInst()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append((box.xMin(), box.yMin()))
    return points


def net_distance(net, point):
    return min(distance(point, other) for other in net_points(net))


def repeated_nets(net):
    """A net and every net that buffers repeat it to."""
    nets = [net]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            output = inst.findITerm("X").getNet()
            if output is not None:
                nets += repeated_nets(output)
    return nets


def functional(net):
    """A net inside the design that some logic reads, so no port and no scan hop."""
    return not net.getBTerms() and any(iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD"
                                       for iterm in net.getITerms())


def source_root(net):
    """The first net above a net that no buffer drives."""
    for _ in range(64):
        output = driver(net)
        if output is None or not is_buffer(output.getInst()):
            return net
        net = output.getInst().findITerm("A").getNet()
    fail(f"net {net.getName()} sits under more than 64 buffers")


def tree_leaves(pin_name, reference):
    """Nets of the reference pin's buffer tree that drive pins of that name."""
    root = source_root(reference.findITerm(pin_name).getNet())
    leaves = []
    for net in repeated_nets(root):
        if any(iterm.getMTerm().getName() == pin_name and scan_flop_pattern.match(iterm.getInst().getMaster().getName())
               for iterm in net.getITerms()):
            leaves.append(net)
    return leaves


def nearest(nets, point):
    return min(nets, key=lambda net: (net_distance(net, point), net.getName()))


# ------------------------------------------------------------------
# Added logic
# ------------------------------------------------------------------

# cells[name] = {master, unit, pins: {pin: key}}, where a key names a net
# of the added logic, a connection point or a new flop's output
cells = {}
new_nets = set()
connections = {}        # (module, bit) -> net key
flop_data = {}          # new flop -> net key of its D
splices = {}            # base register -> net key of its new D
resolved = {}           # net key -> existing dbNet, chosen once placed
unresolved = {}         # net key -> (kind, name) still to be chosen by place


def net_key(module, bit):
    if bit in ("0", "1"):
        fail(f"{module} drives a constant, which the edit does not tie")
    return connections.setdefault((module, bit), f"{UNITS[module]}.tracking_net_{bit}")


for module, unit in UNITS.items():
    netlist = json.load(open(f"{cells_dir}/{module}.json"))["modules"][module]

    # inputs first, so that an output tied straight to an input takes its net
    for port, description in sorted(netlist["ports"].items(), key=lambda item: item[1]["direction"] != "input"):
        for index, bit in enumerate(description["bits"]):
            if description["direction"] == "input":
                if port not in INPUTS[module]:
                    fail(f"{module} input {port} has no connection point")
                kind, name = INPUTS[module][port](index)
                key = f"{kind}:{name}"
                if (module, bit) in connections:
                    fail(f"{module} bit {bit} has two sources")
                connections[(module, bit)] = key
                if kind == "new":
                    new_nets.add(key)
                else:
                    unresolved[key] = (kind, name)
            else:
                if port not in OUTPUTS[module]:
                    fail(f"{module} output {port} has no connection point")
                kind, name = OUTPUTS[module][port](index)
                target = flop_data if kind == "flop" else splices
                target[name] = net_key(module, bit)

    for cell_name, cell in netlist["cells"].items():
        name = f"{unit}.{cell_name}"
        if cell["type"] not in masters:
            fail(f"{module} uses {cell['type']}, which the database lacks")
        pins = {}
        for pin, bits in cell["connections"].items():
            key = net_key(module, bits[0])
            pins[pin] = key
            if not key.startswith(("port:", "q:", "d:", "new:")):
                new_nets.add(key)
        cells[name] = {"master": cell["type"], "unit": unit, "pins": pins}

# New flops
flop_references = {}
for name, reference_name in FLOPS.items():
    reference = instance(reference_name)
    if block.findInst(escaped(name)) is not None:
        fail(f"the base database already has {name}")
    if name not in flop_data:
        fail(f"no added logic drives {name}")
    flop_references[name] = reference
    new_nets.add(f"new:{name}")
    pins = {"D": flop_data[name], "Q": f"new:{name}"}
    cells[name] = {"master": reference.getMaster().getName(), "unit": name.split(".")[0], "pins": pins}

for key in new_nets:
    if key.startswith("new:") and key[4:] not in FLOPS:
        fail(f"{key} names no new flop")

# d points are the D nets as they stand
for key, (kind, name) in list(unresolved.items()):
    if kind == "d":
        resolved[key] = instance(name).findITerm("D").getNet()
        del unresolved[key]

# ------------------------------------------------------------------
# Placement targets
# ------------------------------------------------------------------

# Each unit's group starts at the centroid of the base registers that it
# reads and of the registers that its new flops copy. Every repeated point
# is then taken at the net of its tree that lies nearest, and each cell
# moves to the mean of the points that it connects to, over a few rounds.
# A net from one unit into another pulls on neither end, so that each
# unit's new cells stay beside that unit's own logic.
def candidates(key):
    kind, name = unresolved[key]
    if kind == "port":
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            fail(f"the base database has no port {name}")
        return [net for net in repeated_nets(bterm.getNet()) if net.getITerms()]
    return [net for net in repeated_nets(instance(name).findITerm("Q").getNet()) if functional(net)]


anchors = {}
for unit in set(UNITS.values()):
    points = []
    for name, cell in cells.items():
        if cell["unit"] != unit:
            continue
        if name in flop_references:
            points.append(centre(flop_references[name]))
        for key in cell["pins"].values():
            if key.startswith(("q:", "d:")):
                points.append(centre(instance(key.split(":", 1)[1])))
    if not points:
        fail(f"the added logic of {unit} reads no base register")
    anchors[unit] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

for key in list(unresolved):
    users = {cell["unit"] for cell in cells.values() if key in cell["pins"].values()}
    point = anchors[sorted(users)[0]]
    resolved[key] = nearest(candidates(key), point)
    del unresolved[key]

# A base net that the added logic reads at several pins gets one buffer of
# its own for them, so that the base driver takes a single new load:
# the walker's saturation compare reads the top bits of next_extra's D
# net at up to a dozen pins.
fanout_buffer = settings["TRACKING_FANOUT_BUFFER"]
fanout_pins = int(settings["TRACKING_FANOUT_PINS"])
fanout_buffers = 0
for key in sorted(resolved):
    users = [(name, pin) for name, cell in cells.items() for pin, pin_key in cell["pins"].items() if pin_key == key]
    if len(users) < fanout_pins:
        continue
    unit = cells[users[0][0]]["unit"]
    if any(cells[name]["unit"] != unit for name, _ in users):
        continue
    buffered = f"{unit}.tracking_buffer_net_{fanout_buffers}"
    for name, pin in users:
        cells[name]["pins"][pin] = buffered
    cells[f"{unit}.tracking_buffer_{fanout_buffers}"] = {"master": fanout_buffer, "unit": unit,
                                                          "pins": {"A": key, "X": buffered}}
    new_nets.add(buffered)
    fanout_buffers += 1

# Moved loads of the transfers, found before placement so that they pull
# on the new flops. Each load of the old register's output is judged by
# what its combinational fan-out reaches: only the register's own D net
# (its hold path) or a scan data pin keeps it; only other logic moves it
# to the new flop. A single-input cell whose fan-out reaches both, such as
# an inverter that synthesis shares between the hold mux and the adder,
# is split: a copy of it reads the new flop and takes the loads that
# reach other logic, and the cell keeps the hold path.
sequential_pattern = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dlx|dlr|s?dlclkp)")
KEEP = "keep"
MOVE = "move"


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def is_combinational(inst):
    master = inst.getMaster()
    return not master.isBlock() and not sequential_pattern.match(master.getName())


def net_reach(net, register, memo):
    """What a net's value reaches: KEEP for the register's D net or a scan pin, MOVE for other logic."""
    if net.getName() == register.findITerm("D").getNet().getName():
        return {KEEP}
    found = {MOVE} if net.getBTerms() else set()
    for load in net.getITerms():
        if load.isInputSignal() and not diode_pattern.match(load.getInst().getMaster().getName()):
            found |= load_reach(load, register, memo)
    return found


def load_reach(iterm, register, memo):
    """What a load pin's cell passes the value on to."""
    if iterm.getMTerm().getName() == "SCD":
        return {KEEP}
    inst = iterm.getInst()
    if not is_combinational(inst):
        return {MOVE}
    name = inst.getName()
    if name not in memo:
        memo[name] = set()          # a loop back to this cell adds nothing
        found = set()
        for output in outputs(inst):
            found |= net_reach(output.getNet(), register, memo)
        memo[name] = found
    return memo[name]


def input_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL"]


splits = {}             # name of a copy -> (original cell, net key of its output, loads it takes)


def sort_loads(net, register, memo, moved, kept, source_key, owner):
    """Sort a net's loads into moved and kept; split the shared ones."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or diode_pattern.match(inst.getMaster().getName()):
            continue
        reach = load_reach(iterm, register, memo)
        if not reach:
            fail(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} on {owner}'s output reaches nothing")
        if reach == {KEEP}:
            kept.append(iterm)
        elif reach == {MOVE}:
            moved.append(iterm)
        elif len(input_pins(inst)) == 1 and len(outputs(inst)) == 1:
            name = f"{owner.split('.')[0]}.tracking_split_{len(splits)}"
            key = f"{owner.split('.')[0]}.tracking_split_net_{len(splits)}"
            taken = []
            sort_loads(outputs(inst)[0].getNet(), register, memo, taken, [], key, owner)
            if not taken:
                fail(f"{plain(inst.getName())} is shared but moves no load")
            splits[name] = (inst, key, taken)
            pins = {input_pins(inst)[0].getMTerm().getName(): source_key, outputs(inst)[0].getMTerm().getName(): key}
            cells[name] = {"master": inst.getMaster().getName(), "unit": owner.split(".")[0], "pins": pins,
                           "beside": inst}
            new_nets.add(key)
        else:
            fail(f"{plain(inst.getName())} passes {owner} both to its hold path and to other logic "
                 f"and has more than one input")


transfers = {}
for old_name, new_name in TRANSFERS.items():
    register = instance(old_name)
    output = register.findITerm("Q").getNet()
    moved = []
    kept = []
    diodes = [iterm for iterm in output.getITerms()
              if iterm.isInputSignal() and diode_pattern.match(iterm.getInst().getMaster().getName())]
    sort_loads(output, register, {}, moved, kept, f"new:{new_name}", old_name)
    if not moved and not any(key == f"new:{new_name}" for cell in cells.values() if "beside" in cell
                             for key in cell["pins"].values()):
        fail(f"{old_name} has no load beside its hold path")
    # a diode goes with the loads that lie nearest to it
    for iterm in diodes:
        point = centre(iterm.getInst())
        nearest_moved = min([distance(point, centre(other.getInst())) for other in moved] + [float("inf")])
        nearest_kept = min([distance(point, centre(other.getInst())) for other in kept] + [distance(point, centre(register))])
        (moved if nearest_moved < nearest_kept else kept).append(iterm)
    transfers[new_name] = (old_name, moved)


def point_of(key):
    if key in resolved:
        return [centre(iterm.getInst()) for iterm in resolved[key].getITerms()]
    return None


# a splice sits beside the register whose D pin it drives
spliced_by = {}
for register, key in splices.items():
    for name, cell in cells.items():
        if any(pin_key == key and masters[cell["master"]].findMTerm(pin).getIoType() == "OUTPUT"
               for pin, pin_key in cell["pins"].items()):
            spliced_by.setdefault(name, []).append(instance(register))

position = {name: anchors[cell["unit"]] for name, cell in cells.items()}
users_of = {}
for name, cell in cells.items():
    for key in cell["pins"].values():
        users_of.setdefault(key, []).append(name)


def pull_points(name):
    unit = cells[name]["unit"]
    points = []
    for key in cells[name]["pins"].values():
        if key in resolved:
            points.append(min(point_of(key), key=lambda point: distance(point, position[name])))
        else:
            points += [position[other] for other in users_of[key] if other != name and cells[other]["unit"] == unit]
    if name in flop_references:
        points.append(centre(flop_references[name]))
    for register in spliced_by.get(name, []):
        points += [centre(register), centre(driver(resolved["d:" + plain(register.getName())]).getInst())] * 2
    if name in transfers:
        points += [centre(iterm.getInst()) for iterm in transfers[name][1]]
    return points


for _ in range(40):
    for name in sorted(cells):
        if "beside" in cells[name]:
            position[name] = centre(cells[name]["beside"])
            continue
        points = pull_points(name)
        if points:
            position[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

# A unit's new cells stay inside its region when its base cells lie there
def inside_box(point, box):
    return box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax()


regions = {region.getName(): list(region.getBoundaries()) for region in block.getRegions()}
unit_boxes = {}
for unit, names in REGIONS.items():
    boxes = [box for name in names for box in regions.get(name, [])]
    if not boxes:
        print(f"eco_tracking: {unit} has none of the regions {names}")
        continue
    members = [inst for inst in block.getInsts() if inst.getName().startswith(unit + ".")]
    inside = sum(1 for inst in members if any(inside_box(centre(inst), box) for box in boxes))
    share = inside / max(len(members), 1)
    print(f"eco_tracking: {100 * share:.0f}% of {unit}'s cells lie in the regions {names}")
    if share >= 0.5:
        unit_boxes[unit] = boxes

margin = int(5 * dbu)


def into_boxes(point, boxes):
    best = None
    for box in boxes:
        x = min(max(point[0], box.xMin() + margin), box.xMax() - margin)
        y = min(max(point[1], box.yMin() + margin), box.yMax() - margin)
        if best is None or distance(point, (x, y)) < distance(point, best):
            best = (x, y)
    return best


for name, cell in cells.items():
    if cell["unit"] in unit_boxes:
        position[name] = into_boxes(position[name], unit_boxes[cell["unit"]])

# ------------------------------------------------------------------
# Clock, reset and scan enable of the new flops
# ------------------------------------------------------------------

scan_enable = block.findBTerm(settings["SCAN_ENABLE_PORT"]).getNet()
enable_leaves = [net for net in repeated_nets(scan_enable)
                 if any(iterm.getMTerm().getName() == "SCE" for iterm in net.getITerms())]

for name, reference in flop_references.items():
    pins = cells[name]["pins"]
    pins["CLK"] = ("tree", nearest(tree_leaves("CLK", reference), position[name]))
    if reference.findITerm("RESET_B") is not None:
        pins["RESET_B"] = ("tree", nearest(tree_leaves("RESET_B", reference), position[name]))
    pins["SCE"] = ("tree", nearest(enable_leaves, position[name]))

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

chain_clocks = settings["SCAN_CHAIN_CLOCKS"].split()
first_stages = settings["SYNC_FIRST_STAGES"].split()
ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}


def is_first_stage(inst):
    return any(fnmatch.fnmatchcase(plain(inst.getName()), pattern) for pattern in first_stages)


def scan_sinks(net):
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            sinks.append(iterm)
        elif is_buffer(inst):
            output = inst.findITerm("X").getNet()
            if output is not None:
                sinks += scan_sinks(output)
    return sinks


def clock_root(inst):
    return source_root(inst.findITerm("CLK").getNet()).getName()


chains = []
for chain in range(len(chain_clocks)):
    order = []
    net = ports[f"scan_in[{chain}]"].getNet()
    while True:
        sinks = scan_sinks(net)
        if not sinks:
            break
        if len(sinks) != 1:
            fail(f"chain {chain} forks after {len(order)} flops")
        order.append(sinks[0].getInst())
        net = sinks[0].getInst().findITerm("Q").getNet()
    chains.append(order)

# chain clock of each clock tree root
port_clocks = {}
for chain, order in enumerate(chains):
    for inst in order:
        port_clocks.setdefault(clock_root(inst), set()).add(chain_clocks[chain])

# Each new flop goes into a shortest chain of its clock, between the two
# neighbours where it adds the least wire, the flop with the least detour
# first. It takes the scan data of the flop after it, which then shifts
# from the new flop. No flop goes behind a synchronizer's first stage.
def chain_clock(name):
    clocks = sorted(port_clocks.get(clock_root(flop_references[name]), set()))
    if len(clocks) != 1:
        fail(f"{name} has no single chain clock: {clocks}")
    return clocks[0]


# The scan path leaves each base flop, through any repeaters that logic
# shares, at one load: the next flop's SCD pin, or a hop buffer that drives
# the long hop to that pin and nothing else. A new flop goes in at that
# load and reads the net that the load was on, so that it never drives the
# long hop and no repeater of a functional net is cut.
def scan_only(net):
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or diode_pattern.match(iterm.getInst().getMaster().getName()):
            continue
        if iterm.getMTerm().getName() == "SCD":
            continue
        output = iterm.getInst().findITerm("X") if is_buffer(iterm.getInst()) else None
        if output is None or output.getNet() is None or not scan_only(output.getNet()):
            return False
    return not net.getBTerms()


def scan_load(inst):
    net = inst.findITerm("Q").getNet()
    for _ in range(64):
        loads = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                loads.append(iterm)
            elif is_buffer(iterm.getInst()) and iterm.getInst().findITerm("X").getNet() is not None:
                if scan_sinks(iterm.getInst().findITerm("X").getNet()):
                    loads.append(iterm)
        if len(loads) != 1:
            fail(f"the scan path of {plain(inst.getName())} forks or stops at net {net.getName()}")
        load = loads[0]
        if load.getMTerm().getName() == "SCD" or scan_only(load.getInst().findITerm("X").getNet()):
            return load
        net = load.getInst().findITerm("X").getNet()
    fail(f"the scan path of {plain(inst.getName())} passes more than 64 repeaters")


def best_place(name, chain):
    order = chains[chain]
    best = None
    for index in range(len(order) - 1):
        before = order[index]
        if isinstance(before, str) or is_first_stage(before):
            continue
        first = centre(before)
        second = centre(scan_load(before).getInst())
        detour = distance(first, position[name]) + distance(position[name], second) - distance(first, second)
        if best is None or detour < best[0]:
            best = (detour, chain, index + 1)
    return best


clock_of_flop = {name: chain_clock(name) for name in FLOPS}
insertions = []
waiting = sorted(FLOPS)
while waiting:
    best = None
    for name in waiting:
        own = [chain for chain, clock in enumerate(chain_clocks) if clock == clock_of_flop[name]]
        shortest = min(len(chains[chain]) for chain in own)
        for chain in own:
            if len(chains[chain]) != shortest:
                continue
            place = best_place(name, chain)
            if place is not None and (best is None or place[0] < best[1][0]):
                best = (name, place)
    if best is None:
        fail(f"no chain takes {waiting[0]}")
    name, (detour, chain, index) = best
    chains[chain].insert(index, name)
    insertions.append((name, chain, index, detour / dbu))
    waiting.remove(name)
insertions.sort()

# ------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------

def net_name(key):
    if key in resolved:
        return resolved[key].getName()
    if key.startswith("new:"):
        return escaped(key[4:].rsplit("_reg", 1)[0])
    return key


for key in new_nets:
    if block.findNet(net_name(key)) is not None:
        fail(f"the base database already has a net {net_name(key)}")
for name in cells:
    if block.findInst(escaped(name)) is not None:
        fail(f"the base database already has an instance {name}")

lines = []
for key in sorted(new_nets):
    lines.append(f"net {net_name(key)}")
for name in sorted(cells):
    x, y = position[name]
    lines.append(f"cell {escaped(name)} {cells[name]['master']} {x} {y}")
for name in sorted(cells):
    for pin, key in sorted(cells[name]["pins"].items()):
        net = key[1].getName() if isinstance(key, tuple) else net_name(key)
        lines.append(f"connect {escaped(name)} {pin} {net}")

# splices: the register's D pin moves to the added logic's output
for register, key in sorted(splices.items()):
    lines.append(f"disconnect {escaped(register)} D")
    lines.append(f"connect {escaped(register)} D {net_name(key)}")

# transfers of loads to the new flops
for new_name, (old_name, moved) in sorted(transfers.items()):
    for iterm in moved:
        lines.append(f"disconnect {iterm.getInst().getName()} {iterm.getMTerm().getName()}")
        lines.append(f"connect {iterm.getInst().getName()} {iterm.getMTerm().getName()} {net_name('new:' + new_name)}")

# loads taken by the copies of shared cells
for name, (original, key, taken) in sorted(splits.items()):
    for iterm in taken:
        lines.append(f"disconnect {iterm.getInst().getName()} {iterm.getMTerm().getName()}")
        lines.append(f"connect {iterm.getInst().getName()} {iterm.getMTerm().getName()} {net_name(key)}")

# scan: a run of new flops shifts from the base flop before it, and the
# scan load of that flop then shifts from the last of the run. A hop
# longer than the limit gets a buffer beside its source, as the stitching
# gives one, so that the long wire loads neither a functional output nor
# its slew.
hop_buffer = settings["SCAN_HOP_BUFFER"]
hop_limit = float(settings["SCAN_HOP_BUFFER_UM"]) * dbu
hop_buffers = []


def hop(source, source_point, target_point):
    if distance(source_point, target_point) <= hop_limit:
        return source
    name = f"tracking_scan_hop{len(hop_buffers)}_buffer"
    net = f"tracking_scan_hop{len(hop_buffers)}"
    if block.findInst(name) is not None or block.findNet(net) is not None:
        fail(f"the base database already has {name} or {net}")
    hop_buffers.append(name)
    lines.insert(0, f"net {net}")
    lines.append(f"cell {name} {hop_buffer} {source_point[0]} {source_point[1]}")
    lines.append(f"connect {name} A {source}")
    lines.append(f"connect {name} X {net}")
    return net


for chain, order in enumerate(chains):
    for index, inst in enumerate(order):
        if isinstance(inst, str) or index + 1 == len(order) or not isinstance(order[index + 1], str):
            continue
        run = []
        for following in order[index + 1:]:
            if not isinstance(following, str):
                break
            run.append(following)
        if index + 1 + len(run) == len(order):
            fail(f"chain {chain} ends on a new flop")
        load = scan_load(inst)
        source = load.getNet().getName()
        source_point = centre(driver(load.getNet()).getInst())
        for name in run:
            lines.append(f"connect {escaped(name)} SCD {hop(source, source_point, position[name])}")
            source = net_name("new:" + name)
            source_point = position[name]
        target = load.getInst()
        source = hop(source, source_point, centre(target))
        lines.append(f"disconnect {target.getName()} {load.getMTerm().getName()}")
        lines.append(f"connect {target.getName()} {load.getMTerm().getName()} {source}")

os.makedirs(os.path.dirname(edit_path), exist_ok=True)
with open(edit_path, "w") as stream:
    stream.write("".join(line + "\n" for line in lines))

# ------------------------------------------------------------------
# Chain listing and plan report
# ------------------------------------------------------------------

def listed_name(inst):
    return inst if isinstance(inst, str) else plain(inst.getName())


os.makedirs(os.path.dirname(listing_path), exist_ok=True)
with open(listing_path, "w") as stream:
    stream.write(f"# scan chains of the tracking ECO on {base_path}\n")
    stream.write(f"# {'chain':<6} {'clock':<9} {'length':>6}  {'first':<40} last\n")
    for chain, order in enumerate(chains):
        stream.write(f"# {chain:<6} {chain_clocks[chain]:<9} {len(order):>6}  "
                     f"{listed_name(order[0]):<40} {listed_name(order[-1])}\n")
    for chain, order in enumerate(chains):
        stream.write(f"\nchain {chain}\n")
        stream.write(f"clock {chain_clocks[chain]}\n")
        stream.write(f"length {len(order)}\n")
        stream.write("".join(f"{listed_name(inst)}\n" for inst in order))

os.makedirs(report_dir, exist_ok=True)
with open(f"{report_dir}/tracking_plan.rpt", "w") as stream:
    stream.write(f"# tracking ECO plan on {base_path}\n\n")
    stream.write("# connection points\n")
    for key, net in sorted(resolved.items()):
        stream.write(f"{key:<48} {net.getName()}\n")
    stream.write("\n# new flops: clock, reset and scan enable nets, chain and place in it\n")
    for name, chain, index, detour in insertions:
        pins = cells[name]["pins"]
        reset = pins["RESET_B"][1].getName() if "RESET_B" in pins else "-"
        stream.write(f"{name:<40} {pins['CLK'][1].getName():<48} {reset:<12} {pins['SCE'][1].getName():<12} "
                     f"chain {chain} at {index} (+{detour:.0f} um)\n")
    stream.write("\n# loads moved to the new flops\n")
    for new_name, (old_name, moved) in sorted(transfers.items()):
        stream.write(f"{old_name} -> {new_name}: "
                     f"{' '.join(plain(iterm.getInst().getName()) + '/' + iterm.getMTerm().getName() for iterm in moved)}\n")
    stream.write("\n# shared cells split: copy, original, loads the copy takes\n")
    for name, (original, key, taken) in sorted(splits.items()):
        stream.write(f"{name} {plain(original.getName())}: "
                     f"{' '.join(plain(iterm.getInst().getName()) + '/' + iterm.getMTerm().getName() for iterm in taken)}\n")
    stream.write("\n# planned places (um)\n")
    for name in sorted(cells):
        x, y = position[name]
        stream.write(f"{name:<40} {cells[name]['master']:<32} {x / dbu:9.2f} {y / dbu:9.2f}\n")

counts = {}
for cell in cells.values():
    counts[cell["unit"]] = counts.get(cell["unit"], 0) + 1
print(f"eco_tracking: {len(cells)} cells ({', '.join(f'{unit} {count}' for unit, count in sorted(counts.items()))}), "
      f"{len(FLOPS)} of them flops, {fanout_buffers} fanout buffers, {len(hop_buffers)} scan hop buffers, "
      f"{len(splices)} splices, {len(splits)} shared cells split, "
      f"{sum(len(moved) for _, moved in transfers.values())} loads moved, {len(new_nets)} new nets")
for chain, order in enumerate(chains):
    print(f"eco_tracking: chain {chain} {chain_clocks[chain]} {len(order)} flops")
print(f"eco_tracking: edit list {edit_path}")
