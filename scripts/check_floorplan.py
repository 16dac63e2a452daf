#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Targets
# ============================================================================

UTILIZATION           = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT                = 1.6
ASPECT_TOLERANCE      = 0.05
BAND_REACH            = 10.0
EAST_REACH            = 20.0
GATE_REACH            = 10.0
MUX_REACH             = 10.0
BCLK_REACH            = 1.0
TOP_LAYER             = "M7"
BOTTOM_LAYER          = "M2"

TAG_MACRO  = "fakeregfile_128x64"
LBUF_MACRO = "fakeram7_64x256"

PIN_SIDES = [
    (r"core0_", "north", "west"),
    (r"core1_", "north", "east"),
    (r"core2_", "south", "west"),
    (r"core3_", "south", "east"),
    (r"axi_", "east", None),
    (r"(ahb_|scan_|bclk$|hclk$|sclk$|bresetn$|hresetn$)", "west", None),
]

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x256.lef",
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")
        self.skipped += 1


# ============================================================================
# Inputs
# ============================================================================

def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        for name in KIT_LEFS:
            odb.read_lef(database, os.path.join(lef_dir, name))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    if database.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    return database.getChip().getBlock()


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return um(block, box.dx()) * um(block, box.dy())


# ============================================================================
# Checks
# ============================================================================

def check_outline(report, block, floorplan, settings):
    core = block.getCoreArea()
    die = block.getDieArea()

    cells = 0.0
    macros = 0.0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        size = um(floorplan, master.getWidth()) * um(floorplan, master.getHeight())
        if master.isBlock():
            macros += size
        elif master.getType() == "CORE":
            cells += size
    start = 100.0 * (cells + macros) / area(floorplan, floorplan.getCoreArea())
    report.item(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                f"{start:.1f}% at the floorplan, target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}"
                f" (cells {cells:.0f} um2, macros {macros:.0f} um2)")

    aspect = core.dx() / core.dy()
    report.item(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect",
                f"core {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um, {aspect:.3f}:1,"
                f" target {ASPECT} +/- {ASPECT_TOLERANCE}")

    for key, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = [float(value) for value in settings.get(key, "").split()]
        found = [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        ok = len(wanted) == 4 and all(abs(a - b) < 0.001 for a, b in zip(wanted, found))
        report.item(ok, key.lower(), f"{' '.join(f'{v:.3f}' for v in found)} against {settings.get(key)}")


def pin_side(block, inst):
    box = inst.getBBox()
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        centres.append((shape.xMin() + shape.xMax()) / 2)
    if not centres:
        return None
    mean = sum(centres) / len(centres)
    return "west" if mean - box.xMin() < box.xMax() - mean else "east"


def check_macros(report, block, settings, rough=False):
    core = block.getCoreArea()
    die = block.getDieArea()
    centre_y = (die.yMin() + die.yMax()) / 2
    grid = block.getTech().getManufacturingGrid()
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "nan")) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "nan")) * block.getDbUnitsPerMicron())

    tags = {}
    lbufs = {}
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        name = inst.getName().replace("\\", "")
        master = inst.getMaster().getName()
        tag = re.search(r"u_snoop_slice([0-3])[./]u_dtag_ram([01])[./]", name)
        lbuf = re.search(r"u_lbuf_ram([01])[./]", name)
        if master == TAG_MACRO and tag:
            tags[(int(tag.group(1)), int(tag.group(2)))] = inst
        elif master == LBUF_MACRO and lbuf:
            lbufs[int(lbuf.group(1))] = inst
        else:
            report.item(False, "macros", f"{name} ({master}) is neither a tag nor a line-buffer macro")
    report.item(len(tags) == 8 and len(lbufs) == 2, "macro count",
                f"{len(tags)} tag macros, {len(lbufs)} line-buffer macros")

    for inst in macros:
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        x, y = inst.getLocation()
        problems = []
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
            problems.append(f"orientation {inst.getOrient()}")
        if x % grid or y % grid:
            problems.append("origin off the manufacturing grid")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append("outside the core")
        for other in macros:
            if other is not inst and overlap(box, other.getBBox()):
                problems.append(f"overlaps {other.getName()}")
        report.item(not problems, f"macro {name}",
                    f"{inst.getOrient()} at ({um(block, box.xMin()):.3f}, {um(block, box.yMin()):.3f})"
                    + (": " + ", ".join(problems) if problems else ""))

    # Tag macros by quadrant
    for (slice_number, ram), inst in sorted(tags.items()):
        box = inst.getBBox()
        north = slice_number < 2
        reach = um(block, box.yMin() - centre_y) if north else um(block, centre_y - box.yMax())
        report.item(0 <= reach <= BAND_REACH, f"tag slice{slice_number} ram{ram} band",
                    f"{'north' if north else 'south'} of the centre line by {reach:.2f} um, at most {BAND_REACH}")
    west = [inst.getBBox().xMax() for (s, _), inst in tags.items() if s % 2 == 0]
    east = [inst.getBBox().xMin() for (s, _), inst in tags.items() if s % 2 == 1]
    if west and east:
        report.item(max(west) <= min(east), "tag west and east",
                    "slices 0 and 2 lie west of slices 1 and 3, the inner macros abutting at most")
    for slice_number in range(4):
        pair = sorted((inst for (s, _), inst in tags.items() if s == slice_number), key=lambda i: i.getBBox().xMin())
        if len(pair) != 2:
            report.item(False, f"tag slice{slice_number} pins", "pair incomplete")
            continue
        sides = [pin_side(block, inst) for inst in pair]
        report.item(sides == ["east", "west"], f"tag slice{slice_number} pins",
                    f"pins face {sides[0]} and {sides[1]}, toward the slice logic between the pair")

    # Line-buffer macros
    tag_east = max((inst.getBBox().xMax() for inst in tags.values()), default=core.xMin())
    for beat, inst in sorted(lbufs.items()):
        box = inst.getBBox()
        north = beat == 0
        reach = um(block, box.yMin() - centre_y) if north else um(block, centre_y - box.yMax())
        east_gap = um(block, core.xMax() - box.xMax())
        side = pin_side(block, inst)
        ok = 0 <= reach <= BAND_REACH and east_gap <= EAST_REACH and box.xMin() > tag_east and side == "west"
        report.item(ok, f"line buffer beat {beat}",
                    f"{'north' if north else 'south'} of the centre line by {reach:.2f} um,"
                    f" {east_gap:.2f} um from the east core edge, pins {side}")

    # Halos
    # A rough placement keeps cells off the rows but not yet out of the
    # halos, so only the rows are judged there.
    if rough:
        report.skip("halo cells", "rough placement, not legalized; the rows inside each halo are still judged")
    for inst in macros:
        box = inst.getBBox()
        keep_out = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders = []
        for other in block.getInsts():
            if rough or other.getMaster().isBlock() or not other.isPlaced():
                continue
            cell = other.getBBox()
            if cell.xMin() < keep_out[2] and cell.xMax() > keep_out[0] and cell.yMin() < keep_out[3] and cell.yMax() > keep_out[1]:
                intruders.append(other.getName())
        rows = [row.getName() for row in block.getRows()
                if row.getBBox().xMin() < keep_out[2] and row.getBBox().xMax() > keep_out[0]
                and row.getBBox().yMin() < keep_out[3] and row.getBBox().yMax() > keep_out[1]]
        report.item(not intruders and not rows, f"halo {inst.getName()}",
                    f"{um(block, halo_x):.1f} x {um(block, halo_y):.1f} um kept"
                    if not intruders and not rows else
                    f"{len(intruders)} cells and {len(rows)} rows inside, e.g. {(intruders + rows)[0]}")


