# Fill shapes into the design's top cell

import pya

design = pya.Layout()
design.read(input)
top = design.top_cell()

fill = pya.Layout()
fill.read(fill_input)
fill_top = fill.top_cell()
fill_top.flatten(True)

# The fill lands as plain shapes in the top cell, with no cell of its own.
for index in fill.layer_indexes():
    info = fill.get_info(index)
    top.shapes(design.layer(info.layer, info.datatype)).insert(fill_top.shapes(index))

design.write(output)
