#!/usr/bin/env python3
"""Antenna ratios of a GDS with the metal and gates inside its macros.

check_antennas in OpenROAD and sign-off's antenna check read the abstracts of
the SRAMs and of the slice, which hold no gate and no inside wire, so a net
that crosses a block's edge is judged on its outside wire alone. The kit's
own antenna deck (the KLayout rule deck antenna.drc of the kit) reads the
GDS, but counts a diode, or a driver's diffusion, on every layer as soon as
any metal joins it, even one that only a higher metal joins.

This check runs a stricter copy of that deck, made at run time from the
kit's file: on each metal and via layer a diode or driver counts only when
the metal up to that layer joins it to the gate, and no net is excused as
one with a diode. Every gate polygon over a ratio limit is reported, with
its cumulative ratio. The metal ratio (rule Ant.b, limit 200) may stand up
to 220; any other item fails.

The check fails on any item over its limit, on a deck that no longer has the
lines the copy changes, on a KLayout run that fails, times out or writes no
report, and on a report item that it cannot read.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each change of the kit's deck: pattern, replacement, times it must apply
CHANGES = [
    # no net counts as protected by a diode as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's ratio sees the diodes that the metal up to it joins
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

# Cumulative ratio that each metal category of the deck judges
METAL_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIO = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"check_antenna_gds: FAIL: {message}")
    sys.exit(1)


def strict_deck(pdk_root, path):
    source = os.path.join(pdk_root, DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, times in CHANGES:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != times:
            fail(f"the kit's antenna deck has {count} places for '{pattern}', not {times}: the copy cannot be made")
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck has {count} script_dir lines, not 1")
    with open(path, "w") as handle:
        handle.write(text)


def read_report(path):
    """Items as (category, polygon, {name: value}), and the categories' limits."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    limits = {}
    categories = root.find("categories")
    if categories is None:
        fail(f"no categories in {path}")
    for category in categories.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            fail(f"category without a name in {path}")
        # a ratio rule names its limit last; a rule without one (Ant.h,
        # Ant.i: diodes in the wrong well) fails on any item
        match = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?$", description.strip())
        limits[name.strip("'")] = float(match.group(1)) if match else 0.0
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            else:
                fail(f"unread value in {path}: '{text}'")
        if category not in limits or polygon is None:
            fail(f"unread item in {path}: category '{category}', polygon {polygon}")
        items.append((category, polygon, values))
    if not limits:
        fail(f"no categories in {path}")
    return items, limits


def judge(items, limits, stand):
    """Worst ratio of each gate, and whether it fails."""
    gates = {}
    for category, polygon, values in items:
        layer = category.split("_", 1)[1] if "_" in category else ""
        if category.startswith("Ant.b_") and layer in METAL_RATIO:
            key = METAL_RATIO[layer]
        elif category.startswith("Ant.d_") and layer in VIA_RATIO:
            key = VIA_RATIO[layer]
        else:
            key = None
        if key is not None and key not in values:
            fail(f"item of {category} without its ratio {key}")
        ratio = values[key] if key is not None else None
        limit = limits[category]
        allowed = stand if category.startswith("Ant.b_") else limit
        failing = ratio is None or ratio > allowed
        entry = gates.setdefault((category.split("_")[0], polygon), [category, ratio, limit, False])
        if ratio is not None and entry[1] is not None and ratio > entry[1]:
            entry[0:3] = [category, ratio, limit]
        entry[3] = entry[3] or failing
    return gates


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.strip("()").split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck copy, report and log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand", type=float, default=220.0,
                        help="metal ratio that may stand (Ant.b limit 200)")
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    parser.add_argument("--list", type=int, default=40, help="failing gates listed")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    strict_deck(pdk_root, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail("klayout is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"the deck ran over {args.timeout} s")
    if result.returncode != 0:
        fail(f"klayout returned {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report, see {log}")

    items, limits = read_report(report)
    gates = judge(items, limits, args.stand)
    failing = sorted(((v[1] if v[1] is not None else float("inf")), k, v) for k, v in gates.items() if v[3])
    standing = sorted((v[1], k, v) for k, v in gates.items() if not v[3])
    print(f"check_antenna_gds: {args.gds} (top cell {args.top}), {len(items)} report items, "
          f"{len(gates)} gates over a limit, {len(failing)} failing, {len(standing)} standing "
          f"(metal ratio up to {args.stand:g})")
    for ratio, (rule, polygon), (category, _r, limit, _f) in reversed(failing[-args.list:] if args.list else []):
        x, y = centre(polygon)
        shown = "no ratio" if ratio == float("inf") else f"{ratio:.0f}"
        print(f"  FAIL {category}: {shown} against {limit:g}, gate at ({x:.2f}, {y:.2f})")
    for ratio, (rule, polygon), (category, _r, limit, _f) in reversed(standing):
        x, y = centre(polygon)
        print(f"  stands {category}: {ratio:.0f} against {limit:g}, gate at ({x:.2f}, {y:.2f})")
    if failing:
        fail(f"{len(failing)} gates over their antenna limit")
    print("check_antenna_gds: pass")


if __name__ == "__main__":
    main()
