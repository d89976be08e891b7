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


def member_region(cell_name):
    for prefix, region in MEMBERS:
        if cell_name.startswith(prefix):
            return region
    return None


# PLACEMENT GROUPS
# The packer ties carry chains, LUT RAM with its write port, and a LUT with the flop it
# feeds into one cluster. Cells take their names from nets, so one cluster can carry
# names of two units. Every cluster must get one region or none, or the legaliser
# never finishes, so cells that the packer may tie are grouped and the group votes.
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
TIED_OUTPUTS = ("FCO", "F", "OFX", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO")

parent = {}


def find(name):
    root = name
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(name, name) != root:
        parent[name], name = root, parent[name]
    return root


def union(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[second] = first


for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    for item in cell.ports:
        port_name, port = item
        if port_name not in TIED_OUTPUTS or port.net is None:
            continue
        for user in port.net.users:
            if user.cell is None or user.cell.type not in LOGIC:
                continue
            if port_name == "F" and not (user.cell.type == "TRELLIS_FF" and user.port == "DI"):
                continue
            union(cell_name, user.cell.name)

votes = {}
for cell_name, cell in ctx.cells:
    if cell.type in LOGIC:
        region = member_region(cell_name)
        if region is not None:
            group = votes.setdefault(find(cell_name), {})
            group[region] = group.get(region, 0) + 1

# CELL ASSIGNMENT
# Only logic cells are constrained. Block RAMs sit in rows that not every region
# contains, and I/O cells and clock primitives keep their own sites.
placed = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    group = votes.get(find(cell_name))
    if not group:
        continue
    region = max(group, key=group.get)
    ctx.constrainCellToRegion(cell_name, region)
    placed[region] += 1

for name, count in placed.items():
    print(f"floorplan: {count} cells in {name}")
