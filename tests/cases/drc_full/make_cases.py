# ============================================================================
# make_cases.py  Layouts for the self-test of the whole-die rule deck check
# ============================================================================
#
# Run by the layout viewer in batch mode:
#   klayout -zz -r tests/cases/drc_full/make_cases.py -rd out=DIR
# Writes DIR/clean.gds, one legal M2 wire, and DIR/bad.gds, the same wire
# with an M2 square of 18 x 18 nm beside it, under the minimum M2 area of
# the rule deck (M2.A.1), and DIR/latchup.gds, an n-type device (ACTIVE
# under a GATE in NSELECT) with a substrate tap (ACTIVE in PSELECT) 6 um
# east of it: a tile round the device with a halo of 1 um holds no tap and
# breaks the latch-up rule (ACTIVE.LUP.1, a tap within 30 um), which the
# tap cell drc_tap, added out to 31 um, clears. All have the top cell
# drc_case.

import os

import pya

METAL2 = (20, 0)
ACTIVE = (11, 0)
GATE = (7, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)

CASES = {
    "clean": [(METAL2, (0.0, 0.135, 2.0, 0.153))],
    "bad": [(METAL2, (0.0, 0.135, 2.0, 0.153)), (METAL2, (0.0, 0.288, 0.018, 0.306))],
    "latchup": [
        (ACTIVE, (0.2, 0.2, 0.8, 0.4)),
        (GATE, (0.45, 0.1, 0.55, 0.5)),
        (NSELECT, (0.1, 0.0, 0.9, 0.6)),
    ],
}

# Cells placed in a case's top cell: name, origin in um, shapes
PLACED = {
    "latchup": [("drc_tap", (6.1, 0.0), [(ACTIVE, (0.1, 0.2, 0.7, 0.4)), (PSELECT, (0.0, 0.0, 0.8, 0.6))])],
}

out = globals().get("out")
if not out:
    raise SystemExit("make_cases: give -rd out=DIR")
os.makedirs(out, exist_ok=True)
for name, boxes in CASES.items():
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))
    for cell_name, (x, y), cell_boxes in PLACED.get(name, []):
        cell = layout.create_cell(cell_name)
        for (layer, datatype), box in cell_boxes:
            cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x, y)))
    layout.write(os.path.join(out, f"{name}.gds"))
    print(f"make_cases: {out}/{name}.gds")
