import sys

import klayout.db as db

# One shape of the top cell, the highest on the pin layer, moved so that it
# ends 10 nm past the north edge of the die.
gds_path, die_top, bad_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
pin_layer = layout.find_layer(30, 0)
if pin_layer is None:
    sys.exit("%s has no layer 30/0 (M5)" % gds_path)
highest = None
for shape in top.shapes(pin_layer).each():
    if highest is None or shape.bbox().top > highest.bbox().top:
        highest = shape
if highest is None:
    sys.exit("%s has no M5 shape in its top cell" % gds_path)
before = highest.bbox().to_dtype(layout.dbu)
shift = round((die_top + 0.010) / layout.dbu) - highest.bbox().top
highest.transform(db.Trans(0, shift))
print("moved %s by %d dbu to %s" % (before, shift, highest.bbox().to_dtype(layout.dbu)))
layout.write(bad_path)
