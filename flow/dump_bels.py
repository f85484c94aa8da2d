# nextpnr --run script: write every logic, RAM and multiplier site with its location
import json
import os

sites = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "DP16KD", "MULT18X18D"):
        location = ctx.getBelLocation(bel)
        sites.append((kind, location.x, location.y))
with open(os.environ["BELS_OUT"], "w") as handle:
    json.dump(sites, handle)
