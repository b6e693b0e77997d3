# Puts region-constrained cells that placement left outside their region back inside (--pre-route).
#
# The refinement pass that ends every nextpnr placer (placer1_refine) swaps a cell into a BEL of
# its region and moves the cell it displaces to the first cell's old BEL without testing the
# displaced cell's own region. A shell flop that is in no cluster can therefore be pushed a tile
# or two out of its region. We move every such cell to the nearest BEL inside its region that the
# architecture accepts, with its old strength, and fail the run if one cannot be moved. The BEL is
# either free or held by a cell without a region that can move alone, a lone flop or a block RAM,
# which then takes the old BEL, so a full region costs a swap back rather than a long move. Block
# RAMs need the swap: the placer's RAM legalisation does not keep a RAM in its region, and a
# window's RAM sites can all be taken by RAMs that have none.
# Run as a program with --selftest, the script checks itself on a small design.
import argparse
import contextlib
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/")
PREFIX = "region repair:"


def location(bel):
    match = BEL_NAME.match(bel or "")
    return (int(match[1]), int(match[2])) if match else None


def inside(point, rectangle):
    x0, y0, x1, y1 = rectangle
    return x0 <= point[0] <= x1 and y0 <= point[1] <= y1


class RegionRecorder:
    """Takes the place of the context while the floorplan script runs, and keeps its regions."""

    def __init__(self, ctx):
        self.cells = ctx.cells
        self.rectangles, self.region_of = {}, {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.rectangles[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.region_of[cell] = region


def floorplan_regions(ctx, floorplan):
    recorder = RegionRecorder(ctx)
    scope = {"ctx": recorder, "__name__": "floorplan", "__file__": floorplan}
    with contextlib.redirect_stdout(io.StringIO()):
        exec(compile(open(floorplan).read(), floorplan, "exec"), scope)
    if not recorder.rectangles or not recorder.region_of:
        raise RuntimeError(f"{PREFIX} {floorplan} made no region or constrained no cell")
    return recorder.rectangles, recorder.region_of


def neighbours(cell):
    """Placed cells that share a non-global net with the cell."""
    found = []
    for item in cell.ports:
        net = item.second.net
        if net is None or net.name.startswith("$glbnet$"):
            continue
        if net.driver.cell is not None:
            found.append(net.driver.cell)
        for user in net.users:
            found.append(user.cell)
    return [location(other.bel) for other in found if other.name != cell.name and location(other.bel)]


def moves_alone(cell):
    """A block RAM, or a flop that the packer paired with no lookup table: in no cluster, so it can
    move alone."""
    if int(cell.belStrength) > int(type(cell.belStrength).STRENGTH_STRONG):
        return False
    if cell.type == "DP16KD":
        return True
    if cell.type != "TRELLIS_FF":
        return False
    for item in cell.ports:
        if item.first == "DI" and item.second.net is not None:
            return False
    return True


def repair(ctx, floorplan):
    rectangles, region_of = floorplan_regions(ctx, floorplan)
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # constrained cells outside their region
    errors, outside = [], []
    for name in sorted(region_of):
        cell, rectangle = cells.get(name), rectangles[region_of[name]]
        if cell is None or not location(cell.bel):
            errors.append(f"{name} is not placed")
        elif not inside(location(cell.bel), rectangle):
            outside.append(name)

    # free BELs of the regions that need one, and cells without a region that can swap with
    wanted = {region_of[name] for name in outside}
    free = {region: [] for region in wanted}
    if wanted:
        for bel in ctx.getBels():
            point = location(bel)
            if point is None:
                continue
            for region in wanted:
                if not inside(point, rectangles[region]):
                    continue
                if ctx.checkBelAvail(bel):
                    free[region].append((point, bel, None))
                    continue
                other = ctx.getBoundBelCell(bel)
                if other is not None and other.name not in region_of and moves_alone(other):
                    free[region].append((point, bel, other.name))

    moved, swapped = [], 0
    for name in outside:
        cell, region = cells[name], region_of[name]
        old_bel, strength = cell.bel, cell.belStrength
        old_point = location(old_bel)

        # A locked cell keeps the BEL of another run, which must then be repaired instead.
        if int(strength) > int(type(strength).STRENGTH_STRONG):
            errors.append(f"{name} at {old_bel} is outside region {region} and bound at {strength.name}")
            continue

        # nearest first, free before a swap, then the shortest distance to the cells it connects to
        others = neighbours(cell)

        def cost(entry):
            point, bel, partner = entry
            reach = sum(abs(point[0] - x) + abs(point[1] - y) for x, y in others)
            distance = abs(point[0] - old_point[0]) + abs(point[1] - old_point[1])
            return distance, partner is not None, reach, bel

        ctx.unbindBel(old_bel)
        new_bel = partner = None
        for point, bel, other_name in sorted(free[region], key=cost):
            if not ctx.isValidBelForCellType(cell.type, bel):
                continue
            if other_name is None:
                if not ctx.checkBelAvail(bel):
                    continue
                ctx.bindBel(bel, cell, strength)
                if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
                    new_bel = bel
                    break
                ctx.unbindBel(bel)
                continue
            other = ctx.getBoundBelCell(bel)
            if other is None or other.name != other_name or not ctx.isValidBelForCellType(other.type, old_bel):
                continue
            other_strength = other.belStrength
            ctx.unbindBel(bel)
            ctx.bindBel(bel, cell, strength)
            ctx.bindBel(old_bel, other, other_strength)
            if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
                new_bel, partner = bel, other_name
                break
            ctx.unbindBel(old_bel)
            ctx.unbindBel(bel)
            ctx.bindBel(bel, other, other_strength)
        if new_bel is None:
            ctx.bindBel(old_bel, cell, strength)
            errors.append(f"{name} at {old_bel} has no free or swappable valid BEL in region {region}")
            continue
        moved.append(name)
        line = f"{PREFIX} {name} moved from {old_bel} to {new_bel} (region {region})"
        if partner is not None:
            swapped += 1
            line += f", {partner} swapped out to {old_bel}"
        print(line)

    for error in errors:
        print(f"{PREFIX} {error}")
    if errors:
        raise RuntimeError(f"{PREFIX} {len(errors)} cells outside their regions could not be moved")
    print(f"{PREFIX} {len(moved)} of {len(region_of)} constrained cells moved into their regions, "
          f"{swapped} of them by a swap")
    return moved


# Self-test on small designs. Flops planted outside their region must come back, into free
# BELs or, once the region has been filled with unconstrained flops, by swaps, a block RAM by a
# swap with a RAM that has no region, and a region without room must fail the run.
SELFTEST_RTL = """
module selftest(input clk, input [7:0] a, output reg [7:0] q, output reg [7:0] r, output z);
    reg [7:0] held;
    reg [47:0] chain;
    always @(posedge clk) begin
        held <= a;
        q <= held + 8'd1;
        r <= held ^ a;
        chain <= {chain[46:0], a[7]};
    end
    assign z = chain[47];
endmodule
"""

# The flops of held take region "held", and the region that the repair is given can differ.
SELFTEST_FLOORPLAN = """
ctx.createRectangularRegion("held", {x0}, {y0}, {x1}, {y1})
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith("held"):
        ctx.constrainCellToRegion(name, "held")
"""
WIDE = (20, 20, 30, 30)
NARROW = (20, 20, 21, 21)
NO_SLICES = (0, 20, 0, 30)

# Each constrained flop is moved to a free BEL a few tiles right of the region. With fill, the
# flops of chain then take every free flop BEL of the region that they legally can.
SELFTEST_PRE_ROUTE = """
import sys
sys.path.insert(0, {directory!r})
import region_repair

def move(cell, targets):
    strength = cell.belStrength
    for bel in targets:
        if not ctx.checkBelAvail(bel) or not ctx.isValidBelForCellType(cell.type, bel):
            continue
        old_bel = cell.bel
        ctx.unbindBel(old_bel)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False):
            return bel
        ctx.unbindBel(bel)
        ctx.bindBel(old_bel, cell, strength)
    return None

flops, outside, region = [], [], []
for bel in ctx.getBels():
    point = region_repair.location(bel)
    if point is None or not bel.endswith(("FF0", "FF1")):
        continue
    if 33 <= point[0] <= 36 and 20 <= point[1] <= 30:
        outside.append(bel)
    if region_repair.inside(point, {region!r}):
        region.append(bel)
chain = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith("held"):
        flops.append(cell)
    if cell.type == "TRELLIS_FF" and name.startswith("chain"):
        chain.append(cell)
planted = [cell.name for cell in flops if move(cell, outside)]
print("selftest planted: " + " ".join(planted))
if {fill!r}:
    filled = 0
    for bel in region:
        for cell in chain:
            if not region_repair.inside(region_repair.location(cell.bel), {region!r}) and move(cell, [bel]):
                filled += 1
                break
    print(f"selftest filled: {{filled}}")
region_repair.repair(ctx, {floorplan!r})
"""


# Block RAM case: the constrained RAM is moved out of its region, and the region's one RAM site
# is given to the RAM without a region. The repair must swap the two.
SELFTEST_RAM_RTL = """
module selftest_ram(input clk, input [8:0] a, input [35:0] d, input we, output reg [35:0] q,
                    output reg [35:0] r);
    reg [35:0] held [0:511];
    reg [35:0] free [0:511];
    always @(posedge clk) begin
        if (we) held[a] <= d;
        if (!we) free[a] <= d;
        q <= held[a];
        r <= free[~a];
    end
endmodule
"""
RAM_FLOORPLAN = """
ctx.createRectangularRegion("held", {x0}, {y0}, {x1}, {y1})
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith("held"):
        ctx.constrainCellToRegion(name, "held")
"""
RAM_PLACE_REGION = (2, 2, 68, 48)
RAM_REPAIR_REGION = (4, 25, 5, 25)
RAM_SITE, RAM_OUTSIDE = "X4/Y25/EBR0", "X60/Y37/EBR0"
SELFTEST_RAM_PRE_ROUTE = """
import sys
sys.path.insert(0, {directory!r})
import region_repair

held = free = None
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith("held"):
        held = cell
    if cell.type == "DP16KD" and name.startswith("free"):
        free = cell
for cell, bel in ((held, {outside!r}), (free, {site!r})):
    strength = cell.belStrength
    other = ctx.getBoundBelCell(bel)
    if other is not None and other.name != cell.name:
        raise RuntimeError("selftest: " + bel + " is taken by " + other.name)
    if cell.bel != bel:
        ctx.unbindBel(cell.bel)
        ctx.bindBel(bel, cell, strength)
print("selftest planted: " + held.name)
region_repair.repair(ctx, {floorplan!r})
"""


def run_ram_case(scratch):
    folder = os.path.join(scratch, "ram")
    os.makedirs(folder)
    source, netlist = os.path.join(folder, "selftest_ram.v"), os.path.join(folder, "selftest_ram.json")
    place_plan, repair_plan = os.path.join(folder, "place_floorplan.py"), os.path.join(folder, "repair_floorplan.py")
    pre_route, routed = os.path.join(folder, "pre_route.py"), os.path.join(folder, "routed.json")
    with open(source, "w") as handle:
        handle.write(SELFTEST_RAM_RTL)
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -nowidelut -top selftest_ram; "
                    f"write_json {netlist}"], check=True, timeout=600)
    for path, (x0, y0, x1, y1) in ((place_plan, RAM_PLACE_REGION), (repair_plan, RAM_REPAIR_REGION)):
        with open(path, "w") as handle:
            handle.write(RAM_FLOORPLAN.format(x0=x0, y0=y0, x1=x1, y1=y1))
    with open(pre_route, "w") as handle:
        handle.write(SELFTEST_RAM_PRE_ROUTE.format(directory=os.path.dirname(os.path.abspath(__file__)),
                                                   outside=RAM_OUTSIDE, site=RAM_SITE, floorplan=repair_plan))
    command = ["nextpnr-ecp5", "--25k", "--package", "CABGA256", "--json", netlist, "--threads", "1",
               "--seed", "1", "--pre-place", place_plan, "--pre-route", pre_route, "--write", routed]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    bels = {}
    if result.returncode == 0 and os.path.isfile(routed):
        for module in json.load(open(routed))["modules"].values():
            for name, cell in module["cells"].items():
                if cell.get("type") == "DP16KD":
                    bels[name.split(".")[0]] = cell.get("attributes", {}).get("NEXTPNR_BEL")
    return result.returncode, log, bels


