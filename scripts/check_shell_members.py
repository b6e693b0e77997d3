#!/usr/bin/env python3
"""Check that the cells taken as shell in routed images are those of the shell netlist, inside their regions."""
import argparse
import collections
import contextlib
import copy
import io
import json
import os
import re
import sys
import tempfile
import time

from shell_lock import CONSTANT_DRIVERS, PACKER_CARRY, PIN_TIE, cells_of, clusters, shell_keys

# Cells that one cell of the shell netlist becomes after packing, by its type: name suffix and the
# routed cell types allowed for it. The ties of scripts/shell_lock.py hang off shell flops.
COMB, RAMW = {"TRELLIS_COMB"}, {"TRELLIS_RAMW"}
PARTS = {
    "LUT4": {"": COMB},
    "TRELLIS_FF": {"": {"TRELLIS_FF"}, "$tie": COMB, "$d_lut": COMB, "$d_buf": COMB},
    "CCU2C": {"$CCU2_COMB0": COMB, "$CCU2_COMB1": COMB},
    "TRELLIS_DPR16X4": {"$DPRAM_COMB0": COMB, "$DPRAM_COMB1": COMB, "$DPRAM_COMB2": COMB,
                        "$DPRAM_COMB3": COMB, "$RAMW_BLOCK0": COMB, "$RAMW_BLOCK1": COMB,
                        "$RAMW_SLICE": RAMW},
    "TRELLIS_IO": {"": {"TRELLIS_IO"}, "$IOL": {"IOLOGIC", "SIOLOGIC"}},
    "DP16KD": {"": {"DP16KD"}},
    "EHXPLLL": {"": {"EHXPLLL"}},
}
OPTIONAL_PARTS = {"$tie", "$d_lut", "$d_buf", "$IOL"}
UNNAMED_PARTS = OPTIONAL_PARTS | {"$RAMW_BLOCK0", "$RAMW_BLOCK1", "$RAMW_SLICE"}

# The packer merges these into the I/O cell of their pin, which nextpnr names after the top-level port.
INTO_IO = {"IDDRX1F", "ODDRX1F", "DELAYG", "$_TBUF_"}
IO_CELLS = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
SKIP_TYPES = {"$scopeinfo"}

PAD = re.compile(r"^(?P<port>[A-Za-z_]\w*)(?:\[(?P<bit>\d+)\])?\$tr_io(?P<part>\$IOL|\$invert_T)?$")
PAD_TYPES = {None: {"TRELLIS_IO"}, "$IOL": {"IOLOGIC", "SIOLOGIC"}, "$invert_T": COMB}
GLOBAL_BUFFER = "$gbuf$"
SUFFIX = re.compile(r"^(?P<base>.+)(?P<suffix>\$[A-Za-z0-9_]+)$")
SHELL, CORE, IO, TIE, CONSTANT, UNKNOWN = "shell", "core", "pins", "pin ties", "packer constants", "unknown"


def top_module(netlist):
    modules = list(netlist["modules"].values())
    return ([m for m in modules if m.get("attributes", {}).get("top")] or modules)[0]


class ShellNetlist:
    """The separately synthesized shell: its cells, and for each flop the names that the nets on its
    D and Q, and its tie, get in an image, to find the flops that the packer took into an I/O cell."""

    def __init__(self, path):
        module = json.load(open(path))["modules"]["gw_shell"]
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] not in SKIP_TYPES}
        aliases = collections.defaultdict(set)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if len(bits) > 1:
                    index = (len(bits) - 1 - index if net.get("upto") else index) + net.get("offset", 0)
                    name_of_bit = f"{name}[{index}]"
                else:
                    name_of_bit = name
                aliases[bit].add("shell." + name_of_bit)
        self.flop_nets = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_FF":
                nets = {f"shell.{name}$tie"}
                for port in ("DI", "M", "Q"):
                    for bit in cell["connections"].get(port, []):
                        nets |= aliases.get(bit, set())
                self.flop_nets[name] = nets

    def hierarchy(self, name):
        return "shell " + self.cells[name].get("attributes", {}).get("hdlname", name)


