# Supply electromigration against half the DC limits of the technology LEF
#
#   openroad -python -exit scripts/check_em.py --db build/.../2_floorplan.odb \
#     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --power-mw 35 --estimate
#   openroad -python -exit scripts/check_em.py --db build/.../6_final.odb --lef ... \
#     --power-report build/signoff/pfb_top/report.json --macro-report pfb_slice=build/signoff/pfb_slice/report.json

import argparse
import bisect
import json
import math
import re
import sys
import time

import numpy
import odb


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(prog="check_em.py")
    parser.add_argument("--db", required=True, help="database with the power grid")
    parser.add_argument("--lef", required=True, help="technology LEF with RESISTANCE and DCCURRENTDENSITY")
    power = parser.add_mutually_exclusive_group(required=True)
    power.add_argument("--power-mw", type=float, help="the block's power at the workload, macros included")
    power.add_argument("--power-report", metavar="REPORT_JSON",
                       help="signoff's report.json of the block, whose figure power_mw is the measured power")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power of each instance of a macro, taken out of the block's power")
    parser.add_argument("--macro-report", action="append", default=[], metavar="MASTER=REPORT_JSON",
                        help="as --macro-mw, with the power_mw of the macro's own signoff report")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--factor", type=float, default=1.25, help="current multiple judged")
    parser.add_argument("--derating", type=float, default=0.5, help="share of the LEF limit allowed")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--estimate", action="store_true", help="the --power-mw figure is an estimate")
    parser.add_argument("--spread", choices=["auto", "rails", "cells"], default="auto",
                        help="cell current along the rails, or at each placed cell (auto: cells when all are placed)")
    return parser.parse_args()


# Technology LEF
# A cut layer's DCCURRENTDENSITY is read as mA per cut, as the kit's layout
# rules state it, and a routing layer's as mA per um of width.
def parse_lef(path):
    layers = {}
    name = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].strip()
            if name is None:
                match = re.match(r"^LAYER\s+(\S+)\s*$", line)
                if match:
                    name = match.group(1)
                    layers[name] = {"type": None, "dc": None, "resistance": None}
                continue
            if line == "END " + name:
                name = None
                continue
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "RESISTANCE":
                value = words[2] if len(words) > 2 and words[1] == "RPERSQ" else words[1]
                layers[name]["resistance"] = float(value)
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1] != "AVERAGE" or not line.endswith(";"):
                    raise CheckError(f"{path}:{number}: DCCURRENTDENSITY form not read: {line}")
                layers[name]["dc"] = float(words[2])
    return layers


def layer_data(lef_layers, name, what):
    if name not in lef_layers or lef_layers[name][what] is None:
        raise CheckError(f"the technology LEF gives no {what} for {name}")
    return lef_layers[name][what]


