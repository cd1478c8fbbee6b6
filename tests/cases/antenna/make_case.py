"""Small layouts for the GDS antenna check's self-test (check_antenna_gds.py).

Each net is one gate (0.13 x 0.5 um, 0.065 um2) whose poly contact joins a
Metal1 pad, a Via1 and a Metal2 plate sized for a given cumulative ratio.
Written at test time; run with the klayout Python module:

    make_case.py KIND OUT.gds     KIND: good, over, high_diode

good        a net at ratio 210 (stands, under 220) and one at 300 with a
            diode joined on Metal1
over        good, and a net at 300 with no diode
high_diode  good, and a net at 300 whose diode only Metal3 joins, which the
            kit's own deck counts on every layer and the check does not
"""

import sys

import klayout.db as db

GATE_AREA = 0.13 * 0.5
PAD_AREA = 0.3 * 0.3


def layout(kind):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("antenna_case")
    layer = {name: ly.layer(number, 0) for name, number in
             [("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("via1", 19),
              ("metal2", 10), ("via2", 29), ("metal3", 30)]}

    def box(name, x0, y0, x1, y1):
        top.shapes(layer[name]).insert(db.DBox(x0, y0, x1, y1))

    def net(x, ratio, diode=None):
        box("activ", x, 0, x + 1.0, 0.5)
        box("gatpoly", x + 0.435, -0.2, x + 0.565, 1.2)
        box("gatpoly", x + 0.35, 0.9, x + 0.65, 1.2)
        box("cont", x + 0.42, 0.97, x + 0.58, 1.13)
        box("metal1", x + 0.35, 0.9, x + 0.65, 1.2)
        box("via1", x + 0.405, 0.955, x + 0.595, 1.145)
        height = ratio * GATE_AREA - PAD_AREA
        box("metal2", x + 0.35, 0.9, x + 1.35, 0.9 + height)
        if diode is None:
            return
        # n diffusion of 1 um2 with its contact and a Metal1 pad
        box("activ", x - 1.5, 2.0, x - 0.5, 3.0)
        box("cont", x - 1.08, 2.42, x - 0.92, 2.58)
        box("metal1", x - 1.15, 2.35, x - 0.85, 2.65)
        if diode == "metal1":
            box("metal1", x - 1.15, 0.9, x - 0.85, 2.65)
            box("metal1", x - 1.15, 0.9, x + 0.65, 1.2)
        elif diode == "metal3":
            # up from the diode's pad and from the plate's far end, joined on Metal3
            box("via1", x - 1.095, 2.405, x - 0.905, 2.595)
            box("metal2", x - 1.15, 2.35, x - 0.85, 2.65)
            box("via2", x - 1.095, 2.405, x - 0.905, 2.595)
            top_y = 0.9 + height
            box("via2", x + 0.755, top_y - 0.3, x + 0.945, top_y - 0.11)
            box("metal3", x - 1.15, top_y - 0.35, x + 1.0, top_y - 0.05)
            box("metal3", x - 1.15, 2.35, x - 0.85, top_y - 0.05)
        else:
            raise ValueError(diode)

    net(0, 210)
    net(10, 300, "metal1")
    if kind == "over":
        net(20, 300)
    elif kind == "high_diode":
        net(20, 300, "metal3")
    elif kind != "good":
        raise SystemExit(f"unknown case {kind}")
    return ly


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    layout(sys.argv[1]).write(sys.argv[2])
