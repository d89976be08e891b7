import os

# UNIT OF EVERY PLACED CELL
# Run by nextpnr before routing, into the file that PLACEMENT_CSV names
with open(os.environ.get("PLACEMENT_CSV", "placement.csv"), "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        parts = name.lstrip("$\\").split(".")
        depth = 3 if len(parts) > 2 and parts[1].startswith("g_") else 2
        unit = ".".join(parts[:depth]) if parts[0] == "u_core" else "shell"
        handle.write(f"{location.x},{location.y},{cell.type},{unit}\n")
