# nextpnr --pre-route script: writes every placed cell and its bel to the file
# named by PLACEMENT_DUMP, so that a run that never finishes routing still leaves
# its placement for syn/placement_png.py
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        cells[name] = {"attributes": {"NEXTPNR_BEL": str(cell.bel)}}
with open(os.environ["PLACEMENT_DUMP"], "w") as f:
    json.dump({"modules": {"placed": {"cells": cells}}}, f)
print(f"dump_placement: {len(cells)} placed cells")
