# ------------------------------------------------------------------
# scan_stitch.py
# Stitches the eight scan chains of txc by placement
# ------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage_tcl import run_tcl  # noqa: E402

settings = os.environ
build_dir = settings["BUILD_DIR"]
report_dir = settings["REPORT_DIR"]

# A database given on the command line is only checked against the chain
# listing, so that later stages can show that their chains still hold
check_only = len(sys.argv) > 1
database_path = sys.argv[1] if check_only else f"{build_dir}/detail_place.odb"
listing_path = settings.get("SCAN_CHAIN_LIST", f"{report_dir}/scan_chains.txt")


def fail(message):
    sys.exit(f"scan_stitch: {message}")


if not os.path.exists(database_path):
    fail(f"{database_path} does not exist")

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}

# ------------------------------------------------------------------
# Cells by role
# ------------------------------------------------------------------

scan_flop_pattern = re.compile(r"^sky130_fd_sc_hd__sdf")
plain_flop_pattern = re.compile(r"^sky130_fd_sc_hd__(df|edf|sedf|dl[xr])")
reset_flop_pattern = re.compile(r"^sky130_fd_sc_hd__sdf[rs]tp_")
clock_gate_pattern = re.compile(r"^sky130_fd_sc_hd__sdlclkp_")
buffer_pattern = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$")
diode_pattern = re.compile(r"^sky130_fd_sc_hd__diode_")

enable_port = settings["SCAN_ENABLE_PORT"]
chain_clocks = settings["SCAN_CHAIN_CLOCKS"].split()
first_stages = settings["SYNC_FIRST_STAGES"].split()
if len(chain_clocks) != int(settings["SCAN_CHAINS"]):
    fail(f"SCAN_CHAIN_CLOCKS names {len(chain_clocks)} chains, SCAN_CHAINS is {settings['SCAN_CHAINS']}")


def plain_name(inst):
    return inst.getName().replace("\\", "")


def is_first_stage(inst):
    return any(fnmatch.fnmatchcase(plain_name(inst), pattern) for pattern in first_stages)


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def location(item):
    """A point as is, or an instance's origin."""
    return item if isinstance(item, tuple) else tuple(item.getLocation())


def distance(first, second):
    (x1, y1), (x2, y2) = location(first), location(second)
    return abs(x1 - x2) + abs(y1 - y2)


def pin_point(port):
    box = port.getBPins()[0].getBBox()
    return box.xMin(), box.yMin()


# ------------------------------------------------------------------
# Clock domain of every scan flop
# ------------------------------------------------------------------

def source_port(net, path):
    """The port that drives a net through buffers and clock gates."""
    for _ in range(64):
        if net is None:
            fail(f"{path} ends on an unconnected pin")
        if net.getBTerms():
            return net.getBTerms()[0].getName().replace("\\", "")
        output = driver(net)
        if output is None:
            fail(f"{path} reaches net {net.getName()}, which has no driver")
        inst = output.getInst()
        master = inst.getMaster().getName()
        if clock_gate_pattern.match(master):
            gate_enable = source_port(inst.findITerm("SCE").getNet(), f"test enable of {inst.getName()}")
            if gate_enable != enable_port:
                fail(f"clock gate {inst.getName()} opens on {gate_enable}, not on {enable_port}")
            net = inst.findITerm("CLK").getNet()
        elif buffer_pattern.match(master):
            net = inst.findITerm("A").getNet()
        else:
            fail(f"{path} passes through {inst.getName()} ({master})")
    fail(f"{path} is longer than 64 cells")


flops = [inst for inst in block.getInsts() if scan_flop_pattern.match(inst.getMaster().getName())]
plain = [inst.getName() for inst in block.getInsts() if plain_flop_pattern.match(inst.getMaster().getName())]
if plain:
    fail(f"{len(plain)} flops have no scan mux, first {plain[:3]}")

