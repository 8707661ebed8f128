"""Held nets for an ECO's detailed routing: every routed signal net away from the changed nets becomes a special net
whose wires are special wires, so that the router treats them as fixed shapes and routes only the rest.

Run by OpenROAD's Python (openroad -python -exit eco_hold.py ...). The changed nets come from the ECO round's change
list (lines "rerouted NAME"); they must have a global route and no wire. A routed net with a wire shape within
--bloat of a changed net's global route stays free: the router may rip it up and route it again beside the changed
ones. A held net's global route is kept in the listing and taken off the net, since the router stops on a guide of a
special net (DRT-0218). The database with the held nets goes only to the router; scripts/eco_splice.py then copies the
free and changed nets' new wires into the database before the hold.
"""
import argparse
import sys

import odb

# Grid of the spatial index over the changed nets' global routes, in database units
INDEX_PITCH = 5000


def fail(message):
    print("eco hold: FAIL: " + message)
    sys.exit(1)


def changed_nets(path):
    names = []
    with open(path) as changes:
        for line in changes:
            if line.startswith("rerouted "):
                names.append(line[len("rerouted "):].rstrip("\n"))
    return names


class Region:
    """The changed nets' global routes, each widened by the bloat, on a grid of buckets."""

    def __init__(self, bloat):
        self.bloat = bloat
        self.buckets = {}

    def add(self, box):
        box = (box.xMin() - self.bloat, box.yMin() - self.bloat, box.xMax() + self.bloat, box.yMax() + self.bloat)
        for gx in range(box[0] // INDEX_PITCH, box[2] // INDEX_PITCH + 1):
            for gy in range(box[1] // INDEX_PITCH, box[3] // INDEX_PITCH + 1):
                self.buckets.setdefault((gx, gy), []).append(box)

    def touches(self, x1, y1, x2, y2):
        for gx in range(x1 // INDEX_PITCH, x2 // INDEX_PITCH + 1):
            for gy in range(y1 // INDEX_PITCH, y2 // INDEX_PITCH + 1):
                for b in self.buckets.get((gx, gy), ()):
                    if x1 <= b[2] and b[0] <= x2 and y1 <= b[3] and b[1] <= y2:
                        return True
        return False


def wire_shapes(wire):
    """Each shape of a wire as (via, layer, x1, y1, x2, y2); a via gives its origin twice."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = item.point.getX(), item.point.getY()
                shapes.append((shape.getTechVia() or shape.getVia(), None, x, y, x, y))
            else:
                shapes.append((None, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def guide_line(guide):
    box = guide.getBox()
    via_layer = guide.getViaLayer()
    return "guide %s %s %d %d %d %d %d %d %d" % (
        guide.getLayer().getName(), via_layer.getName() if via_layer else "-", box.xMin(), box.yMin(), box.xMax(),
        box.yMax(), guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="the round's database before detailed routing")
    parser.add_argument("--changes", required=True, help="the round's change list")
    parser.add_argument("--out", required=True, help="the database with the held nets, for the router")
    parser.add_argument("--held", required=True, help="listing of the held nets and their global routes")
    parser.add_argument("--free", required=True, help="listing of the routed nets left free")
    parser.add_argument("--bloat", type=int, default=540, help="reach round the changed nets' global routes (dbu)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    names = changed_nets(args.changes)
    if not names:
        fail("no changed net in " + args.changes)
    changed = set(names)
    region = Region(args.bloat)
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail("changed net %s is not in the database" % name)
        if net.getWire() is not None:
            fail("changed net %s still has its wire" % name)
        guides = list(net.getGuides())
        if not guides:
            fail("changed net %s has no global route" % name)
        for guide in guides:
            region.add(guide.getBox())

    held = free = shapes = 0
    with open(args.held, "w") as held_list, open(args.free, "w") as free_list:
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            if net.getName() in changed:
                fail("changed net %s still has its wire" % net.getName())
            items = wire_shapes(net.getWire())
            if any(region.touches(x1, y1, x2, y2) for via, layer, x1, y1, x2, y2 in items):
                free_list.write(net.getName() + "\n")
                free += 1
                continue
            swire = odb.dbSWire.create(net, "ROUTED")
            for via, layer, x1, y1, x2, y2 in items:
                if via is not None:
                    odb.dbSBox.create(swire, via, x1, y1, "NONE")
                else:
                    odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
            shapes += len(items)
            held_list.write("net " + net.getName() + "\n")
            for guide in net.getGuides():
                held_list.write(guide_line(guide) + "\n")
            net.clearGuides()
            net.setSpecial()
            held += 1
    odb.write_db(db, args.out)
    print("eco hold: %d changed nets, %d routed nets left free within %d dbu, %d held with %d shapes"
          % (len(names), free, args.bloat, held, shapes))


main()
