# ============================================================================
# eco_hold.py : DEF with every untouched net held as special wiring
# ============================================================================

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class HoldError(Exception):
    pass


def layer_widths(lef_path, units):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "LAYER":
                layer = fields[1]
            elif len(fields) >= 2 and fields[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = int(round(float(fields[1]) * units))
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] == layer:
                layer = None
    return widths


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


class Path:
    def __init__(self, layer):
        self.layer = layer
        self.points = []
        self.vias = []
        self.rects = []


def parse_wiring(words):
    """Paths of one net's regular wiring, from its + ROUTED words."""
    paths = []
    index = 0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            paths.append(Path(words[index + 1]))
            index += 2
            last = None
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise HoldError(f"unexpected point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            last = (x, y)
            paths[-1].points.append((x, y, ext))
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            values = [int(v) for v in words[index + 2:end]]
            paths[-1].rects.append((last, values))
            index = end + 1
        elif re.match(r"^VIA", word) or re.match(r"^via", word):
            paths[-1].vias.append((last, word))
            index += 1
        else:
            raise HoldError(f"unexpected word {word} in wiring")
    return paths


def special_wiring(paths, widths):
    """The same shapes as special wiring: each segment with its explicit
    end extensions, each via at its point, and each patch as a rectangle."""
    statements = []
    rects = []
    for path in paths:
        width = widths.get(path.layer)
        if width is None:
            raise HoldError(f"no width for layer {path.layer}")
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(path.points, path.points[1:]):
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            statements.append(f"{path.layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        for (x, y), via in path.vias:
            statements.append(f"{path.layer} 0 ( {x} {y} ) {via}")
        for (x, y), (dx1, dy1, dx2, dy2) in path.rects:
            rects.append(f"+ RECT {path.layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
    return statements, rects


def split_net(text):
    """A net entry's name, connections, wiring words and other options."""
    words = tokens(text.strip().rstrip(";"))
    if words[0] != "-":
        raise HoldError(f"net entry does not start with -: {text[:60]}")
    name = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index:end + 1]))
        index = end + 1
    options = []
    wiring = []
    while index < len(words):
        if words[index] != "+":
            raise HoldError(f"net {name}: unexpected word {words[index]}")
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        option = words[index + 1:end]
        if option[0] == "ROUTED":
            wiring = option
        elif option[0] in ("FIXED", "COVER", "NOSHIELD"):
            raise HoldError(f"net {name}: {option[0]} wiring is not expected")
        else:
            options.append(" ".join(["+"] + option))
        index = end
    return name, connections, wiring, options


def net_section(path):
    """Each net entry of a DEF's NETS section, by name."""
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    entries = {}
    for entry in re.split(r"\n(?=\s*- )", section)[1:]:
        entries[tokens(entry)[1]] = entry
    return entries


def hold(def_in, routed, lef, def_out, keep_wires=False, replaced=None):
    """Writes def_out from def_in with every net but those in routed held as
    special wiring. The routed nets keep their wires if keep_wires, taking
    them from the entries in replaced where it has them."""
    replaced = replaced or {}
    with open(def_in) as handle:
        lines = handle.read().split("\n")
    units = None
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        raise HoldError("no UNITS line")
    widths = layer_widths(lef, units)

    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    special_start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))
    special_end = lines.index("END SPECIALNETS")

    entries = []
    current = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current:
            entries.append("\n".join(current))
            current = []
        current.append(line)
    if current:
        entries.append("\n".join(current))

    kept = []
    held = []
    found = set()
    escaped = {name.replace("\\", "") for name in routed}
    for entry in entries:
        name, connections, wiring, options = split_net(entry)
        plain = name.replace("\\", "")
        if name in routed or plain in escaped:
            found.add(plain)
            if keep_wires:
                kept.append(replaced.get(name, entry))
            else:
                kept.append("    - " + " ".join([name] + connections + options) + " ;")
            continue
        statements, rects = special_wiring(parse_wiring(wiring), widths) if wiring else ([], [])
        text = "    - " + " ".join([name] + connections)
        if statements:
            text += "\n      + ROUTED " + "\n      NEW ".join(statements)
        if rects:
            text += "\n      " + "\n      ".join(rects)
        if options:
            text += "\n      " + " ".join(options)
        held.append(text + " ;")
    missing = sorted(escaped - found)
    if missing:
        raise HoldError(f"{len(missing)} nets to route are not in the DEF, first {missing[0]}")

    count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {count + len(held)} ;")
    out.extend(lines[special_start + 1:special_end])
    out.extend(held)
    out.append("END SPECIALNETS")
    out.extend(lines[special_end + 1:start])
    out.append(f"NETS {len(kept)} ;")
    out.extend(kept)
    out.extend(lines[end:])
    with open(def_out, "w") as handle:
        handle.write("\n".join(out))
    return len(held), len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--nets", required=True, help="the nets to route, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--keep-wires", action="store_true",
                        help="the routed nets keep their wires for the router to mend")
    args = parser.parse_args()
    with open(args.nets) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    held, kept = hold(args.def_in, routed, args.lef, args.def_out, args.keep_wires)
    print(f"eco-hold: {held} nets held as special wiring, {kept} left to route")


if __name__ == "__main__":
    try:
        main()
    except HoldError as error:
        print(f"eco-hold: FAIL {error}")
        sys.exit(1)