def split_shell_name(name, shell):
    """Shell netlist cell and part suffix of a routed name below shell., or None."""
    rest = name[len("shell."):]
    if rest in shell.cells:
        return rest, ""
    match = SUFFIX.match(rest)
    if match and match["base"] in shell.cells:
        return match["base"], match["suffix"]
    return None


def origins(module, cells, shell):
    """Netlist origin of every routed cell, told apart by name, type, hierarchy and source attributes.
    Returns origin by cell, the shell netlist cell behind every shell cell, and the errors."""
    ports = {name: len(port["bits"]) for name, port in module["ports"].items()}
    origin, source, errors = {}, {}, []
    gbufs, ties = [], []
    for name, cell in cells.items():
        kind = cell["type"]
        attributes = module["cells"][name].get("attributes", {})
        hierarchy, src = attributes.get("hdlname"), attributes.get("src", "")
        if name in CONSTANT_DRIVERS:
            origin[name] = CONSTANT
        elif name.startswith(PACKER_CARRY):
            continue
        elif name.startswith(PIN_TIE):
            ties.append(name)
        elif name.startswith(GLOBAL_BUFFER):
            gbufs.append(name)
        elif name.startswith("core."):
            origin[name] = CORE
            if (hierarchy or "").startswith("shell ") or "rtl/shell/" in src:
                errors.append(f"{name}: core name, but {hierarchy or src} is in the shell")
                origin[name] = SHELL
        elif name.startswith("shell."):
            split = split_shell_name(name, shell)
            if split is None:
                errors.append(f"{name}: no such cell in the shell netlist")
                origin[name] = UNKNOWN
                continue
            base, suffix = split
            expected = shell.cells[base]
            allowed = PARTS.get(expected["type"], {}).get(suffix)
            # nextpnr gives a pad buffer the attributes of its top-level port
            if allowed is None or kind not in allowed:
                errors.append(f"{name}: {kind} cannot come from shell cell {base} ({expected['type']})")
            elif kind != "TRELLIS_IO":
                if hierarchy is None and suffix not in UNNAMED_PARTS:
                    errors.append(f"{name}: no hierarchy attribute, unlike shell cell {base}")
                elif hierarchy is not None and hierarchy != shell.hierarchy(base):
                    errors.append(f"{name}: hierarchy {hierarchy!r} is not that of shell cell {base}")
                shell_src = expected.get("attributes", {}).get("src")
                if src and shell_src and src != shell_src:
                    errors.append(f"{name}: source {src} differs from shell cell {base} ({shell_src})")
            origin[name], source[name] = SHELL, (base, suffix)
        else:
            pad = PAD.match(name)
            if pad is None:
                errors.append(f"{name}: name not understood ({kind})")
                origin[name] = UNKNOWN
                continue
            width = ports.get(pad["port"])
            bit = pad["bit"]
            if width is None or (bit is None) != (width == 1) or (bit is not None and int(bit) >= width):
                errors.append(f"{name}: no top-level pin {pad['port']}{f'[{bit}]' if bit else ''}")
            elif kind not in PAD_TYPES[pad["part"]]:
                errors.append(f"{name}: {kind} is not a pad cell")
            origin[name] = IO

    # packer-made carry cells take the origin of the named cells of their chain
    _, chains = clusters(cells)
    for chain in chains.values():
        sides = {origin.get(name) for name in chain if not name.startswith(PACKER_CARRY)}
        if len(sides) != 1 or sides & {None, UNKNOWN}:
            errors.append(f"carry chain from {chain[0]}: named cells of origin {sorted(map(str, sides))}")
            for name in chain:
                origin.setdefault(name, UNKNOWN)
            continue
        side = sides.pop()
        for name in chain:
            if name.startswith(PACKER_CARRY):
                origin[name] = side
    for name in cells:
        if name.startswith(PACKER_CARRY) and name not in origin:
            errors.append(f"{name}: packer carry cell outside any chain")
            origin[name] = UNKNOWN

    # A tie of a tied-off shell pin holds the variant, so it belongs to neither shell nor core.
    for name in ties:
        loaded = name[len(PIN_TIE):].rsplit(".", 1)[0]
        if origin.get(loaded) != SHELL or cells[name]["type"] not in COMB:
            errors.append(f"{name}: not the tie of a shell pin")
        origin[name] = TIE

    # a global clock buffer belongs to the side that drives its clock
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers.setdefault(bit, name)
    for name in gbufs:
        bits = module["cells"][name]["connections"].get("CLKI", [])
        driver = drivers.get(bits[0]) if bits else None
        side = origin.get(driver)
        if cells[name]["type"] != "DCCA" or side in (None, UNKNOWN):
            errors.append(f"{name}: global buffer without a known driver ({driver})")
            origin[name] = UNKNOWN
            continue
        origin[name] = IO if side in (SHELL, IO) else side
    return origin, source, errors


