# Copy the top cell's pin shapes (datatype 251) onto the drawn metal of the
# same layer (datatype 0). The DEF to GDS step writes block pins on the pin
# datatype alone, so a wire of the level above that ends on a pin would
# otherwise meet no metal in the GDS.
import os
import pya

layout = pya.Layout()
layout.read(os.environ["GDS_IN"])
top = layout.top_cell()

copied = 0
for metal in range(1, 10):
    pins = layout.find_layer(metal * 10 if metal > 1 else 19, 251)
    if pins is None:
        continue
    drawn = layout.layer(metal * 10 if metal > 1 else 19, 0)
    shapes = top.shapes(pins)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

layout.write(os.environ["GDS_OUT"])
print(f"gds pins: {copied} pin shapes copied to drawn metal in {top.name}")
