# Metal2, Activ and GatPoly fill, written as a layout of its own

source($input)
target($output, source.cell_name)

# Shapes stay in their cells, so each master is worked once.
deep
threads(8)
inside = input(39, 0).holes

# Metal2
# Bars of 1 by 4 um fit between the short vertical wires of the logic, and
# squares of 1 um go into what these leave. Both keep the kit's filler width
# of 1 um and space of 0.42 um to each other, and stand 0.63 um from drawn
# Metal2. The fill over the pad ring, where the I/O cells leave Metal2 free,
# carries Metal2 over its minimum density for the die.
metal2 = input(10, 0) + input(10, 2)
metal2_free = inside - metal2.sized(0.42.um) - input(10, 23) - input(10, 24) - input(160, 0).sized(1.um)
bar = fill_pattern("Metal2_fill").shape(10, 22, box(0, 0, 1.um, 4.um))
bar.origin(-0.21.um, -0.21.um).dim(1.42.um, 4.42.um)
metal2_left = metal2_free.fill_with_left(bar, hstep(1.42.um), vstep(4.42.um))
square = fill_pattern("Metal2_fill_square").shape(10, 22, box(0, 0, 1.um, 1.um))
square.origin(-0.21.um, -0.21.um).dim(1.42.um, 1.42.um)
metal2_left.fill(square, hstep(1.42.um), vstep(1.42.um))

# Activ and GatPoly
# Device layers must not lie over a cell, so both fill only the ground that
# no instance covers, inside the seal ring: the band between the core and
# the pads, the corners and the halos of the SRAMs. Keeping 1.5 um from every
# cell outline covers the kit's clearances to the cells' Activ, GatPoly,
# NWell and well blocks, so their shapes need not be read.
cells = extent("sg13g2_*") + extent("RM_IHPSG13_*") + extent("bondpad_*")
blocked = input(160, 0) + input(26, 0) + input(1, 23) + input(5, 23)
open_ground = inside - cells.sized(1.5.um) - blocked.sized(1.1.um)

# One pattern holds a 3.4 um Activ square and a 3.4 by 1 um GatPoly bar
# above it, 1.1 um apart and 1.1 um from the next row. On this ground it
# gives about 35% Activ and 10% GatPoly, which lifts both over their minimum
# density for the die.
pattern = fill_pattern("Activ_GatPoly_fill")
pattern.shape(1, 22, box(0, 0, 3.4.um, 3.4.um))
pattern.shape(5, 22, box(0, 4.5.um, 3.4.um, 5.5.um))
pattern.origin(-0.8.um, -0.55.um).dim(5.um, 6.6.um)
open_ground.fill(pattern, hstep(5.um), vstep(6.6.um))