def run_case(scratch, netlist, title, region, repair_region, fill):
    folder = os.path.join(scratch, title)
    os.makedirs(folder)
    place_plan = os.path.join(folder, "place_floorplan.py")
    repair_plan = os.path.join(folder, "repair_floorplan.py")
    pre_route = os.path.join(folder, "pre_route.py")
    routed = os.path.join(folder, "routed.json")
    for path, (x0, y0, x1, y1) in ((place_plan, region), (repair_plan, repair_region)):
        with open(path, "w") as handle:
            handle.write(SELFTEST_FLOORPLAN.format(x0=x0, y0=y0, x1=x1, y1=y1))
    with open(pre_route, "w") as handle:
        handle.write(SELFTEST_PRE_ROUTE.format(directory=os.path.dirname(os.path.abspath(__file__)),
                                               region=region, fill=fill, floorplan=repair_plan))
    command = ["nextpnr-ecp5", "--25k", "--package", "CABGA256", "--json", netlist, "--threads", "1",
               "--seed", "1", "--pre-place", place_plan, "--pre-route", pre_route, "--write", routed]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    planted = next((line.split(":", 1)[1].split() for line in log.splitlines()
                    if line.startswith("selftest planted:")), [])
    moved = [line for line in log.splitlines() if line.startswith(PREFIX) and " moved from " in line]
    back = []
    if result.returncode == 0 and os.path.isfile(routed):
        for module in json.load(open(routed))["modules"].values():
            for name, cell in module["cells"].items():
                if name in planted and inside(location(cell.get("attributes", {}).get("NEXTPNR_BEL")), region):
                    back.append(name)
    return result.returncode, log, planted, moved, sorted(back)


