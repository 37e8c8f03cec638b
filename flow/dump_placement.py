# Run by nextpnr-ecp5 before routing (--pre-route): writes each placed cell's tile and type to
# the file named by the environment variable PLACEMENT_OUT, for flow/placement_png.py.
import os

with open(os.environ["PLACEMENT_OUT"], "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write("%s\t%d\t%d\t%s\n" % (name, loc.x, loc.y, cell.type))
