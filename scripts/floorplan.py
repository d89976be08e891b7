# REGIONS
# Grid of the LFE5U-85F, columns 0 to 125 and rows 0 to 94. The shell sits by its banks.
REGIONS = {
    "shell_left": (2, 4, 34, 92),
    "shell_right": (92, 42, 123, 92),
    "shell_top": (36, 2, 90, 20),
    "shell_right_top": (92, 2, 123, 40),
}

# One region per device edge, none overlapping. The core units are left to the placer
# over the rest of the device, because a centre rectangle holds too few LUT sites for
# the core of variant B.
MEMBERS = [
    ("u_core.g_port[0].u_mac.", "shell_left"),
    ("u_core.g_port[1].u_mac.", "shell_left"),
    ("u_core.g_port[2].u_mac.", "shell_left"),
    ("u_core.u_link.u_engine.u_tx.", "shell_left"),
    ("u_core.g_port[3].u_mac.", "shell_right"),
    ("u_core.u_link.u_engine.u_rx.", "shell_right"),
    ("u_core.u_link.u_engine.u_rx_phy.", "shell_right"),
    ("u_core.g_channel[0].u_sdram.", "shell_top"),
    ("u_core.g_channel[1].u_sdram.", "shell_right_top"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# CELL ASSIGNMENT
# Only logic cells are constrained. Block RAMs sit in rows that not every region
# contains, and I/O cells and clock primitives keep their own sites.
placed = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        continue
    for prefix, region in MEMBERS:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region] += 1
            break

for name, count in placed.items():
    print(f"floorplan: {count} cells in {name}")
