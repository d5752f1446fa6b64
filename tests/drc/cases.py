# Small layouts for tests/drc/bad_inputs.sh, each with one fault of the
# kind that scripts/drc_full.sh must find, and one without. Runs in
# KLayout's Python:
#   klayout -b -r tests/drc/cases.py -rd output=FOLDER
import os
import klayout.db as db

NM = 4  # database units a nanometre (0.25 nm, as the kit's GDS)


def write(name, shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("CASE")
    for layer, x1, y1, x2, y2 in shapes:
        top.shapes(layout.layer(layer, 0)).insert(db.Box(x1 * NM, y1 * NM, x2 * NM, y2 * NM))
    layout.write(os.path.join(output, f"{name}.gds"))


# Wires on their tracks, far apart: M2 and M3 at 18 nm, M6 at 32 nm
clean = [(20, 0, 0, 1000, 18), (20, 0, 72, 1000, 90), (30, 2000, 0, 2018, 1000), (60, 0, 2048, 1000, 2080)]
write("clean", clean)
# An M2 tip 20 nm from the side of a tall M2 shape (M2.S.2 asks 25 nm)
write("m2_tip_to_side", clean + [(20, 3000, 0, 3200, 18), (20, 3220, -50, 3400, 70)])
# An M1 tip 22 nm from an M1 side (M1.S.2 asks 25 nm)
write("m1_tip_to_side", clean + [(19, 5000, 0, 5018, 200), (19, 4900, 222, 5100, 240)])
# M3 tips of 24 nm and 18 nm, 28 nm apart (M3.S.5 asks 31 nm)
write("m3_mixed_tips", clean + [(30, 6000, 0, 6024, 200), (30, 6003, 228, 6021, 400)])
# M6 shapes 64 nm tall, twice the layer's minimum width (M6.W.3): one 0.4 um
# long as a pin, and a wire 1 um long, which the deck does not test
write("m6_even_width", clean + [(60, 0, 4096, 400, 4160)])
write("m6_even_width_long", clean + [(60, 0, 4096, 1000, 4160)])
print(f"cases written to {output}")
