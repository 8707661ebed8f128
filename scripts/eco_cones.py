"""Next-state cones of the changed registers in a resynthesized netlist, for the functional ECO."""
import argparse
import glob
import os
import re
import sys

# Cells that end a cone: registers, latches, clock gates and the macros
BOUNDARY_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    print("eco cones: FAIL: " + message)
    sys.exit(1)


def lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs


def odb_name(name):
    """OpenROAD's name for a Verilog identifier: an escaped name keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    """Cells of the flat netlist as (name, master, {pin: net}), and the input and output ports."""
    text = open(path).read()
    start = text.find("module ")
    if start < 0 or text.count("\nmodule ") + text.startswith("module ") != 1:
        fail("%s is not a netlist of one flat module" % path)
    ports = {"input": set(), "output": set()}
    for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = [int(x) for x in rng.strip()[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].add("%s[%d]" % (name, bit))
            else:
                ports[kind].add(name)
    cells = []
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for master, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*" + token + r"?\s*\)", body):
            if net:
                pins[pin] = net
        cells.append((name, master, pins))
    if re.search(r"^\s*assign\s", text, re.M):
        fail("%s has assign statements, which this script does not read" % path)
    if re.search(r"\d'[bh]", text):
        fail("%s has constant connections, which this script does not read" % path)
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized flat netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, for the output pins")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers' names")
    parser.add_argument("--forward", help="regular expression of the registers that take in the changed ones' fanout")
    parser.add_argument("--keep", help="netlist of the design being changed: its named nets outside --inside end a cone")
    parser.add_argument("--inside", default="^$", help="regular expression of the changed unit's net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = sorted(set(path for pattern in args.lef for path in glob.glob(pattern)))
    if not paths:
        fail("no LEF file matches %s" % args.lef)
    outputs = lef_outputs(paths)
    cells, ports = read_netlist(args.netlist)
    if not cells:
        fail("no cell read from %s" % args.netlist)

    # DRIVERS
    driver = {}
    for index, (name, master, pins) in enumerate(cells):
        if master not in outputs:
            fail("master %s of %s is in no LEF file" % (master, name))
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    fail("net %s has two drivers" % net)
                driver[net] = (index, pin)

    # CHANGED REGISTERS
    changed = re.compile(args.registers)
    targets = [index for index, (name, master, pins) in enumerate(cells)
               if REGISTER_MASTER.match(master) and changed.match(odb_name(name).replace("\\", ""))]
    if not targets:
        fail("no register matches %s" % args.registers)

    # NAMED NETS KEPT
    # A named net of the design being changed that lies outside the changed unit carries the same signal in both
    # netlists, so the cone ends there rather than copy the logic behind it
    kept = set()
    if args.keep:
        inside = re.compile(args.inside)
        for name in re.findall(r"^\s*wire\s+(?:\[[^\]]+\]\s+)?(\\\S+)\s*;", open(args.keep).read(), re.M):
            if not inside.match(name[1:]):
                kept.add(name)
        if not kept:
            fail("no named net read from %s" % args.keep)

    # CONES
    # Back from each changed register's D pin through combinational cells, to registers, macros and ports
    def cones(targets):
        cone = set()
        leaves = {}
        pending = [cells[index][2]["D"] for index in targets]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in kept:
                leaves[net] = ("net", odb_name(net), "")
            elif net in driver:
                index, pin = driver[net]
                name, master, pins = cells[index]
                if BOUNDARY_MASTER.match(master):
                    leaves[net] = ("pin", odb_name(name), pin)
                    continue
                cone.add(index)
                pending.extend(value for key, value in pins.items() if key not in outputs[master])
            elif net in ports["input"]:
                leaves[net] = ("port", net, "")
            else:
                fail("net %s has no driver and is no input port" % net)
        return cone, leaves

    # FANOUT OF THE CHANGED REGISTERS
    # A register that reads a changed one was synthesized for the old values, whose constant or equal bits its logic
    # may have dropped, so it is rebuilt too, up to the registers that --forward names
    if args.forward:
        forward = re.compile(args.forward)
        candidates = [index for index, (name, master, pins) in enumerate(cells)
                      if REGISTER_MASTER.match(master) and forward.match(odb_name(name).replace("\\", ""))
                      and index not in targets]
        while True:
            changed_nets = {net for index in targets for pin, net in cells[index][2].items()
                            if pin in outputs[cells[index][1]]}
            added = []
            for index in candidates:
                if index in targets:
                    continue
                if set(cones([index])[1]) & changed_nets:
                    added.append(index)
            if not added:
                break
            targets = sorted(set(targets) | set(added))

    cone, leaves = cones(targets)

    # OUTPUT
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        for index in targets:
            name, master, pins = cells[index]
            base = re.sub(r"\$.*$", "", odb_name(name))
            out.write("register %s %s %s %s\n" % (base, odb_name(name), master, odb_name(pins["D"])))
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write("leaf %s %s %s %s\n" % (odb_name(net), kind, name, pin))
        for index in sorted(cone):
            name, master, pins = cells[index]
            words = ["cell", odb_name(name), master]
            for pin, net in sorted(pins.items()):
                words += [pin, odb_name(net)]
            out.write(" ".join(words) + "\n")
    masters = {}
    for index in cone:
        masters[cells[index][1]] = masters.get(cells[index][1], 0) + 1
    print("eco cones: %d changed registers, %d cells in their cones, %d leaf nets, from %s" %
          (len(targets), len(cone), len(leaves), args.netlist))
    print("eco cones: written to %s" % args.out)


if __name__ == "__main__":
    main()
