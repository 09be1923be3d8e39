# ============================================================================
# eco_place.py : new cells moved to sites with free M2 above them
# ============================================================================

# The router can reach a new cell's M1 pins only through M2 above them.
# Where a held net's M2 wire crosses the cell, the new routes short against
# it or must move it, so each new cell that a held M2 shape crosses goes to
# the nearest empty site that none crosses. Writes one line a moved cell:
# name, x, y and orientation in database units.

import argparse
import bisect
import re
import sys


class PlaceError(Exception):
    pass


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (int(round(float(fields[1]) * 1000)), int(round(float(fields[3]) * 1000)))
    return sizes


def m2_boxes(def_text, skip):
    """Boxes of every M2 wire and M2 via pad of the nets not in skip."""
    section = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    boxes = []
    for entry in re.split(r"\n(?=\s*- )", section)[1:]:
        name = entry.split()[1]
        if name in skip:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) \( (\S+) (\S+)(?: (\S+))? \)(?: \( (\S+) (\S+)(?: (\S+))? \))?(?: (VIA\w+))?",
                                 entry):
            layer, x1, y1, e1, x2, y2, e2, via = match.groups()
            x1, y1 = int(x1), int(y1)
            if via in ("VIA12", "VIA23") or (via is None and x2 is None and layer == "M2"):
                boxes.append((x1 - 25, y1 - 25, x1 + 25, y1 + 25))
            if layer != "M2" or x2 is None:
                continue
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            boxes.append((min(x1, x2) - 9, min(y1, y2) - 9, max(x1, x2) + 9, max(y1, y2) + 9))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-in", required=True, help="the edited design, fill removed")
    parser.add_argument("--wires", required=True, help="a DEF with the released wires")
    parser.add_argument("--nets", required=True, help="the touched nets, rerouted anyway")
    parser.add_argument("--cells", required=True, help="the new cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, default=10.0, help="search radius in um")
    parser.add_argument("--moves", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    with open(args.def_in) as handle:
        text = handle.read()
    with open(args.wires) as handle:
        wires = handle.read()
    with open(args.nets) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(args.cells) as handle:
        new_names = [line.strip() for line in handle if line.strip()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE):
        x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orient))
    if not rows:
        raise PlaceError("no rows in the DEF")
    rows.sort()
    row_by_y = {row[0]: row for row in rows}

    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    occupied = {}
    placed = {}
    for match in re.finditer(r"- (\S+) (\S+)(?:\s+\+ (?:SOURCE|WEIGHT) \S+)*\s+\+ (PLACED|FIXED|FIRM|LOCKED) "
                             r"\( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, status, x, y, orient = match.groups()
        width, height = sizes.get(master, (0, 0))
        placed[name] = (master, int(x), int(y), orient, width, height)
        if not master.startswith(("FILLER", "DECAP")):
            occupied.setdefault(int(y), []).append((int(x), int(x) + width))
    for name in new_names:
        if name not in placed:
            raise PlaceError(f"new cell {name} is not placed in the DEF")
    listed = len(re.findall(r"^\s*- \S+ \S+", section, re.MULTILINE))
    if listed != len(placed):
        raise PlaceError(f"{listed - len(placed)} of {listed} components were not read")

    present = set(re.findall(r"^\s*- (\S+)", text[text.index("\nNETS "):text.index("\nEND NETS")], re.MULTILINE))
    boxes = m2_boxes(wires, touched | (set(re.findall(r"^\s*- (\S+)", wires[wires.index("\nNETS "):
                                                                         wires.index("\nEND NETS")], re.MULTILINE))
                                        - present))
    # Boxes by the rows they cross, each row's sorted by left edge
    by_row = {}
    for row_y, row_x1, row_x2, step, row_orient in rows:
        by_row[row_y] = []
    row_ys = sorted(by_row)
    row_height = row_ys[1] - row_ys[0] if len(row_ys) > 1 else 270
    for box in boxes:
        first = bisect.bisect_left(row_ys, box[1] - row_height)
        for row_y in row_ys[first:bisect.bisect_right(row_ys, box[3])]:
            if box[1] < row_y + row_height - 20 and box[3] > row_y + 20:
                by_row[row_y].append(box)
    index = {}
    for row_y, row_boxes in by_row.items():
        row_boxes.sort()
        index[row_y] = ([box[0] for box in row_boxes], row_boxes,
                        max((box[2] - box[0] for box in row_boxes), default=0))

    def crossed(x1, row_y, x2):
        starts, row_boxes, widest = index[row_y]
        first = bisect.bisect_left(starts, x1 - widest)
        for box in row_boxes[first:bisect.bisect_right(starts, x2)]:
            if box[0] < x2 and box[2] > x1:
                return True
        return False

    def free(x, y, width):
        for a, b in occupied.get(y, []):
            if a < x + width and b > x:
                return False
        return True

    moves = []
    radius = int(args.radius * 1000)
    for name in new_names:
        master, x, y, orient, width, height = placed[name]
        # Rails at the cell's top and bottom edges are not pin access
        if not crossed(x, y, x + width):
            continue
        occupied[y].remove((x, x + width))
        best = None
        for row_y, row_x1, row_x2, step, row_orient in rows:
            if abs(row_y - y) > radius:
                continue
            first = row_x1 + max(0, (x - radius - row_x1) // step) * step
            for site_x in range(first, min(row_x2 - width, x + radius) + 1, step):
                distance = abs(site_x - x) + abs(row_y - y)
                if best is not None and distance >= best[0]:
                    continue
                if free(site_x, row_y, width) and not crossed(site_x, row_y, site_x + width):
                    best = (distance, site_x, row_y, row_orient)
        if best is None:
            raise PlaceError(f"{name}: no empty site free of M2 within {args.radius} um")
        distance, new_x, new_y, new_orient = best
        occupied.setdefault(new_y, []).append((new_x, new_x + width))
        moves.append((name, new_x, new_y, new_orient, distance))
    with open(args.moves, "w") as handle:
        for name, new_x, new_y, new_orient, distance in moves:
            handle.write(f"{name} {new_x} {new_y} {new_orient}\n")
    total = sum(move[4] for move in moves)
    print(f"eco-place: {len(moves)} of {len(new_names)} new cells moved clear of held M2, "
          f"{total / 1000 / max(1, len(moves)):.2f} um on average, "
          f"{max((move[4] for move in moves), default=0) / 1000:.2f} um at most")


try:
    main()
except PlaceError as error:
    print(f"eco-place: FAIL {error}")
    sys.exit(1)
