"""Holds the placed lrx_top database and the flow settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb --config flow/config.mk [--set NAME=VALUE ...]
"""
import argparse
import fnmatch
import re
import sys

import odb

ROUTED_TOLERANCE = 1.0   # points of utilization around the routed target
CELL_GROWTH = (1.02, 1.05)  # growth of cell area from placement to routing: 3.1% to global routing in run r06
ASPECT_TOLERANCE = 0.02
EDGE_CLEARANCE = 14.0    # a macro is flush with a core edge or at least this far from it
CHANNEL_LIMIT = 10.0     # narrower channels between macros must carry a soft blockage
PIN_SIDES = [            # port pattern, die side
    ("adc_*", "west"),
    ("dm_*", "east"),
    ("reg_*", "north"),
    ("rf_*", "north"),
    ("mac_*", "north"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
CENTRED_PINS = ("core_clk", "core_rst_n")
MACRO_ORIENTATIONS = ("R0", "MY")
SIGNAL_LAYERS = ("M1", "M7")
FILL_PREFIXES = ("FILLER", "DECAP")
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")

failures = []
passes = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def ok(message):
    passes.append(message)
    print(f"ok: {message}")


def read_settings(path, overrides):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, _, value = item.partition("=")
        settings[name.strip()] = value.strip()
    for _ in range(5):
        for name, value in settings.items():
            settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def number(settings, name):
    if name not in settings:
        fail(f"setting {name} is missing from the flow configuration")
        return None
    try:
        return float(settings[name])
    except ValueError:
        fail(f"setting {name} = {settings[name]!r} is not a number")
        return None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE, as on make's command line")
    parser.add_argument("--routed", action="store_true", help="judge utilization as routed, with no growth to come")
    args = parser.parse_args()
    settings = read_settings(args.config, args.set)

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        fail(f"cannot read {args.odb}")
        return finish()
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # OUTLINE
    width = number(settings, "CORE_WIDTH")
    height = number(settings, "CORE_HEIGHT")
    if width is not None and height is not None:
        if abs(width - core_width) > 0.01 or abs(height - core_height) > 0.01:
            fail(f"core is {core_width:.3f} x {core_height:.3f} um, the settings give {width} x {height}")
        else:
            ok(f"core {core_width:.3f} x {core_height:.3f} um as set")
    aspect_target = number(settings, "TARGET_ASPECT")
    aspect = core_width / core_height
    if aspect_target is not None:
        if abs(aspect - aspect_target) > ASPECT_TOLERANCE:
            fail(f"aspect ratio {aspect:.3f}, target {aspect_target}:1")
        else:
            ok(f"aspect ratio {aspect:.3f}, target {aspect_target}:1")

    # UTILIZATION
    # Cells and taps plus macros over the core; fill and decap are left out
    target = number(settings, "TARGET_UTILIZATION")
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                    if not inst.getMaster().getName().startswith(FILL_PREFIXES)) / dbu / dbu
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu / dbu
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    if target is not None and args.routed:
        low = target - ROUTED_TOLERANCE
        high = target + ROUTED_TOLERANCE
        summary = (f"routed utilization {utilization:.1f}% ({cell_area:.0f} um2 cells and taps, {macro_area:.0f} um2 "
                   f"macros, core {core_width:.2f} x {core_height:.2f} um, die {die.dx() / dbu:.2f} x "
                   f"{die.dy() / dbu:.2f} um); target {target:.0f}% +-{ROUTED_TOLERANCE:.0f}")
        if low <= utilization <= high:
            ok(summary)
        else:
            fail(summary)
    elif target is not None:
        # Macros do not grow, so the placed window is the routed one with the cells' growth taken back out
        core_area = core_width * core_height
        low = 100.0 * (((target - ROUTED_TOLERANCE) / 100 * core_area - macro_area) / CELL_GROWTH[1] + macro_area) / core_area
        high = 100.0 * (((target + ROUTED_TOLERANCE) / 100 * core_area - macro_area) / CELL_GROWTH[0] + macro_area) / core_area
        summary = (f"placed utilization {utilization:.1f}% ({cell_area:.0f} um2 cells and taps, {macro_area:.0f} um2 macros); "
                   f"routed target {target:.0f}% +-{ROUTED_TOLERANCE:.0f}, placed window {low:.1f} to {high:.1f}%")
        if low <= utilization <= high:
            ok(summary)
        else:
            fail(summary)

    # MACROS
    if not macros:
        fail("no macro in the database")
    halo_x = number(settings, "MACRO_ROWS_HALO_X")
    halo_y = number(settings, "MACRO_ROWS_HALO_Y")
    boxes = {}
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        boxes[name] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        orient = inst.getOrient()
        if orient not in MACRO_ORIENTATIONS:
            fail(f"{name} has orientation {orient}, not R0 or MY")
        gaps = {"west": (box.xMin() - core.xMin()) / dbu, "east": (core.xMax() - box.xMax()) / dbu,
                "south": (box.yMin() - core.yMin()) / dbu, "north": (core.yMax() - box.yMax()) / dbu}
        for side, gap in gaps.items():
            if gap < -1e-6 or 1e-6 < gap < EDGE_CLEARANCE - 1e-6:
                fail(f"{name} stands {gap:.2f} um from the {side} core edge, neither flush nor {EDGE_CLEARANCE:.0f} um")
    if macros and not any(f.startswith(tuple(m.getName() for m in macros)) for f in failures):
        ok(f"{len(macros)} macros in R0 or MY, flush with the core or {EDGE_CLEARANCE:.0f} um from it")

    # KEEP-OUTS
    # No row within the halo around a macro, and once the cells are legalized, no cell either
    rows = list(block.getRows())
    row_ys = {row.getOrigin()[1] for row in rows}
    legalized = all(inst.getLocation()[1] in row_ys for inst in cells if inst.isPlaced())
    if halo_x is not None and halo_y is not None:
        intruders = 0
        for name, (x0, y0, x1, y1) in boxes.items():
            kx0, ky0, kx1, ky1 = x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y
            inside = []
            for row in rows:
                box = row.getBBox()
                inside.append((f"row {row.getName()}", box))
            if legalized:
                inside += [(inst.getName(), inst.getBBox()) for inst in cells if inst.isPlaced()]
            for label, box in inside:
                if box.xMin() / dbu < kx1 - 1e-6 and box.xMax() / dbu > kx0 + 1e-6 and \
                   box.yMin() / dbu < ky1 - 1e-6 and box.yMax() / dbu > ky0 + 1e-6:
                    intruders += 1
                    if intruders <= 5:
                        fail(f"{label} lies within the keep-out of {name}")
        if intruders > 5:
            fail(f"{intruders} cells or rows in macro keep-outs in all")
        elif not intruders:
            what = "cell or row" if legalized else "row (cells are not legalized yet, so only rows are checked)"
            ok(f"no {what} within the {halo_x} x {halo_y} um keep-out of any macro")

    # NARROW CHANNELS
    soft = [(b.getBBox().xMin() / dbu, b.getBBox().yMin() / dbu, b.getBBox().xMax() / dbu, b.getBBox().yMax() / dbu)
            for b in block.getBlockages() if b.isSoft()]
    narrow = 0
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ax0, ay0, ax1, ay1 = boxes[a]
            bx0, by0, bx1, by1 = boxes[b]
            channel = None
            if min(ay1, by1) - max(ay0, by0) > 1.0:
                left, right = (boxes[a], boxes[b]) if ax0 < bx0 else (boxes[b], boxes[a])
                if 0 < right[0] - left[2] < CHANNEL_LIMIT:
                    channel = (left[2], max(ay0, by0), right[0], min(ay1, by1))
            if min(ax1, bx1) - max(ax0, bx0) > 1.0:
                low, high = (boxes[a], boxes[b]) if ay0 < by0 else (boxes[b], boxes[a])
                if 0 < high[1] - low[3] < CHANNEL_LIMIT:
                    channel = (max(ax0, bx0), low[3], min(ax1, bx1), high[1])
            if channel:
                narrow += 1
                covered = any(s[0] <= channel[0] + 0.01 and s[1] <= channel[1] + 0.01 and
                              s[2] >= channel[2] - 0.01 and s[3] >= channel[3] - 0.01 for s in soft)
                if not covered:
                    fail(f"channel between {a} and {b} is {CHANNEL_LIMIT:.0f} um or narrower and has no soft blockage")
    ok(f"{narrow} macro channels under {CHANNEL_LIMIT:.0f} um, {len(soft)} soft blockages")

    # PIN SIDES
    placed_pins = 0
    wrong = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        base = name.split("[")[0]
        if bterm.getNet() is not None and bterm.getNet().getSigType() in ("POWER", "GROUND"):
            continue
        sides = [side for pattern, side in PIN_SIDES if fnmatch.fnmatch(base, pattern)]
        if not sides:
            fail(f"port {name} has no side in the plan")
            continue
        pins = list(bterm.getBPins())
        boxes_of_pin = [box for pin in pins for box in pin.getBoxes()]
        if not boxes_of_pin or not all(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")
                                       for pin in pins):
            fail(f"port {name} is not placed")
            continue
        placed_pins += 1
        box = boxes_of_pin[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        on = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
              "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        if not on[sides[0]]:
            wrong += 1
            fail(f"port {name} is not on the {sides[0]} edge")
        elif layer_number(box.getTechLayer().getName()) > layer_number(SIGNAL_LAYERS[1]):
            fail(f"port {name} is on {box.getTechLayer().getName()}, above the signal layers")
        if base in CENTRED_PINS and abs(x - (die.xMin() + die.xMax()) / 2) > 0.1 * die.dx():
            wrong += 1
            fail(f"port {name} is {abs(x - (die.xMin() + die.xMax()) / 2) / dbu:.1f} um from the south centre")
    if placed_pins and not wrong:
        ok(f"{placed_pins} ports on their planned sides")

    # ROUTING LAYERS
    lowest = layer_number(settings.get("MIN_ROUTING_LAYER"))
    highest = layer_number(settings.get("MAX_ROUTING_LAYER"))
    allowed_low, allowed_high = (layer_number(layer) for layer in SIGNAL_LAYERS)
    if lowest is None or highest is None:
        fail("MIN_ROUTING_LAYER or MAX_ROUTING_LAYER is missing or not a metal layer")
    elif lowest < allowed_low or highest != allowed_high:
        fail(f"signal routing M{lowest} to M{highest}, the plan gives {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    else:
        ok(f"signal routing M{lowest} to M{highest}, within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and (layer_number(layer.getName()) or 0) > allowed_high:
                high_wires += 1
                break
    if high_wires:
        fail(f"{high_wires} signal nets are wired above {SIGNAL_LAYERS[1]}")

    check_scan_chains(block)
    return finish()


def next_stage(net, out_name, seen):
    """From a flop's output net, through buffers and inverters only, to the next SI pin or to the chain's scan_out."""
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            if any(b.getName() == out_name for b in current.getBTerms()):
                return "end", None
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDF") and iterm.getMTerm().getName() == "SI" and inst.getName() not in seen:
                    return "flop", inst
                if master.startswith(PASS_THROUGH):
                    following += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        frontier = following
    return None, None


def check_scan_chains(block):
    # SCAN CHAINS
    # Follow each scan_in port from SI to the flop's output to the next SI, through buffers and inverters
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    scan_in = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in")), key=lambda b: b.getName())
    if not scan_in:
        fail("scan chains: no scan_in port in the database")
        return
    if not flops:
        fail("scan chains: no scan flop in the database, so the chains cannot be checked (scan is not inserted yet)")
        return
    seen = set()
    for port in scan_in:
        out_name = port.getName().replace("scan_in", "scan_out")
        net = port.getNet()
        order = []
        ended = False
        while net is not None:
            kind, inst = next_stage(net, out_name, seen)
            if kind == "end":
                ended = True
                break
            if kind is None:
                break
            seen.add(inst.getName())
            order.append(inst.getMaster().getName())
            outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            net = outputs[0].getNet() if outputs else None
        if not ended:
            fail(f"scan chains: {port.getName()} does not reach {out_name} ({len(order)} flops followed)")
            continue
        falling = [i for i, master in enumerate(order) if master.startswith("SDFL")]
        rising = [i for i, master in enumerate(order) if master.startswith("SDFH")]
        if falling and rising and max(falling) > min(rising):
            fail(f"scan chains: {port.getName()} has a falling-edge flop after a rising-edge one")
        ok(f"scan chain {port.getName()} to {out_name}: {len(order)} flops, {len(falling)} falling-edge first")
    missing = len(flops) - len(seen)
    if missing:
        fail(f"scan chains: {missing} of {len(flops)} scan flops are on no chain")


def finish():
    print(f"check_floorplan: {len(passes)} passed, {len(failures)} failed")
    print("FLOORPLAN CHECK " + ("FAILED" if failures else "PASSED"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