# Measured power
# signoff's power check writes power_mw only when the workload's activity and
# period were accepted, so a report without it has no measured power.
def report_power(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not a report that can be read: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    power_mw = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(power_mw, bool) or not isinstance(power_mw, (int, float)) \
            or not math.isfinite(power_mw) or power_mw <= 0:
        raise CheckError(f"{path} has no power_mw figure")
    checks = report.get("checks")
    check = checks.get("power") if isinstance(checks, dict) else None
    check = check if isinstance(check, dict) else {}
    print(f"power: {power_mw:.4g} mW from {path} ({report.get('name', 'no name')}, "
          f"verdict {report.get('verdict', 'none')}, power check {check.get('status', 'not listed')})")
    for text in check.get("notes") or []:
        print(f"  power note: {text}")
    return float(power_mw)


class Grid:
    def __init__(self):
        self.index = {}
        self.x = []
        self.y = []
        self.layer = []
        self.edge_a = []
        self.edge_b = []
        self.conductance = []
        self.edge_item = []
        self.edge_left = []
        self.edge_right = []
        self.items = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.x)
            self.x.append(x)
            self.y.append(y)
            self.layer.append(layer)
        return self.index[key]

    def edge(self, a, b, conductance, item):
        self.edge_a.append(a)
        self.edge_b.append(b)
        self.conductance.append(conductance)
        self.edge_item.append(item)
        self.edge_left.append(0.0)
        self.edge_right.append(0.0)

    def item(self, **fields):
        self.items.append(fields)
        return len(self.items) - 1


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Shapes of one supply net: straps, rails and pads; via arrays; macro pins;
# block pins
def collect(block, net, lef_layers, units):
    wires = []
    vias = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                cut_layers = set()
                cuts = []
                for box in via.getBoxes():
                    if box.getTechLayer().getType() == "CUT":
                        cut_layers.add(box.getTechLayer().getName())
                        cuts.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
                if len(cut_layers) != 1 or not cuts:
                    raise CheckError(f"via {via.getName()} has cuts on {sorted(cut_layers)}")
                x, y = sbox.getViaXY()
                vias.append({"bottom": via.getBottomLayer().getName(), "top": via.getTopLayer().getName(),
                             "cut": cut_layers.pop(), "cuts": cuts, "x": x, "y": y, "name": via.getName()})
            else:
                wires.append({"layer": sbox.getTechLayer().getName(), "rect": rect_of(sbox),
                              "shape": sbox.getWireShapeType(), "owner": "grid"})
    if net.getWire() is not None:
        raise CheckError(f"{net.getName()} has routed (non-special) wires, which this model does not read")

    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getType() != "ROUTING":
                    continue
                wires.append({"layer": layer.getName(), "rect": rect_of(rect), "shape": "PIN",
                              "owner": inst.getName()})
                macros.setdefault(inst.getName(), inst)

    pins = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"layer": box.getTechLayer().getName(), "rect": rect_of(box),
                             "level": box.getTechLayer().getRoutingLevel()})
    if not pins:
        raise CheckError(f"{net.getName()} has no block pins to feed it")
    top_level = max(pin["level"] for pin in pins)
    pins = [pin for pin in pins if pin["level"] == top_level]

    # A pin shape inside a larger one is part of that feed
    def within(small, large):
        return (small[0] >= large[0] and small[1] >= large[1] and small[2] <= large[2] and small[3] <= large[3])
    pins.sort(key=lambda pin: -(pin["rect"][2] - pin["rect"][0]) * (pin["rect"][3] - pin["rect"][1]))
    feeds = []
    for pin in pins:
        if not any(within(pin["rect"], feed["rect"]) for feed in feeds):
            feeds.append(pin)
    feeds.sort(key=lambda pin: (pin["rect"][0], pin["rect"][1]))
    return wires, vias, macros, feeds


def inside(xs, ys, rect):
    x0, y0, x1, y1 = rect
    return (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)


