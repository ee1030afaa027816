# ------------------------------------------------------------------
# floorplan.py
# Outline, macro rows, fetch region and pins of txc
# ------------------------------------------------------------------

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage_tcl import run_tcl  # noqa: E402

settings = os.environ
build_dir = settings["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/netlist.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap_up(value, step):
    return int(math.ceil(value / step - 1e-9)) * step


def fail(message):
    sys.exit(f"floorplan: {message}")


# ------------------------------------------------------------------
# Macros by master and hierarchy
# ------------------------------------------------------------------

glyph_master, line_master = settings["SRAM_MASTERS"].split()


def bank_index(inst):
    found = re.search(r"\[(\d+)\\?\]", inst.getName())
    if not found:
        fail(f"{inst.getName()} carries no bank index")
    return int(found.group(1))


def macros_of(master_name, hierarchy, count):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master_name and inst.getName().startswith(hierarchy)]
    banks = {bank_index(inst): inst for inst in found}
    if sorted(banks) != list(range(count)):
        fail(f"expected {count} {master_name} under {hierarchy}, found {sorted(inst.getName() for inst in found)}")
    return banks


glyph_banks = macros_of(glyph_master, "u_cache.", 6)
line_banks = macros_of(line_master, "u_lines.", 4)

glyph_width = to_um(glyph_banks[0].getMaster().getWidth())
glyph_height = to_um(glyph_banks[0].getMaster().getHeight())
line_width = to_um(line_banks[0].getMaster().getWidth())
line_height = to_um(line_banks[0].getMaster().getHeight())

# ------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------

site = next(site for lib in design.getDb().getLibs() for site in lib.getSites()
            if site.getName() == settings["PLACE_SITE"])
site_width = to_um(site.getWidth())
row_height = to_um(site.getHeight())

cell_area = sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight())
                 for inst in block.getInsts() if inst.getMaster().isBlock())
core_area = (cell_area + macro_area) / float(settings["CORE_UTILIZATION"])

# The core is as tall as the line-store column: two macros, a write strip
# of standard-cell rows between each macro and the long edge of the core,
# and the smallest channel between them. The die adds a margin above and
# below the core.
strip = float(settings["WRITE_STRIP_UM"])
glyph_strip = float(settings["GLYPH_STRIP_UM"])
line_strip = float(settings["LINE_STRIP_UM"])
columns = {
    "line store": 2 * line_height + 2 * line_strip + float(settings["LINE_CHANNEL_UM"]),
    "glyph cache": 2 * glyph_height + 2 * glyph_strip + float(settings["GLYPH_CHANNEL_UM"]),
}
least_height = max(columns.values())

# The routed SRAM rows had their top edges 0.8 um above the 6.9 um global
# routing grid; with the south glyph tops 1.34 um off, global routing
# overflowed along them, where the read data pins of the south banks leave
# the macros on met4. The bottom margin, the row count and the insets of
# the macro rows are chosen among a few rows to bring the tops close.
gcell = float(settings["GCELL_PITCH_UM"])
offset = float(settings["MACRO_TOP_OFFSET_UM"])


def grid_miss(value):
    residue = (value - offset) % gcell
    return min(residue, gcell - residue)


least_rows = int(math.ceil(least_height / row_height - 1e-9))
least_margin_rows = int(round(strip / row_height))
bottom_rows, core_rows = min(
    ((bottom, rows) for bottom in range(least_margin_rows, least_margin_rows + 4)
     for rows in range(least_rows, least_rows + 10)),
    key=lambda choice: (round(grid_miss((choice[0] + choice[1]) * row_height)
                              + grid_miss(choice[0] * row_height + glyph_height), 2), choice[1]))

# Once the outline is fixed, its place and size are given and only checked
if settings.get("CORE_HEIGHT_UM"):
    core_rows = int(round(float(settings["CORE_HEIGHT_UM"]) / row_height))
    bottom_rows = int(round(float(settings["CORE_BOTTOM_UM"]) / row_height))
core_height = core_rows * row_height
core_y = bottom_rows * row_height
core_x = snap_up(float(settings["SIDE_MARGIN_UM"]), site_width)
core_width = snap_up(float(settings.get("CORE_WIDTH_UM") or core_area / core_height), site_width)
core_top = core_y + core_height

for name, height in columns.items():
    if height > core_height + 1e-6:
        fail(f"the {name} column needs {height:.2f} um and the core is {core_height:.2f} um high (DR-09)")

