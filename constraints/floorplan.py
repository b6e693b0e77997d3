# Shell regions for nextpnr (--pre-place). The shell keeps this floorplan in both images.
# Grid of the LFE5U-85F: columns 0 to 125, rows 0 (top edge) to 94. Block RAM rows are
# 22, 46, 70 and 82, so a region that holds a block RAM must span one of them. Carry
# chains run along a row, so a region must be wider than the longest chain of its unit.

REGIONS = {
    "mpls_macs": (2, 2, 15, 92),
    "core_macs": (110, 2, 123, 92),
    "sram":      (16, 2, 109, 8),
    "host":      (16, 80, 109, 92),
}

OWNER = [
    ("shell.mac[0].", "mpls_macs"), ("shell.mac[1].", "mpls_macs"),
    ("shell.mac[2].", "mpls_macs"), ("shell.mac[3].", "mpls_macs"),
    ("shell.mac[4].", "core_macs"), ("shell.mac[5].", "core_macs"),
    ("shell.mac[6].", "core_macs"), ("shell.mac[7].", "core_macs"),
    ("shell.sram.", "sram"),
    ("shell.host.", "host"),
]

# pads, I/O registers, the PLL and clock buffers sit where their pins put them
FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "DCSC", "DELAYG",
               "DELAYF", "IDDRX1F", "ODDRX1F", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF"}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

def owner_of(name):
    for prefix, region in OWNER:
        if name.startswith(prefix):
            return region
    return None


# The packer names the carry cells it makes ($nextpnr_CCU2C_...), including the
# ones that start and end a chain. Such a cell takes the region of the cells it
# shares a net with, passed along the chain, because a chain split across a
# region boundary cannot be legalised.
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
region_of = {}
for cell_name, cell in ctx.cells:
    if cell.type not in FIXED_TYPES:
        region = owner_of(cell_name)
        if region is not None:
            region_of[cell_name] = region

def neighbours(cell):
    for item in cell.ports:
        net = item.second.net
        if net is None or net.name in CONSTANT_NETS:
            continue
        if net.driver.cell is not None:
            yield net.driver.cell.name
        for user in net.users:
            yield user.cell.name

# the binding's iterators only work in plain for loops
packer_cells = []
for cell_name, cell in ctx.cells:
    if cell_name.startswith("$nextpnr") and cell.type not in FIXED_TYPES:
        packer_cells.append((cell_name, cell))
changed = True
while changed:
    changed = False
    for cell_name, cell in packer_cells:
        if cell_name in region_of:
            continue
        owners = {region_of.get(other) for other in neighbours(cell)}
        owners.discard(None)
        if len(owners) == 1:
            region_of[cell_name] = owners.pop()
            changed = True

# A LUT and the flip-flop it feeds through DI are packed as one unit, so they
# must share a region (a lookup in the SRAM unit can feed a register-domain
# flop of the host port, for example). The flop's region wins.
moved = 0
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for item in cell.ports:
        if item.first != "F" or item.second.net is None:
            continue
        for user in item.second.net.users:
            if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                flop_region = region_of.get(user.cell.name)
                if flop_region != region_of.get(cell_name):
                    moved += 1
                    if flop_region is None:
                        region_of.pop(cell_name, None)
                    else:
                        region_of[cell_name] = flop_region
print(f"floorplan: {moved} lookup tables follow the region of their flop")

placed = dict.fromkeys(REGIONS, 0)
for cell_name, region in region_of.items():
    ctx.constrainCellToRegion(cell_name, region)
    placed[region] += 1

for region, count in placed.items():
    print(f"floorplan: {count} cells in region {region}")

# Frame-buffer groups of the core. A group's eight block RAMs share one write
# address and data bus and one read select, so they are kept in one window of
# one block RAM row, and the group's logic gathers around it. Left alone, the
# static placer once spread five of the eight groups of the GRE image over 47
# to 79 columns of row 46 (seed 1 after the release 1.4 timing fixes), and that
# placement did not route. The windows are where the placer put the groups on
# its own in the release 1.4 GRE runs, 24 columns wide (about eleven block RAM
# sites): each pipeline's two groups share a row, the even group, which the
# core ports read, toward the core MACs on the right, the odd group toward the
# MPLS MACs on the left. Only the block RAMs are held.
RAM_GROUPS = {
    0: (87, 69, 110, 71), 1: (15, 69, 38, 71),
    2: (89, 45, 112, 47), 3: (4, 45, 27, 47),
    4: (65, 45, 88, 47), 5: (28, 45, 51, 47),
    6: (80, 21, 103, 23), 7: (17, 21, 40, 23),
}
for group, (x0, y0, x1, y1) in RAM_GROUPS.items():
    ctx.createRectangularRegion(f"fbuf_{group}", x0, y0, x1, y1)
held = dict.fromkeys(RAM_GROUPS, 0)
for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD" and cell_name.startswith("core.group["):
        group = int(cell_name[len("core.group["):].split("]")[0])
        ctx.constrainCellToRegion(cell_name, f"fbuf_{group}")
        held[group] += 1
print(f"floorplan: {sum(held.values())} frame-buffer block RAMs held in their group windows")