def coverage(source, shell, io_nets):
    """Every cell of the shell netlist must be in the image whole, or merged into an I/O cell. A
    merged flop leaves its D or Q net, or the net of its tie, on an I/O cell."""
    found = collections.defaultdict(set)
    for base, suffix in source.values():
        found[base].add(suffix)
    errors, merged = [], 0
    for name, cell in shell.cells.items():
        kind = cell["type"]
        if kind in INTO_IO or (kind == "TRELLIS_FF" and "" not in found[name] and shell.flop_nets[name] & io_nets):
            merged += 1
            continue
        if kind not in PARTS:
            errors.append(f"shell cell {name}: no packing rule for {kind}")
            continue
        missing = set(PARTS[kind]) - OPTIONAL_PARTS - found[name]
        if missing:
            parts = ", ".join(part or "the cell itself" for part in sorted(missing))
            errors.append(f"shell cell {name} ({kind}) is not in the image: {parts}")
    return errors, merged


class Net:
    def __init__(self, name):
        self.name, self.driver, self.users = name, PortRef(None, None), []


class PortRef:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Pair:
    def __init__(self, first, second):
        self.first, self.second = first, second


class Cell:
    def __init__(self, name, kind):
        self.name, self.type, self.ports = name, kind, []


class PortInfo:
    def __init__(self, net):
        self.net = net


