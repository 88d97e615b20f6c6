# ============================================================================
# layout.py : final layouts against the specification's layout targets
# ============================================================================

import argparse
import bisect
import math
import os
import re
import subprocess
import sys
import tempfile

import odb

TILE_UTILIZATION = 58.0
CHANNEL_MAX      = 10.0
SLVT_SHARE_MAX   = 35.0
M7_FREE_MIN      = 100.0 / 3.0
TILE_COUNT       = 8
FREE_LAYER       = "M7"
FLAVOUR          = re.compile(r"_ASAP7_75t_(L|R|SL)$")
WINDOW_MASTER    = re.compile(r"^(BUF|INV|HB|TIE|TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES   = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
PHYSICAL_NAMES   = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Findings:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")
        if not passed:
            self.failed += 1

    def info(self, name, detail):
        print(f"INFO  {name:<34} {detail}")


class LayoutError(Exception):
    pass


def microns(value, dbu):
    return value / dbu


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def read_database(findings, label, path):
    if not path or not os.path.isfile(path):
        findings.check(label, False, f"{path}: no such file")
        return None
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        findings.check(label, False, f"{path}: no block could be read")
        return None
    block = db.getChip().getBlock()
    findings.check(label, True, f"{path}: {block.getName()}, {len(block.getInsts())} instances")
    return db


def physical_only(master):
    return master.getType().startswith(PHYSICAL_TYPES) or PHYSICAL_NAMES.match(master.getName()) is not None


def standard_cells(block):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            yield inst


# ----------------------------------------------------------------------------
# Abstract view
# ----------------------------------------------------------------------------

# A strict reader for the pin and obstruction geometry of one MACRO. Any
# statement that it does not know inside a port or an obstruction, and any
# shape other than a rectangle, is a parse failure.
class Abstract:
    def __init__(self, path, macro, tech):
        self.path = path
        self.macro = macro
        self.tech = tech
        self.dbu = None
        self.size = None
        self.pins = {}
        self.obstructions = []
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.tokens.append((token, number))
        self.position = 0
        self.parse()

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens)) - 1][1] if self.tokens else 0
        raise LayoutError(f"{self.path}, line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        token = self.next()
        if token != name:
            self.fail(f"END {token} where END {name} was expected")

    def length(self, word):
        try:
            value = float(word)
        except ValueError:
            self.fail(f"'{word}' is not a number")
        return round(value * self.dbu)

    def rectangle(self, words):
        if words[:1] == ["MASK"]:
            words = words[2:]
        if len(words) != 4:
            self.fail(f"RECT with {len(words)} coordinates")
        x1, y1, x2, y2 = (self.length(word) for word in words)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def layer(self, words):
        if not words:
            self.fail("LAYER without a name")
        layer = self.tech.findLayer(words[0])
        if layer is None:
            self.fail(f"layer {words[0]} is not in the technology")
        return words[0]

    def shapes(self, closing):
        found = []
        layer = None
        while True:
            token = self.next()
            if token == "END":
                if closing is not None:
                    self.expect_end(closing)
                return found
            words = self.statement()
            if token == "LAYER":
                layer = self.layer(words)
            elif token == "RECT":
                if layer is None:
                    self.fail("RECT before any LAYER")
                found.append((layer, self.rectangle(words)))
            elif token in ("POLYGON", "VIA", "PATH"):
                self.fail(f"{token} shapes are not read")
            elif token != "CLASS":
                self.fail(f"unexpected {token} in a port or obstruction")

    def parse_pin(self, name):
        shapes = []
        while True:
            token = self.next()
            if token == "END":
                self.expect_end(name)
                break
            if token == "PORT":
                shapes.extend(self.shapes(None))
            else:
                self.statement()
        if not shapes:
            self.fail(f"pin {name} has no rectangle")
        self.pins[name] = shapes

    def parse_macro(self, name):
        while True:
            token = self.next()
            if token == "END":
                self.expect_end(name)
                return
            if token == "PIN":
                self.parse_pin(self.next())
            elif token == "OBS":
                self.obstructions.extend(self.shapes(None))
            elif token == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE is not 'width BY height'")
                self.size = (self.length(words[0]), self.length(words[2]))
            else:
                self.statement()

    def parse(self):
        found = False
        while self.position < len(self.tokens):
            token = self.next()
            if token == "UNITS":
                while True:
                    token = self.next()
                    if token == "END":
                        self.expect_end("UNITS")
                        break
                    words = self.statement()
                    if token == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                        self.dbu = int(words[1])
            elif token == "MACRO":
                name = self.next()
                if self.dbu is None:
                    self.fail("MACRO before UNITS")
                self.parse_macro(name)
                found = found or name == self.macro
                if name == self.macro:
                    macro_pins, macro_obstructions, macro_size = self.pins, self.obstructions, self.size
                self.pins, self.obstructions, self.size = {}, [], None
            elif token == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a block")
            elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            else:
                self.fail(f"unexpected {token}")
        if not found:
            raise LayoutError(f"{self.path}: no MACRO {self.macro}")
        if macro_size is None:
            raise LayoutError(f"{self.path}: MACRO {self.macro} has no SIZE")
        self.pins, self.obstructions, self.size = macro_pins, macro_obstructions, macro_size


def read_abstract(findings, path, macro, tech):
    if not path or not os.path.isfile(path):
        findings.check("abstract", False, f"{path}: no such file")
        return None
    try:
        abstract = Abstract(path, macro, tech)
    except (LayoutError, ValueError) as error:
        findings.check("abstract", False, str(error))
        return None
    if abstract.dbu != tech.getDbUnitsPerMicron():
        findings.check("abstract", False, f"{path}: {abstract.dbu} units per um, the database has "
                                          f"{tech.getDbUnitsPerMicron()}")
        return None
    findings.check("abstract", True, f"{path}: {len(abstract.pins)} pins, "
                                     f"{len(abstract.obstructions)} obstruction rectangles")
    return abstract


# ----------------------------------------------------------------------------
# Pin offsets
# ----------------------------------------------------------------------------

def database_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[bterm.getName()] = shapes
    return pins


def pin_edge(shapes, outline):
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= outline[0]:
            edges.add("west")
        elif x2 >= outline[2]:
            edges.add("east")
        elif y1 <= outline[1]:
            edges.add("south")
        elif y2 >= outline[3]:
            edges.add("north")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else "/".join(sorted(edges)) or "none"


# The offset along the edge, with the layer, of every shape of a pin
def pin_offsets(shapes, edge):
    if edge in ("south", "north"):
        return sorted((layer, x1, x2) for layer, (x1, _, x2, _) in shapes)
    return sorted((layer, y1, y2) for layer, (_, y1, _, y2) in shapes)


def check_pin_pairs(findings, name, pins, outline, first, second):
    (first_prefix, first_edge), (second_prefix, second_edge) = first, second
    firsts = {pin[len(first_prefix):] for pin in pins if pin.startswith(first_prefix)}
    seconds = {pin[len(second_prefix):] for pin in pins if pin.startswith(second_prefix)}
    unpaired = sorted(first_prefix + suffix for suffix in firsts - seconds)
    unpaired += sorted(second_prefix + suffix for suffix in seconds - firsts)
    wrong = []
    for suffix in sorted(firsts & seconds):
        first_shapes = pins[first_prefix + suffix]
        second_shapes = pins[second_prefix + suffix]
        if pin_edge(first_shapes, outline) != first_edge or pin_edge(second_shapes, outline) != second_edge \
                or pin_offsets(first_shapes, first_edge) != pin_offsets(second_shapes, second_edge):
            wrong.append(first_prefix + suffix)
    pairs = len(firsts & seconds)
    detail = (f"{pairs - len(wrong)} of {pairs} {first_prefix}*/{second_prefix}* pairs {first_edge} and "
              f"{second_edge} at one offset and layer, the specification's identical offsets")
    if wrong:
        detail += f", first wrong {wrong[0]}"
    if unpaired:
        detail += f", {len(unpaired)} without a twin (first {unpaired[0]})"
    findings.check(name, pairs > 0 and not wrong and not unpaired, detail)


# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

def check_slvt(findings, block):
    logic = 0
    slvt = 0
    unknown = []
    for inst in standard_cells(block):
        master = inst.getMaster()
        if physical_only(master):
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            unknown.append(master.getName())
            continue
        logic += 1
        slvt += match.group(1) == "SL"
    if unknown:
        findings.check("SLVT share", False, f"no threshold flavour in {len(unknown)} cells (first {unknown[0]})")
        return
    share = 100.0 * slvt / logic if logic else 0.0
    findings.check("SLVT share", logic > 0 and share <= SLVT_SHARE_MAX,
                   f"{share:.1f}% ({slvt} of {logic} logic cells), the specification's limit is "
                   f"{SLVT_SHARE_MAX:g}%")


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def utilization(block):
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in standard_cells(block) if not physical_only(inst.getMaster()))
    dbu = block.getDbUnitsPerMicron()
    return 100.0 * cell_area / core_area, cell_area / dbu ** 2, core


