# ------------------------------------------------------------------
# handoff_pins.py
# Pin order of a txc database for chip integration
# ------------------------------------------------------------------

import os
import sys

import odb

database_path, order_path = sys.argv[1:3]
if not os.path.isfile(database_path):
    sys.exit(f"handoff_pins: {database_path} does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


# ------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------

# A port with several shapes is listed at its first, and the shapes column
# counts them
rows = []
faults = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        faults.append(bterm.getName())
        continue
    box = boxes[0]
    if box.xMin() <= die.xMin():
        edge = "west"
    elif box.xMax() >= die.xMax():
        edge = "east"
    elif box.yMax() >= die.yMax():
        edge = "north"
    elif box.yMin() <= die.yMin():
        edge = "south"
    else:
        edge = "inside"
    x = um((box.xMin() + box.xMax()) / 2)
    y = um((box.yMin() + box.yMax()) / 2)
    rows.append((edge, box.getTechLayer().getName(), x, y, len(boxes), bterm.getName()))

if faults:
    sys.exit(f"handoff_pins: {len(faults)} signal ports have no pin shape, first {faults[:5]}")

# ------------------------------------------------------------------
# Order along each edge
# ------------------------------------------------------------------

# West and east count from the north end, north and south from the west
# end, as a pin list is read around the block
edges = ("west", "east", "north", "south", "inside")
with open(order_path, "w") as order_file:
    order_file.write(f"# die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, origin at the lower left corner,"
                     f" positions at the pin centre\n")
    order_file.write(f"{'edge':6s} {'index':>5s} {'layer':6s} {'x_um':>9s} {'y_um':>9s} {'shapes':>6s}  port\n")
    for edge in edges:
        members = [row for row in rows if row[0] == edge]
        if edge in ("west", "east"):
            members.sort(key=lambda row: -row[3])
        else:
            members.sort(key=lambda row: row[2])
        for index, (_, layer, x, y, shapes, name) in enumerate(members):
            order_file.write(f"{edge:6s} {index:5d} {layer:6s} {x:9.3f} {y:9.3f} {shapes:6d}  {name}\n")

counts = ", ".join(f"{edge} {sum(row[0] == edge for row in rows)}" for edge in edges)
print(f"handoff_pins: {len(rows)} signal pins ({counts}) written to {order_path}")
