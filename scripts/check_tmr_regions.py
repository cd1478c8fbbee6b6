# Placement of the three redundant domains on a placed or routed database
#
#   openroad -python -exit scripts/check_tmr_regions.py --db build/.../6_final.odb

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_tmr import FlatError, classify, read_liberty  # noqa: E402

LETTERS = "abc"
DOMAIN_CELL = re.compile(r"^u_domain_([abc])[./]")
FENCE_NAME = re.compile(r"^(?:pfb_fence_)?(domain_([abc])(?:_\w+)?|ports_\w+)$")
SHOWN = 20


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(prog="check_tmr_regions.py")
    parser.add_argument("--db", required=True, help="placed or routed database of pfb_slice or pfb_top")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file of the standard cells (default: the kit's slow corner)")
    parser.add_argument("--all", action="store_true", help="list every failure, not only the first 20")
    return parser.parse_args()


# Port domains
# Slice ports follow pfb_slice::port_domain. The top's scan ports are numbered
# as the slices' are, two chains a domain in each group of six, and every
# other top port exists once for all three domains.
def slice_port_domain(name):
    match = re.match(r"^(?:smp|coef|chan|rst)_([abc])_", name)
    if match:
        return match.group(1)
    match = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
    if match:
        return LETTERS[int(match.group(1)) // 2 % 3]
    return None


def top_port_domain(name):
    match = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
    if match:
        return LETTERS[int(match.group(1)) % 6 // 2]
    return None


# Regions
# The fences steer global placement and are removed before legalisation, so
# a final database normally holds only the floorplan's record of them (block
# properties pfb_fence_NAME). The regions themselves are read when present.
# A domain's region is the bounding box of its fences: the SRAM keep-outs
# inside a column, and the lanes between the sections of one band at the top,
# count as the domain's own.
def read_regions(block):
    boxes = defaultdict(list)
    source = "fence regions"
    for region in block.getRegions():
        match = FENCE_NAME.match(region.getName())
        if match:
            for box in region.getBoundaries():
                boxes[match.group(1)].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        source = "the floorplan's fence record"
        for prop in odb.dbProperty.getProperties(block):
            match = FENCE_NAME.match(prop.getName())
            if not match or not prop.getName().startswith("pfb_fence_"):
                continue
            text = odb.dbStringProperty.find(block, prop.getName()).getValue()
            rectangles = re.findall(r"\{([^{}]*)\}", text) or [text]
            for rectangle in rectangles:
                values = rectangle.split()
                if len(values) != 4 or not all(re.match(r"^-?\d+$", value) for value in values):
                    raise CheckError(f"cannot read fence record {prop.getName()}: '{text[:80]}'")
                boxes[match.group(1)].append(tuple(int(value) for value in values))
    if not boxes:
        raise CheckError("the database has no domain fences and no record of them")

    domains = {}
    ports = []
    for name, rectangles in boxes.items():
        match = re.match(r"^domain_([abc])", name)
        if match:
            domains.setdefault(match.group(1), []).extend(rectangles)
        else:
            ports.extend(rectangles)
    missing = [letter for letter in LETTERS if letter not in domains]
    if missing:
        raise CheckError(f"no fence of domain {', '.join(missing)} in {source}")
    regions = {}
    for letter in LETTERS:
        rectangles = domains[letter]
        regions[letter] = (min(box[0] for box in rectangles), min(box[1] for box in rectangles),
                           max(box[2] for box in rectangles), max(box[3] for box in rectangles))
    for first in LETTERS:
        for second in LETTERS:
            if first < second and overlap(regions[first], regions[second]):
                raise CheckError(f"regions {first} and {second} overlap: {regions[first]} and {regions[second]}")
    return regions, ports, source


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


# A channel is the gap between two regions that face each other, over the
# length on which they do, with no third region in between.
def channels_between(regions):
    channels = []
    for first in LETTERS:
        for second in LETTERS:
            if first >= second:
                continue
            a, b = regions[first], regions[second]
            x_low, x_high = max(a[0], b[0]), min(a[2], b[2])
            y_low, y_high = max(a[1], b[1]), min(a[3], b[3])
            if y_low < y_high and (a[2] <= b[0] or b[2] <= a[0]):
                left, right = (a, b) if a[2] <= b[0] else (b, a)
                channels.append((f"{first}|{second}", (left[2], y_low, right[0], y_high)))
            elif x_low < x_high and (a[3] <= b[1] or b[3] <= a[1]):
                low, high = (a, b) if a[3] <= b[1] else (b, a)
                channels.append((f"{first}|{second}", (x_low, low[3], x_high, high[1])))
    return [(name, box) for name, box in channels
            if not any(overlap(box, region) for region in regions.values())]


def main():
    arguments = parse_args()
    try:
        failures, summary = check(arguments)
    except (CheckError, FlatError, OSError) as error:
        print(f"check_tmr_regions: FAIL: {error}")
        return 1
    for line in summary:
        print(line)
    kinds = Counter(kind for kind, _ in failures)
    failures.sort()
    shown = len(failures) if arguments.all else min(SHOWN, len(failures))
    if failures:
        print(f"check_tmr_regions: first {shown} of {len(failures)} failures:")
        for _, text in failures[:shown]:
            print(f"  {text}")
        print("check_tmr_regions: FAIL: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        return 1
    print("check_tmr_regions: PASS: every cell stands in the region of the copy that it carries")
    return 0


def check(arguments):
    if not os.path.isfile(arguments.db):
        raise CheckError(f"database {arguments.db} not found")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.db) is None or database.getChip() is None:
        raise CheckError(f"cannot read database {arguments.db}")
    block = database.getChip().getBlock()
    level = block.getName()
    if level == "pfb_slice":
        port_domain = slice_port_domain
    elif level == "pfb_top":
        port_domain = top_port_domain
    else:
        raise CheckError(f"block {level} is neither pfb_slice nor pfb_top")

    regions, port_strips, source = read_regions(block)
    channels = channels_between(regions)

    # Cell views
    liberty_paths = arguments.liberty or [os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
        "sg13g2_stdcell_slow_1p08V_125C.lib")]
    liberty = {}
    for path in liberty_paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} not found")
        read_liberty(path, liberty)
    views = {}

    def view_of(master):
        name = master.getName()
        if name not in views:
            views[name] = classify(name, liberty[name]) if name in liberty else None
        return views[name]

    def own_domain(inst):
        match = DOMAIN_CELL.match(inst.getName())
        return match.group(1) if match else None

    def pin_domain(iterm):
        inst = iterm.getInst()
        if inst.getMaster().getType() == "BLOCK" and own_domain(inst) is None:
            return slice_port_domain(iterm.getMTerm().getName())
        return own_domain(inst)

    def is_buffer(inst):
        view = view_of(inst.getMaster())
        return view is not None and view["buffer"]

    # Copy carried by a net: a set of domain letters, empty for a level input
    # or constant that every domain shares, or an error text when it cannot be
    # decided. Buffers and inverters are passed through, whatever module repair
    # named them after; any other cell outside the domains carries what its
    # inputs carry together.
    net_copy = {}
    cell_copy = {}

    def copy_of_net(net, trail):
        if net is None:
            return "an input pin is not connected"
        key = net.getId()
        if key in net_copy:
            return net_copy[key]
        if key in trail:
            return f"a loop through net {net.getName()}"
        trail.add(key)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) + len(inputs) == 0:
            result = f"net {net.getName()} has no driver"
        elif len(drivers) + len(inputs) > 1:
            result = f"net {net.getName()} has {len(drivers) + len(inputs)} drivers"
        elif inputs:
            domain = port_domain(inputs[0].getName())
            result = frozenset(domain) if domain else frozenset()
        else:
            iterm = drivers[0]
            inst = iterm.getInst()
            if inst.getMaster().getType() == "BLOCK":
                domain = pin_domain(iterm)
                if domain:
                    result = frozenset(domain)
                else:
                    result = f"output {iterm.getMTerm().getName()} of {inst.getName()} belongs to no domain"
            else:
                result = copy_of_cell(inst, trail)
        trail.discard(key)
        net_copy[key] = result
        return result

    def copy_of_cell(inst, trail):
        key = inst.getId()
        if key in cell_copy:
            return cell_copy[key]
        domain = own_domain(inst)
        if domain and not is_buffer(inst):
            result = frozenset(domain)
        elif view_of(inst.getMaster()) is None:
            result = f"master {inst.getMaster().getName()} has no Liberty view"
        else:
            result = frozenset()
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                carried = copy_of_net(iterm.getNet(), trail)
                if isinstance(carried, str):
                    result = carried
                    break
                result = result | carried
        cell_copy[key] = result
        return result

    # Domains served: the final sinks reached through buffers and inverters.
    # A sink outside the domains counts as "port voter" when its cell combines
    # copies, and as "other" otherwise.
    net_sinks = {}

    def sinks_of_net(net, trail):
        key = net.getId()
        if key in net_sinks:
            return net_sinks[key]
        if key in trail:
            return frozenset({"other"})
        trail.add(key)
        found = set()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getType() == "CORE_ANTENNACELL":
                continue
            if master.getType() != "BLOCK" and is_buffer(inst):
                found |= sinks_of_cell(inst, trail)
                continue
            domain = pin_domain(iterm)
            if domain:
                found.add(domain)
            elif master.getType() != "BLOCK" and isinstance(copy_of_cell(inst, set()), frozenset) \
                    and len(copy_of_cell(inst, set())) > 1:
                found.add("port voter")
            else:
                found.add("other")
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.add(port_domain(bterm.getName()) or "other")
        trail.discard(key)
        net_sinks[key] = frozenset(found)
        return net_sinks[key]

    def sinks_of_cell(inst, trail):
        found = set()
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                found |= sinks_of_net(iterm.getNet(), trail)
        return found

    # Position of a cell
    def where(box):
        for letter in LETTERS:
            if inside(box, regions[letter]):
                return f"in region {letter}"
        for name, channel in channels:
            if overlap(box, channel):
                return f"in channel {name}"
        if any(inside(box, strip) for strip in port_strips):
            return "in a port strip"
        return "outside the regions"

    # Judge every placed standard cell
    failures = []
    standing = Counter()
    carried_counts = Counter()
    fillers = macros = 0
    checked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind == "CORE_SPACER":
            fillers += 1
            continue
        if kind == "BLOCK":
            macros += 1
            continue
        checked += 1
        name = inst.getName()
        label = f"{name} ({master.getName()})"
        if not inst.isPlaced():
            failures.append(("unparsed", f"unparsed {label}: not placed"))
            continue
        bbox = inst.getBBox()
        position = where((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))
        standing["in a channel" if position.startswith("in channel") else position] += 1
        if kind == "CORE_ANTENNACELL":
            pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(pins) != 1 or pins[0].getNet() is None:
                failures.append(("undecided", f"undecided {label}: antenna diode on no net"))
                continue
            carried = copy_of_net(pins[0].getNet(), set())
            serves = sinks_of_net(pins[0].getNet(), set()) if isinstance(carried, frozenset) else None
        elif view_of(master) is None:
            failures.append(("unparsed", f"unparsed {label}: no Liberty view of {master.getName()}"))
            continue
        else:
            carried = copy_of_cell(inst, set())
            serves = sinks_of_cell(inst, set()) if isinstance(carried, frozenset) else None
        if isinstance(carried, str):
            failures.append(("undecided", f"undecided {label}: {carried}"))
            continue

        only = next(iter(serves)) if len(serves) == 1 else None
        if len(carried) == 1:
            (copy,) = carried
            carried_counts[copy] += 1
            what = f"carries copy {copy}"
        elif carried:
            carried_counts["voted"] += 1
            what = "carries voted copies"
        else:
            carried_counts["shared"] += 1
            what = "carries a shared input"
        served = ",".join(sorted(serves)) or "nothing"
        if position.startswith("in channel"):
            failures.append(("in a channel", f"channel {label} {what} and stands {position}"))
            continue
        if len(carried) == 1:
            if position == f"in region {copy}":
                continue
            if only in tuple(LETTERS) and position == f"in region {only}":
                continue
            if only == "port voter" and position == "in a port strip":
                continue
            failures.append(("outside own region",
                             f"region {label} {what} and stands {position} (sinks {served})"))
        elif only in tuple(LETTERS) and position != f"in region {only}":
            failures.append(("outside served region",
                             f"serves {label} {what} to domain {only} alone and stands {position}"))

    if checked == 0:
        raise CheckError(f"no standard cell in {arguments.db}")

    summary = [f"check_tmr_regions: {level} from {arguments.db}, regions from {source}"]
    for letter in LETTERS:
        box = [value / block.getDbUnitsPerMicron() for value in regions[letter]]
        summary.append(f"region {letter}: {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um")
    for name, box in channels:
        box = [value / block.getDbUnitsPerMicron() for value in box]
        summary.append(f"channel {name}: {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um")
    positions = ", ".join(f"{position} {count}" for position, count in sorted(standing.items()))
    copies = ", ".join(f"{copy} {count}" for copy, count in sorted(carried_counts.items()))
    kinds = Counter(kind for kind, _ in failures)
    failed = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
    summary.append(f"check_tmr_regions: {checked} cells checked ({positions}); copies {copies}; "
                   f"{fillers} fillers and {macros} macros not judged; failures: {failed}")
    return failures, summary


if __name__ == "__main__":
    sys.exit(main())