def floorplan_step(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+step\s+([0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise LayoutError(f"{path}: no 'set step' of the core side")


# The floorplan sizes the core for CORE_UTILIZATION of the scan netlist and
# rounds its side to a whole number of steps, so the utilization may lie
# anywhere that half a step on the side gives, either way. The placed figure,
# which adds the repair buffers, is held to that band.
def check_utilization(findings, placed, final, settings, floorplan):
    dbu = final.getDbUnitsPerMicron()
    setting = settings.get("CORE_UTILIZATION")
    try:
        setting_value = 100.0 * float(setting)
    except (TypeError, ValueError):
        findings.check("utilization setting", False, f"CORE_UTILIZATION = {setting}")
        return
    findings.check("utilization setting", abs(setting_value - TILE_UTILIZATION) < 1e-6,
                   f"CORE_UTILIZATION = {setting}, the specification's {TILE_UTILIZATION:g}%")

    step = floorplan_step(floorplan)
    placed_figure, placed_area, core = utilization(placed)
    side = microns(core.xMax() - core.xMin(), dbu)
    height = microns(core.yMax() - core.yMin(), dbu)
    whole = abs(side / step - round(side / step)) < 1e-6 and abs(side - height) < 1e-6
    low = TILE_UTILIZATION * ((side - step / 2) / side) ** 2
    high = TILE_UTILIZATION * ((side + step / 2) / side) ** 2
    findings.check("tile utilization, placed", whole and low <= placed_figure <= high,
                   f"{placed_figure:.2f}% ({placed_area:.1f} um2 in a {side:.2f} x {height:.2f} um core), "
                   f"limit {TILE_UTILIZATION:g}% within {low:.2f} to {high:.2f}% "
                   f"(core side rounded to {step:g} um steps)")

    final_figure, final_area, final_core = utilization(final)
    findings.info("tile utilization, final",
                  f"{final_figure:.2f}% ({final_area:.1f} um2, {final_figure - placed_figure:+.2f} points "
                  f"from placement by the clock tree and repair)")
    same = (final_core.xMin(), final_core.yMin(), final_core.xMax(), final_core.yMax()) == \
           (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    findings.check("tile core", same, f"placed and final cores {'alike' if same else 'differ'}")


def check_tile(findings, final, placed, abstract, settings, floorplan):
    block = final.getChip().getBlock()
    if placed is not None:
        check_utilization(findings, placed.getChip().getBlock(), block, settings, floorplan)
    die = block.getDieArea()
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    check_pin_pairs(findings, "broadcast pins, database", database_pins(block), outline,
                    ("bc_in_", "south"), ("bc_out_", "north"))
    if abstract is not None:
        check_pin_pairs(findings, "broadcast pins, abstract", abstract.pins, (0, 0) + abstract.size,
                        ("bc_in_", "south"), ("bc_out_", "north"))
    check_slvt(findings, block)


# ----------------------------------------------------------------------------
# Engine channels
# ----------------------------------------------------------------------------

def tile_boxes(block):
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "rast_tile":
            box = inst.getBBox()
            tiles[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return tiles


# The nearest tile east of a tile and beside it, or north of it and above it
def neighbour(tiles, name, axis):
    box = tiles[name]
    across = 1 - axis
    best = None
    for other, other_box in tiles.items():
        if other == name or other_box[axis] <= box[axis]:
            continue
        if other_box[across] >= box[across + 2] or other_box[across + 2] <= box[across]:
            continue
        if best is None or other_box[axis] < tiles[best][axis]:
            best = other
    return best


def check_channels(findings, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    tiles = tile_boxes(block)
    findings.check("tiles", len(tiles) == TILE_COUNT, f"{len(tiles)} of {TILE_COUNT} rast_tile instances")
    if not tiles:
        return

    for name in sorted(tiles):
        box = tiles[name]
        for axis, direction in ((0, "east"), (1, "north")):
            other = neighbour(tiles, name, axis)
            if other is not None:
                width = microns(tiles[other][axis] - box[axis + 2], dbu)
                findings.check(f"channel {name} {other}", 0.0 <= width <= CHANNEL_MAX,
                               f"{width:.3f} um {direction} of {name}, the specification's limit is "
                               f"{CHANNEL_MAX:g} um")
            elif axis == 0:
                width = microns(die.xMax() - box[2], dbu)
                findings.check(f"channel east of {name}", 0.0 <= width <= CHANNEL_MAX,
                               f"{width:.3f} um to the die edge ({microns(core.xMax() - box[2], dbu):.3f} um "
                               f"to the core edge), the specification's limit is {CHANNEL_MAX:g} um")

    # Channels, with their crossings, fill the array's box east to the die
    # edge, so any cell that overlaps that box lies in a channel or a tile
    left = min(box[0] for box in tiles.values())
    bottom = min(box[1] for box in tiles.values())
    top = max(box[3] for box in tiles.values())
    right = die.xMax()
    # Where a column channel crosses the gap between the rows, a window (a
    # soft blockage) may hold repeaters, ties, taps and fill, and no other cell
    windows = []
    for blockage in block.getBlockages():
        rect = blockage.getBBox()
        if blockage.isSoft() and rect.xMin() >= left and rect.yMin() >= bottom and rect.yMax() <= top:
            windows.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    inside = []
    in_windows = 0
    for inst in standard_cells(block):
        box = inst.getBBox()
        if any(box.xMin() >= x1 and box.xMax() <= x2 and box.yMin() >= y1 and box.yMax() <= y2
               for x1, y1, x2, y2 in windows) and WINDOW_MASTER.match(inst.getMaster().getName()):
            in_windows += 1
            continue
        if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
            inside.append(inst.getName())
    findings.check("cells in channels", not inside,
                   f"{len(inside)} standard cells (fill and taps included) in the channels"
                   + (f", first {inside[0]}" if inside else "")
                   + (f"; {in_windows} repeaters, ties, taps and fill in {len(windows)} repeater windows"
                      if windows else ""))


# ----------------------------------------------------------------------------
# Engine M7 tracks
# ----------------------------------------------------------------------------

def via_boxes(via, origin, layer):
    for box in via.getBoxes():
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
            yield (box.xMin() + origin[0], box.yMin() + origin[1], box.xMax() + origin[0], box.yMax() + origin[1])


def net_shapes(block, layer):
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    shape = segment.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        origin = (shape.xMin() - via.getBBox().xMin(), shape.yMin() - via.getBBox().yMin())
                        yield from via_boxes(via, origin, layer)
                    elif shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer:
                        yield (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    yield from via_boxes(via, box.getViaXY(), layer)
                elif box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    yield (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    yield (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for fill in block.getFills():
        if fill.getTechLayer().getName() == layer:
            rect = odb.Rect()
            fill.getRect(rect)
            yield (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# Pins and obstructions of the cells and macros, placed
def instance_shapes(block, layer):
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = [box for box in master.getObstructions()]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes.extend(mpin.getGeometry())
            masters[master.getName()] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes
                                         if box.getTechLayer() is not None
                                         and box.getTechLayer().getName() == layer]
        if not masters[master.getName()]:
            continue
        transform = inst.getTransform()
        for x1, y1, x2, y2 in masters[master.getName()]:
            corners = [odb.Point(x1, y1), odb.Point(x2, y2)]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            yield (xs[0], ys[0], xs[1], ys[1])


# A track is taken by a shape when a minimum-width wire on it would come
# closer to the shape than the spacing that the shape's width asks for
def taken_tracks(tracks, shapes, layer):
    half = layer.getWidth() / 2
    spans = []
    for x1, y1, x2, y2 in shapes:
        width = min(x2 - x1, y2 - y1)
        spacing = max(layer.getSpacing(), layer.findV55Spacing(max(width, layer.getWidth()), y2 - y1))
        first = bisect.bisect_right(tracks, x1 - spacing - half)
        last = bisect.bisect_left(tracks, x2 + spacing + half)
        if first < last:
            spans.append((first, last))
    spans.sort()
    taken = [False] * len(tracks)
    reach = 0
    for first, last in spans:
        for index in range(max(first, reach), last):
            taken[index] = True
        reach = max(reach, last)
    return taken


def merge(spans):
    merged = []
    for left, right in sorted(spans):
        if merged and left <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], right))
        else:
            merged.append((left, right))
    return merged


def layer_tracks(block, name):
    layer = block.getTech().findLayer(name)
    if layer is None:
        raise LayoutError(f"no layer {name} in the technology")
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise LayoutError(f"no {name} track grid")
    die = block.getDieArea()
    tracks = sorted(x for x in grid.getGridX() if die.xMin() <= x <= die.xMax())
    if not tracks:
        raise LayoutError(f"no vertical {name} tracks")
    return layer, tracks


def check_free_tracks(findings, block):
    dbu = block.getDbUnitsPerMicron()
    try:
        layer, tracks = layer_tracks(block, FREE_LAYER)
    except LayoutError as error:
        findings.check(f"{FREE_LAYER} free tracks, database", False, str(error))
        return
    shapes = list(net_shapes(block, FREE_LAYER)) + list(instance_shapes(block, FREE_LAYER))
    taken = taken_tracks(tracks, shapes, layer)
    free = taken.count(False)
    share = 100.0 * free / len(tracks)

    # The engine's own M7 routing blockages reserve the corridors for the
    # cluster, so they keep the engine's router out but take no track here
    corridors = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if obstruction.getInstance() is None and box.getTechLayer() is not None \
                and box.getTechLayer().getName() == FREE_LAYER:
            corridors.append((box.xMin(), box.xMax()))
    corridors = merge(corridors)
    in_corridor = [any(left <= x <= right for left, right in corridors) for x in tracks]
    corridor_tracks = in_corridor.count(True)
    corridor_free = sum(1 for index in range(len(tracks)) if in_corridor[index] and not taken[index])
    findings.check(f"{FREE_LAYER} free tracks, database", share >= M7_FREE_MIN,
                   f"{share:.1f}% ({free} of {len(tracks)} tracks free of any wire, via, pin or obstruction; "
                   f"{corridor_free} of them in the corridors), the specification's floor is {M7_FREE_MIN:.1f}%")

    corridor_width = sum(right - left for left, right in corridors)
    metal = merge((max(x1, left), min(x2, right)) for x1, _, x2, _ in shapes
                  for left, right in corridors if x1 < right and x2 > left)
    covered = sum(right - left for left, right in metal)
    if corridors:
        findings.info(f"{FREE_LAYER} corridors",
                      f"{len(corridors)} blockages {microns(corridor_width, dbu):.3f} um wide "
                      f"({100.0 * corridor_width / (block.getDieArea().xMax() - block.getDieArea().xMin()):.1f}% "
                      f"of the die); {microns(corridor_width - covered, dbu):.3f} um "
                      f"({100.0 * (corridor_width - covered) / corridor_width:.1f}%) without metal, "
                      f"{corridor_free} of {corridor_tracks} tracks free")
    else:
        findings.info(f"{FREE_LAYER} corridors", "no engine routing blockage on the layer")


def check_abstract_tracks(findings, block, abstract):
    try:
        layer, tracks = layer_tracks(block, FREE_LAYER)
    except LayoutError as error:
        findings.check(f"{FREE_LAYER} free tracks, abstract", False, str(error))
        return
    shapes = [rect for name, rect in abstract.obstructions if name == FREE_LAYER]
    for pin_shapes in abstract.pins.values():
        shapes += [rect for name, rect in pin_shapes if name == FREE_LAYER]
    taken = taken_tracks(tracks, shapes, layer)
    free = taken.count(False)
    share = 100.0 * free / len(tracks)
    findings.check(f"{FREE_LAYER} free tracks, abstract", share >= M7_FREE_MIN,
                   f"{share:.1f}% ({free} of {len(tracks)} tracks free of pins and obstructions), "
                   f"the specification's floor is {M7_FREE_MIN:.1f}%")


def check_engine(findings, final, abstract):
    block = final.getChip().getBlock()
    check_channels(findings, block)
    die = block.getDieArea()
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    check_pin_pairs(findings, "stream pins, database", database_pins(block), outline,
                    ("str_in_", "west"), ("str_out_", "east"))
    if abstract is not None:
        check_pin_pairs(findings, "stream pins, abstract", abstract.pins, (0, 0) + abstract.size,
                        ("str_in_", "west"), ("str_out_", "east"))
    check_slvt(findings, block)
    check_free_tracks(findings, block)
    if abstract is not None:
        check_abstract_tracks(findings, block, abstract)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def run_check(arguments, design=None, placed=None, abstract=None):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
               design or arguments.design]
    if arguments.placed or placed:
        command += ["--placed", placed or arguments.placed]
    if arguments.abstract or abstract:
        command += ["--abstract", abstract or arguments.abstract]
    if arguments.settings:
        command += ["--settings", arguments.settings]
    result = subprocess.run(command, capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL)  (.{34}) (.*)$", line)
        if match:
            verdicts[match.group(2).rstrip()] = match.group(1)
            verdicts[match.group(2).rstrip() + " detail"] = match.group(3)
    return result.returncode, verdicts


def fresh_block(path):
    return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()


def write_copy(block, folder, name):
    path = os.path.join(folder, name)
    odb.write_db(block.getDb(), path)
    return path


def edit_abstract(source, folder, name, edit):
    with open(source) as handle:
        text = handle.read()
    changed = edit(text)
    if changed == text:
        raise LayoutError(f"{name}: the edit changed nothing")
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(changed)
    return path


# The first rectangle of a pin moved by a distance along its edge
def move_abstract_pin(pin, dx, dy):
    def edit(text):
        match = re.search(rf"(  PIN {re.escape(pin)}\n.*?RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)",
                          text, re.S)
        x1, y1, x2, y2 = (float(match.group(index)) for index in range(2, 6))
        moved = f"{x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f}"
        return text[:match.start(2)] + moved + text[match.end(5):]
    return edit


def move_pin(block, name, dx, dy):
    bpin = next(iter(block.findBTerm(name).getBPins()))
    box = next(iter(bpin.getBoxes()))
    layer = box.getTechLayer()
    rect = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, *rect)


# Low- and regular-threshold cells swapped for their SLVT twins until the
# share reaches 40%
def swap_slvt(block):
    db = block.getDb()
    cells = [inst for inst in standard_cells(block) if not physical_only(inst.getMaster())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if slvt >= 0.40 * len(cells):
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = db.findMaster(FLAVOUR.sub("_ASAP7_75t_SL", name))
        if twin is not None:
            inst.swapMaster(twin)
            slvt += 1


# Copies of the largest logic cell, unplaced, adding a twentieth of the core
def grow_netlist(block):
    masters = [master for library in block.getDb().getLibs() for master in library.getMasters()
               if not master.isBlock() and not physical_only(master) and FLAVOUR.search(master.getName())]
    largest = max(masters, key=lambda master: master.getWidth() * master.getHeight())
    core = block.getCoreArea()
    count = math.ceil(0.05 * (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
                      / (largest.getWidth() * largest.getHeight()))
    for index in range(count):
        odb.dbInst_create(block, largest, f"selftest_growth_{index}")
    return count


def tile_cases(arguments, folder):
    cases = []

    block = fresh_block(arguments.placed)
    count = grow_netlist(block)
    cases.append((f"placed database grown by {count} cells", "tile utilization, placed",
                  {"placed": write_copy(block, folder, "grown.odb")}))

    block = fresh_block(arguments.design)
    layer = block.getTech().findLayer("M5")
    move_pin(block, "bc_out_data[7]", 2 * layer.getPitch(), 0)
    cases.append(("bc_out_data[7] moved by two tracks", "broadcast pins, database",
                  {"design": write_copy(block, folder, "pin_moved.odb")}))

    block = fresh_block(arguments.design)
    swap_slvt(block)
    cases.append(("SLVT cells swapped in", "SLVT share", {"design": write_copy(block, folder, "slvt.odb")}))

    cases.append(("bc_out_data[7] moved by two tracks in the abstract", "broadcast pins, abstract",
                  {"abstract": edit_abstract(arguments.abstract, folder, "pin_moved.lef",
                                             move_abstract_pin("bc_out_data[7]", 0.096, 0.0))}))
    return cases


def engine_cases(arguments, folder):
    cases = []
    dbu = fresh_block(arguments.design).getDbUnitsPerMicron()

    block = fresh_block(arguments.design)
    tile = block.findInst("u_tile1")
    tile.setPlacementStatus("PLACED")
    tile.setLocation(tile.getLocation()[0] + 20 * dbu, tile.getLocation()[1])
    cases.append(("u_tile1 moved 20 um east", "channel u_tile0 u_tile1",
                  {"design": write_copy(block, folder, "tile_moved.odb")}))

    block = fresh_block(arguments.design)
    tile = block.findInst("u_tile0").getBBox()
    cell = next(inst for inst in standard_cells(block)
                if not physical_only(inst.getMaster()) and inst.getPlacementStatus() == "PLACED")
    cell.setLocation(tile.xMax() + dbu, tile.yMin() + 10 * dbu)
    cases.append((f"{cell.getName()} moved into a channel", "cells in channels",
                  {"design": write_copy(block, folder, "cell_in_channel.odb")}))

    block = fresh_block(arguments.design)
    move_pin(block, "str_out_data[7]", 0, 2 * block.getTech().findLayer("M4").getPitch())
    cases.append(("str_out_data[7] moved by two tracks", "stream pins, database",
                  {"design": write_copy(block, folder, "pin_moved.odb")}))

    block = fresh_block(arguments.design)
    swap_slvt(block)
    cases.append(("SLVT cells swapped in", "SLVT share", {"design": write_copy(block, folder, "slvt.odb")}))

    block = fresh_block(arguments.design)
    die = block.getDieArea()
    stripe = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(stripe, block.getTech().findLayer(FREE_LAYER), die.xMin(), die.yMin() + 10 * dbu,
                      die.xMax(), die.yMin() + 10 * dbu + 544, "STRIPE")
    cases.append((f"{FREE_LAYER} stripe added across the corridors", f"{FREE_LAYER} free tracks, database",
                  {"design": write_copy(block, folder, "stripe.odb")}))

    block = fresh_block(arguments.design)
    layer = block.getTech().findLayer(FREE_LAYER)
    wire = odb.dbWire_create(odb.dbNet_create(block, "selftest_crossing"))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(die.xMin(), die.yMin() + 20 * dbu + layer.getPitch() // 4)
    encoder.addPoint(die.xMax(), die.yMin() + 20 * dbu + layer.getPitch() // 4)
    encoder.end()
    cases.append((f"signal wire on {FREE_LAYER} across the corridors", f"{FREE_LAYER} free tracks, database",
                  {"design": write_copy(block, folder, "crossing.odb")}))

    block = fresh_block(arguments.design)
    odb.dbTrackGrid_destroy(block.findTrackGrid(block.getTech().findLayer(FREE_LAYER)))
    cases.append((f"{FREE_LAYER} tracks removed", f"{FREE_LAYER} free tracks, database",
                  {"design": write_copy(block, folder, "no_tracks.odb")}))

    cases.append(("str_out_data[7] moved by two tracks in the abstract", "stream pins, abstract",
                  {"abstract": edit_abstract(arguments.abstract, folder, "pin_moved.lef",
                                             move_abstract_pin("str_out_data[7]", 0.0, 0.096))}))

    # The abstract's own track figure may already fail, so its case starts
    # from a copy without M7 obstructions, which must pass, and adds one
    # obstruction across the die
    def clear(text):
        return re.sub(rf"(\n\s*OBS\b.*?)\n\s*LAYER {FREE_LAYER} ;(\n\s*RECT[^\n]*)+", r"\1", text, flags=re.S)

    def block_layer(text):
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text)
        return re.sub(r"(\n\s*OBS\b)", rf"\1\n    LAYER {FREE_LAYER} ;\n     RECT  0 10 {size.group(1)} 10.544 ;",
                      clear(text), count=1)

    with open(arguments.abstract) as handle:
        obstructed = re.search(rf"\bOBS\b.*?LAYER {FREE_LAYER} ;", handle.read(), re.S)
    cleared = edit_abstract(arguments.abstract, folder, "cleared.lef", clear) if obstructed else arguments.abstract
    cases.append((f"{FREE_LAYER} obstruction added across the abstract", f"{FREE_LAYER} free tracks, abstract",
                  {"abstract": edit_abstract(arguments.abstract, folder, "blocked.lef", block_layer),
                   "baseline": cleared}))
    return cases


def common_cases(arguments, folder):
    cases = [("missing database", "database", {"design": os.path.join(folder, "missing.odb")})]

    # The reader aborts on a damaged database, so that case is caught by
    # the exit status alone
    truncated = os.path.join(folder, "truncated.odb")
    with open(arguments.design, "rb") as source, open(truncated, "wb") as target:
        target.write(source.read(os.path.getsize(arguments.design) // 2))
    cases.append(("database cut in half", "database", {"design": truncated, "abort": True}))
    cases.append(("abstract with a broken rectangle", "abstract",
                  {"abstract": edit_abstract(arguments.abstract, folder, "broken.lef",
                                             lambda text: re.sub(r"RECT\s+[-0-9.]+", "RECT x", text, count=1))}))
    cases.append(("abstract with an unknown layer", "abstract",
                  {"abstract": edit_abstract(arguments.abstract, folder, "layer.lef",
                                             lambda text: re.sub(r"LAYER M5 ;", "LAYER M55 ;", text, count=1))}))
    return cases


def selftest(arguments):
    for path in (arguments.design, arguments.placed, arguments.abstract):
        if path is not None and not os.path.isfile(path):
            raise LayoutError(f"{path}: no such file")
    if arguments.abstract is None:
        raise LayoutError("the self-test needs --abstract")
    _, intact = run_check(arguments)
    design = fresh_block(arguments.design).getName()
    failures = 0
    with tempfile.TemporaryDirectory(prefix="layout_selftest_") as folder:
        cases = tile_cases(arguments, folder) if design == "rast_tile" else engine_cases(arguments, folder)
        cases += common_cases(arguments, folder)
        for case, expected, inputs in cases:
            baseline = intact
            if "baseline" in inputs:
                _, baseline = run_check(arguments, abstract=inputs["baseline"])
            if baseline.get(expected) != "PASS":
                print(f"selftest: {case}: the intact input does not pass '{expected}'"
                      f" ({baseline.get(expected, 'no line')}), so the case shows nothing")
                failures += 1
                continue
            status, verdicts = run_check(arguments, inputs.get("design"), inputs.get("placed"),
                                         inputs.get("abstract"))
            caught = status != 0 and (verdicts.get(expected) == "FAIL"
                                      or inputs.get("abort") and expected not in verdicts)
            print(f"selftest: {case}: {'caught' if caught else 'missed'} by '{expected}'"
                  f" ({verdicts.get(expected + ' detail', f'no line, exit {status}')})")
            failures += 0 if caught else 1
    print(f"check_layout selftest {design}: {'FAIL' if failures else 'PASS'}, {len(cases)} cases, "
          f"{failures} not shown")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="final layouts against the layout targets")
    parser.add_argument("design", help="final database (.odb) of the tile or the engine")
    parser.add_argument("--placed", help="the tile's placed database, for its utilization")
    parser.add_argument("--abstract", help="the level's abstract view (LEF)")
    parser.add_argument("--settings", help="the level's flow settings (.mk)")
    parser.add_argument("--selftest", action="store_true", help="run on broken copies, which must fail")
    arguments = parser.parse_args()

    if arguments.selftest:
        try:
            return selftest(arguments)
        except Exception as error:
            print(f"check_layout selftest: FAIL, {error}")
            return 1

    findings = Findings()
    try:
        final = read_database(findings, "database", arguments.design)
        if final is not None:
            block = final.getChip().getBlock()
            design = block.getName()
            abstract = None
            if arguments.abstract or design == "rast_tile":
                abstract = read_abstract(findings, arguments.abstract, design, final.getTech())
            if design == "rast_tile":
                if not arguments.settings:
                    raise LayoutError("the tile needs --settings")
                settings = read_settings(arguments.settings)
                floorplan = os.path.join(os.path.dirname(arguments.settings), design, "floorplan.tcl")
                placed = read_database(findings, "placed database", arguments.placed)
                check_tile(findings, final, placed, abstract, settings, floorplan)
            elif design == "rast_engine":
                check_engine(findings, final, abstract)
            else:
                raise LayoutError(f"unknown design {design}")
    except Exception as error:
        findings.check("run", False, str(error))

    print(f"check_layout: {'FAIL' if findings.failed else 'PASS'}, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
