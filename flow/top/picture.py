# ------------------------------------------------------------------------------
# picture.py             Placement picture of the top
# ------------------------------------------------------------------------------

import struct
import sys
import zlib

import odb

source, destination = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

# The OpenROAD GUI cannot write images in this headless setup (GUI-0078), so
# the picture is drawn here from the database, at 4 pixels a micron.
scale = 4.0 / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

colours = {
    "partition": (150, 150, 160),
    "sram":      (70, 110, 200),
    "flop":      (200, 60, 40),
    "clock":     (240, 170, 0),
    "buffer":    (90, 170, 90),
    "logic":     (40, 130, 60),
    "physical":  (200, 200, 200),
    "pin":       (0, 0, 0),
    "outline":   (0, 0, 0),
}


def fill(box, colour, frame=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    run = bytes(colour) * (x1 - x0 + 1)
    for y in range(y0, y1 + 1):
        if frame and y0 < y < y1:
            pixels[y][3 * x0:3 * x0 + 3] = bytes(colour)
            pixels[y][3 * x1:3 * x1 + 3] = bytes(colour)
        else:
            pixels[y][3 * x0:3 * (x1 + 1)] = run


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "partition" if name == "galeras_part" else "sram"
    if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER") or name.startswith("TAPCELL"):
        return "physical"
    if name.startswith("ICG") or name.startswith("CLK"):
        return "clock"
    if master.isSequential():
        return "flop"
    if name.startswith("BUF") or name.startswith("HB"):
        return "buffer"
    return "logic"


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
fill(die, colours["outline"], frame=True)
for inst in block.getInsts():
    if inst.isPlaced():
        group = kind(inst)
        fill(inst.getBBox(), colours[group], frame=group in ("partition", "sram"))
        if group in ("partition", "sram"):
            inner = inst.getBBox()
            fill(odb.Rect(inner.xMin() + 400, inner.yMin() + 400, inner.xMax() - 400, inner.yMax() - 400),
                 tuple(min(255, c + 60) for c in colours[group]))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(odb.Rect(box.xMin(), box.yMin() - 600, box.xMax(), box.yMax() + 600), colours["pin"])

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(destination, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"{destination}: {width} x {height} pixels")
