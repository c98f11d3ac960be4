# Writes the bad case of the TopMetal2 space check (scripts/top_metal2_space.drc) into the top cell top_metal2_case:
# five pairs of TopMetal2 lines side by side, each line with a 2 um stub on its far side as a pad connection has.
#   x = 0    two 10 um lines 3.0 um apart over 100 um          breaks TM2.bR, place centred at (50.00, 11.50)
#   x = 200  two 10 um lines 5.0 um apart over 100 um          keeps it
#   x = 400  two 2.2 um lines 3.0 um apart over 100 um         keeps it: neither line is wide
#   x = 600  two 10 um lines 3.0 um apart over 40 um           keeps it: the run is not over 50 um
#   x = 800  a 10 um and a 2.2 um line 3.0 um apart, 100 um    breaks it, place centred at (850.00, 11.50)
# usage: klayout -b -r tests/cases/top_metal2_case.py -rd output=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top_metal2_case")
metal = layout.layer(134, 0)
for x, lower, upper, gap, run in ((0.0, 10.0, 10.0, 3.0, 100.0), (200.0, 10.0, 10.0, 5.0, 100.0),
                                  (400.0, 2.2, 2.2, 3.0, 100.0), (600.0, 10.0, 10.0, 3.0, 40.0),
                                  (800.0, 10.0, 2.2, 3.0, 100.0)):
    base = 10.0 - lower
    top.shapes(metal).insert(db.DBox(x, base, x + run, 10.0))
    top.shapes(metal).insert(db.DBox(x + 20.0, base - 20.0, x + 22.0, base))
    top.shapes(metal).insert(db.DBox(x, 10.0 + gap, x + run, 10.0 + gap + upper))
    top.shapes(metal).insert(db.DBox(x + 20.0, 10.0 + gap + upper, x + 22.0, 30.0 + gap + upper))
layout.write(output)
