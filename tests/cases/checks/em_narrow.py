# Database with one supply tap and its strap drawn narrower, for check_em
#
#   openroad -python -exit tests/cases/checks/em_narrow.py good.odb bad.odb VDD 2.0

import sys

import odb

source, target, net_name, width_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
units = block.getDefUnits()
net = block.findNet(net_name)

# The westmost pin shape on the highest pin layer is the tap
pins = []
for bterm in net.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.append((box.getTechLayer().getRoutingLevel(), box.xMin(), bpin, box))
level = max(pin[0] for pin in pins)
_, _, bpin, tap = min((pin for pin in pins if pin[0] == level), key=lambda pin: pin[1])
layer = tap.getTechLayer()
x0, x1 = tap.xMin(), tap.xMax()
half = int(width_um * units / 2)
centre = (x0 + x1) // 2
new_x0, new_x1 = centre - half, centre + half

rect = (tap.yMin(), tap.yMax())
odb.dbBox.destroy(tap)
odb.dbBox.create(bpin, layer, new_x0, rect[0], new_x1, rect[1])

# Stub and strap above the tap, each no wider than it
narrowed = 0
for swire in net.getSWires():
    for sbox in list(swire.getWires()):
        if sbox.isVia() or sbox.getTechLayer().getName() != layer.getName():
            continue
        if sbox.xMin() >= x0 and sbox.xMax() <= x1:
            shape = sbox.getWireShapeType()
            y0, y1 = sbox.yMin(), sbox.yMax()
            odb.dbSBox.destroy(sbox)
            odb.dbSBox.create(swire, layer, new_x0, y0, new_x1, y1, shape)
            narrowed += 1
if narrowed == 0:
    sys.exit(f"no {layer.getName()} shape of {net_name} lies under the tap")
print(f"{net_name} tap at x {x0 / units:.2f} um and {narrowed} shapes above it narrowed to {width_um} um")
odb.write_db(db, target)
