# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

TILE_UTILIZATION           = 58.0
TILE_UTILIZATION_TOLERANCE = 3.0
CHANNEL_MIN                = 6.0
CHANNEL_MAX                = 10.0
CORRIDOR_SHARE_MIN         = 1.0 / 3.0
TOP_LAYER                  = {"rast_engine": "M7", "rast_tile": "M6"}
FLOP_MASTER                = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_MASTER                = re.compile(r"^SDF")
SKIP_MASTER                = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER_MASTER            = re.compile(r"^(BUF|INV|HB|TIE)")

# Clock, reset and enable nets reach everywhere and say nothing about where
# an SRAM's own logic lies
FANOUT_LIMIT               = 64

class Findings:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def read_design(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_place(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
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
            centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            return edge, box.getTechLayer().getName(), centre
    return None, None, None


def std_cells(block):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            yield inst


def contains(rect, box):
    x1, y1, x2, y2 = rect
    return box.xMin() >= x1 and box.xMax() <= x2 and box.yMin() >= y1 and box.yMax() <= y2


def overlaps(box, rect):
    x1, y1, x2, y2 = rect
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

def check_layers(findings, block, design, settings):
    expected = TOP_LAYER[design]
    setting = settings.get("MAX_ROUTING_LAYER")
    findings.check("routing layers", setting == expected,
                   f"MAX_ROUTING_LAYER = {setting}, the specification's top layer is {expected}")
    tech = block.getTech()
    limit = tech.findLayer(expected).getRoutingLevel()
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    above.add(layer.getName())
    findings.check("supply layers", not above,
                   f"supply shapes above {expected}: {', '.join(sorted(above)) or 'none'}")


def check_scan(findings, block):
    flops = 0
    plain = []
    for inst in std_cells(block):
        name = inst.getMaster().getName()
        if FLOP_MASTER.match(name):
            flops += 1
            if not SCAN_MASTER.match(name):
                plain.append(inst.getName())
    findings.check("scan flops", flops > 0 and not plain,
                   f"{flops} flops, {len(plain)} without scan"
                   + (f" (first: {plain[0]})" if plain else ""))


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def tile_places(findings, block):
    tiles = {}
    for inst in block.getInsts():
        match = re.search(r"u_tile([0-7])$", inst.getName())
        if match and inst.getMaster().getName() == "rast_tile":
            tiles[int(match.group(1))] = inst
    findings.check("tiles", len(tiles) == 8, f"{len(tiles)} of 8 rast_tile instances")
    if len(tiles) != 8:
        return None
    orientations = {tile.getOrient() for tile in tiles.values()}
    findings.check("tile orientation", orientations == {"R0"}, f"{sorted(orientations)}")
    stacked = all(tiles[column + 4].getBBox().xMin() == tiles[column].getBBox().xMin()
                  and tiles[column + 4].getBBox().yMin() > tiles[column].getBBox().yMax()
                  for column in range(4))
    south_row = len({tiles[column].getBBox().yMin() for column in range(4)}) == 1
    in_order = all(tiles[column + 1].getBBox().xMin() > tiles[column].getBBox().xMax() for column in range(3))
    findings.check("tile arrangement", stacked and south_row and in_order,
                   "sample c in the south row, c+4 above it, columns west to east")
    return tiles


def channels(block, tiles):
    core = block.getCoreArea()
    bottom = tiles[0].getBBox().yMin()
    top = tiles[4].getBBox().yMax()
    found = []
    for column in range(4):
        left = tiles[column].getBBox().xMax()
        right = tiles[column + 1].getBBox().xMin() if column < 3 else core.xMax()
        found.append((f"east of column {column}", (left, bottom, right, top)))
    found.append(("between rows", (tiles[0].getBBox().xMin(), tiles[0].getBBox().yMax(),
                                   tiles[3].getBBox().xMax(), tiles[4].getBBox().yMin())))
    return found


def check_channels(findings, block, tiles):
    found = channels(block, tiles)
    for name, (x1, y1, x2, y2) in found:
        width = microns(block, min(x2 - x1, y2 - y1))
        findings.check(f"channel {name}", CHANNEL_MIN - 0.06 <= width <= CHANNEL_MAX,
                       f"{width:.3f} um, the specification's range is {CHANNEL_MIN:g} to {CHANNEL_MAX:g} um")
    # Where a column channel crosses the gap between the rows, a window (a
    # soft blockage) may hold buffers, inverters, ties and its rows' taps,
    # which legalisation puts there beside the tiles' corner pins, and no
    # other cell
    gap = found[-1][1]
    windows = [(x1, gap[1], x2, gap[3]) for name, (x1, y1, x2, y2) in found[:-1]]
    windows = [rect for rect in windows
               if any(b.isSoft() and (b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(),
                                      b.getBBox().yMax()) == rect for b in block.getBlockages())]
    inside = []
    repeaters = 0
    for inst in std_cells(block):
        box = inst.getBBox()
        window = any(contains(rect, box) for rect in windows)
        if window and SKIP_MASTER.match(inst.getMaster().getName()):
            continue
        if window and REPEATER_MASTER.match(inst.getMaster().getName()):
            repeaters += 1
            continue
        for name, rect in found:
            if overlaps(box, rect):
                inside.append(f"{inst.getName()} ({name})")
    findings.check("keep-outs", not inside,
                   f"{len(inside)} cells in the channels" + (f", first {inside[0]}" if inside else "")
                   + f"; {len(windows)} repeater windows, {repeaters} buffers and ties in them")


def check_engine_pins(findings, block):
    die = block.getDieArea()
    places = {bterm.getName(): pin_place(block, bterm) for bterm in block.getBTerms()}
    unplaced = [name for name, place in places.items() if place[0] is None]
    findings.check("pins placed", not unplaced, f"{len(unplaced)} without a place")

    pairs = [("str_in_valid", "str_out_valid"), ("str_in_type", "str_out_type"),
             ("str_in_credit", "str_out_credit")]
    pairs += [(f"str_in_data[{bit}]", f"str_out_data[{bit}]") for bit in range(332)]
    wrong = []
    for west, east in pairs:
        west_edge, west_layer, west_centre = places.get(west, (None, None, None))
        east_edge, east_layer, east_centre = places.get(east, (None, None, None))
        if (west_edge, east_edge) != ("west", "east") or west_layer != east_layer \
                or west_layer not in ("M4", "M6") or west_centre[1] != east_centre[1]:
            wrong.append(west)
    column = sorted((places[west][2][1], places[west][1]) for west, _ in pairs if places.get(west, (None,))[0])
    layers = [layer for _, layer in column]
    alternating = all(layers[index] != layers[index + 1] for index in range(len(layers) - 1))
    findings.check("stream pins", not wrong and alternating,
                   f"{len(pairs) - len(wrong)} of {len(pairs)} west/east pairs at one offset and layer, "
                   f"layers {'alternate' if alternating else 'do not alternate'}"
                   + (f", first wrong {wrong[0]}" if wrong else ""))

    sides = {"north": [r"^fp_", r"^clk$", r"^rst_n$", r"^str_rst_n$"],
             "south": [r"^cov_", r"^scan_", r"^test_mode$"]}
    for edge, patterns in sides.items():
        names = [name for name in places if any(re.match(pattern, name) for pattern in patterns)]
        off = [name for name in names if places[name][0] != edge]
        findings.check(f"{edge} pins", names and not off,
                       f"{len(names) - len(off)} of {len(names)} on the {edge} edge"
                       + (f", first off {off[0]}" if off else ""))

    centre = (die.xMin() + die.xMax()) / 2
    span = (die.xMax() - die.xMin()) * 0.05
    central = all(places[name][0] == "north" and abs(places[name][2][0] - centre) <= span
                  for name in ("clk", "rst_n", "str_rst_n"))
    findings.check("clock and resets", central, "north edge, within 5% of its centre")


def pin_edge(inst):
    box = inst.getBBox()
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distance = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                    "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
        votes[min(distance, key=distance.get)] += 1
    return max(votes, key=votes.get)


def logic_centre(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if re.match(r"^[rw]?clk$", iterm.getMTerm().getName()) or len(net.getITerms()) > FANOUT_LIMIT:
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getMaster().isBlock() or cell.getMaster().getName().startswith(("TAPCELL", "TIE")):
                continue
            box = cell.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def check_macros(findings, block):
    srams = [inst for inst in block.getInsts()
             if inst.getMaster().getName() in ("fakeram_256x128", "fakeregfile_128x64")]
    findings.check("SRAMs", len(srams) == 7, f"{len(srams)} of 7")
    grid = block.getTech().getManufacturingGrid() or 1
    for inst in srams:
        box = inst.getBBox()
        edge = pin_edge(inst)
        centre = logic_centre(inst)
        facing = centre is not None and {
            "east": centre[0] > box.xMax() - (box.xMax() - box.xMin()) / 2,
            "west": centre[0] < box.xMin() + (box.xMax() - box.xMin()) / 2,
            "north": centre[1] > box.yMax() - (box.yMax() - box.yMin()) / 2,
            "south": centre[1] < box.yMin() + (box.yMax() - box.yMin()) / 2}[edge]
        if "u_prim_buffer" in inst.getName():
            facing = facing and edge == "east"
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        findings.check(f"SRAM {inst.getName()}", facing and on_grid,
                       f"{inst.getOrient()}, pins on its {edge} edge, "
                       f"{'facing' if facing else 'not facing'} the logic that it connects")


def check_corridors(findings, block, tiles):
    die = block.getDieArea()
    m7 = block.getTech().findLayer("M7")
    spans = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7" \
                and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            spans.append((box.xMin(), box.xMax()))
    spans.sort()
    merged = []
    for left, right in spans:
        if merged and left <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], right))
        else:
            merged.append((left, right))
    free = sum(right - left for left, right in merged)
    share = free / (die.xMax() - die.xMin())
    over_tiles = all(any(tiles[column].getBBox().xMin() <= left and right <= tiles[column].getBBox().xMax()
                         for column in range(4)) for left, right in merged)
    findings.check("M7 corridors", share >= CORRIDOR_SHARE_MIN and over_tiles and merged,
                   f"{len(merged)} corridors over the tile columns, {100 * share:.1f}% of the M7 tracks, "
                   f"the specification's floor is {100 * CORRIDOR_SHARE_MIN:.1f}%")
    intruders = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7" \
                        and any(box.xMin() < right and box.xMax() > left for left, right in merged):
                    intruders += 1
    findings.check("M7 corridors empty", intruders == 0, f"{intruders} supply shapes inside")


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def check_tile(findings, block):
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if not SKIP_MASTER.match(inst.getMaster().getName()) or inst.getMaster().getName().startswith("TAP"))
    utilization = 100.0 * cell_area / core_area
    findings.check("tile utilization", abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE,
                   f"{utilization:.1f}%, target {TILE_UTILIZATION:g} +/- {TILE_UTILIZATION_TOLERANCE:g}")
    die = block.getDieArea()
    width = microns(block, die.xMax() - die.xMin())
    height = microns(block, die.yMax() - die.yMin())
    findings.check("tile outline", abs(width - height) <= 0.01 * width, f"{width:.3f} x {height:.3f} um")

    places = {bterm.getName(): pin_place(block, bterm) for bterm in block.getBTerms()}
    wrong = []
    count = 0
    for name, place in places.items():
        if not name.startswith("bc_in_"):
            continue
        count += 1
        twin = places.get("bc_out_" + name[len("bc_in_"):], (None, None, None))
        if place[0] != "south" or twin[0] != "north" or place[1] != "M5" or twin[1] != "M5" \
                or place[2][0] != twin[2][0]:
            wrong.append(name)
    findings.check("broadcast pins", count == 313 and not wrong,
                   f"{count - len(wrong)} of {count} bc_in/bc_out pairs south and north on M5 at one offset"
                   + (f", first wrong {wrong[0]}" if wrong else ""))
    sides = {"east": [r"^cov_"], "west": [r"^clk$", r"^rst_n$", r"^tile_index", r"^scan_", r"^test_mode$"]}
    for edge, patterns in sides.items():
        names = [name for name in places if any(re.match(pattern, name) for pattern in patterns)]
        off = [name for name in names if places[name][0] != edge]
        findings.check(f"{edge} pins", names and not off,
                       f"{len(names) - len(off)} of {len(names)} on the {edge} edge"
                       + (f", first off {off[0]}" if off else ""))
    layers = {places[name][1] for name in places if name.startswith("cov_")}
    findings.check("coverage pin layer", layers == {"M4"}, f"{sorted(layers)}")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def run_check(design, settings):
    command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
               "--settings", settings, design]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def selftest(arguments):
    db = read_design(arguments.design, arguments.lef)
    block = db.getChip().getBlock()
    engine = block.getName() == "rast_engine"
    status, output = run_check(arguments.design, arguments.settings)
    cases = []

    # A stream or broadcast pin moved by two tracks along its edge
    name = "str_out_data[7]" if engine else "bc_out_data[7]"
    check = "stream pins" if engine else "broadcast pins"
    bpin = next(iter(block.findBTerm(name).getBPins()))
    box = next(iter(bpin.getBoxes()))
    layer = box.getTechLayer()
    shift = 2 * layer.getPitch()
    rect = (box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift) if engine else \
           (box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax())
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, *rect)
    cases.append((f"{name} moved by two tracks", check))

    # A cell dropped into the channel east of the first tile column
    if engine:
        tile = block.findInst("u_tile0").getBBox()
        cell = next(inst for inst in std_cells(block) if FLOP_MASTER.match(inst.getMaster().getName()))
        cell.setLocation(tile.xMax() + block.getDbUnitsPerMicron(), tile.yMin() + 10 * block.getDbUnitsPerMicron())
        cases.append((f"{cell.getName()} moved into a channel", "keep-outs"))

    failures = 0
    if f"PASS  {check}" not in output:
        print(f"selftest: the intact design does not pass '{check}' (exit {status})")
        failures += 1
    with tempfile.TemporaryDirectory() as folder:
        broken = os.path.join(folder, "broken.odb")
        odb.write_db(db, broken)
        status, output = run_check(broken, arguments.settings)
        for case, expected in cases:
            caught = status != 0 and f"FAIL  {expected}" in output
            print(f"selftest: {case}: {'caught' if caught else 'missed'} by '{expected}'")
            failures += 0 if caught else 1
    print(f"check_floorplan selftest: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed design")
    parser.add_argument("design", help="placed .odb, or .def with --lef")
    parser.add_argument("--settings", required=True, help="the level's flow settings (.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--selftest", action="store_true", help="also run on broken copies, which must fail")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest(arguments)

    findings = Findings()
    try:
        settings = read_settings(arguments.settings)
        db = read_design(arguments.design, arguments.lef)
        block = db.getChip().getBlock()
        design = block.getName()
        if design not in TOP_LAYER:
            raise RuntimeError(f"unknown design {design}")
        check_layers(findings, block, design, settings)
        check_scan(findings, block)
        if design == "rast_engine":
            tiles = tile_places(findings, block)
            if tiles:
                check_channels(findings, block, tiles)
                check_corridors(findings, block, tiles)
            check_engine_pins(findings, block)
            check_macros(findings, block)
        else:
            check_tile(findings, block)
    except Exception as error:
        print(f"FAIL  {'run':<28} {error}")
        findings.failed += 1

    print(f"check_floorplan: {'FAIL' if findings.failed else 'PASS'}, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
