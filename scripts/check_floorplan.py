# ------------------------------------------------------------------
# check_floorplan.py
# Holds the placed txc to its floorplan and scan targets
# ------------------------------------------------------------------

import os
import re
import sys

import odb

settings = os.environ
placed_path = sys.argv[1] if len(sys.argv) > 1 else f"{settings['BUILD_DIR']}/detail_place.odb"
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else f"{settings['BUILD_DIR']}/macros.odb"

faults = []
notes = []


def check(condition, message):
    if not condition:
        faults.append(message)
    return condition


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def inst_area(inst):
    return um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())


def is_fill(inst):
    """Fill and decap cells, which take no room from a later change."""
    return re.search(r"__(fill|decap)_", inst.getMaster().getName()) is not None


def overlap(box, low_x, low_y, high_x, high_y):
    width = min(box.xMax(), high_x) - max(box.xMin(), low_x)
    height = min(box.yMax(), high_y) - max(box.yMin(), low_y)
    return um(width) * um(height) if width > 0 and height > 0 else 0.0


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

check(float(settings["CORE_UTILIZATION"]) == 0.46, f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, not 0.46")
check(settings["SIGNAL_LAYERS"] == "met1-met4", f"signal layers are {settings['SIGNAL_LAYERS']}, not met1-met4")
clock_low, clock_high = settings["CLOCK_LAYERS"].split("-")
check(clock_low.startswith("met") and int(clock_high[3:]) <= 4, f"clock layers {settings['CLOCK_LAYERS']} reach above met4")
check(settings["PIN_LAYER"] in ("met2", "met3"), f"pins on {settings['PIN_LAYER']}")
check(float(settings["REGION_DENSITY"]) <= 0.60, "the fetch region may exceed 60% density")

# ------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------

floorplan = load(floorplan_path)
floorplan_core = floorplan.getCoreArea()
floorplan_utilization = sum(inst_area(inst) for inst in floorplan.getInsts()) / area(floorplan_core)
check(abs(floorplan_utilization - 0.46) <= 0.005, f"utilization at the floorplan is {100 * floorplan_utilization:.2f}%, not 46%")
placed_utilization = sum(inst_area(inst) for inst in block.getInsts() if not is_fill(inst)) / area(core)
notes.append(f"utilization {100 * floorplan_utilization:.2f}% at the floorplan, {100 * placed_utilization:.2f}% placed")
notes.append(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um,"
             f" aspect {um(die.dx()) / um(die.dy()):.2f}")

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

glyph_master, line_master = settings["SRAM_MASTERS"].split()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def bank_index(inst):
    return int(re.search(r"\[(\d+)\\?\]", inst.getName()).group(1))


def middle_x(box):
    return (box.xMin() + box.xMax()) / 2


def middle_y(box):
    return (box.yMin() + box.yMax()) / 2


def pins_center(inst, prefix):
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith(prefix)]
    return (sum(map(middle_x, boxes)) / len(boxes), sum(map(middle_y, boxes)) / len(boxes))


