#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py
# Routed design held to the layout targets
# ----------------------------------------------------------------------------

import argparse
import bisect
import os
import subprocess
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(SCRIPT_DIR)
sys.path.insert(0, SCRIPT_DIR)

import check_floorplan as floorplan_checks  # noqa: E402
from check_floorplan import Report, um  # noqa: E402

DEFAULT_ODB = os.path.join(PROJECT_DIR, "build", "flow", "results", "asap7", "davao_scu", "base", "6_final.odb")

# ============================================================================
# Targets
# ============================================================================

# Kept M7 tracks
TOP_LAYER       = "M7"
M7_FIRST_TRACK  = 0.016
M7_PITCH        = 0.064
KEPT_EVERY      = 3
KEPT_INDEX      = 2
SLVT_SUFFIX     = "_ASAP7_75t_SL"
SLVT_LIMIT      = 28.0

PHYSICAL_TYPES  = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

# dbWire stores a RECT as its opcode and three operands, and the path
# iterator skips it, so patches are read from the raw data.
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT        = 14


# ============================================================================
# M7 shapes
# ============================================================================

def via_boxes(via, x, y, layer):
    return [(box.xMin() + x, box.xMax() + x) for box in via.getBoxes() if box.getTechLayer() == layer]


def wire_rects(wire, layer):
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
    if not raw:
        return []
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            start = raw[found]
            found += 1
            if decoder.getLayer() == layer:
                dx1, dx2 = wire.getData(start), wire.getData(start + 2)
                rects.append((x + min(dx1, dx2), x + max(dx1, dx2)))
    if found != len(raw):
        raise RuntimeError(f"{wire.getNet().getName()}: {len(raw)} patches in the wire data, {found} decoded")
    return rects


def routed_shapes(block, layer, report_above):
    """M7 boxes of every routed net, as (x_min, x_max, owner)."""
    top_level = layer.getRoutingLevel()
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        name = net.getName()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = segment.point
                    if via.getTopLayer().getRoutingLevel() > top_level:
                        report_above.append(f"{name} via {via.getName()}")
                    for x_min, x_max in via_boxes(via, point.getX(), point.getY(), layer):
                        shapes.append((x_min, x_max, f"{name} via"))
                else:
                    wire_layer = shape.getTechLayer()
                    if wire_layer == layer:
                        shapes.append((shape.xMin(), shape.xMax(), f"{name} wire"))
                    elif wire_layer.getRoutingLevel() > top_level:
                        report_above.append(f"{name} on {wire_layer.getName()}")
        for x_min, x_max in wire_rects(wire, layer):
            shapes.append((x_min, x_max, f"{name} patch"))
    return shapes


def special_shapes(block, layer, report_above):
    top_level = layer.getRoutingLevel()
    shapes = []
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    if via.getTopLayer().getRoutingLevel() > top_level:
                        report_above.append(f"{name} via {via.getName()}")
                    for x_min, x_max in via_boxes(via, x, y, layer):
                        shapes.append((x_min, x_max, f"{name} via"))
                elif sbox.getTechLayer() == layer:
                    shapes.append((sbox.xMin(), sbox.xMax(), f"{name} strap"))
                elif sbox.getTechLayer().getRoutingLevel() > top_level:
                    report_above.append(f"{name} on {sbox.getTechLayer().getName()}")
    return shapes


def pin_shapes(block, layer, report_above):
    top_level = layer.getRoutingLevel()
    shapes = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    shapes.append((box.xMin(), box.xMax(), f"{bterm.getName()} pin"))
                elif box.getTechLayer().getRoutingLevel() > top_level:
                    report_above.append(f"{bterm.getName()} pin on {box.getTechLayer().getName()}")
    return shapes


def cell_shapes(block, layer):
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                     for box in mpin.getGeometry() if box.getTechLayer() == layer]
            boxes += [box for box in master.getObstructions() if box.getTechLayer() == layer]
            masters[master.getName()] = boxes
        if not masters[master.getName()]:
            continue
        transform = inst.getTransform()
        for box in masters[master.getName()]:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.getX() for corner in corners]
            yield min(xs), max(xs), f"{inst.getName()} ({master.getName()})"


