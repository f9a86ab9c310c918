# ============================================================================
# antenna_case.py: two gates on long Metal3, one with a diode
# ============================================================================

# Run as: klayout -b -r scripts/antenna_case.py -rd gds=OUT.gds
#
# Each gate is 0.2 x 1.0 um and its poly rises by a stack to a Metal3 wire
# of 0.5 x 400 um, a ratio of 1,000 on Metal3. The second gate has an n+
# diode of 1 um2 joined on Metal1, so only the first may be reported.

import pya

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, left, bottom, right, top_edge, dx):
    top.shapes(layout.layer(*layer)).insert(pya.DBox(left + dx, bottom, right + dx, top_edge))


# Gate, poly landing and the stack to Metal3
for index, with_diode in enumerate((False, True)):
    dx = index * 50.0
    box(ACTIV, 0.0, 0.0, 2.0, 1.0, dx)
    box(GATPOLY, 0.9, -0.3, 1.1, 1.6, dx)
    box(GATPOLY, 0.7, 1.6, 1.3, 2.2, dx)
    box(CONT, 0.92, 1.82, 1.08, 1.98, dx)
    box(METAL1, 0.6, 1.6, 1.4, 2.4, dx)
    box(VIA1, 0.905, 1.905, 1.095, 2.095, dx)
    box(METAL2, 0.6, 1.6, 1.4, 2.4, dx)
    box(VIA2, 0.905, 1.905, 1.095, 2.095, dx)
    box(METAL3, 0.75, 1.6, 1.25, 401.6, dx)
    if with_diode:
        box(ACTIV, 3.0, 1.5, 4.0, 2.5, dx)
        box(CONT, 3.42, 1.92, 3.58, 2.08, dx)
        box(METAL1, 1.4, 1.8, 3.8, 2.2, dx)

layout.write(gds)
print(f"antenna_case: wrote {gds}")
