# REGIONS
# Grid of the LFE5U-85F, columns 0 to 125 and rows 0 to 94. The shell sits by its
# banks; the core region takes the centre and is sized for variant B.
REGIONS = {
    "mac0": (2, 46, 24, 84),
    "mac1": (2, 26, 24, 46),
    "mac2": (2, 4, 24, 26),
    "mac3": (100, 66, 123, 92),
    "sdram0": (10, 2, 70, 16),
    "sdram1": (88, 2, 123, 40),
    "core": (24, 16, 100, 92),
}

MEMBERS = [
    ("u_core.g_port[0].u_mac.", "mac0"),
    ("u_core.g_port[1].u_mac.", "mac1"),
    ("u_core.g_port[2].u_mac.", "mac2"),
    ("u_core.g_port[3].u_mac.", "mac3"),
    ("u_core.g_channel[0].u_sdram.", "sdram0"),
    ("u_core.g_channel[1].u_sdram.", "sdram1"),
    ("u_core.u_control.", "core"),
    ("u_core.u_table.", "core"),
    ("u_core.g_channel[0].u_alloc.", "core"),
    ("u_core.g_channel[1].u_alloc.", "core"),
    ("u_core.g_port[0].u_parser.", "core"),
    ("u_core.g_port[1].u_parser.", "core"),
    ("u_core.g_port[2].u_parser.", "core"),
    ("u_core.g_port[3].u_parser.", "core"),
    ("u_core.g_port[0].u_builder.", "core"),
    ("u_core.g_port[1].u_builder.", "core"),
    ("u_core.g_port[2].u_builder.", "core"),
    ("u_core.g_port[3].u_builder.", "core"),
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
