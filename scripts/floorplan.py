# REGIONS
# Grid of the LFE5U-85F, columns 0 to 125 and rows 0 to 94. The shell sits by its banks.
REGIONS = {
    "mac0": (2, 46, 26, 84),
    "mac1": (2, 26, 26, 46),
    "mac2": (2, 4, 26, 26),
    "mac3": (98, 66, 123, 92),
    "link_out": (2, 36, 30, 92),
    "link_in": (94, 36, 123, 92),
    "sdram0": (10, 2, 70, 18),
    "sdram1": (86, 2, 123, 40),
}

# The core units are left to the placer over the rest of the device. A rectangle for
# them would hold too few LUT sites for variant B.
MEMBERS = [
    ("u_core.g_port[0].u_mac.", "mac0"),
    ("u_core.g_port[1].u_mac.", "mac1"),
    ("u_core.g_port[2].u_mac.", "mac2"),
    ("u_core.g_port[3].u_mac.", "mac3"),
    ("u_core.u_link.u_engine.u_tx.", "link_out"),
    ("u_core.u_link.u_engine.u_rx.", "link_in"),
    ("u_core.u_link.u_engine.u_rx_phy.", "link_in"),
    ("u_core.g_channel[0].u_sdram.", "sdram0"),
    ("u_core.g_channel[1].u_sdram.", "sdram1"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# CELL ASSIGNMENT
# I/O cells and clock primitives keep their own sites
placed = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "CCU2C", "TRELLIS_SLICE"):
        continue
    for prefix, region in MEMBERS:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region] += 1
            break

for name, count in placed.items():
    print(f"floorplan: {count} cells in {name}")