# ============================================================================
# Checks
# ============================================================================

def kept_tracks(report, block, layer):
    die = block.getDieArea()
    grid = block.findTrackGrid(layer)
    tracks = sorted(x for x in grid.getGridX() if die.xMin() <= x <= die.xMax()) if grid else []
    first = um(block, tracks[0] - die.xMin()) if tracks else float("nan")
    pitches = {b - a for a, b in zip(tracks, tracks[1:])}
    pitch = um(block, pitches.pop()) if len(pitches) == 1 else float("nan")
    ok = abs(first - M7_FIRST_TRACK) < 1e-6 and abs(pitch - M7_PITCH) < 1e-6
    report.item(ok, "M7 track grid",
                f"{len(tracks)} tracks, first at {first:.3f} um from the west die edge, pitch {pitch:.3f} um,"
                f" expected {M7_FIRST_TRACK} and {M7_PITCH}")
    return tracks, tracks[KEPT_INDEX::KEPT_EVERY]


def check_blockages(report, block, layer, tracks, kept):
    die = block.getDieArea()
    half = layer.getWidth() // 2
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != layer or box.yMin() > die.yMin() or box.yMax() < die.yMax():
            continue
        first = bisect.bisect_left(tracks, box.xMin() + half)
        last = bisect.bisect_right(tracks, box.xMax() - half)
        blocked.update(tracks[first:last])

    phases = [sum(1 for x in tracks[phase::KEPT_EVERY] if x in blocked) for phase in range(KEPT_EVERY)]
    others = [f"{count} at index {phase}" for phase, count in enumerate(phases) if phase != KEPT_INDEX]
    report.item(bool(kept) and phases[KEPT_INDEX] == len(kept), "M7 blockages",
                f"{phases[KEPT_INDEX]} of {len(kept)} kept tracks (index {KEPT_INDEX} mod {KEPT_EVERY}) under a"
                f" full-height routing blockage, other tracks blocked: {' and '.join(others)} mod {KEPT_EVERY}")


def intrusions(block, layer, kept, shapes):
    half = layer.getWidth() // 2
    found = []
    for x_min, x_max, owner in shapes:
        spacing = layer.getSpacing(x_max - x_min) if x_max - x_min > layer.getWidth() else layer.getSpacing()
        low = x_min - spacing - half
        high = x_max + spacing + half
        index = bisect.bisect_right(kept, low)
        if index < len(kept) and kept[index] < high:
            track = kept[index]
            found.append(f"{owner} at x {um(block, x_min):.3f}..{um(block, x_max):.3f}"
                         f" (kept track {um(block, track):.3f})")
    return found


def check_m7(report, block, unrouted):
    layer = block.getTech().findLayer(TOP_LAYER)
    tracks, kept = kept_tracks(report, block, layer)
    if not kept:
        report.item(False, "M7 kept tracks", "no M7 track grid in the design")
        return
    check_blockages(report, block, layer, tracks, kept)

    nets = [net for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK")
            and net.getITermCount() + net.getBTermCount() > 1]
    unwired = [net.getName() for net in nets if net.getWire() is None]
    if unrouted:
        print(f"NOTE routing: {len(nets) - len(unwired)} of {len(nets)} signal and clock nets have wires,"
              " database taken as unrouted")
    else:
        report.item(not unwired, "routing", f"{len(nets) - len(unwired)} of {len(nets)} signal and clock nets have wires"
                    + (f", e.g. {unwired[0]} has none" if unwired else ""))

    above = []
    groups = [
        ("signal and clock wires", lambda: routed_shapes(block, layer, above)),
        ("special wires", lambda: special_shapes(block, layer, above)),
        ("pins", lambda: pin_shapes(block, layer, above)),
        ("cell shapes", lambda: list(cell_shapes(block, layer))),
    ]
    for name, collect in groups:
        try:
            shapes = collect()
            found = intrusions(block, layer, kept, shapes)
            report.item(not found, f"M7 kept tracks, {name}",
                        f"{len(shapes)} M7 shapes, none within a wire and its spacing of the {len(kept)} kept tracks"
                        if not found else f"{len(found)} of {len(shapes)} M7 shapes on kept tracks: " + ", ".join(found[:5]))
        except Exception as error:
            report.item(False, f"M7 kept tracks, {name}", f"could not run: {type(error).__name__}: {error}")
    report.item(not above, "nothing above M7", "clear" if not above else f"{len(above)} shapes: " + ", ".join(above[:5]))