# Each macro row stands a whole number of rows in from the long edge of the
# core, so that rows with taps lie between its write pins and the edge and
# repeaters can stand beside every write pin. Among the insets of at least
# the write strip that leave the channel its least height, the one whose
# macro tops lie nearest the routing grid offset is taken.
def inset_rows(height, least_um, channel, north_only):
    least = int(math.ceil(least_um / row_height - 1e-9))
    choices = [rows for rows in range(least, least + 4)
               if core_height - 2 * height - 2 * rows * row_height >= channel - 1e-6]
    if not choices:
        fail(f"no inset of at least {least_um} um leaves a channel of {channel} um")
    return min(choices, key=lambda rows: (round(grid_miss(core_top - rows * row_height)
                                                + (0 if north_only else grid_miss(core_y + rows * row_height + height)), 2), rows))


glyph_inset = inset_rows(glyph_height, glyph_strip, float(settings["GLYPH_CHANNEL_UM"]), False) * row_height
line_inset = inset_rows(line_height, line_strip, float(settings["LINE_CHANNEL_UM"]), True) * row_height
glyph_channel = (core_y + glyph_inset + glyph_height, core_top - glyph_inset - glyph_height)

# ------------------------------------------------------------------
# Zones along the block
# ------------------------------------------------------------------

gap = float(settings["MACRO_GAP_UM"])
glyph_x = snap_up(core_x + float(settings["WEST_ZONE_UM"]), site_width)
glyph_columns = [glyph_x + column * snap_up(glyph_width + gap, site_width) for column in range(3)]
glyph_end = glyph_columns[-1] + glyph_width
line_x = snap_up(glyph_end + gap, site_width)
line_columns = [line_x + column * snap_up(line_width + gap, site_width) for column in range(2)]
line_end = line_columns[-1] + line_width
east_zone = core_x + core_width - line_end

if east_zone < float(settings["EAST_ZONE_MIN_UM"]):
    fail(f"the east zone is {east_zone:.1f} um, under {settings['EAST_ZONE_MIN_UM']} um")

die_width = core_x + core_width + core_x
die_height = float(settings.get("DIE_HEIGHT_UM") or core_top + strip)

run_tcl(design,
        f"initialize_floorplan -site {settings['PLACE_SITE']}"
        f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
        f" -core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_top:.3f}}}", fail)

core = block.getCoreArea()
if (core.xMin(), core.yMin(), core.yMax()) != (to_dbu(core_x), to_dbu(core_y), to_dbu(core_top)):
    fail(f"initialize_floorplan moved the core to {[to_um(value) for value in core.ll() + core.ur()]}")

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

# Every read port (dout1, the top edge in R0) faces the channel and every
# read address (addr1, the east side in R0) faces west, toward the walker:
# the north row is turned R180 and the south row mirrored about its
# vertical axis.
placements = []
for bank, inst in glyph_banks.items():
    north = bank < 3
    y = core_top - glyph_inset - glyph_height if north else core_y + glyph_inset
    placements.append((inst, glyph_columns[bank % 3], y, "R180" if north else "MY"))
for bank, inst in line_banks.items():
    north = bank < 2
    y = core_top - line_inset - line_height if north else core_y + line_inset
    placements.append((inst, line_columns[bank % 2], y, "R180" if north else "MY"))

for inst, x, y, orient in placements:
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")

# The gaps between macros of a row keep tracks for the read addresses and
# the write controls: soft blockages over their mouths keep the placer from
# filling them from the channel.
mouth = float(settings["GAP_MOUTH_UM"])
middle = (core_y + core_top) / 2
north_edges = sorted((x, x + width, y) for inst, x, y, _ in placements
                     for width in [to_um(inst.getMaster().getWidth())] if y > middle)
south_edges = sorted((x, x + width, y + to_um(inst.getMaster().getHeight())) for inst, x, y, _ in placements
                     for width in [to_um(inst.getMaster().getWidth())] if y < middle)
for edges, north in ((north_edges, True), (south_edges, False)):
    for (_, west_end, west_face), (east_start, _, east_face) in zip(edges, edges[1:]):
        face = max(west_face, east_face) if north else min(west_face, east_face)
        low, high = (face, face + mouth) if north else (face - mouth, face)
        blockage = odb.dbBlockage_create(block, to_dbu(west_end), to_dbu(low), to_dbu(east_start), to_dbu(high))
        blockage.setSoft()