# Network
# Every via array is one resistor between its two layers, at its origin. Each
# wire is a chain through the points where vias, pins or other wires of its
# layer meet it. A via stack shares the nodes of its levels.
def build(wires, vias, lef_layers, units):
    grid = Grid()
    # An array longer than 20 um, such as TopVia2 along a strap overlap, is
    # split into pieces of 10 um, each with its own resistor and its own limit.
    piece = 10 * units
    for via in vias:
        cuts = numpy.array(via["cuts"], dtype=numpy.int64)
        spans = cuts.max(axis=0) - cuts.min(axis=0)
        along = 0 if spans[0] >= spans[1] else 1
        bins = (cuts[:, along] - cuts[:, along].min()) // piece
        if spans[along] <= 2 * piece:
            bins[:] = 0
        for number in numpy.unique(bins):
            members = cuts[bins == number]
            offset = int(members[:, along].mean()) if spans[along] > 2 * piece else 0
            x = via["x"] + (offset if along == 0 else 0)
            y = via["y"] + (offset if along == 1 else 0)
            resistance = layer_data(lef_layers, via["cut"], "resistance") / len(members)
            bottom = grid.node(via["bottom"], x, y)
            top = grid.node(via["top"], x, y)
            item = grid.item(kind="via", layer=via["cut"], cuts=len(members), x=x, y=y, judged=True)
            grid.edge(bottom, top, 1.0 / resistance, item)

    # Crossings of shapes on one layer
    by_layer = {}
    for number, wire in enumerate(wires):
        by_layer.setdefault(wire["layer"], []).append(number)
    for layer, numbers in by_layer.items():
        rects = numpy.array([wires[number]["rect"] for number in numbers], dtype=numpy.int64)
        for position, number in enumerate(numbers):
            x0, y0, x1, y1 = rects[position]
            rest = rects[position + 1:]
            touch = (rest[:, 0] <= x1) & (rest[:, 2] >= x0) & (rest[:, 1] <= y1) & (rest[:, 3] >= y0)
            for other in numpy.nonzero(touch)[0]:
                ox0, oy0, ox1, oy1 = rest[other]
                cx = (max(x0, ox0) + min(x1, ox1)) // 2
                cy = (max(y0, oy0) + min(y1, oy1)) // 2
                grid.node(layer, int(cx), int(cy))

    node_x = numpy.array(grid.x, dtype=numpy.int64)
    node_y = numpy.array(grid.y, dtype=numpy.int64)
    node_layer = numpy.array(grid.layer)
    for wire in wires:
        x0, y0, x1, y1 = wire["rect"]
        horizontal = (x1 - x0) >= (y1 - y0)
        width = (min(x1 - x0, y1 - y0)) / units
        sheet = layer_data(lef_layers, wire["layer"], "resistance")
        judged = wire["owner"] == "grid"
        kind = {"FOLLOWPIN": "rail", "PIN": "macro pin", "DRCFILL": "pad"}.get(wire["shape"], "strap")
        wire["kind"] = kind
        wire["item"] = grid.item(kind=kind, layer=wire["layer"], width=width, rect=wire["rect"],
                                 judged=judged, owner=wire["owner"])
        members = numpy.nonzero((node_layer == wire["layer"]) & inside(node_x, node_y, wire["rect"]))[0]
        axis = node_x[members] if horizontal else node_y[members]
        cross = node_y[members] if horizontal else node_x[members]
        centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
        order = numpy.lexsort((numpy.abs(cross - centre), axis))
        chain = []
        for place in order:
            member = int(members[place])
            if chain and axis[place] == chain[-1][0]:
                # Beside the chain node at the same place along the wire
                offset = abs(int(cross[place]) - chain[-1][2]) / units
                grid.edge(chain[-1][1], member, width / (sheet * max(offset, 0.01)), wire["item"])
                continue
            chain.append((int(axis[place]), member, int(cross[place])))
        wire["chain"] = chain
        wire["horizontal"] = horizontal
        if kind == "pad" and len(chain) > 1:
            grid.items[wire["item"]]["kind"] = wire["kind"] = "strap"
        wire["segment_edges"] = []
        for (position, node, _), (next_position, next_node, _) in zip(chain, chain[1:]):
            length = (next_position - position) / units
            grid.edge(node, next_node, width / (sheet * length), wire["item"])
            wire["segment_edges"].append(len(grid.edge_a) - 1)

    # Via arrays that land on a macro pin are listed apart from the stacks
    on_pins = set()
    for wire in wires:
        if wire["kind"] == "macro pin":
            on_pins.update(node for _, node, _ in wire["chain"])
    for edge, item in enumerate(grid.edge_item):
        if grid.items[item]["kind"] == "via" and grid.edge_a[edge] in on_pins:
            grid.items[item]["kind"] = "pin via"
    return grid


