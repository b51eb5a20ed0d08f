"""East column cell density map"""

# Run with: openroad -python -exit scripts/east_column_map.py DATABASE [BIN_WIDTH BIN_HEIGHT]
# It prints the share of each bin's free area (SRAMs and their halos
# excluded) that standard cells take, over the column east of the
# partitions, north row first, and each unit's area in the column.

import os
import sys

from openroad import Design, Tech

UNIT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cdm_top", "units.tcl")

database = sys.argv[1]
bin_width = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0
bin_height = float(sys.argv[3]) if len(sys.argv) > 3 else 200.0

# Load the placed top and the unit rules of its placement hook
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"source {{{UNIT_SCRIPT}}}")
design.evalTclString("::unit_find [ord::get_db_block]")
units = dict(line.split() for line in design.evalTclString("::unit_list [ord::get_db_block]").splitlines())
print(f"East column map: {database}")

# Find the column east of the partitions and the SRAMs with their halos
core = block.getCoreArea()
partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("RM_IHPSG13_")]
srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_")]
if len(partitions) != 4 or len(srams) != 2:
    sys.exit(f"East column map: expected 4 partitions and 2 SRAMs, found {len(partitions)} and {len(srams)}")
west = max(inst.getBBox().xMax() for inst in partitions) / dbu
east = core.xMax() / dbu
south = core.yMin() / dbu
north = core.yMax() / dbu
halo = float(os.environ.get("MACRO_SIDE_HALO", "10"))
blocked = [(inst.getBBox().xMin() / dbu - halo, inst.getBBox().yMin() / dbu - halo, inst.getBBox().xMax() / dbu + halo, inst.getBBox().yMax() / dbu + halo) for inst in srams]


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


# Sum the cell area in each bin, splitting cells that cross a bin edge
columns = int((east - west) / bin_width + 0.999)
rows = int((north - south) / bin_height + 0.999)
cells = [[0.0] * columns for _ in range(rows)]
unit_area = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.getType().startswith("CORE"):
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    if x1 <= west:
        continue
    area = (x1 - x0) * (y1 - y0)
    unit = units.get(inst.getName(), "(other)")
    unit_area[unit] = unit_area.get(unit, 0.0) + area
    for row in range(max(0, int((y0 - south) / bin_height)), min(rows, int((y1 - south) / bin_height) + 1)):
        for column in range(max(0, int((x0 - west) / bin_width)), min(columns, int((x1 - west) / bin_width) + 1)):
            bx0, by0 = west + column * bin_width, south + row * bin_height
            cells[row][column] += overlap(x0, x1, bx0, bx0 + bin_width) * overlap(y0, y1, by0, by0 + bin_height)

# Print each bin's cell area over its free area
print(f"East column map: x = {west:.2f} to {east:.2f} um, bins of {bin_width:.0f} x {bin_height:.0f} um, percent of free area")
print("      y  " + "".join(f"{west + column * bin_width:>7.0f}" for column in range(columns)))
peak = (0.0, 0.0, 0.0)
for row in reversed(range(rows)):
    by0 = south + row * bin_height
    line = []
    for column in range(columns):
        bx0 = west + column * bin_width
        bx1, by1 = min(east, bx0 + bin_width), min(north, by0 + bin_height)
        free = (bx1 - bx0) * (by1 - by0) - sum(overlap(bx0, bx1, b[0], b[2]) * overlap(by0, by1, b[1], b[3]) for b in blocked)
        if free < 0.05 * bin_width * bin_height:
            line.append("      -")
            continue
        share = 100.0 * cells[row][column] / free
        peak = max(peak, (share, bx0, by0))
        line.append(f"{share:7.1f}")
    print(f"{by0:7.0f}  " + "".join(line))
print(f"East column map: peak {peak[0]:.1f}% in the bin at ({peak[1]:.0f}, {peak[2]:.0f}) um")
for unit, area in sorted(unit_area.items(), key=lambda item: -item[1]):
    print(f"East column map: {unit:16s} {area:9.0f} um2 east of the partitions")
