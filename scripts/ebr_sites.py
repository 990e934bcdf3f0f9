# Block RAM sites of the device, read by nextpnr-ecp5 --pre-pack

import json
import os

# list every DP16KD site as x, y and its index in the tile
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.append([location.x, location.y, location.z])

with open(os.environ["EBR_SITES_OUT"], "w") as handle:
    json.dump(sorted(sites), handle)
print(f"ebr_sites: {len(sites)} block RAM sites")