def check_clock_cells(report, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    gates = []
    muxes = []
    for inst in block.getInsts():
        name = inst.getName()
        if re.match(r"u_clock_gate_(slice[0-3]|datapath)[./]", name):
            gates.append(inst)
        elif re.match(r"u_clock_mux_(bclk|hclk)[./]", name):
            muxes.append(inst)

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    far = max((um(block, math.hypot(centre(g)[0] - centre_x, centre(g)[1] - centre_y)) for g in gates), default=math.inf)
    fixed = all(inst.getPlacementStatus() == "FIRM" for inst in gates + muxes)
    report.item(len(gates) == 5 and far <= GATE_REACH and fixed, "clock gates",
                f"{len(gates)} gates, farthest {far:.2f} um from the die centre, at most {GATE_REACH}")
    far_x = max((um(block, centre(m)[0] - core.xMin()) for m in muxes), default=math.inf)
    far_y = max((um(block, abs(centre(m)[1] - centre_y)) for m in muxes), default=math.inf)
    report.item(len(muxes) >= 2 and far_x <= MUX_REACH and far_y <= MUX_REACH and fixed, "clock muxes",
                f"{len(muxes)} cells, up to {far_x:.2f} um from the west core edge and {far_y:.2f} um from mid-height")


def check_pins(report, block, top_level):
    die = block.getDieArea()
    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    wrong = {}
    unplaced = []
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        layers.add(box.getTechLayer().getName())
        if box.getTechLayer().getRoutingLevel() > top_level:
            wrong.setdefault("layer", []).append(name)
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        edge = {box.yMax() >= die.yMax(): "north", box.yMin() <= die.yMin(): "south",
                box.xMax() >= die.xMax(): "east", box.xMin() <= die.xMin(): "west"}.get(True)
        for pattern, side, half in PIN_SIDES:
            if re.match(pattern, name):
                if edge != side or (half == "west" and x >= centre_x) or (half == "east" and x < centre_x):
                    wrong.setdefault(pattern, []).append(f"{name} on {edge}")
                break
        else:
            wrong.setdefault("no rule", []).append(name)
        if name == "bclk":
            offset = um(block, abs(y - centre_y))
            report.item(edge == "west" and offset <= BCLK_REACH, "bclk pin",
                        f"{edge} edge, {offset:.2f} um from mid-height, at most {BCLK_REACH}")
    report.item(not unplaced, "pins placed", f"{len(unplaced)} unplaced" + (f", e.g. {unplaced[0]}" if unplaced else ""))
    bad = [item for items in wrong.values() for item in items]
    report.item(not bad, "pins", f"every prefix on its side, on {' '.join(sorted(layers))}" if not bad else
                f"{len(bad)} pins off their side or layer: " + ", ".join(bad[:5]))


def m7_shapes(block, layer):
    """Boxes on the layer: special wires, vias, pins, signal wires."""
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    for box in via.getBoxes():
                        if box.getTechLayer() == layer:
                            shapes.append((box.xMin() + x, box.xMax() + x, f"{net.getName()} via"))
                elif sbox.getTechLayer() == layer:
                    shapes.append((sbox.xMin(), sbox.xMax(), f"{net.getName()} strap"))
        wire = net.getWire()
        if wire:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    shape = segment.shape
                    # A via counts whole if either metal is M7
                    on_layer = shape.getTechLayer() == layer if not shape.isVia() else \
                        layer in (shape.getTechVia().getTopLayer(), shape.getTechVia().getBottomLayer())
                    if on_layer:
                        shapes.append((shape.xMin(), shape.xMax(), f"{net.getName()} wire"))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    shapes.append((box.xMin(), box.xMax(), f"{bterm.getName()} pin"))
    return shapes


def check_layers(report, block, settings):
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER)
    report.item(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER and settings.get("MIN_ROUTING_LAYER") == BOTTOM_LAYER,
                "routing layers", f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")

    above = []
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer() if not sbox.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    above.append(f"{net.getName()} on {layer.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(box.getTechLayer().getName())
                if level > top.getRoutingLevel():
                    above.append(f"{bterm.getName()} pin on {box.getTechLayer().getName()}")
    report.item(not above, "nothing above M7", "clear" if not above else ", ".join(above[:5]))
    report.item(supply_layers == {TOP_LAYER}, "supply pins", "on " + (" ".join(sorted(supply_layers)) or "no layer"))

    # Kept M7 tracks
    die = block.getDieArea()
    grid = block.findTrackGrid(top)
    tracks = sorted(x for x in grid.getGridX() if x >= die.xMin()) if grid else []
    reserved = tracks[2::3]
    half = top.getWidth() // 2
    obstructions = [obs.getBBox() for obs in block.getObstructions() if obs.getBBox().getTechLayer() == top]
    unblocked = [x for x in reserved if not any(
        box.xMin() <= x - half and box.xMax() >= x + half and box.yMin() <= die.yMin() and box.yMax() >= die.yMax()
        for box in obstructions)]
    report.item(bool(reserved) and not unblocked, "M7 blockages",
                f"{len(reserved)} reserved tracks, {len(unblocked)} without a full-height routing blockage")

    intrusions = []
    for x_min, x_max, owner in m7_shapes(block, top):
        spacing = top.getSpacing(x_max - x_min) if x_max - x_min > top.getWidth() else top.getSpacing()
        lo = x_min - spacing - half
        hi = x_max + spacing + half
        # Nearest reserved track
        first = next((i for i, x in enumerate(reserved) if x > lo), None)
        if first is not None and reserved[first] < hi:
            intrusions.append(f"{owner} at x {um(block, x_min):.3f}")
    report.item(bool(reserved) and not intrusions, "M7 tracks free",
                f"no M7 shape within one wire and its spacing of a reserved track" if not intrusions else
                f"{len(intrusions)} shapes: " + ", ".join(intrusions[:5]))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan targets.")
    parser.add_argument("design", help="placed database (.odb) or a DEF written from it")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization"
                        " (default: floorplan.odb beside the design)")
    parser.add_argument("--rough", action="store_true",
                        help="the design is a rough placement (pins placed, cells not legalized)")
    parser.add_argument("--config", default=os.path.join(PROJECT_DIR, "flow", "config.mk"),
                        help="flow settings (default: flow/config.mk)")
    args = parser.parse_args()

    try:
        global odb
        import odb
    except ImportError:
        # Plain Python has no odb, so the check runs again inside OpenROAD.
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            sys.exit(subprocess.call(command))
        except FileNotFoundError:
            print("FAIL check_floorplan: openroad is not installed")
            sys.exit(1)

    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.design), "floorplan.odb")
    report = Report()
    try:
        settings = flow_settings(args.config)
        block = load(args.design)
        floorplan = load(floorplan_path)
        check_outline(report, block, floorplan, settings)
        check_macros(report, block, settings, args.rough)
        check_clock_cells(report, block)
        check_pins(report, block, block.getTech().findLayer(TOP_LAYER).getRoutingLevel())
        check_layers(report, block, settings)
    except Exception as error:  # a check that cannot run fails
        report.item(False, "check_floorplan", f"could not run: {type(error).__name__}: {error}")
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed, {report.skipped} skipped")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
