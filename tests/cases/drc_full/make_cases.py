# ============================================================================
# make_cases.py  Layouts for the self-test of the whole-die rule deck check
# ============================================================================
#
# Run by the layout viewer in batch mode:
#   klayout -zz -r tests/cases/drc_full/make_cases.py -rd out=DIR
# Writes DIR/clean.gds, one legal M2 wire, and DIR/bad.gds, the same wire
# with an M2 square of 18 x 18 nm beside it, under the minimum M2 area of
# the rule deck (M2.A.1). Both have the top cell drc_case.

import os

import pya

CASES = {
    "clean": [(0.0, 0.135, 2.0, 0.153)],
    "bad": [(0.0, 0.135, 2.0, 0.153), (0.0, 0.288, 0.018, 0.306)],
}

out = globals().get("out")
if not out:
    raise SystemExit("make_cases: give -rd out=DIR")
os.makedirs(out, exist_ok=True)
for name, boxes in CASES.items():
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")
    metal2 = layout.layer(20, 0)
    for box in boxes:
        top.shapes(metal2).insert(pya.DBox(*box))
    layout.write(os.path.join(out, f"{name}.gds"))
    print(f"make_cases: {out}/{name}.gds")
