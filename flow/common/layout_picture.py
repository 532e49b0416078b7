# ------------------------------------------------------------------------------
# layout_picture.py      Layout picture with cells coloured by unit
# ------------------------------------------------------------------------------

import collections
import re
import struct
import zlib

import odb

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# ------------------------------------------------------------------------------
# Font
# ------------------------------------------------------------------------------
# 5 x 7 glyphs, upper case only, rows from the top
GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# ##..# #.#.# #..## #...# #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": ".###. #.... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ....# .###.",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ",": "..... ..... ..... ..... ..... ..#.. .#...",
    ".": "..... ..... ..... ..... ..... ..... ..#..",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
}


# ------------------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------------------
class Canvas:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(background) * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width - 1, x1)
        y0, y1 = max(0, y0), min(self.height - 1, y1)
        if x1 < x0 or y1 < y0:
            return
        run = bytes(colour) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            self.rows[y][3 * x0:3 * (x1 + 1)] = run

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width - 1, colour)
        self.fill(x0, y1 - width + 1, x1, y1, colour)
        self.fill(x0, y0, x0 + width - 1, y1, colour)
        self.fill(x1 - width + 1, y0, x1, y1, colour)

    def text(self, x, y, string, colour, size=2):
        for character in string.upper():
            rows = GLYPHS.get(character, GLYPHS[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + size * column, y + size * row,
                                  x + size * (column + 1) - 1, y + size * (row + 1) - 1, colour)
            x += 6 * size

    def write_png(self, path, notes=()):
        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            for keyword, text in notes:
                image.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + text.encode("latin-1")))
            image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            image.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def is_physical(inst):
    master = inst.getMaster()
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES)


def name_unit(name, rules):
    name = name.replace("\\", "")
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def assign_units(block, rules, fallback, passive=()):
    # Synthesis keeps register names but not the names of the gates between
    # them. An unnamed gate takes the unit of the nearest named cell that it
    # drives, and failing that the unit of the cell that drives it. Macros,
    # cells that the flow inserts (the passive units) and cells of kept
    # modules (a "/" in the name) lend no unit, because every gate of a kept
    # module carries its name.
    units = {}
    open_cells = []
    for inst in block.getInsts():
        if is_physical(inst):
            continue
        unit = name_unit(inst.getName(), rules)
        if unit is None:
            open_cells.append(inst)
        else:
            units[inst.getName()] = unit

    def signal_iterms(inst, direction):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if iterm.getMTerm().getName() in ("SE", "SI"):
                continue
            if (direction == "in" and iterm.isInputSignal()) or (direction == "out" and iterm.isOutputSignal()):
                yield net

    def lends(name):
        return "/" not in name and units[name] not in passive and not block.findInst(name).getMaster().isBlock()

    # Backwards from the named cells
    queue = collections.deque(block.findInst(name) for name in units if lends(name))
    while queue:
        inst = queue.popleft()
        unit = units[inst.getName()]
        for net in signal_iterms(inst, "in"):
            for iterm in net.getITerms():
                driver = iterm.getInst()
                if iterm.isOutputSignal() and driver.getName() not in units and not is_physical(driver) \
                        and not driver.getMaster().isBlock():
                    units[driver.getName()] = unit
                    queue.append(driver)

    # Forwards for gates that drive only ports and macros. Hold and port
    # buffers pass the unit on without taking it.
    queue = collections.deque((block.findInst(name), units[name]) for name in units if lends(name))
    passed = set()
    while queue:
        inst, unit = queue.popleft()
        for net in signal_iterms(inst, "out"):
            for iterm in net.getITerms():
                load = iterm.getInst()
                name = load.getName()
                if not iterm.isInputSignal() or is_physical(load) or load.getMaster().isBlock():
                    continue
                if name not in units:
                    units[name] = unit
                    queue.append((load, unit))
                elif units[name] in passive and name not in passed:
                    passed.add(name)
                    queue.append((load, unit))

    for inst in open_cells:
        units.setdefault(inst.getName(), fallback)
    return units


def unit_counts(block, units):
    # Standard cells, registers and macros of each unit, placed or not
    cells = collections.Counter()
    registers = collections.Counter()
    macros = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        unit = units.get(inst.getName())
        if master.isBlock():
            macros[unit] += 1
        elif not is_physical(inst):
            cells[unit] += 1
            if master.isSequential() and not master.getName().startswith("ICG"):
                registers[unit] += 1
    return cells, registers, macros


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
def draw(block, units, counts, legend, destination, title, pixels_per_micron, labels=None, notes=(),
         pin_colour=(0, 0, 0)):
    # legend: (unit, colour) in drawing order; macros are drawn as framed boxes
    # with their label from labels(instance name), if any
    die = block.getDieArea()
    scale = pixels_per_micron / block.getDbUnitsPerMicron()
    margin = 14
    legend_width = 330
    die_width = int(die.dx() * scale) + 1
    die_height = int(die.dy() * scale) + 1
    legend_height = 60 + 24 * (len(legend) + 2)
    canvas = Canvas(die_width + 2 * margin + legend_width, max(die_height + 2 * margin, legend_height))

    def box(rect):
        return (margin + int((rect.xMin() - die.xMin()) * scale),
                margin + int((die.yMax() - rect.yMax()) * scale),
                margin + int((rect.xMax() - die.xMin()) * scale),
                margin + int((die.yMax() - rect.yMin()) * scale))

    colours = dict(legend)
    core = block.getCoreArea()
    canvas.fill(*box(core), (236, 236, 236))

    # Macros first, then the cells over their halos
    for inst in block.getInsts():
        if not inst.isPlaced() or not inst.getMaster().isBlock():
            continue
        unit = units[inst.getName()]
        colour = colours[unit]
        x0, y0, x1, y1 = box(inst.getBBox())
        canvas.fill(x0, y0, x1, y1, tuple(min(255, c + (255 - c) // 2) for c in colour))
        canvas.frame(x0, y0, x1, y1, colour, 2)
        label = labels(inst.getName().replace("\\", "")) if labels else None
        if label:
            canvas.text(x0 + 6, y0 + 6, label, (0, 0, 0))
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isBlock() or is_physical(inst):
            continue
        unit = units[inst.getName()]
        canvas.fill(*box(inst.getBBox()), colours[unit])

    # Pins stand out of the die edge
    canvas.frame(*box(die), (0, 0, 0))
    left, top, right, bottom = box(die)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            x0, y0, x1, y1 = box(pin.getBBox())
            if y1 >= bottom - 2:
                canvas.fill(x0, bottom, x1, bottom + margin - 4, pin_colour)
            elif y0 <= top + 2:
                canvas.fill(x0, top - margin + 4, x1, top, pin_colour)
            elif x0 <= left + 2:
                canvas.fill(left - margin + 4, y0, left, y1, pin_colour)
            else:
                canvas.fill(right, y0, right + margin - 4, y1, pin_colour)

    # Legend
    x = die_width + 2 * margin + 10
    y = margin
    canvas.text(x, y, title, (0, 0, 0))
    y += 36
    for unit, colour in legend + [("signal pins", pin_colour)]:
        canvas.fill(x, y, x + 16, y + 13, colour)
        label = unit if unit == "signal pins" else "%s %s" % (unit, format(counts[unit], ","))
        canvas.text(x + 26, y, label, (0, 0, 0))
        y += 24
    canvas.write_png(destination, notes)
