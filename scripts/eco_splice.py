"""Copies the wires that the router made on the database with held nets (scripts/eco_hold.py) into the round's
database before the hold, whose held nets keep their own wires.

Run by OpenROAD's Python (openroad -python -exit eco_splice.py ...). Every changed and free net must have a wire in
the routed database; a free net's old wire is replaced. Each wire is decoded and encoded again with the target
database's layers, vias, non-default rules and pins, found by name.
"""
import argparse
import sys

import odb

D = odb.dbWireDecoder
# Raw opcodes of a wire's stream (the decoder hands Python no patch rectangle): a patch is a RECT and three operands
RAW_MASK = 0x1F
RAW_RECT = 14
RAW_OPERAND = 11


def fail(message):
    print("eco splice: FAIL: " + message)
    sys.exit(1)


def read_names(path, prefix=""):
    names = []
    with open(path) as listing:
        for line in listing:
            line = line.rstrip("\n")
            if prefix:
                if line.startswith(prefix):
                    names.append(line[len(prefix):])
            elif line:
                names.append(line)
    return names


class Copier:
    def __init__(self, block, tech):
        self.block = block
        self.tech = tech
        self.vias_made = 0

    def layer(self, layer):
        found = self.tech.findLayer(layer.getName())
        if found is None:
            fail("layer %s is not in the target" % layer.getName())
        return found

    def via(self, via):
        found = self.block.findVia(via.getName())
        if found is None:
            found = odb.dbVia.copy(self.block, via)
            self.vias_made += 1
        return found

    def tech_via(self, via):
        found = self.tech.findVia(via.getName())
        if found is None:
            fail("via %s is not in the target" % via.getName())
        return found

    def rule(self, rule, layer):
        name = rule.getNonDefaultRule().getName()
        ndr = self.block.findNonDefaultRule(name) or self.tech.findNonDefaultRule(name)
        if ndr is None:
            fail("non-default rule %s is not in the target" % name)
        found = ndr.getLayerRule(layer)
        if found is None:
            fail("non-default rule %s has no layer %s" % (name, layer.getName()))
        return found

    def iterm(self, iterm):
        inst = self.block.findInst(iterm.getInst().getName())
        found = inst.findITerm(iterm.getMTerm().getName()) if inst else None
        if found is None:
            fail("pin %s/%s is not in the target" % (iterm.getInst().getName(), iterm.getMTerm().getName()))
        return found

    def copy(self, name, source):
        rects = []
        for i in range(source.length()):
            if source.getOpcode(i) & RAW_MASK == RAW_RECT:
                if [source.getOpcode(i + k) & RAW_MASK for k in (1, 2, 3)] != [RAW_OPERAND] * 3:
                    fail("a patch of %s lacks its operands" % name)
                rects.append([source.getData(i + k) for k in range(4)])
        rects.reverse()
        net = self.block.findNet(name)
        target = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(target)
        decoder = odb.dbWireDecoder()
        decoder.begin(source)
        junctions = {}
        while True:
            op = decoder.next()
            if op == D.END_DECODE:
                break
            if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
                layer = self.layer(decoder.getLayer())
                kind = decoder.getWireType()
                rule = None
                if decoder.peek() == D.RULE:
                    decoder.next()
                    rule = self.rule(decoder.getRule(), layer)
                extra = (rule,) if rule else ()
                if op == D.PATH:
                    encoder.newPath(layer, kind, *extra)
                else:
                    junction = junctions[decoder.getJunctionValue()]
                    if op == D.JUNCTION:
                        encoder.newPath(junction, kind, *extra)
                    elif op == D.SHORT:
                        encoder.newPathShort(junction, layer, kind, *extra)
                    else:
                        encoder.newPathVirtualWire(junction, layer, kind, *extra)
            elif op == D.POINT:
                x, y = decoder.getPoint()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            elif op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
            elif op == D.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(self.tech_via(decoder.getTechVia()))
            elif op == D.VIA:
                junctions[decoder.getJunctionId()] = encoder.addVia(self.via(decoder.getVia()))
            elif op == D.RECT:
                if not rects:
                    fail("more patches decoded than stored on %s" % name)
                encoder.addRect(*rects.pop())
            elif op == D.ITERM:
                encoder.addITerm(self.iterm(decoder.getITerm()))
            elif op == D.BTERM:
                bterm = self.block.findBTerm(decoder.getBTerm().getName())
                if bterm is None:
                    fail("port %s is not in the target" % decoder.getBTerm().getName())
                encoder.addBTerm(bterm)
            else:
                fail("opcode %s out of place on %s" % (op, name))
        encoder.end()
        if rects:
            fail("%d patches of %s were not decoded" % (len(rects), name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="the round's database before the hold")
    parser.add_argument("--routed", required=True, help="the routed database with held nets")
    parser.add_argument("--changes", required=True, help="the round's change list (rerouted nets)")
    parser.add_argument("--free", required=True, nargs="+", help="listings of the free nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, args.db)
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, args.routed)
    block = target_db.getChip().getBlock()
    source = source_db.getChip().getBlock()
    changed = read_names(args.changes, "rerouted ")
    free = sorted(set(name for path in args.free for name in read_names(path)))
    if not changed:
        fail("no changed net in " + args.changes)
    copier = Copier(block, target_db.getTech())
    for name in free:
        net = block.findNet(name)
        if net is None:
            fail("free net %s is not in the database" % name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    for name in changed + free:
        routed = source.findNet(name)
        if routed is None or routed.getWire() is None:
            fail("net %s has no wire after routing" % name)
        if block.findNet(name).getWire() is not None:
            fail("net %s has a wire before the copy" % name)
        copier.copy(name, routed.getWire())
    unrouted = [net.getName() for net in block.getNets()
                if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getWire() is None
                and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        fail("%d signal nets have no wire after the copy, %s first" % (len(unrouted), unrouted[0]))
    odb.write_db(target_db, args.out)
    print("eco splice: %d changed and %d free nets copied, %d vias made" % (len(changed), len(free), copier.vias_made))


main()