clock_of = {}
for inst in flops:
    clock = source_port(inst.findITerm("CLK").getNet(), f"clock of {inst.getName()}")
    if clock not in chain_clocks:
        fail(f"{inst.getName()} is clocked from {clock}, which has no chain")
    clock_of[inst.getName()] = clock


# ------------------------------------------------------------------
# Chain walk
# ------------------------------------------------------------------

def loads_through_buffers(net):
    """(instance, pin) of every load of a net, through buffers. Antenna
    diodes are no logic loads and are left out."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if diode_pattern.match(inst.getMaster().getName()):
            continue
        output = inst.findITerm("X") if buffer_pattern.match(inst.getMaster().getName()) else None
        if output is not None and output.getNet() is not None:
            loads += loads_through_buffers(output.getNet())
        else:
            loads.append((inst, iterm.getMTerm().getName()))
    return loads


def scan_sinks(net):
    """Scan data pins and scan outputs that a net reaches through buffers."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            sinks.append(inst)
        elif buffer_pattern.match(inst.getMaster().getName()):
            output = inst.findITerm("X").getNet()
            if output is not None:
                sinks += scan_sinks(output)
    sinks += [name for name in (bterm.getName().replace("\\", "") for bterm in net.getBTerms()) if name.startswith("scan_out[")]
    return sinks


def walk_chains():
    """Each chain from scan_in to scan_out, with every flop in its own clock."""
    chains = []
    reached = set()
    for chain, clock in enumerate(chain_clocks):
        order = []
        net = ports[f"scan_in[{chain}]"].getNet()
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                last = plain_name(order[-1]) if order else f"scan_in[{chain}]"
                reached_names = [sink if isinstance(sink, str) else plain_name(sink) for sink in sinks]
                fail(f"chain {chain} forks or stops after {last}: it reaches {reached_names}")
            sink = sinks[0]
            if isinstance(sink, str):
                if sink != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {sink}")
                break
            if sink.getName() in reached:
                fail(f"chain {chain} reaches {plain_name(sink)} a second time")
            if clock_of[sink.getName()] != clock:
                fail(f"chain {chain} crosses from {clock} to {clock_of[sink.getName()]} at {plain_name(sink)}")
            reached.add(sink.getName())
            order.append(sink)
            net = sink.findITerm("Q").getNet()
            if net is None:
                fail(f"chain {chain} stops at {sink.getName()}, whose Q is open")
        if not order:
            fail(f"chain {chain} holds no flop")
        if is_first_stage(order[-1]):
            fail(f"chain {chain} ends on the synchronizer first stage {order[-1].getName()}")
        for inst, successor in zip(order, order[1:]):
            loads = {load.getName() for load, _ in loads_through_buffers(inst.findITerm("Q").getNet())}
            if is_first_stage(inst) and loads != {successor.getName()}:
                fail(f"synchronizer first stage {inst.getName()} drives {sorted(loads)}, not only its second stage")
        chains.append(order)
    if len(reached) != len(flops):
        loose = [inst.getName() for inst in flops if inst.getName() not in reached]
        fail(f"{len(loose)} scan flops are on no chain, first {loose[:3]}")
    return chains


