# ============================================================================
# eco_splice.py : routed wires of the touched nets into the database
# ============================================================================

# Run as: openroad -no_init -python -exit eco/eco_splice.py with DB_IN,
# ROUTED_DEF, NETS and DB_OUT set. Each touched net loses its wires and
# takes those of the routed DEF, encoded as the DEF reader encodes them;
# every other net keeps its wires as they were.

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_hold import HoldError, split_net, tokens  # noqa: E402


def net_entries(path, wanted):
    entries = {}
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in re.split(r"\n(?=\s*- )", section)[1:]:
        name, connections, wiring, options = split_net(entry)
        if name in wanted:
            entries[name] = (connections, wiring)
    return entries


def encode(block, tech, net, wiring):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    words = wiring
    index = 0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            layer = tech.findLayer(words[index + 1])
            if layer is None:
                raise HoldError(f"{net.getName()}: no layer {words[index + 1]}")
            encoder.newPath(layer, "ROUTED")
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:end])
            encoder.addRect(dx1, dy1, dx2, dy2)
            index = end + 1
        else:
            via = tech.findVia(word)
            if via is not None:
                encoder.addTechVia(via)
            else:
                block_via = block.findVia(word)
                if block_via is None:
                    raise HoldError(f"{net.getName()}: no via {word}")
                encoder.addVia(block_via)
            index += 1
    encoder.end()


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["DB_IN"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    with open(os.environ["NETS"]) as handle:
        names = [line.strip() for line in handle if line.strip()]
    entries = net_entries(os.environ["ROUTED_DEF"], set(names))
    missing = [name for name in names if name not in entries]
    if missing:
        raise HoldError(f"{len(missing)} touched nets are not in the routed DEF, first {missing[0]}")
    unrouted = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise HoldError(f"no net {name} in the database")
        connections, wiring = entries[name]
        if len(connections) != len(net.getITerms()) + len(net.getBTerms()):
            raise HoldError(f"{name}: {len(connections)} pins in the routed DEF, "
                            f"{len(net.getITerms()) + len(net.getBTerms())} in the database")
        if not wiring:
            unrouted.append(name)
            continue
        encode(block, tech, net, wiring)
    if unrouted:
        raise HoldError(f"{len(unrouted)} touched nets have no wires, first {unrouted[0]}")
    odb.write_db(db, os.environ["DB_OUT"])
    print(f"eco-splice: wires of {len(names)} touched nets taken from {os.environ['ROUTED_DEF']}")


try:
    main()
except HoldError as error:
    print(f"eco-splice: FAIL {error}")
    sys.exit(1)
