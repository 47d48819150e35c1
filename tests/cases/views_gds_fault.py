# GDS fault for the GDS check

import pya

layout = pya.Layout()
layout.read(good)
top = layout.cell("pcu")

# Drop one label
dropped = 0
for index in layout.layer_indexes():
    doomed = [shape for shape in top.shapes(index).each() if shape.is_text() and shape.text_string == "fb_out_data[12]"]
    for shape in doomed:
        top.shapes(index).erase(shape)
        dropped += 1
if dropped != 1:
    raise SystemExit(f"found {dropped} labels of fb_out_data[12] in {good}")

# Draw an M8 strap
strap = layout.layer(80, 0)
top.shapes(strap).insert(pya.DBox(0, 100, top.dbbox().right, 101.6))

layout.write(bad)
print(f"Wrote {bad}: no label on fb_out_data[12], one M8 strap")