def check_slvt(report, block):
    counts = {"R": 0, "L": 0, "SL": 0, "other": 0}
    physical = 0
    physical_slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.getType().startswith("CORE"):
            continue
        name = master.getName()
        slvt = name.endswith(SLVT_SUFFIX)
        if master.getType() in PHYSICAL_TYPES or master.isFiller():
            physical += 1
            physical_slvt += slvt
            continue
        flavour = "SL" if slvt else "L" if name.endswith("_ASAP7_75t_L") else "R" if name.endswith("_ASAP7_75t_R") else "other"
        counts[flavour] += 1
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else float("inf")
    report.item(cells > 0 and share <= SLVT_LIMIT, "SLVT share",
                f"{counts['SL']} of {cells} standard cells ({share:.2f}%), limit {SLVT_LIMIT:.0f}%,"
                f" with {counts['R']} RVT, {counts['L']} LVT and {counts['other']} other")
    with_physical = 100.0 * (counts["SL"] + physical_slvt) / (cells + physical) if cells + physical else 0.0
    print(f"NOTE SLVT share leaves out {physical} fill, decap and tap cells ({physical_slvt} of them SLVT),"
          f" which would make it {with_physical:.2f}%")


# ============================================================================
# Main
# ============================================================================

def floorplan_for(design):
    folder = os.path.dirname(os.path.abspath(design))
    for name in ("floorplan.odb", "2_floorplan.odb"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    raise FileNotFoundError(f"no floorplan.odb or 2_floorplan.odb beside {design}")


def run(report, name, check, *args):
    try:
        check(*args)
    except Exception as error:
        report.item(False, name, f"could not run: {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Hold a routed design to the layout targets.")
    parser.add_argument("design", nargs="?", default=DEFAULT_ODB,
                        help="routed database (default: the flow's 6_final.odb)")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization"
                        " (default: floorplan.odb or 2_floorplan.odb beside the design)")
    parser.add_argument("--config", default=os.path.join(PROJECT_DIR, "flow", "config.mk"),
                        help="flow settings (default: flow/config.mk)")
    parser.add_argument("--unrouted", action="store_true",
                        help="accept a database without wires, such as the placed or clock-tree one")
    args = parser.parse_args()

    try:
        global odb
        import odb
    except ImportError:
        # Plain Python has no odb, so the check runs again inside OpenROAD.
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            status = subprocess.call(command)
        except FileNotFoundError:
            print("FAIL check_layout: openroad is not installed")
            sys.exit(1)
        if status not in (0, 1):
            print(f"FAIL check_layout: openroad ended with status {status}")
        sys.exit(1 if status else 0)
    floorplan_checks.odb = odb

    report = Report()
    block = None
    try:
        settings = floorplan_checks.flow_settings(args.config)
        if not os.path.isfile(args.design):
            raise FileNotFoundError(f"{args.design} does not exist")
        block = floorplan_checks.load(args.design)
        print(f"Design {args.design}")
    except Exception as error:
        report.item(False, "check_layout", f"could not read the design: {type(error).__name__}: {error}")

    if block is not None:
        try:
            floorplan = floorplan_checks.load(args.floorplan or floorplan_for(args.design))
            run(report, "outline", floorplan_checks.check_outline, report, block, floorplan, settings)
        except Exception as error:
            report.item(False, "outline", f"could not run: {type(error).__name__}: {error}")
        top = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
        run(report, "pins", floorplan_checks.check_pins, report, block, top)
        run(report, "M7 kept tracks", check_m7, report, block, args.unrouted)
        run(report, "SLVT share", check_slvt, report, block)

    print(f"check_layout: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed or not report.passed else 0)


if __name__ == "__main__":
    main()