def selftest():
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            print(f"{PREFIX} selftest FAIL, no {tool}")
            return 1
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        source, netlist = os.path.join(scratch, "selftest.v"), os.path.join(scratch, "selftest.json")
        with open(source, "w") as handle:
            handle.write(SELFTEST_RTL)
        subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -nowidelut -top selftest; "
                        f"write_json {netlist}"], check=True, timeout=600)

        # planted flops come back, into free BELs of a roomy region and by swaps in a filled one
        for title, region, fill in (("free", WIDE, False), ("swap", NARROW, True)):
            code, log, planted, moved, back = run_case(scratch, netlist, title, region, region, fill)
            swaps = [line for line in moved if " swapped out to " in line]
            count = f"{PREFIX} {len(planted)} of "
            if (code != 0 or not planted or len(moved) != len(planted) or count not in log
                    or back != sorted(planted) or len(swaps) != (len(planted) if fill else 0)):
                print(f"{PREFIX} selftest, {title}: planted flops not brought back (exit {code}, "
                      f"planted {len(planted)}, moved {len(moved)}, swaps {len(swaps)}, inside after routing "
                      f"{len(back)})")
                failures += 1
            else:
                print(f"{PREFIX} selftest, {title}: {len(planted)} planted flops brought back, first: {moved[0]}")

        # a block RAM outside its region comes back by a swap with a RAM that has no region
        code, log, bels = run_ram_case(scratch)
        swaps = [line for line in log.splitlines() if line.startswith(PREFIX) and " swapped out to " in line]
        if (code != 0 or "selftest planted: held" not in log or len(swaps) != 1
                or bels.get("held") != RAM_SITE or bels.get("free") != RAM_OUTSIDE):
            print(f"{PREFIX} selftest, block RAM: not brought back by a swap (exit {code}, swaps {len(swaps)}, "
                  f"RAMs after routing {bels})")
            failures += 1
        else:
            print(f"{PREFIX} selftest, block RAM: brought back by a swap: {swaps[0]}")

        # a region without slices cannot take them and must fail the run
        code, log, planted, _, _ = run_case(scratch, netlist, "no_room", WIDE, NO_SLICES, False)
        refused = [line for line in log.splitlines() if "has no free or swappable valid BEL" in line]
        if code == 0 or not planted or len(refused) != len(planted):
            print(f"{PREFIX} selftest, region without room passed (exit {code}, planted {len(planted)}, "
                  f"refused {len(refused)})")
            failures += 1
        else:
            print(f"{PREFIX} selftest, region without room fails the run (exit {code}): {refused[0]}")
    if failures:
        print(f"{PREFIX} selftest FAIL, {failures} of 4 cases")
        return 1
    print(f"{PREFIX} selftest PASS, 4 cases")
    return 0


if __name__ == "__main__":
    if "ctx" in globals():
        repair(ctx, os.path.join(os.path.dirname(__file__), "floorplan.py"))
    else:
        parser = argparse.ArgumentParser(description="Move region-constrained cells back into their regions. "
                                         "Give the script to nextpnr with --pre-route.")
        parser.add_argument("--selftest", action="store_true", help="check the repair on a small design")
        if not parser.parse_args().selftest:
            parser.error("run inside nextpnr (--pre-route), or give --selftest")
        sys.exit(selftest())