# ------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------

# A flop counts at the area of its scan twin, which the scan step puts in
# its place before placement
def scan_area(master):
    name = master.getName()
    if re.search(r"__df[a-z]+_\d+$", name):
        twin = design.getDb().findMaster(name.replace("__df", "__sdf"))
        if twin:
            master = twin
    return to_um(master.getWidth()) * to_um(master.getHeight())


# Cells already given to a region, and each region's members by name for the
# later stages (region_members.txt), which make the groups again from it
grouped = {}


def is_flop(inst):
    return re.search(r"__s?df[a-z]+_\d+$", inst.getMaster().getName()) is not None


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]


def table_cells(prefix):
    """A register table's flops and the logic that is its own.

    The flops are the cells named from the prefix. Their write logic is every
    cell of the same unit whose outputs feed only the table (the holds and
    the byte enables). Their read selection is every cell of the unit with
    two or more inputs from the table or its selection (the multiplexer
    stages), so that the selected word alone leaves the table.
    """
    unit = prefix.split(".")[0] + "."
    members = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(prefix)}
    if not members or not all(is_flop(inst) for inst in members.values()):
        fail(f"the table {prefix} has no flops or holds other cells")

    def candidate(inst):
        return (inst.getName() not in members and inst.getName().startswith(unit)
                and not inst.getMaster().isBlock() and not is_flop(inst))

    changed = True
    while changed:
        changed = False
        for inst in list(members.values()):
            for iterm in signal_iterms(inst):
                net = iterm.getNet()
                if iterm.isInputSignal():
                    drivers = [t.getInst() for t in net.getITerms() if t.isOutputSignal()]
                    for driver in drivers:
                        loads = [t.getInst().getName() for out in signal_iterms(driver) if out.isOutputSignal()
                                 for t in out.getNet().getITerms() if t.isInputSignal()]
                        if candidate(driver) and not out_of_block(driver) and loads and all(load in members for load in loads):
                            members[driver.getName()] = driver
                            changed = True
                else:
                    for load in [t.getInst() for t in net.getITerms() if t.isInputSignal()]:
                        if not candidate(load):
                            continue
                        inputs = [t.getNet() for t in signal_iterms(load) if t.isInputSignal()]
                        from_table = sum(1 for n in inputs
                                         if any(t.isOutputSignal() and t.getInst().getName() in members for t in n.getITerms()))
                        if from_table >= 2:
                            members[load.getName()] = load
                            changed = True
    return list(members.values())


def out_of_block(inst):
    """A cell that drives a port stays with its unit."""
    return any(iterm.isOutputSignal() and iterm.getNet().getBTerms() for iterm in signal_iterms(inst))


def make_region(name, prefixes, boxes, tables=""):
    """A region of boxes on the site and row grid, grouping the cells whose names start with a prefix."""
    snapped = []
    for low_x, low_y, high_x, high_y in boxes:
        snapped.append((core_x + snap_up(low_x - core_x, site_width),
                        core_y + snap_up(low_y - core_y, row_height),
                        core_x + int((high_x - core_x) / site_width + 1e-9) * site_width,
                        core_y + int((high_y - core_y) / row_height + 1e-9) * row_height))
    cells = [inst for inst in block.getInsts()
             if prefixes.split() and inst.getName().startswith(tuple(prefixes.split()))
             and not inst.getMaster().isBlock() and inst.getName() not in grouped]
    for prefix in tables.split():
        table = table_cells(prefix)
        print(f"floorplan: {name} region takes the table {prefix}: {len(table)} cells")
        cells += [inst for inst in table if inst.getName() not in grouped and inst not in cells]
    region_area = sum((high_x - low_x) * (high_y - low_y) for low_x, low_y, high_x, high_y in snapped)
    # The global placer takes every blockage's area off every region's
    blocked = sum(to_um(b.getBBox().getDX()) * to_um(b.getBBox().getDY()) for b in block.getBlockages())
    if blocked >= region_area:
        fail(f"the {name} region's {region_area:.0f} um2 lie under the blockages' {blocked:.0f} um2")
    density = sum(scan_area(inst.getMaster()) for inst in cells) / (region_area - blocked)
    if not cells or density > float(settings["REGION_DENSITY"]):
        fail(f"the {name} region holds {len(cells)} cells at {100 * density:.1f}% density")
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    for low_x, low_y, high_x, high_y in snapped:
        odb.dbBox_create(region, to_dbu(low_x), to_dbu(low_y), to_dbu(high_x), to_dbu(high_y))
    group = odb.dbGroup_create(region, name)
    for inst in cells:
        group.addInst(inst)
        grouped[inst.getName()] = name
    print(f"floorplan: {name} region of {len(snapped)} boxes, {region_area:.0f} um2 ({blocked:.0f} um2 off for"
          f" the blockages), {len(cells)} cells, {100 * density:.1f}% density")