taps = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["TAP_CELL"]]
row_height = um(block.getRows()[0].getSite().getHeight())
rows = {}
for inst in macros:
    name = inst.getName()
    master = inst.getMaster().getName()
    if master == glyph_master and name.startswith("u_cache."):
        bank, per_row = bank_index(inst), 3
    elif master == line_master and name.startswith("u_lines."):
        bank, per_row = bank_index(inst), 2
    else:
        check(False, f"{name} ({master}) is no glyph or line bank")
        continue
    north = bank < per_row
    box = inst.getBBox()
    expected = "R180" if north else "MY"
    check(inst.getOrient() == expected, f"{name} is {inst.getOrient()}, not {expected}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} is not fixed")
    # rows with taps between the write pins and the long edge
    strip_low, strip_high = (box.yMax(), core.yMax()) if north else (core.yMin(), box.yMin())
    least = float(settings["GLYPH_STRIP_UM" if master == glyph_master else "LINE_STRIP_UM"])
    if check(um(strip_high - strip_low) >= least - 0.005,
             f"{name} stands {um(strip_high - strip_low):.2f} um from the long edge, under {least} um"):
        strip_rows = [row for row in block.getRows()
                      if strip_low <= row.getBBox().yMin() and row.getBBox().yMax() <= strip_high
                      and row.getBBox().xMin() <= box.xMin() and box.xMax() <= row.getBBox().xMax()]
        # the row beside the macro may be cut by its halo
        check(len(strip_rows) * row_height >= least - row_height - 0.005,
              f"{name} has {len(strip_rows)} whole rows between it and the long edge")
        row_taps = {}
        for tap in taps:
            tap_box = tap.getBBox()
            if strip_low <= tap_box.yMin() and tap_box.yMax() <= strip_high and box.xMin() <= tap_box.xMin() <= box.xMax():
                row_taps[tap_box.yMin()] = row_taps.get(tap_box.yMin(), 0) + 1
        least_taps = int(um(box.xMax() - box.xMin()) / (2 * float(settings["TAP_DISTANCE_UM"])))
        check(len(row_taps) == len(strip_rows) and min(row_taps.values(), default=0) >= least_taps,
              f"{name} has taps in {len(row_taps)} of its {len(strip_rows)} strip rows")
    rows.setdefault((master, north), []).append((box.xMin(), bank, name))

    # read port to the channel, read address to the west
    _, read_y = pins_center(inst, "dout1")
    address_x, _ = pins_center(inst, "addr1")
    faces_channel = read_y < middle_y(box) if north else read_y > middle_y(box)
    check(faces_channel, f"{name} turns its read port away from the channel")
    check(address_x < middle_x(box), f"{name} turns its read address away from the west")

check(len(macros) == 10, f"{len(macros)} macros, not 10")
columns = {}
for (master, north), members in rows.items():
    for x, bank, _ in members:
        columns.setdefault((master, bank % (3 if master == glyph_master else 2)), set()).add(x)
check(all(len(xs) == 1 for xs in columns.values()), "north and south banks of a column are not aligned")
for (master, north), members in rows.items():
    order = [bank for _, bank, _ in sorted(members)]
    check(order == sorted(order), f"the {'north' if north else 'south'} row of {master} runs {order} west to east")

all_boxes = sorted((inst.getBBox() for inst in macros), key=lambda box: box.xMin())
glyph_east = max(inst.getBBox().xMax() for inst in macros if inst.getMaster().getName() == glyph_master)
line_west = min(inst.getBBox().xMin() for inst in macros if inst.getMaster().getName() == line_master)
check(glyph_east < line_west, "the line store does not lie east of the glyph cache")

# ------------------------------------------------------------------
# Keep-outs and the fetch region
# ------------------------------------------------------------------

soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
middle = (core.yMin() + core.yMax()) / 2
gaps = sum(len(members) - 1 for members in
           [[box for box in all_boxes if (box.yMin() > middle) == north] for north in (True, False)])
check(len(soft) >= gaps, f"{len(soft)} soft blockages for {gaps} gaps between macros")
for blockage in soft:
    box = blockage.getBBox()
    check(not any(overlap(macro, box.xMin(), box.yMin(), box.xMax(), box.yMax()) for macro in all_boxes),
          f"a soft blockage at ({um(box.xMin()):.1f}, {um(box.yMin()):.1f}) lies over a macro")

# The legalizer may push a fetch cell a little past the region's edge
edge_margin = 20 * dbu

def inside(inst, boundaries):
    box = inst.getBBox()
    return any(boundary.xMin() - edge_margin <= box.xMin() and box.xMax() <= boundary.xMax() + edge_margin
               and boundary.yMin() - edge_margin <= box.yMin() and box.yMax() <= boundary.yMax() + edge_margin
               for boundary in boundaries)


# every cell of a region inside it: the members that the floorplan listed
# beside its database (a region's units and the register tables it took)
members_path = os.path.join(os.path.dirname(floorplan_path), "region_members.txt")
region_members = {}
if check(os.path.exists(members_path), f"there is no region member list {members_path}"):
    with open(members_path) as members_file:
        for line in members_file:
            if line.strip() and not line.startswith("#"):
                region_name, inst_name = line.split()
                region_members.setdefault(region_name, []).append(inst_name)
for region_name in ("fetch", "descriptors", "registers", "east", "table"):
    region = block.findRegion(region_name)
    if not check(region is not None, f"there is no {region_name} region"):
        continue
    boundaries = list(region.getBoundaries())
    members = [inst for inst in (block.findInst(name) for name in region_members.get(region_name, [])) if inst]
    outside = [inst.getName() for inst in members if not inside(inst, boundaries)]
    check(members, f"no cell of the {region_name} region found")
    check(not outside, f"{len(outside)} of {len(members)} {region_name} cells lie outside the region, first {outside[:3]}")

