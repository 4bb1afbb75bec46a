"""Write a small layout that breaks the two rules that scripts/layout_rules.py reads.

An inverter of the kit's cell library has its input joined on Metal1 and Via1 to a Metal2 wire 600 um long, with
no diode (a cumulative Metal2 ratio of 720), and two TopMetal2 lines 10 um wide run 100 um side by side, 2 um
apart (TM2.bR asks for 5 um). The check must fail on both.

Usage: layout_rules_bad.py STDCELL_GDS OUTPUT_GDS
"""

import sys

import klayout.db as kdb

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
TOPMETAL2 = (134, 0)


def main():
    stdcell_gds, output = sys.argv[1:3]
    layout = kdb.Layout()
    layout.read(stdcell_gds)
    layout.dbu = 0.001
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("layout_rules_bad: sg13g2_inv_1 is not in " + stdcell_gds)
    top = layout.create_cell("layout_rules_bad")
    top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(kdb.DVector(0, 0))))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))

    # Input pin A lies on Metal1 at (0.31, 1.52)-(0.625, 1.85): a via there, and the long Metal2 wire from it
    box(METAL1, 0.31, 1.52, 0.625, 1.85)
    box(VIA1, 0.37, 1.59, 0.56, 1.78)
    box(METAL2, 0.32, 1.54, 0.61, 601.54)

    # Two wide TopMetal2 lines too close over a long run
    box(TOPMETAL2, 50.0, 0.0, 150.0, 10.0)
    box(TOPMETAL2, 50.0, 12.0, 150.0, 22.0)

    # Write the top and the inverter only
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(output, options)

if __name__ == "__main__":
    main()