# The load unit shares the fetch box with the walker. Left free, its write
# register stood in the rows above glyph bank 0 beside its write pins, and
# its nets to the south banks crossed the north bank (run 22b: 14,128 of
# 18,846 global routing overflow over the north banks). Fenced in the west
# zone, its write hold, which compares the walker's read row and tiles,
# sent the banks' write enables 2 mm and more from the walker (-6.8 and
# -6.6 ns at ss after the tree stage).
#
# The walker and fetch region is two boxes side by side: the descriptor
# list's storage in the west zone beside the walker, centred on the glyph
# channel and taller than it, since the list is about a third of the
# region's cells, and the walker, the aligner and the bank capture
# registers in the channel from a little west of column 0. The gaps between
# the banks keep their tracks for the read addresses and the write buses.
# Each box stays under its density limit, so that a later change can add
# cells there without moving anything outside it. Global placement fences a
# region by its bounding box, so each region is one box.
fetch_west = glyph_x - float(settings["FETCH_REGION_WEST_UM"])
descriptor_west = glyph_x - float(settings["DESCRIPTOR_REGION_WEST_UM"])
channel_middle = (glyph_channel[0] + glyph_channel[1]) / 2
descriptor_half = float(settings["DESCRIPTOR_REGION_HEIGHT_UM"]) / 2
make_region("descriptors", settings["DESCRIPTOR_REGION_UNITS"], [
    (descriptor_west, channel_middle - descriptor_half, fetch_west, channel_middle + descriptor_half)])
make_region("fetch", settings["FETCH_REGION_UNITS"], [
    (fetch_west, glyph_channel[0], glyph_end, glyph_channel[1])])

# The keyer, the output FIFO and the pixel side fill the east zone. The
# shadow style colors go with them: they feed the keyer's and the
# dilation's first stages, and left beside the register file they drew that
# logic across the block into the gaps between the glyph banks.
make_region("east", settings["EAST_REGION_UNITS"], [(line_end + gap, core_y, core_x + core_width, core_top)])

# The style color table of the register file stands beside its shadow
# copies, with its byte enables, holds and read selection, in a box at the
# east end of the line store's channel. Beside the AXI pins its 512 outputs
# crossed the block to the shadow copies: 1.68 m of the 3.35 m of wire at
# global placement of run 17, 1.88 m of 3.45 m in run 22b, where global
# routing did not converge over the north banks. Now the write word, its
# strobes and address and the selected read word cross instead (about 130
# nets). In the east zone's north end (run 24) those nets ran through the
# rows above the north banks; in the channel's band at both ends they run
# along the channels.
line_channel = (core_y + line_inset + line_height, core_top - line_inset - line_height)
make_region("table", "", [(line_end - float(settings["TABLE_REGION_WIDTH_UM"]), line_channel[0], line_end, line_channel[1])],
            settings["TABLE_REGION_TABLES"])

# The rest of the register file stays in the west zone beside its AXI pins,
# about the glyph channel's band, from which its nets to the table run
# along the channels. The box reaches REGISTER_REGION_MARGIN_UM beyond the
# band, since the placer takes every soft blockage's area (the gap mouths,
# 30,216 um2) off every region's, and the band alone came out 110% full
# (GPL-0301).
register_margin = float(settings["REGISTER_REGION_MARGIN_UM"])
make_region("registers", settings["REGISTER_REGION_UNITS"], [
    (core_x, glyph_channel[0] - register_margin, descriptor_west, glyph_channel[1] + register_margin)])