# The walker and fetch region is the fetch and descriptor boxes together
fetch_regions = [block.findRegion(name) for name in ("fetch", "descriptors")]
if all(fetch_regions):
    boundaries = [boundary for region in fetch_regions for boundary in region.getBoundaries()]
    region_area = sum(area(boundary) for boundary in boundaries)
    used = sum(overlap(inst.getBBox(), boundary.xMin(), boundary.yMin(), boundary.xMax(), boundary.yMax())
               for boundary in boundaries for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_fill(inst))
    density = used / region_area
    check(density < float(settings["REGION_DENSITY"]), f"the walker and fetch region is {100 * density:.1f}% full")

    # Densest window, which the ECO room needs under the same limit. Each
    # region box is divided into equal windows of 50 um or a little more,
    # so that no window reaches past the box, and a cell counts by its
    # overlap with each window.
    window = 50 * dbu
    densest = 0.0
    densest_at = None
    for boundary in boundaries:
        columns = max(1, (boundary.xMax() - boundary.xMin()) // window)
        rows = max(1, (boundary.yMax() - boundary.yMin()) // window)
        step_x = (boundary.xMax() - boundary.xMin()) / columns
        step_y = (boundary.yMax() - boundary.yMin()) / rows
        filled = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or is_fill(inst):
                continue
            box = inst.getBBox()
            if not overlap(box, boundary.xMin(), boundary.yMin(), boundary.xMax(), boundary.yMax()):
                continue
            first_column = max(0, int((box.xMin() - boundary.xMin()) // step_x))
            last_column = min(columns - 1, int((box.xMax() - boundary.xMin()) // step_x))
            first_row = max(0, int((box.yMin() - boundary.yMin()) // step_y))
            last_row = min(rows - 1, int((box.yMax() - boundary.yMin()) // step_y))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    low_x = boundary.xMin() + column * step_x
                    low_y = boundary.yMin() + row * step_y
                    share = overlap(box, low_x, low_y, low_x + step_x, low_y + step_y)
                    filled[(column, row)] = filled.get((column, row), 0.0) + share
        for (column, row), used_area in filled.items():
            window_density = used_area / (um(step_x) * um(step_y))
            if window_density > densest:
                densest = window_density
                densest_at = (um(boundary.xMin() + column * step_x), um(boundary.yMin() + row * step_y))
    where = f" at ({densest_at[0]:.0f}, {densest_at[1]:.0f}) um" if densest_at else ""
    notes.append(f"walker and fetch region {100 * density:.1f}% full, densest window {100 * densest:.1f}%{where}")
    check(densest < float(settings["REGION_DENSITY"]),
          f"the walker and fetch region's densest window is {100 * densest:.1f}% full{where},"
          f" over {100 * float(settings['REGION_DENSITY']):.0f}%")

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

west = re.compile(r"^(ld_|s_axi_|scan_|test_mode|clk_core|clk_axi|rst_core_n|rst_axi_n)")
east = re.compile(r"^(mix_|vid_|clk_pix|rst_pix_n)")
sides = {"west": [], "east": []}
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        check(layers == {"met5"}, f"supply {name} has pins on {sorted(layers)}")
        continue
    if not check(len(pins) == 1, f"{name} has {len(pins)} pins"):
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    check(layer in ("met2", "met3"), f"{name} is on {layer}")
    if box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    else:
        side = "north or south"
    wanted = "west" if west.match(name) else "east" if east.match(name) else "none"
    check(side == wanted, f"{name} is on the {side} edge, not the {wanted}")
    if side in sides:
        sides[side].append((middle_y(box), name))



def interface(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base == "test_mode":
        return "scan_"
    return next((prefix for prefix in ("s_axi_", "ld_", "scan_", "vid_") if base.startswith(prefix)), base)


for side, clock in (("west", "clk_core"), ("east", "clk_pix")):
    found = [y for y, name in sides[side] if name == clock]
    if check(found, f"{clock} has no pin"):
        off = abs(um(found[0]) - um(middle_y(die)))
        check(off <= 0.05 * um(die.dy()), f"{clock} is {off:.1f} um from the middle of its edge")
    interfaces = [interface(name) for _, name in sorted(sides[side])]
    runs = [interface for index, interface in enumerate(interfaces) if index == 0 or interfaces[index - 1] != interface]
    check(len(runs) == len(set(runs)), f"the {side} edge splits an interface: {runs}")

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

flops = [inst for inst in block.getInsts() if re.match(r"^sky130_fd_sc_hd__s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
check(not plain, f"{len(plain)} flops have no scan mux, first {plain[:3]}")


# Design repair strings the scan enable through a daisy chain of about 60
# buffers, so a search through buffers goes that deep and further
BUFFER_DEPTH = 400
BUFFER_CELLS = r"__(buf|bufbuf|clkbuf|dlygate\d+sd\d+|dlymetal\d+s\d+s|clkdlybuf\d+s)_"


def source_port(net, depth=0):
    """The port that a net comes from, through buffers."""
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and depth < BUFFER_DEPTH:
            master = iterm.getInst().getMaster().getName()
            if re.search(BUFFER_CELLS, master):
                upstream = iterm.getInst().findITerm("A").getNet()
                return source_port(upstream, depth + 1) if upstream else None
    return None


def loads_through_buffers(net, depth=0):
    """(instance, pin) of every load of a net, looking through buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.search(BUFFER_CELLS, inst.getMaster().getName()) and depth < BUFFER_DEPTH:
            output = inst.findITerm("X").getNet()
            loads += loads_through_buffers(output, depth + 1) if output and not output.getBTerms() else [(inst, "A")]
        else:
            loads.append((inst, iterm.getMTerm().getName()))
    return loads


enable_port = settings["SCAN_ENABLE_PORT"]
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
loose_enable = [inst.getName() for inst in scan_flops
                if not inst.findITerm("SCE").getNet() or source_port(inst.findITerm("SCE").getNet()) != enable_port]
check(not loose_enable, f"{len(loose_enable)} scan flops take SCE from elsewhere than {enable_port}, first {loose_enable[:3]}")

def driver_through_buffers(net, depth=0):
    """The instance that drives a net, looking through buffers."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            upstream = inst.findITerm("A").getNet() if re.search(BUFFER_CELLS, inst.getMaster().getName()) else None
            return driver_through_buffers(upstream, depth + 1) if upstream and depth < BUFFER_DEPTH else inst
    return None


self_shifting = [inst for inst in scan_flops if inst.findITerm("SCD").getNet()
                 and driver_through_buffers(inst.findITerm("SCD").getNet()) == inst]
if settings["SCAN_STITCHED"] == "0":
    check(len(self_shifting) == len(scan_flops),
          f"chains are declared unstitched, yet {len(scan_flops) - len(self_shifting)} flops shift from another")
    notes.append(f"{len(scan_flops)} scan flops, chains not stitched: each shifts its own output")
else:
    chains = int(settings["SCAN_CHAINS"])
    reached = set()
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]") or block.findBTerm(f"scan_in\\[{chain}\\]")
        if not check(port is not None, f"scan_in[{chain}] is not a port"):
            continue
        net = port.getNet()
        length = 0
        while net is not None:
            next_flop = next((inst for inst, pin in loads_through_buffers(net)
                              if pin == "SCD" and inst.getName() not in reached), None)
            if next_flop is None:
                break
            reached.add(next_flop.getName())
            length += 1
            net = next_flop.findITerm("Q").getNet()
        ends = {bterm.getName().replace("\\", "") for bterm in net.getBTerms()} if net else set()
        for inst, pin in loads_through_buffers(net) if net else []:
            output = inst.findITerm("X") if pin == "A" else None
            if output and output.getNet():
                ends |= {bterm.getName().replace("\\", "") for bterm in output.getNet().getBTerms()}
        check(f"scan_out[{chain}]" in ends, f"chain {chain} stops after {length} flops short of scan_out[{chain}]")
        notes.append(f"chain {chain}: {length} flops")
    check(len(reached) == len(scan_flops), f"{len(scan_flops) - len(reached)} scan flops are on no chain")

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

for note in notes:
    print(f"check_floorplan: {note}")
for fault in faults:
    print(f"check_floorplan: FAIL {fault}")
if faults:
    sys.exit(f"check_floorplan: {len(faults)} faults in {placed_path}")
print(f"check_floorplan: PASS {placed_path}")