class FloorplanContext:
    """Enough of nextpnr's Python context for constraints/floorplan.py to run on a routed netlist."""

    def __init__(self, module):
        names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                names.setdefault(bit, name)
        nets, self.cells = {}, []
        for name, data in module["cells"].items():
            cell = Cell(name, data["type"])
            for port, bits in data["connections"].items():
                net = None
                if bits and not isinstance(bits[0], str):
                    net = nets.setdefault(bits[0], Net(names.get(bits[0], f"$bit{bits[0]}")))
                    if data.get("port_directions", {}).get(port) == "output":
                        net.driver = PortRef(cell, port)
                    else:
                        net.users.append(PortRef(cell, port))
                cell.ports.append(Pair(port, PortInfo(net)))
            self.cells.append((name, cell))
        self.rectangles, self.region_of = {}, {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.rectangles[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        if region not in self.rectangles:
            raise ValueError(f"{cell}: no region {region}")
        self.region_of[cell] = region


def floorplan_regions(floorplan, module):
    """Regions and region of every cell as the floorplan script gives them, and its printed lines."""
    context = FloorplanContext(module)
    scope = {"ctx": context, "__name__": "floorplan"}
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        exec(compile(open(floorplan).read(), floorplan, "exec"), scope)
    if not context.rectangles:
        raise ValueError(f"{floorplan} made no region")
    return context.rectangles, context.region_of, scope["owner_of"], scope["FIXED_TYPES"], printed.getvalue()


def floorplan_lines(text):
    return [line for line in text.splitlines() if line.startswith("floorplan: ")]


LOCK_LINE = re.compile(r"^shell lock: (\d+) cells locked, (\d+) of them outside the shell in shell clusters, "
                       r"(\d+) fixed by their BEL attribute$", re.M)


def compare_log(printed, log, locked):
    """The floorplan run here must print what it printed inside nextpnr, so both constrained the
    same cells. Where the image was placed around the shell lock, the lock must have taken the
    same number of shell cells."""
    if not os.path.isfile(log):
        return [f"no nextpnr log {log}"]
    text = open(log, errors="replace").read()
    ours, theirs = floorplan_lines(printed), floorplan_lines(text)
    if not theirs:
        return [f"{log} has no floorplan lines"]
    if ours != theirs:
        differ = [f"{a!r} / {b!r}" for a, b in zip(ours, theirs) if a != b]
        return [f"floorplan here and in {log} differ: {(differ or [f'{len(ours)} / {len(theirs)} lines'])[0]}"]
    match = LOCK_LINE.search(text)
    if match:
        taken = int(match[1]) - int(match[2]) + int(match[3])
        if taken != locked:
            return [f"the lock in {log} took {taken} shell cells, not {locked}"]
    return []


BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def placement(cells, rectangles, region_of):
    """Errors for constrained cells that lie outside their region."""
    errors = []
    for name, region in region_of.items():
        bel = cells[name]["bel"] or ""
        match = BEL.match(bel)
        if match is None:
            errors.append(f"{name}: not placed ({bel or 'no BEL'})")
            continue
        x, y = int(match[1]), int(match[2])
        x0, y0, x1, y1 = rectangles[region]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            errors.append(f"{name}: at {bel}, outside region {region} ({x0}, {y0} to {x1}, {y1})")
    return errors


def check(netlist, shell, floorplan, log):
    """Counts and errors of one routed netlist, given as its parsed JSON, with its nextpnr log."""
    module = top_module(netlist)
    cells = cells_of(netlist)
    origin, source, errors = origins(module, cells, shell)
    for name in cells:
        if name not in origin:
            errors.append(f"{name}: origin not decided")

    # the shell as the lock and the comparison take it
    root, chains = clusters(cells)
    locked = set(shell_keys(cells, chains))
    for name in sorted(locked):
        if origin.get(name) not in (SHELL, IO, UNKNOWN):
            errors.append(f"{name}: taken as shell, but comes from the {origin[name]}")
    for name in sorted(cells):
        if origin.get(name) in (SHELL, IO) and name not in locked:
            errors.append(f"{name}: comes from the {origin[name]}, but is not taken as shell")

    names = {bit: name for name, net in module["netnames"].items() for bit in net["bits"]}
    io_nets = {names.get(bit) for name, cell in module["cells"].items() if cell["type"] in IO_CELLS
               for bits in cell["connections"].values() for bit in bits}
    missing, merged = coverage(source, shell, io_nets)
    errors += missing

    rectangles, region_of, owner_of, fixed_types, printed = floorplan_regions(floorplan, module)
    if log is not None:
        errors += compare_log(printed, log, len(locked))
    errors += placement(cells, rectangles, region_of)

    # Shell cells that the floorplan holds in no region: fixed I/O cells, cells outside the
    # units, and lookup tables that follow the flop they feed out of their unit's region.
    flop_of = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and "DI" in cell["ports"]:
            flop_of[cell["ports"]["DI"]] = name
    counts = collections.Counter(origin.values())
    for name, side in origin.items():
        if side != SHELL or name in region_of:
            continue
        unit = owner_of(name)
        if name in root and name.startswith(PACKER_CARRY):
            named = [member for member in chains.get(root[name], []) if not member.startswith(PACKER_CARRY)]
            unit = owner_of(named[0]) if named else None
        flop = flop_of.get(cells[name]["ports"].get("F"))
        if cells[name]["type"] in fixed_types:
            counts["fixed"] += 1
        elif flop is not None and region_of.get(flop) != unit:
            counts["follow"] += 1
        elif unit is None:
            counts["no_unit"] += 1
        else:
            errors.append(f"{name}: shell cell of region {unit} that the floorplan holds in no region")
    counts["held"] = sum(1 for name in region_of if origin.get(name) == SHELL)
    counts["other_held"] = sum(1 for name in region_of if origin.get(name) != SHELL)
    counts.update(locked=len(locked), merged=merged)
    return counts, errors


def summary(label, counts, errors):
    verdict = "FAIL" if errors else "PASS"
    return (f"shell_members: {verdict} {label}: {counts['locked']} cells taken as shell, "
            f"{counts[SHELL]} of them from the shell netlist and {counts[IO]} pad, I/O and clock buffer cells, "
            f"{counts['merged']} shell netlist cells merged into I/O cells, {counts[CORE]} core cells, "
            f"{counts[TIE]} pin ties; {counts['held']} shell cells inside their regions, "
            f"{counts['fixed']} fixed by their pins, {counts['no_unit']} outside the units, "
            f"{counts['follow']} lookup tables following a flop out of their region, "
            f"{counts['other_held']} other cells held in shell regions; {len(errors)} errors")


def log_of(routed):
    return os.path.join(os.path.dirname(os.path.abspath(routed)), "nextpnr.log")


def run(routed_paths, shell_path, floorplan):
    shell = ShellNetlist(shell_path)
    status = 0
    for path in routed_paths:
        label = os.path.basename(os.path.dirname(os.path.abspath(path))) or path
        start = time.time()
        if not os.path.isfile(path):
            print(f"shell_members: FAIL {label}: no routed netlist {path}")
            status = 1
            continue
        try:
            counts, errors = check(json.load(open(path)), shell, floorplan, log_of(path))
        except (ValueError, KeyError, IndexError, TypeError) as error:
            print(f"shell_members: FAIL {label}: {path} could not be read ({type(error).__name__}: {error})")
            status = 1
            continue
        for error in errors[:30]:
            print(f"shell_members: {label}: {error}")
        print(summary(label, counts, errors) + f", {time.time() - start:.0f} s")
        status |= 1 if errors else 0
    return status


def free_bel_outside(module, rectangles):
    """A flop site that no cell uses, outside every region."""
    used = {cell.get("attributes", {}).get("NEXTPNR_BEL") for cell in module["cells"].values()}
    for x in range(30, 100):
        for y in range(20, 70):
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles.values()):
                continue
            bel = f"X{x}/Y{y}/SLICEA.FF0"
            if bel not in used:
                return bel
    raise RuntimeError("no free flop site outside the regions")


def selftest(shell_path, floorplan, routed_path):
    """Each change to a copy of the netlist must add errors, and only errors about the cell it
    touched. Errors that the netlist has already are left aside. A changed netlist no longer
    matches the nextpnr log, so the log is compared once on its own."""
    shell = ShellNetlist(shell_path)
    log = log_of(routed_path)
    netlist = json.load(open(routed_path))
    module = top_module(netlist)
    _, known = check(netlist, shell, floorplan, None)
    known = set(known)
    print(f"shell_members: selftest, {len(known)} errors in the netlist as it is")
    cells = cells_of(netlist)
    rectangles, region_of, _, _, _ = floorplan_regions(floorplan, module)
    # a flop without a lookup table packed to it, which would follow it into a region
    core_flop = min(name for name, cell in cells.items()
                    if name.startswith("core.") and cell["type"] == "TRELLIS_FF" and "DI" not in cell["ports"])
    shell_flop = min(name for name, cell in cells.items()
                     if name.startswith("shell.") and cell["type"] == "TRELLIS_FF" and name in region_of
                     and not any(error.startswith(name + ":") for error in known))

    def changed(name, new_name=None, bel=None, drop=False):
        cell = copy.deepcopy(module["cells"][name])
        if bel is not None:
            cell["attributes"]["NEXTPNR_BEL"] = bel
        cells = dict(module["cells"])
        del cells[name]
        if not drop:
            cells[new_name or name] = cell
        modules = {key: dict(data, cells=cells) if data is module else data
                   for key, data in netlist["modules"].items()}
        return dict(netlist, modules=modules)

    lone_flop = min(name for name, cell in cells.items()
                    if name.startswith("shell.") and cell["type"] == "TRELLIS_FF" and "DI" not in cell["ports"]
                    and not any(name in error for error in known))
    bare = shell_flop[len("shell."):]
    present = {name[len("shell."):] for name in cells if name.startswith("shell.")}
    merged = "shell." + min(name for name in shell.flop_nets if name not in present)
    cases = [
        ("core cell renamed into the shell", "shell." + core_flop[len("core."):],
         changed(core_flop, "shell." + core_flop[len("core."):])),
        ("core cell renamed to a shell flop merged into an I/O cell", merged, changed(core_flop, merged)),
        ("core cell without the core. prefix", core_flop[len("core."):],
         changed(core_flop, core_flop[len("core."):])),
        ("shell cell renamed into the core", bare, changed(shell_flop, "core." + bare)),
        ("shell flop missing from the image", lone_flop[len("shell."):], changed(lone_flop, drop=True)),
        ("shell cell moved out of its region", shell_flop,
         changed(shell_flop, bel=free_bel_outside(module, rectangles))),
    ]
    failures = 0
    for title, victim, netlist_changed in cases:
        _, errors = check(netlist_changed, shell, floorplan, None)
        new = [error for error in errors if error not in known]
        if not new or any(victim not in error for error in new):
            print(f"shell_members: selftest, {title} ({victim}) not found alone: {new[:3]}")
            failures += 1
        else:
            print(f"shell_members: selftest, {title}: {new[0]}")

    # the log with one region count, and then the lock count, off by one
    printed = floorplan_regions(floorplan, module)[4]
    locked = len(shell_keys(cells, clusters(cells)[1]))
    text = open(log, errors="replace").read()
    log_cases = [("a region count", re.search(r"^floorplan: (\d+) cells in region", text, re.M)),
                 ("the lock count", LOCK_LINE.search(text))]
    if compare_log(printed, log, locked):
        print(f"shell_members: selftest, {log} does not match the netlist")
        failures += 1
    for title, match in log_cases:
        if match is None:
            print(f"shell_members: selftest, {log} has no line with {title}")
            failures += 1
            continue
        with tempfile.TemporaryDirectory() as scratch:
            changed_log = os.path.join(scratch, "nextpnr.log")
            with open(changed_log, "w") as handle:
                handle.write(text[:match.start(1)] + str(int(match[1]) + 1) + text[match.end(1):])
            errors = compare_log(printed, changed_log, locked)
        if len(errors) == 1:
            print(f"shell_members: selftest, log with {title} changed: {errors[0]}")
        else:
            print(f"shell_members: selftest, log with {title} changed not found: {errors}")
            failures += 1
    total = len(cases) + len(log_cases)
    if failures:
        print(f"shell_members: selftest FAIL, {failures} of {total} changes not found alone")
        return 1
    print(f"shell_members: selftest PASS, all {total} changes found")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true",
                        help="check the check on changed copies of one netlist of the locked image")
    parser.add_argument("shell", help="the synthesized shell netlist (gw_shell.json)")
    parser.add_argument("floorplan", help="the floorplan script given to nextpnr")
    parser.add_argument("routed", nargs="+", help="routed netlists written by nextpnr")
    args = parser.parse_args()
    for path in (args.shell, args.floorplan):
        if not os.path.isfile(path):
            sys.exit(f"shell_members: FAIL, no file {path}")
    if args.selftest:
        if len(args.routed) != 1:
            parser.error("--selftest takes one routed netlist")
        sys.exit(selftest(args.shell, args.floorplan, args.routed[0]))
    sys.exit(run(args.routed, args.shell, args.floorplan))


if __name__ == "__main__":
    main()
