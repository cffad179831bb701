# =============================================================================
# measure_layout.py
# Layout facts for measure_targets.py, run by openroad -python
# =============================================================================

import json
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_names import is_spare  # noqa: E402

LEAF_OUTPUTS = {"Q", "Q_N"}
SESSION = []


def read(path):
    # The block lives only as long as its design object
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    SESSION.append((tech, design))
    return design.getBlock()


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(wire):
    # (layer, box, via) of every segment and of every metal level of a via
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x, y = shape.getViaXY()
                for layer, box in via_boxes(via, x, y):
                    yield layer, box, True
            else:
                yield (shape.getTechLayer().getName(),
                       (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False)


# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------
def utilization(block):
    core = block.getCoreArea()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        else:
            cells += size
    return {"core_um2": area(core) / block.getDbUnitsPerMicron() ** 2,
            "cell_um2": cells / block.getDbUnitsPerMicron() ** 2,
            "macro_um2": macros / block.getDbUnitsPerMicron() ** 2,
            "utilization_pct": 100.0 * (cells + macros) / area(core)}


# -----------------------------------------------------------------------------
# Clock trunk layers
# -----------------------------------------------------------------------------
def clock_nets(block):
    # Nets from the clock ports through buffers, inverters and clock gates to
    # register and macro clock pins. A net with such a pin is a leaf net.
    nets = {}
    cells = {}
    work = []
    for name in os.environ.get("ETR_CLOCK_PORTS", "core_clk link_clk").split():
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            work.append(bterm.getNet())
    while work:
        net = work.pop()
        if net.getName() in nets:
            continue
        leaf = False
        for iterm in net.getITerms():
            if iterm.getIoType() == "OUTPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            outputs = [term for term in inst.getITerms() if term.getIoType() == "OUTPUT"]
            if master.isBlock() or any(term.getMTerm().getName() in LEAF_OUTPUTS for term in outputs):
                leaf = True
                continue
            cells[inst.getName()] = master.getName()
            for term in outputs:
                if term.getNet() is not None:
                    work.append(term.getNet())
        nets[net.getName()] = (net, leaf)
    return nets, cells


def trunk(block, low_layers=("Metal1", "Metal2", "Metal3"), short_um=20.0):
    nets, cells = clock_nets(block)
    layers = {}
    unrouted = []
    trunk_count = 0
    low_by_net = []
    scale = block.getDbUnitsPerMicron()
    for name, (net, leaf) in nets.items():
        if leaf:
            continue
        trunk_count += 1
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(name)
            continue
        own = {}
        for layer, box, via in wire_shapes(wire):
            if via:
                continue
            dx, dy = box[2] - box[0], box[3] - box[1]
            own[layer] = own.get(layer, 0) + max(dx, dy) - min(dx, dy)
        for layer, length in own.items():
            layers[layer] = layers.get(layer, 0) + length
        low = sum(length for layer, length in own.items() if layer in low_layers) / scale
        low_by_net.append((low, sum(own.values()) / scale - low, net.getITermCount(), name))

    # Wire below the trunk layers, by net: short pieces at the pins, and
    # the nets that carry more
    low_by_net.sort(reverse=True)
    short = [row for row in low_by_net if row[0] <= short_um]
    below = {"short_um": short_um,
             "short_nets": len(short), "short_low_um": round(sum(row[0] for row in short), 1),
             "long_nets": len(low_by_net) - len(short),
             "long_low_um": round(sum(row[0] for row in low_by_net if row[0] > short_um), 1),
             "worst": [{"net": name, "low_um": round(low, 1), "high_um": round(high, 1), "pins": pins}
                       for low, high, pins, name in low_by_net[:10]]}
    masters = {}
    for master in cells.values():
        masters[master] = masters.get(master, 0) + 1
    return {"clock_nets": len(nets), "trunk_nets": trunk_count, "tree_cells": masters,
            "leaf_nets": sum(1 for _, leaf in nets.values() if leaf),
            "trunk_length_um": {layer: length / scale for layer, length in sorted(layers.items())},
            "trunk_low_layers": below,
            "unrouted_trunk_nets": sorted(unrouted)}


# -----------------------------------------------------------------------------
# Padding
# -----------------------------------------------------------------------------
def padding(block, minimum_pins):
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else None
    if site is None:
        return {"site_um": None}
    padded_masters = {}
    rows = {}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        pins = signal_pins(master)
        if pins == 0:
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        if pins >= minimum_pins:
            padded_masters[master.getName()] = pins
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName(), pins >= minimum_pins))

    violations = []
    padded = 0
    scale = block.getDbUnitsPerMicron()
    for row in rows.values():
        row.sort()
        padded += sum(1 for item in row if item[3])
        for left, right in zip(row, row[1:]):
            if (left[3] or right[3]) and right[0] - left[1] < site:
                violations.append(f"{left[2]} | {right[2]} gap {(right[0] - left[1]) / scale:.2f} um")
    return {"site_um": site / scale if site else None, "padded_cells": padded,
            "padded_masters_in_design": padded_masters, "violations": len(violations),
            "examples": violations[:10], "unplaced_cells": unplaced}