# Loads
# A wire's current is spread over its chain: each node takes what lies
# nearer to it than to its neighbours. Each segment remembers what was drawn
# in its two halves, and each wire what was drawn beyond its end nodes, so
# that the reported current is the largest anywhere on the wire.
def spread(grid, wire, units, injection, per_um=0.0, points=()):
    chain = wire["chain"]
    x0, y0, x1, y1 = wire["rect"]
    start, end = (x0, x1) if wire["horizontal"] else (y0, y1)
    if not chain:
        total = per_um * (end - start) / units + sum(amount for _, amount in points)
        if total > 0.0:
            raise CheckError(f"{wire['kind']} on {wire['layer']} at {describe_rect(wire['rect'], units)} "
                             f"draws {total * 1e3:.4f} mA but meets no via")
        return
    positions = numpy.array([position for position, _, _ in chain], dtype=float)
    borders = numpy.concatenate(([start], (positions[1:] + positions[:-1]) / 2, [end]))
    for place, (_, node, _) in enumerate(chain):
        injection[node] += per_um * (borders[place + 1] - borders[place]) / units
    for place, edge in enumerate(wire["segment_edges"]):
        half = per_um * (positions[place + 1] - positions[place]) / units / 2
        grid.edge_left[edge] += half
        grid.edge_right[edge] += half
    tails = [per_um * (positions[0] - start) / units, per_um * (end - positions[-1]) / units]
    for position, amount in points:
        place = int(numpy.clip(numpy.searchsorted(borders, position) - 1, 0, len(chain) - 1))
        injection[chain[place][1]] += amount
        segment = int(numpy.searchsorted(positions, position)) - 1
        if segment < 0:
            tails[0] += amount
        elif segment >= len(wire["segment_edges"]):
            tails[1] += amount
        elif position < (positions[segment] + positions[segment + 1]) / 2:
            grid.edge_left[wire["segment_edges"][segment]] += amount
        else:
            grid.edge_right[wire["segment_edges"][segment]] += amount
    item = grid.items[wire["item"]]
    item["tail"] = max(item.get("tail", 0.0), *tails)


def describe_rect(rect, units):
    x0, y0, x1, y1 = (value / units for value in rect)
    return f"({x0:.2f} {y0:.2f}) - ({x1:.2f} {y1:.2f})"


# Solve
# Nodes on the block pins are held at the supply. The rest is solved by
# conjugate gradients with a diagonal preconditioner.
def solve(grid, fixed, injection):
    count = len(grid.x)
    edge_a = numpy.array(grid.edge_a, dtype=numpy.int64)
    edge_b = numpy.array(grid.edge_b, dtype=numpy.int64)
    conductance = numpy.array(grid.conductance)

    # Nodes with a path to a pin
    neighbours = [[] for _ in range(count)]
    for a, b in zip(grid.edge_a, grid.edge_b):
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached = numpy.zeros(count, dtype=bool)
    pending = list(numpy.nonzero(fixed)[0])
    reached[pending] = True
    while pending:
        node = pending.pop()
        for other in neighbours[node]:
            if not reached[other]:
                reached[other] = True
                pending.append(other)
    stranded = ~reached & (injection > 0.0)
    if stranded.any():
        raise CheckError(f"{int(stranded.sum())} loaded nodes have no path to a block pin "
                         f"({injection[stranded].sum() * 1e3:.3f} mA)")

    unknown = reached & ~fixed
    order = numpy.full(count, -1, dtype=numpy.int64)
    order[unknown] = numpy.arange(int(unknown.sum()))
    size = int(unknown.sum())
    diagonal = numpy.zeros(size)
    for ends, other in ((edge_a, edge_b), (edge_b, edge_a)):
        live = unknown[ends] & reached[other]
        diagonal += numpy.bincount(order[ends[live]], conductance[live], minlength=size)
    inner = unknown[edge_a] & unknown[edge_b]
    inner_a = order[edge_a[inner]]
    inner_b = order[edge_b[inner]]
    inner_g = conductance[inner]

    def product(vector):
        result = diagonal * vector
        result -= numpy.bincount(inner_a, inner_g * vector[inner_b], minlength=size)
        result -= numpy.bincount(inner_b, inner_g * vector[inner_a], minlength=size)
        return result

    load = injection[unknown]
    drop = numpy.zeros(size)
    residual = load.copy()
    step = residual / diagonal
    direction = step.copy()
    rho = residual @ step
    target = 1e-12 * numpy.linalg.norm(load)
    iterations = 0
    while numpy.linalg.norm(residual) > target:
        iterations += 1
        if iterations > 50000:
            raise CheckError("the grid solve did not converge in 50,000 iterations")
        applied = product(direction)
        alpha = rho / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        step = residual / diagonal
        rho_next = residual @ step
        direction = step + (rho_next / rho) * direction
        rho = rho_next

    voltage = numpy.zeros(count)
    voltage[unknown] = drop
    current = conductance * (voltage[edge_b] - voltage[edge_a])
    return voltage, current, iterations