def read_listing():
    if not os.path.exists(listing_path):
        fail(f"{listing_path} does not exist")
    listed = {}
    chain = None
    with open(listing_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "chain":
                chain = int(words[1])
                listed[chain] = []
            elif len(words) == 1 and chain is not None:
                listed[chain].append(words[0])
    return listed


if check_only:
    listed = read_listing()
    for chain, order in enumerate(walk_chains()):
        names = [plain_name(inst) for inst in order]
        if names != listed.get(chain):
            fail(f"chain {chain} of {database_path} differs from {listing_path}")
        print(f"scan_stitch: chain {chain} {chain_clocks[chain]} {len(order)} flops as listed")
    print(f"scan_stitch: PASS {database_path}")
    sys.exit(0)

# ------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------

# Each chain takes a horizontal band of its clock's flops, runs east along
# the lower half of the band and back west along the upper half, so that
# both of its ends lie near the scan pins on the west edge


def split(items, parts):
    size, extra = divmod(len(items), parts)
    pieces = []
    start = 0
    for part in range(parts):
        end = start + size + (1 if part < extra else 0)
        pieces.append(items[start:end])
        start = end
    return pieces


def serpentine(members, eastward):
    """Strips across the half band, taken up and down in turn."""
    xs = [location(inst)[0] for inst in members]
    ys = [location(inst)[1] for inst in members]
    width = max(xs) - min(xs) + 1
    height = max(ys) - min(ys) + 1
    strip = max(int((2.0 * width * height / len(members)) ** 0.5), 1)
    strips = {}
    for inst in members:
        index = (location(inst)[0] - min(xs)) // strip
        strips.setdefault(index if eastward else -index, []).append(inst)
    ordered = []
    for turn, index in enumerate(sorted(strips)):
        ordered += sorted(strips[index], key=lambda inst: location(inst)[1], reverse=turn % 2 == 1)
    return ordered


orders = {}
for clock in dict.fromkeys(chain_clocks):
    chains = [chain for chain, name in enumerate(chain_clocks) if name == clock]
    members = sorted((inst for inst in flops if clock_of[inst.getName()] == clock),
                     key=lambda inst: (location(inst)[1], location(inst)[0], inst.getName()))
    if len(members) < 2 * len(chains):
        fail(f"{clock} has {len(members)} scan flops for {len(chains)} chains")
    for chain, band in zip(chains, split(members, len(chains))):
        lower, upper = split(band, 2)
        orders[chain] = serpentine(lower, eastward=True) + serpentine(upper, eastward=False)

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# The last flop drives scan_out also in functional mode. It is taken from
# the flops that the domain's reset clears, so that scan_out is known after
# reset, and never from a synchronizer's first stage. The one that adds
# the least wire between the chain's west end and its scan_out pin is
# chosen from the whole clock domain. Taken from another chain, it trades
# places with this chain's former last flop, so lengths stay balanced.
# The first flop is no first stage either.
def next_stage(inst):
    """The flop that a synchronizer's first stage feeds."""
    loads = [load for load, pin in loads_through_buffers(inst.findITerm("Q").getNet())
             if pin == "D" and scan_flop_pattern.match(load.getMaster().getName())]
    if len(loads) != 1 or clock_of[loads[0].getName()] != clock_of[inst.getName()]:
        fail(f"synchronizer first stage {inst.getName()} feeds {[load.getName() for load in loads]}")
    return loads[0]


second_stages = {next_stage(inst).getName() for inst in flops if is_first_stage(inst)}
ends = set()
for chain, order in orders.items():
    pin = pin_point(ports[f"scan_out[{chain}]"])
    last = order[-1]
    candidates = [(other, index) for other, other_order in orders.items()
                  if chain_clocks[other] == chain_clocks[chain]
                  for index, inst in enumerate(other_order)
                  if reset_flop_pattern.match(inst.getMaster().getName()) and not is_first_stage(inst)
                  and inst.getName() not in ends and inst.getName() not in second_stages
                  and (other == chain or 0 < index < len(other_order) - 1)]
    if not candidates:
        fail(f"{chain_clocks[chain]} holds no flop with a reset that may end chain {chain}")
    other, index = min(candidates, key=lambda pair: (distance(last, orders[pair[0]][pair[1]])
                                                    + distance(orders[pair[0]][pair[1]], pin), pair))
    chosen = orders[other][index]
    if other == chain:
        order.append(order.pop(index))
    else:
        orders[other][index] = order.pop()
        order.append(chosen)
    ends.add(chosen.getName())
    if is_first_stage(order[0]):
        start = next(index for index in range(len(order)) if not is_first_stage(order[index]))
        order.insert(0, order.pop(start))

# ------------------------------------------------------------------
# Shorter hops
# ------------------------------------------------------------------

# Two hops that cross are untangled by reversing the flops between them,
# within a window along the chain and with both ends kept
window = int(settings["SCAN_UNTANGLE_WINDOW"])
for chain, order in orders.items():
    points = [location(inst) for inst in order]
    improved = True
    while improved:
        improved = False
        for first in range(len(order) - 3):
            for second in range(first + 2, min(first + window, len(order) - 1)):
                before = distance(points[first], points[first + 1]) + distance(points[second], points[second + 1])
                after = distance(points[first], points[second]) + distance(points[first + 1], points[second + 1])
                if after < before:
                    order[first + 1:second + 1] = order[first + 1:second + 1][::-1]
                    points[first + 1:second + 1] = points[first + 1:second + 1][::-1]
                    improved = True

# ------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------

# Each first stage shifts straight into its own second stage, which is
# moved to follow it. When the second stage sat in another chain, the flop
# of this chain nearest its old place goes there, so lengths stay
# balanced. The first stage's output then reaches its second stage and
# nothing else, in every mode.
def movable(inst, order):
    return (inst is not order[-1] and not is_first_stage(inst) and inst.getName() not in second_stages)


for chain, order in orders.items():
    for inst in [inst for inst in order if is_first_stage(inst)]:
        second = next_stage(inst)
        index = order.index(inst)
        if index + 1 < len(order) and order[index + 1] is second:
            continue
        other = next(other for other, other_order in orders.items() if second in other_order)
        other_index = orders[other].index(second)
        orders[other].pop(other_index)
        order.insert(order.index(inst) + 1, second)
        if other != chain:
            spare = min((candidate for candidate in order if movable(candidate, order) and candidate is not second),
                        key=lambda candidate: distance(candidate, second))
            order.remove(spare)
            orders[other].insert(other_index, spare)

# a chain that would start on a first stage starts on the flop after the pair
for chain, order in orders.items():
    if is_first_stage(order[0]):
        order.insert(2, order.pop(2 + next(index for index, inst in enumerate(order[2:]) if movable(inst, order))))
        order.insert(0, order.pop(2))
    if is_first_stage(order[0]):
        fail(f"chain {chain} starts on the synchronizer first stage {order[0].getName()}")

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

masters = {master.getName(): master for lib in design.getDb().getLibs() for master in lib.getMasters()}
port_buffer = masters[settings["PORT_BUFFER"]]
hop_buffer = masters[settings["SCAN_HOP_BUFFER"]]
hop_limit = float(settings["SCAN_HOP_BUFFER_UM"]) * dbu
hop_buffers = 0


# A hop longer than the limit is driven by a buffer beside its flop, so that
# the long wire loads neither the flop's functional paths nor its slew
def isolated(inst, target):
    global hop_buffers
    output = inst.findITerm("Q").getNet()
    if distance(inst, target) <= hop_limit:
        return output
    buffer = odb.dbInst_create(block, hop_buffer, f"scan_hop{hop_buffers}_buffer")
    hop = odb.dbNet_create(block, f"scan_hop{hop_buffers}")
    buffer.findITerm("A").connect(output)
    buffer.findITerm("X").connect(hop)
    buffer.setLocation(*location(inst))
    buffer.setPlacementStatus("PLACED")
    hop_buffers += 1
    return hop


core = block.getCoreArea()
removed_ties = 0

for chain in range(len(chain_clocks)):
    order = orders[chain]

    # scan_in port buffer beside its pin, as every other input has
    scan_in = ports[f"scan_in[{chain}]"]
    if scan_in.getNet().getITerms():
        fail(f"scan_in[{chain}] already has loads, so the database is stitched already")
    buffer = odb.dbInst_create(block, port_buffer, f"scan_in{chain}_buffer")
    buffered = odb.dbNet_create(block, f"scan_in{chain}_buffered")
    buffer.findITerm("A").connect(scan_in.getNet())
    buffer.findITerm("X").connect(buffered)
    buffer.setLocation(core.xMin(), pin_point(scan_in)[1])
    buffer.setPlacementStatus("PLACED")

    # scan data from the previous flop's output
    scan_out = ports[f"scan_out[{chain}]"]
    targets = order[1:] + [pin_point(scan_out)]
    previous = buffered
    for inst, target in zip(order, targets):
        scan_data = inst.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(previous)
        previous = isolated(inst, target)

    # scan_out buffer from the last flop, in place of its tie
    out_buffer = driver(scan_out.getNet())
    if out_buffer is None or not buffer_pattern.match(out_buffer.getInst().getMaster().getName()):
        fail(f"scan_out[{chain}] is not driven by a port buffer")
    tied = out_buffer.getInst().findITerm("A").getNet()
    tie = driver(tied)
    out_buffer.getInst().findITerm("A").disconnect()
    out_buffer.getInst().findITerm("A").connect(previous)

    # the tie goes once nothing else uses it
    if tie is not None and tie.getInst().getMaster().getName() == settings["TIE_CELL"]:
        tie_inst = tie.getInst()
        tie_nets = [iterm.getNet() for iterm in tie_inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if all(len(net.getITerms()) == 1 and not net.getBTerms() for net in tie_nets):
            odb.dbInst_destroy(tie_inst)
            for net in tie_nets:
                odb.dbNet_destroy(net)
            removed_ties += 1

# ------------------------------------------------------------------
# Legalize the new buffers
# ------------------------------------------------------------------

run_tcl(design, "global_connect", fail)
run_tcl(design, f"set_placement_padding -masters {settings['TIE_CELL']} -left 1 -right 1", fail)
run_tcl(design, f"detailed_placement -max_displacement {settings['MAX_DISPLACEMENT_UM']}", fail)
# with the write strips open, as the Tcl stages check (check_legal_placement)
run_tcl(design, "source flow/common.tcl; check_legal_placement", fail)

# ------------------------------------------------------------------
# Check and listing
# ------------------------------------------------------------------

chains = walk_chains()
for chain, order in enumerate(chains):
    if [inst.getName() for inst in order] != [inst.getName() for inst in orders[chain]]:
        fail(f"chain {chain} as stitched differs from its planned order")


os.makedirs(report_dir, exist_ok=True)
with open(listing_path, "w") as stream:
    stream.write(f"# scan chains of {build_dir}/scan_stitch.odb\n")
    stream.write(f"# {'chain':<6} {'clock':<9} {'length':>6} {'wire_um':>9} {'longest_hop_um':>14}  {'first':<40} last\n")
    for chain, order in enumerate(chains):
        path = [pin_point(ports[f"scan_in[{chain}]"])] + order + [pin_point(ports[f"scan_out[{chain}]"])]
        hops = [distance(first, second) / dbu for first, second in zip(path, path[1:])]
        stream.write(f"# {chain:<6} {chain_clocks[chain]:<9} {len(order):>6} {sum(hops):>9.0f} {max(hops):>14.0f}  "
                     f"{plain_name(order[0]):<40} {plain_name(order[-1])}\n")
    for chain, order in enumerate(chains):
        stream.write(f"\nchain {chain}\n")
        stream.write(f"clock {chain_clocks[chain]}\n")
        stream.write(f"length {len(order)}\n")
        stream.write("".join(f"{plain_name(inst)}\n" for inst in order))

with open(listing_path) as stream:
    print("".join(line for line in stream if line.startswith("#")), end="")
print(f"scan_stitch: {len(flops)} flops in {len(chains)} chains, {hop_buffers} hop buffers, "
      f"{removed_ties} scan_out ties removed")

design.writeDb(f"{build_dir}/scan_stitch.odb")
run_tcl(design, f"write_verilog {build_dir}/scan_stitch.v", fail)
