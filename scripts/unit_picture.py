"""Placed top with each unit's cells in its own colour"""

# Run with: openroad -python -exit scripts/unit_picture.py DATABASE PICTURE [UM_PER_PIXEL]
# Partitions and SRAMs are drawn as white outlines, cells of no unit
# (clock and repair buffers, logic shared between units) in grey, and a
# key of the unit colours stands in the die's south-east corner.

import os
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech

UNIT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cdm_top", "units.tcl")
COLOURS = {
    "u_link_rx": (255, 255, 255),
    "u_rst_sync": (255, 255, 255),
    "u_channelizer": (70, 130, 255),
    "u_cfg_parser": (0, 220, 220),
    "u_bist_ctrl": (170, 110, 255),
    "u_deskew_reader": (255, 60, 60),
    "u_merger": (255, 170, 0),
    "u_out_buffer": (60, 220, 60),
    "u_packetizer": (255, 80, 255),
    "u_axis_out": (255, 255, 0),
}
OTHER = (120, 120, 120)
OUTLINE = (255, 255, 255)

database, picture = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

# Load the placed top and each cell's unit
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"source {{{UNIT_SCRIPT}}}")
design.evalTclString("::unit_find [ord::get_db_block]")
units = dict(line.split() for line in design.evalTclString("::unit_list [ord::get_db_block]").splitlines())
print(f"Unit picture: {len(units)} cells with a unit in {database}")

die = block.getDieArea()
width = int(die.dx() / dbu / scale) + 1
height = int(die.dy() / dbu / scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) / dbu / scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu / scale))
    y0 = int((die.yMax() - box.yMax()) / dbu / scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) / dbu / scale))
    return x0, x1, y0, y1


# Fill each standard cell with its unit's colour
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    x0, x1, y0, y1 = pixels(inst.getBBox())
    image[y0:y1, x0:x1] = COLOURS.get(units.get(inst.getName(), ""), OTHER)

# Draw the partitions and SRAMs as outlines
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        x0, x1, y0, y1 = pixels(inst.getBBox())
        image[y0:y1, [x0, x1 - 1]] = OUTLINE
        image[[y0, y1 - 1], x0:x1] = OUTLINE

# Add the key: one swatch per unit, in the order of the table above
swatch = max(4, int(20 / scale))
for index, colour in enumerate(list(dict.fromkeys(COLOURS.values())) + [OTHER]):
    y0 = height - (index + 2) * swatch * 2
    image[y0:y0 + swatch, width - 3 * swatch:width - 2 * swatch] = colour


# Write the picture as an 8-bit RGB PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"Unit picture: {picture}, {width} x {height} pixels at {scale} um per pixel")
