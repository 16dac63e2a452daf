#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py
# Pin and M7 track tables of the integration datasheet
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import textwrap

# Kept M7 tracks
M7_OFFSET  = 16
KEPT_FROM  = 2
KEPT_EVERY = 3

EDGES = ["north", "south", "east", "west"]
BUS   = re.compile(r"^(.*)\[(\d+)\]$")


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(die, box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
    }
    return min(distances, key=distances.get)


def signal_pins(block):
    """(edge, layer, port, bit, position along the edge, width, depth) of every signal pin."""
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        box = bterm.getBBox()
        edge = edge_of(die, box)
        match = BUS.match(bterm.getName())
        port, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
        if edge in ("west", "east"):
            along, width, depth = (box.yMin() + box.yMax()) / 2, box.dy(), box.dx()
        else:
            along, width, depth = (box.xMin() + box.xMax()) / 2, box.dx(), box.dy()
        pins.append((edge, ", ".join(layers), port, bit, along, width, depth))
    return pins


def edge_table(block, pins):
    rows = []
    for edge in EDGES:
        on_edge = sorted(pin for pin in pins if pin[0] == edge)
        if not on_edge:
            continue
        layers = sorted({pin[1] for pin in on_edge})
        places = sorted(pin[4] for pin in on_edge)
        pitch = min(b - a for a, b in zip(places, places[1:])) if len(places) > 1 else 0
        shapes = sorted({(pin[5], pin[6]) for pin in on_edge}, key=lambda shape: -on_edge.count(shape))
        sizes = ", ".join(f"{um(block, width):.3f} x {um(block, depth):.3f}" for width, depth in shapes)
        rows.append([edge, ", ".join(layers), f"{len(on_edge):,}", f"{um(block, places[0]):.3f}",
                     f"{um(block, places[-1]):.3f}", f"{um(block, pitch):.3f}", sizes])
    return rst_table(["Edge", "Layer", "Pins", "First (um)", "Last (um)", "Least pitch (um)", "Pin size (um)"], rows)


def port_table(block, pins):
    ports = {}
    for edge, layer, port, bit, along, _, _ in pins:
        entry = ports.setdefault((edge, port), {"layers": set(), "bits": [], "places": []})
        entry["layers"].add(layer)
        if bit is not None:
            entry["bits"].append(bit)
        entry["places"].append(along)
    rows = []
    order = sorted(ports.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["places"])))
    for (edge, port), entry in order:
        name = f"``{port}[{max(entry['bits'])}:{min(entry['bits'])}]``" if entry["bits"] else f"``{port}``"
        places = entry["places"]
        rows.append([edge, name, ", ".join(sorted(entry["layers"])), str(len(places)),
                     f"{um(block, min(places)):.3f}", f"{um(block, max(places)):.3f}"])
    return rst_table(["Edge", "Port", "Layer", "Bits", "From (um)", "To (um)"], rows)


def supply_table(block):
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = sorted((box for bpin in bterm.getBPins() for box in bpin.getBoxes()), key=lambda box: box.xMin())
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        centres = [(box.xMin() + box.xMax()) / 2 for box in boxes]
        pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
        rows.append([f"``{bterm.getName()}``", ", ".join(layers), str(len(boxes)),
                     f"{um(block, boxes[0].xMax() - boxes[0].xMin()):.3f}",
                     f"{um(block, centres[0]):.3f}", f"{um(block, centres[-1]):.3f}",
                     ", ".join(f"{um(block, pitch):.2f}" for pitch in pitches),
                     f"{um(block, boxes[0].yMin()):.3f} to {um(block, boxes[0].yMax()):.3f}"])
    return rst_table(["Net", "Layer", "Straps", "Width (um)", "First x (um)", "Last x (um)", "Pitch (um)", "y (um)"],
                     sorted(rows))


def kept_tracks(block):
    grid = block.findTrackGrid(block.getTech().findLayer("M7"))
    tracks = sorted(grid.getGridX())
    return tracks, tracks[KEPT_FROM::KEPT_EVERY]