# -----------------------------------------------------------------------------
# Shapes on the reserved tracks
# -----------------------------------------------------------------------------
def reserved(block, rules):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    layer = rules["band_layer"]
    bands = [(die.xMin(), round(low * scale), die.xMax(), round(high * scale))
             for low, high in rules["band_rectangles_y_um"]]
    found = {"signal": 0, "clock": 0, "supply": 0, "obstruction": 0, "macro": 0, "port": 0}
    examined = dict(found)
    examples = []

    def hit(kind, owner, box):
        examined[kind] += 1
        for band in bands:
            if overlap(box, band):
                found[kind] += 1
                if len(examples) < 10:
                    examples.append(f"{kind} {owner} at y {box[1] / scale:.2f}-{box[3] / scale:.2f}")
                return

    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        x, y = sbox.getViaXY()
                        for via_layer, box in via_boxes(via, x, y):
                            if via_layer == layer:
                                hit("supply", net.getName(), box)
                    elif sbox.getTechLayer().getName() == layer:
                        hit("supply", net.getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
        wire = net.getWire()
        if wire is None:
            continue
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        for shape_layer, box, _ in wire_shapes(wire):
            if shape_layer == layer:
                hit(kind, net.getName(), box)

    # The bands themselves are drawn as obstructions of exactly their size
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
            continue
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if any(abs(rect[1] - band[1]) <= 1 and abs(rect[3] - band[3]) <= 1 for band in bands):
            continue
        hit("obstruction", "block", rect)

    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        boxes = [box for box in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            hit("macro", inst.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == layer:
                    hit("port", bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    return {"bands": len(bands), "shapes": found, "total": sum(found.values()), "examined": examined,
            "examples": examples}


# -----------------------------------------------------------------------------
# Routing state
# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
def spares(block, sample_sites=10):
    scale = block.getDbUnitsPerMicron()
    cells = []
    for inst in block.getInsts():
        if not is_spare(inst.getName()):
            continue
        inputs = {}
        loads = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT":
                driver = None
                if net is not None:
                    for other in net.getITerms():
                        if other.getIoType() == "OUTPUT":
                            driver = other.getInst().getName(), other.getInst().getMaster().getName()
                inputs[iterm.getMTerm().getName()] = driver
            elif net is not None:
                loads += sum(1 for other in net.getITerms() if other.getIoType() == "INPUT")
                loads += net.getBTermCount()
        x, y = inst.getLocation()
        box = inst.getBBox()
        cells.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                      "location_um": [x / scale, y / scale], "orient": inst.getOrient(),
                      "box_um": [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale],
                      "status": inst.getPlacementStatus(), "dont_touch": bool(inst.isDoNotTouch()),
                      "inputs": inputs, "output_loads": loads})

    # Largest distance from a site of a row, outside the placement blockages,
    # to the nearest group's center, sampled every few sites
    groups = {}
    for cell in cells:
        box = groups.setdefault(cell["name"][:8], [1e18, 1e18, -1e18, -1e18])
        low_x, low_y, high_x, high_y = cell["box_um"]
        box[0], box[1] = min(box[0], low_x), min(box[1], low_y)
        box[2], box[3] = max(box[2], high_x), max(box[3], high_y)
    centers = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in groups.values()]
    blockages = [(b.getBBox().xMin() / scale, b.getBBox().yMin() / scale, b.getBBox().xMax() / scale,
                  b.getBBox().yMax() / scale) for b in block.getBlockages()]
    farthest = (0.0, None)
    for row in block.getRows():
        box = row.getBBox()
        site = row.getSite().getWidth() / scale
        y = (box.yMin() + box.yMax()) / 2 / scale
        x = box.xMin() / scale + site / 2
        while x < box.xMax() / scale and centers:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centers)
                if distance > farthest[0]:
                    farthest = (distance, [round(x, 2), round(y, 2)])
            x += site * sample_sites
    return {"cells": cells, "groups": len(groups), "farthest_um": round(farthest[0], 1),
            "farthest_site_um": farthest[1], "sample_sites": sample_sites}


def routing_state(block):
    signal = routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        signal += 1
        if net.getWire() is not None:
            routed += 1
    return {"signal_nets": signal, "routed_nets": routed}


def main():
    block = read(os.environ["ETR_ODB"])
    if os.environ.get("ETR_PART") == "start":
        facts = {"utilization": utilization(block), "spares": spares(block)}
    else:
        with open(os.environ["ETR_RULES"]) as handle:
            rules = json.load(handle)
        facts = {"utilization": utilization(block),
                 "routing": routing_state(block),
                 "trunk": trunk(block),
                 "padding": padding(block, int(os.environ.get("ETR_MINIMUM_PINS", "6"))),
                 "reserved": reserved(block, rules),
                 "spares": spares(block),
                 "masters": {"blocks": sorted({inst.getMaster().getName() for inst in block.getInsts()
                                               if inst.getMaster().isBlock()})}}
    with open(os.environ["ETR_FACTS"], "w") as handle:
        json.dump(facts, handle, indent=1)


main()