with open(f"{build_dir}/region_members.txt", "w") as members_file:
    members_file.write("# region and cell of every region member, written by flow/floorplan.py\n")
    for inst_name, region_name in sorted(grouped.items()):
        members_file.write(f"{region_name} {inst_name}\n")

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Pins go in interface groups, north to south, with the clock of each edge
# at its middle. Each group sits next to the one before it, with a gap.
west_groups = [["s_axi_"], ["clk_axi", "rst_axi_n"], ["clk_core"], ["rst_core_n"], ["ld_"],
               ["scan_in", "scan_out", "scan_en", "test_mode"]]
east_groups = [["mix_key"], ["mix_fill"], ["clk_pix"], ["rst_pix_n"], ["vid_"]]
middle_pins = {"west": "clk_core", "east": "clk_pix"}

pin_layer = design.getDb().getTech().findLayer(settings["PIN_LAYER"])
track_pitch = to_um(pin_layer.getPitch())
track_offset = track_pitch / 2
pin_pitch = int(settings["PIN_PITCH_TRACKS"]) * track_pitch
group_gap = int(settings["PIN_GROUP_GAP_TRACKS"]) * track_pitch
pin_width = to_um(pin_layer.getWidth())
pin_length = float(settings["PIN_LENGTH_UM"])

terminals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
order = {bterm.getName(): index for index, bterm in enumerate(terminals)}


def members(prefixes):
    return sorted((bterm for bterm in terminals
                   if any(bterm.getName() == prefix or bterm.getName().startswith(prefix) for prefix in prefixes)),
                  key=lambda bterm: order[bterm.getName()])


pin_rows = []
for edge, groups in (("west", west_groups), ("east", east_groups)):
    slots = []
    y = 0.0
    for group_index, prefixes in enumerate(groups):
        if group_index:
            y -= group_gap
        for bterm in members(prefixes):
            slots.append((bterm, y))
            y -= pin_pitch
    middle = next(y for bterm, y in slots if bterm.getName() == middle_pins[edge])
    center = die_height / 2
    for bterm, y in slots:
        track = round((center + y - middle - track_offset) / track_pitch)
        pin_rows.append((edge, bterm, track_offset + track * track_pitch))

placed = {bterm.getName() for _, bterm, _ in pin_rows}
missing = [bterm.getName() for bterm in terminals if bterm.getName() not in placed]
if missing or len(placed) != len(pin_rows):
    fail(f"ports without a pin group or in two: {missing[:8]}")

order_path = f"{build_dir}/pin_order.txt"
with open(order_path, "w") as order_file:
    order_file.write(f"{'edge':6s} {'index':>5s} {'layer':6s} {'y_um':>9s}  port\n")
    for edge in ("west", "east"):
        rows = [row for row in pin_rows if row[0] == edge]
        rows.sort(key=lambda row: -row[2])
        for index, (_, bterm, y) in enumerate(rows):
            x_low = 0.0 if edge == "west" else die_width - pin_length
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, pin_layer, to_dbu(x_low), to_dbu(y - pin_width / 2),
                             to_dbu(x_low + pin_length), to_dbu(y + pin_width / 2))
            pin.setPlacementStatus("FIRM")
            order_file.write(f"{edge:6s} {index:5d} {pin_layer.getName():6s} {y:9.3f}  {bterm.getName()}\n")

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um"
      f" at ({core_x:.2f}, {core_y:.2f}), {core_rows} rows")
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target utilization"
      f" {settings['CORE_UTILIZATION']}")
print(f"floorplan: glyph banks {glyph_inset:.2f} um and line buffers {line_inset:.2f} um in from the core's long edges")
print(f"floorplan: channel {glyph_channel[1] - glyph_channel[0]:.2f} um in the glyph cache,"
      f" {core_height - 2 * line_height - 2 * line_inset:.2f} um in the line store")
print(f"floorplan: zones west {glyph_x - core_x:.1f}, glyph cache {glyph_end - glyph_x:.1f},"
      f" line store {line_end - line_x:.1f}, east {east_zone:.1f} um")
print(f"floorplan: north glyph tops {grid_miss(core_top - glyph_inset):.2f} um, south glyph tops"
      f" {grid_miss(core_y + glyph_inset + glyph_height):.2f} um and north line tops"
      f" {grid_miss(core_top - line_inset):.2f} um off the routing grid offset")
for inst, x, y, orient in placements:
    print(f"floorplan: {inst.getName():36s} {orient:5s} at ({x:.2f}, {y:.2f})")
print(run_tcl(design, "report_design_area", fail))

design.writeDb(f"{build_dir}/macros.odb")