def check_net(block, net_name, args, lef_layers, units, power_mw, macro_mw):
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"no net {net_name}")
    wires, vias, macros, pins = collect(block, net, lef_layers, units)
    grid = build(wires, vias, lef_layers, units)
    count = len(grid.x)
    injection = numpy.zeros(count)

    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getName() not in macros:
            raise CheckError(f"macro {inst.getName()} has no pin shape on {net_name}")

    # Currents
    total = args.factor * power_mw / 1e3 / args.volts
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    listed = {}
    open_area = core_area
    shared_area = core_area
    for name, inst in macros.items():
        master = inst.getMaster().getName()
        box = inst.getBBox()
        area = box.getDX() * box.getDY() / units / units
        shared_area -= area
        if master in macro_mw:
            listed[name] = args.factor * macro_mw[master] / 1e3 / args.volts
            open_area -= area
    rest = total - sum(listed.values())
    if rest < 0.0:
        raise CheckError("the listed macros draw more than the block's power")
    per_um2 = rest / open_area
    macro_current = dict(listed)
    for name, inst in macros.items():
        if name not in listed:
            box = inst.getBBox()
            macro_current[name] = per_um2 * box.getDX() * box.getDY() / units / units
    cell_current = per_um2 * shared_area

    for name, amount in macro_current.items():
        bars = [wire for wire in wires if wire["owner"] == name]
        length = sum(max(wire["rect"][2] - wire["rect"][0], wire["rect"][3] - wire["rect"][1]) / units
                     for wire in bars)
        for wire in bars:
            spread(grid, wire, units, injection, per_um=amount / length)

    rails = [wire for wire in wires if wire["kind"] == "rail"]
    if not rails:
        raise CheckError(f"{net_name} has no cell rails")
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
    placed = all(inst.isPlaced() for inst in cells)
    mode = args.spread if args.spread != "auto" else ("cells" if placed else "rails")
    if mode == "cells" and not placed:
        raise CheckError("--spread cells needs every cell placed")
    if mode == "rails":
        length = sum((wire["rect"][2] - wire["rect"][0]) / units for wire in rails)
        for wire in rails:
            spread(grid, wire, units, injection, per_um=cell_current / length)
    else:
        area = numpy.array([inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells], dtype=float)
        share = cell_current * area / area.sum()
        rail_rows = {}
        for wire in rails:
            rail_rows.setdefault((wire["rect"][1], wire["rect"][3]), []).append(wire)
        # The nearest rail, so that a placement that is not yet legal can be
        # read too; cells off their rail are counted
        edges = sorted(rail_rows)
        middles = [(low + high) / 2 for low, high in edges]
        points = {id(wire): [] for wire in rails}
        strays = 0
        for inst, amount in zip(cells, share):
            box = inst.getBBox()
            centre = (box.xMin() + box.xMax()) // 2
            found = None
            nearest = None
            row = bisect.bisect_left(middles, (box.yMin() + box.yMax()) / 2)
            for window in (range(max(row - 3, 0), min(row + 3, len(edges))), range(len(edges))):
                for near in window:
                    for wire in rail_rows[edges[near]]:
                        outside = max(wire["rect"][0] - centre, centre - wire["rect"][2], 0)
                        distance = outside + min(abs(middles[near] - box.yMin()), abs(middles[near] - box.yMax()))
                        if nearest is None or distance < nearest:
                            found, nearest = wire, distance
                if found is not None and nearest <= box.getDY():
                    break
            if found is None:
                raise CheckError(f"{net_name} has no rail for cell {inst.getName()}")
            if nearest > 0:
                strays += 1
            points[id(found)].append((centre, amount))
        for wire in rails:
            spread(grid, wire, units, injection, points=points[id(wire)])
        if strays:
            print(f"note: {strays} cells of {len(cells)} are off their {net_name} rail; each draws from the nearest")

    # Pins
    node_x = numpy.array(grid.x, dtype=numpy.int64)
    node_y = numpy.array(grid.y, dtype=numpy.int64)
    node_layer = numpy.array(grid.layer)
    fixed = numpy.zeros(count, dtype=bool)
    pin_of = numpy.full(count, -1)
    for number, pin in enumerate(pins):
        on_pin = (node_layer == pin["layer"]) & inside(node_x, node_y, pin["rect"]) & (pin_of < 0)
        pin_of[on_pin] = number
        fixed |= on_pin
    if not fixed.any():
        raise CheckError(f"no node of {net_name} lies on its block pins")
    for wire in wires:
        grid.items[wire["item"]]["fed"] = any(
            pin["layer"] == wire["layer"] and all(
                low <= value <= high for value, low, high in
                zip(wire["rect"], pin["rect"][:2] * 2, pin["rect"][2:] * 2))
            for pin in pins)

    started = time.time()
    voltage, current, iterations = solve(grid, fixed, injection)
    edge_a = numpy.array(grid.edge_a)
    edge_b = numpy.array(grid.edge_b)
    fed = numpy.zeros(len(pins))
    for ends, sign in ((edge_a, 1.0), (edge_b, -1.0)):
        at_pin = fixed[ends]
        numpy.add.at(fed, pin_of[ends[at_pin]], sign * current[at_pin])
    drawn = injection.sum()
    if abs(fed.sum() - drawn) > 1e-6 * drawn:
        raise CheckError(f"pins deliver {fed.sum() * 1e3:.4f} mA for {drawn * 1e3:.4f} mA drawn")

    # Worst segment of every item
    # The current at each end of a segment, and what flows in a wire's tails
    at_ends = numpy.maximum(numpy.abs(current + numpy.array(grid.edge_left)),
                            numpy.abs(current - numpy.array(grid.edge_right)))
    worst = numpy.array([item.get("tail", 0.0) for item in grid.items])
    numpy.maximum.at(worst, numpy.array(grid.edge_item), at_ends)
    where = {}
    for edge, item in enumerate(grid.edge_item):
        if at_ends[edge] >= worst[item] and item not in where:
            where[item] = edge

    source = args.power_source
    print(f"{net_name}: {total * 1e3:.2f} mA = {args.factor} x {power_mw} mW ({source}) / {args.volts} V; "
          f"cells {cell_current * 1e3:.2f} mA spread over {'their rails' if mode == 'rails' else 'each placed cell'}, "
          f"macros {sum(macro_current.values()) * 1e3:.2f} mA at their pins")
    print(f"  {count} nodes, {len(grid.edge_a)} resistors, {len(pins)} pin shapes on {pins[0]['layer']}, "
          f"{iterations} iterations in {time.time() - started:.1f} s, "
          f"largest drop {voltage.max() * 1e3:.3f} mV in this model")
    print(f"  {'layer':<10} {'kind':<15} {'items':>6} {'worst mA':>10} {'limit mA':>10} {'margin':>8}  where")
    failures = []
    groups = {}
    for number, item in enumerate(grid.items):
        if item["kind"] != "pad":
            groups.setdefault((item["layer"], item["kind"]), []).append(number)
    levels = {layer.getName(): position for position, layer in enumerate(block.getDb().getTech().getLayers())}
    for (layer, kind), numbers in sorted(groups.items(), key=lambda entry: (levels.get(entry[0][0], 0), entry[0][1])):
        density = args.derating * layer_data(lef_layers, layer, "dc") / 1e3
        limits = numpy.array([density * (grid.items[number]["cuts"] if "via" in kind else grid.items[number]["width"])
                              for number in numbers])
        ratio = worst[numbers] / limits
        top = int(numpy.argmax(ratio))
        number = numbers[top]
        item = grid.items[number]
        if "via" in kind:
            place = f"{item['cuts']} cuts at ({item['x'] / units:.2f} {item['y'] / units:.2f})"
        else:
            edge = where.get(number)
            if edge is None:
                place = f"{item['width']:.2f} um wide, beyond its end via, {describe_rect(item['rect'], units)}"
            else:
                a, b = grid.edge_a[edge], grid.edge_b[edge]
                place = (f"{item['width']:.2f} um wide, ({grid.x[a] / units:.2f} {grid.y[a] / units:.2f})"
                         f" to ({grid.x[b] / units:.2f} {grid.y[b] / units:.2f})")
        judged = all(grid.items[number]["judged"] for number in numbers)
        label = kind + (" arrays" if "via" in kind else "s")
        margin = 100.0 * (1.0 - ratio[top])
        print(f"  {layer:<10} {label:<15} {len(numbers):>6} {worst[number] * 1e3:>10.4f} "
              f"{limits[top] * 1e3:>10.3f} {margin:>7.1f}%  {place}{'' if judged else '  (not judged)'}")
        if all(grid.items[number].get("fed") for number in numbers):
            print(f"  {'':<10} note: these straps are block pins, so their current is judged as feeds below")
        if judged:
            for place in numpy.nonzero(ratio > 1.0)[0]:
                number = numbers[place]
                failures.append(f"{net_name} {layer} {kind} {describe_item(grid.items[number], units)}: "
                                f"{worst[number] * 1e3:.4f} mA over its limit of {limits[place] * 1e3:.3f} mA")

    # Feeds
    layer = pins[0]["layer"]
    density = args.derating * layer_data(lef_layers, layer, "dc") / 1e3
    # A pin on the die edge takes its current across its length along the
    # edge; any other pin across its narrow side, as if fed from one end.
    die = block.getDieArea()
    print(f"  feeds on {layer}:")
    for number, pin in enumerate(pins):
        x0, y0, x1, y1 = pin["rect"]
        if y0 <= die.yMin() or y1 >= die.yMax():
            width = (x1 - x0) / units
        elif x0 <= die.xMin() or x1 >= die.xMax():
            width = (y1 - y0) / units
        else:
            width = min(x1 - x0, y1 - y0) / units
        limit = density * width
        print(f"    {describe_rect(pin['rect'], units):<44} {fed[number] * 1e3:>9.4f} mA  limit {limit * 1e3:8.3f} mA  "
              f"margin {100.0 * (1.0 - fed[number] / limit):6.1f}%")
        if fed[number] > limit:
            failures.append(f"{net_name} feed {describe_rect(pin['rect'], units)}: {fed[number] * 1e3:.4f} mA "
                            f"over {limit * 1e3:.3f} mA")
    return failures