def track_table(block):
    layer = block.getTech().findLayer("M7")
    tracks, kept = kept_tracks(block)
    die = block.getDieArea()
    pitch = tracks[1] - tracks[0]
    channel = layer.getWidth() // 2 + layer.getSpacing()
    rows = [
        ["M7 tracks", f"{len(tracks):,}", f"{um(block, tracks[0] - die.xMin()):.3f}", f"{um(block, pitch):.3f}"],
        ["kept tracks", f"{len(kept):,}", f"{um(block, kept[0] - die.xMin()):.3f}", f"{um(block, KEPT_EVERY * pitch):.3f}"],
        ["open channel in the LEF", f"{len(kept):,}", f"{um(block, kept[0] - channel - die.xMin()):.3f}",
         f"{um(block, KEPT_EVERY * pitch):.3f}"],
    ]
    lines = rst_table(["Item", "Count", "First x (um)", "Pitch (um)"], rows)
    lines += [""] + textwrap.wrap(f"The last kept track lies at x = {um(block, kept[-1] - die.xMin()):.3f} um,"
                                  f" and each open channel is {um(block, 2 * channel):.3f} um wide.", 76)
    return lines


def orientation_table(block):
    """Where the kept tracks fall, counted from the placed block's west edge."""
    tracks, kept = kept_tracks(block)
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    pitch = tracks[1] - tracks[0]
    period = KEPT_EVERY * pitch
    rows = []
    for orientation, mirrored in [("R0 (N)", False), ("MX (FS)", False), ("MY (FN)", True), ("R180 (S)", True)]:
        placed = sorted((width - (x - die.xMin())) if mirrored else (x - die.xMin()) for x in kept)
        phase = {(x - M7_OFFSET) % pitch for x in placed}
        rows.append([orientation, "mirrored" if mirrored else "as drawn",
                     f"{um(block, placed[0]):.3f}", f"{um(block, placed[0] % period):.3f}",
                     "yes" if phase == {0} else f"no, {um(block, min(phase)):.3f} um off"])
    rows.append(["rotated by 90 degrees", "M7 east to west", "n/a", "n/a", "no"])
    return rst_table(["Orientation", "x across the block", "First kept x (um)",
                      f"Modulo {um(block, period):.3f} um", "On the grid"], rows)


# ============================================================================
# Document
# ============================================================================

BLOCKS = ["edges", "ports", "supplies", "tracks", "orientations"]


def markers(text, name):
    begin = f".. begin generated {name}\n"
    end = f".. end generated {name}\n"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise RuntimeError(f"the document needs one '{begin.strip()}' followed by one '{end.strip()}'")
    return begin, end


def replace_block(text, name, lines, source):
    begin, end = markers(text, name)
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    body = [f".. Written by scripts/views/pin_table.py from {source}", ""] + lines + [""]
    return head + begin + "\n" + "\n".join(body) + "\n" + end + tail


def main():
    parser = argparse.ArgumentParser(description="Write the pin and track tables of the integration datasheet.")
    parser.add_argument("design", help="placed or later database (.odb)")
    parser.add_argument("document", help="reStructuredText file with the generated blocks")
    args = parser.parse_args()

    try:
        global odb
        import odb
    except ImportError:
        # Plain Python has no odb, so the script runs again inside OpenROAD
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            status = subprocess.call(command)
        except FileNotFoundError:
            print("pin_table: openroad is not installed")
            return 1
        return 1 if status else 0

    try:
        with open(args.document) as handle:
            text = handle.read()
        for name in BLOCKS:
            markers(text, name)
        if not os.path.isfile(args.design):
            raise RuntimeError(f"no database at {args.design}")
        database = odb.dbDatabase.create()
        odb.read_db(database, args.design)
        if database.getChip() is None:
            raise RuntimeError(f"{args.design} holds no design")
        block = database.getChip().getBlock()
        pins = signal_pins(block)
        source = os.path.basename(args.design)
        for name, lines in [("edges", edge_table(block, pins)), ("ports", port_table(block, pins)),
                            ("supplies", supply_table(block)), ("tracks", track_table(block)),
                            ("orientations", orientation_table(block))]:
            text = replace_block(text, name, lines, source)
    except (OSError, RuntimeError) as error:
        print(f"pin_table: {error}")
        return 1
    with open(args.document, "w") as handle:
        handle.write(text)
    print(f"pin_table: {len(pins)} signal pins from {source} written to {args.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