def describe_item(item, units):
    if "via" in item["kind"]:
        return f"{item['cuts']} cuts at ({item['x'] / units:.2f} {item['y'] / units:.2f})"
    return f"{item['width']:.2f} um at {describe_rect(item['rect'], units)}"


def main():
    args = parse_args()
    try:
        lef_layers = parse_lef(args.lef)
        if args.power_report is not None:
            if args.estimate:
                raise CheckError("--estimate goes with --power-mw; a report's power_mw is measured")
            args.power_mw = report_power(args.power_report)
            args.power_source = f"power_mw of {args.power_report}"
        else:
            args.power_source = "estimate" if args.estimate else "power figure"
        macro_mw = {}
        for entries, read in ((args.macro_mw, float), (args.macro_report, report_power)):
            for entry in entries:
                master, _, value = entry.partition("=")
                if not master or not value:
                    raise CheckError(f"{entry} is not MASTER=VALUE")
                if master in macro_mw:
                    raise CheckError(f"the power of {master} is given twice")
                macro_mw[master] = read(value)
        if args.power_report is not None and args.macro_mw:
            print("note: the --macro-mw figures are given by hand, not measured")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.db)
        if db.getChip() is None:
            raise CheckError(f"{args.db} holds no design")
        block = db.getChip().getBlock()
        units = block.getDefUnits()
        print(f"check_em: {block.getName()} from {args.db}, limits {args.derating} x DCCURRENTDENSITY of {args.lef}")
        if args.estimate:
            print(f"note: {args.power_mw} mW is an estimate, not a power run on this database")
        failures = []
        for net_name in args.nets:
            failures += check_net(block, net_name, args, lef_layers, units, args.power_mw, macro_mw)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("check_em: failed")
        sys.exit(1)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check_em: {len(failures)} items over the limit")
        sys.exit(1)
    print("check_em: every strap and via array within the limit")
    sys.exit(0)


main()
